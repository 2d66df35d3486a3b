.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

=====================
Ashuelot-FCU run log
=====================

Each run that decided something is listed below, newest last, with the
stage it reached. Slack is at SS with 5% OCV and the clock uncertainty of
the specification, and hold at FF. Before the clock tree, clocks are ideal
and wires are estimated from placement. A record of each run is named in
the last column.

=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============
run    level      stage reached  setup WNS   setup TNS  hold WNS   overflow  DRC    cell area    record
=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============
S1     fcu_slice  placement      -31.3 ps    -893 ps    not read   not read  n/a    5,902 um2    sizing.rst
                                                                                    (synthesis)
S2     fcu_slice  placement      +24.6 ps    0          -0.5 ps    0         n/a    3,092 um2    fcu_slice_place
T1     fcu_top    placement      +5.2 ps     0          -8.8 ps    not read  n/a    1,150 um2    stand-in slice,
                                                                                                 not kept
T2     fcu_top    placement      +21.3 ps    0          -9.1 ps    not read  n/a    1,159 um2    fcu_top_place
S3     fcu_slice  global route   +0.2 ps     0          0 misses   0         open   not read     this table
=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============

Run S1 had SB_DEPTH 16, and run S2 and later have 12. Run T1 placed the top
against a stand-in of the slice abstract with the right outline and pins,
to develop the top's floorplan and grid. Its figures are not those of the
design. Run T2 placed the top against an abstract of the placed slice of
run S2, so its slack rests on the slice's timing before the clock tree and
is an estimate. An earlier T2 attempt missed setup by 246.8 ps on five AXI
handshake outputs, which the RTL gated with a core_clk register; the
divider was changed to stop cfg_clk only after the register block has
taken its reset, and the gate was removed.

Run S3 took the slice of run S2 through the clock tree (SDC read again
after the tree, repair at both corners with a 15 ps hold margin) and
global route, with the scripts of flow/backend.mk. The tree step reported
setup WNS -65.7 ps before repair. After global route the setup WNS is
+0.2 ps at SS, the global-route report counts no hold violation, and no layer
overflows (M2 46%, M3 39% of capacity). Hold repair raised the cell count
from 23,717 to 27,040. Detailed routing was still running when these
figures were recorded, so the DRC count, the routed timing and the views
are open.

