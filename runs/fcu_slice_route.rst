.. ==========================================================================
.. fcu_slice_route.rst : slice clock tree, routing and first sign-off
.. ==========================================================================

=========================================
fcu_slice clock tree, routing and views
=========================================

1 Result
========

The slice was taken from the placed database of run S2 through the clock
tree, global and detailed routing, fill and GDS with ``make slice-final``,
and its views were written with ``make slice-views``, on 8 threads. The
routed database was then run through every check of ``signoff`` with 8
jobs. The run is not signed off: setup misses by 23 ps at SS, and clock
slew, one data slew and VSS drop exceed their limits (section 4). The SRAM
has a typical view only, so every figure on an SRAM path, and the power and
drop, are estimates.

The figures after each stage are listed below. Setup is at SS and hold at
FF, both with the clock uncertainty and 5% derates of the specification.
Up to global routing, wires are estimated. The final figures come from the
flow's own extraction, read once for each corner, and equal sign-off's.

===========================  ========  =========  =========  ========  ======  ===========
stage                        runtime   setup WNS  setup TNS  hold WNS  cells   utilization
===========================  ========  =========  =========  ========  ======  ===========
placement (run S2)                     +24.6 ps   0          -0.5 ps   23,717  53.3%
clock tree, before repair              -43.6 ps   -1,578 ps  -65.6 ps  24,353  55.3%
clock tree, repaired         5 min     +0.5 ps    0          +14.9 ps  26,633  56.8%
global route, repaired       10 min    +0.2 ps    0          +9.3 ps   27,040  57.1%
detailed route               122 min                                   27,040  57.1%
fill, extraction, GDS        5 min     -23.4 ps   -92.8 ps   +0.3 ps   27,040  57.1%
views, three corners         2 min
sign-off                     19 min    -23.4 ps   -92.8 ps   +0.3 ps   27,040  57.05%
===========================  ========  =========  =========  ========  ======  ===========

Global routing ended with no overflow, the highest demand being 46% on M2.
Detailed routing left 11,269 violations after its first pass and none
after the seventh, with 193,600 um of wire and 322,776 vias. Sign-off's
router check found no violation, and its DRC found 12,132 markers, all in
rules that stock blocks break. No shape of M1 to M6 lies in the keep-out,
and nothing is routed above M6.

The tree has 436 buffers and 14 delay buffers, all BUFx24, and 186 dummy
loads. At sign-off its mean latency is 287 ps at SS, the skew between
registers 88 ps, and the registers on port paths lie within 39 ps of the
mean. Hold repair reported 921 buffers after the tree and 78 after global
routing, and the final database holds 2,637 cells named as hold buffers.

The picture of the routed slice (fcu_slice_route.png, drawn by ``make
slice-route-record``) shows the routing by layer (M2 blue, M3 green, M4
ochre, M5 red, M6 violet), the banks in dark grey and the keep-out
hatched in red at the north-west corner.

2 SRAM clocks
=============

The banks' clock pins are taken off the clock net before the tree is
built, so that the tree builder does not put them on a macro tree of their
own. They were first hung on the nearest leaf net of the register tree.
Banks 2 and 3 had no register leaf nearby, and their pins ended 38 and
50 um from the driver. Each bank's write data comes from arbiter registers
behind a clock gate, which the tree clocks earlier than the bank, so
every input of the bank missed the macro's 50 ps hold time:

.. code-block:: text

   163.58 ^ g_bank[3].u_arbiter.hold_data[41]$_DFF_P_/CLK
   253.71 ^ g_bank[3].u_sram.u_macro/clk (fakeram_256x64)
    50.00   library hold time
   -83.11   slack (VIOLATED)

Hold repair stopped making progress at -57.3 ps on bank 3 after 1,742
buffers, and the run was stopped. The banks are now hung on the nearest
ungated net that clocks the clock gates. This puts each bank about one
gate and one gated branch ahead of the registers that drive it, and its
input paths had setup time to spare. The two runs of the tree stage
compare as follows.

==============================  ===================  ====================
figure                          register leaf nets   clock gate nets
==============================  ===================  ====================
bank clock at FF                182 to 239 ps        130 to 200 ps
hold WNS at FF, before repair   -83.8 ps             -65.6 ps (scan path)
hold TNS at FF, before repair   -16,046 ps           -9,237 ps
bank pins missing hold          every input          16
hold repair                     stopped at 1,742     done with 921
==============================  ===================  ====================

Bank 2 is now clocked 110 ps ahead of the register mean at SS, which is
more than it needs, and its BIST path misses setup by 17 ps (section 4).

3 Clock buffers out of the SRAM cluster
=======================================

The tree builder placed 91 buffers inside the bounding box of the cluster,
trunk buffers among them, because the centroid of the sinks falls in the
channel between banks 0 and 1. They are moved to the nearest edge of the
box, outside it. Legalization alone put 21 of them back into the channels,
where the rows at the mouths were full. The channels are now blocked for
that legalization, and the cells already in them are held in place while
it runs.

================================  ==========  ========================
figure                            move only   move, channels blocked
================================  ==========  ========================
clock buffers in the cluster      21          0
================================  ==========  ========================

Moving the leaf buffers out made two of the sign-off failures below. Their
wires into the channels are up to 40 um long, and the buffers crowd the
first row under each channel mouth.

4 Sign-off
==========

The verdict was SIGNOFF FAIL, with 22 checks passed. LVS, DRC, routing,
placement, grid, equivalence with the netlist and with the RTL, the bench,
coverage (99.5% of lines), mutants (93%), corners, constraints and
exceptions passed. The failed checks, each with its cause from the logs,
are listed below.

============  =============================================  =====================================
check         result                                         cause
============  =============================================  =====================================
slack         setup -23.4 ps at SS, 6 endpoints, TNS         Two clock-gate enables in the write
              -92.8 ps                                       unit, whose gates are clocked about
                                                             160 ps ahead of the launching
                                                             registers, a lookup and a walker
                                                             register, and the BIST path into
                                                             bank 2. Global routing had left
                                                             +0.2 ps, repaired with no setup
                                                             margin, and extraction took 23 ps
clocks        clock pin slew 99 ps at TT, limit 60, on 19    Leaf buffers of the arbiter trees,
              of 2,763 pins                                  moved out of the channels, drive the
                                                             channel registers over up to 40 um
electrical    slew 349 ps at FF, limit 320, on 48 pins       One net (place3042, BUFx10, 74 loads)
                                                             that repair_design sized without slew
                                                             margin against estimated wires
ir            VSS 1.42% (8.96 mV), limit 0.8%; VDD 0.58%     clkbuf_leaf_14_core_clk and a delay
                                                             buffer, both BUFx24, moved to the end
                                                             of a short rail segment at the mouth
                                                             of the channel between banks 2 and 3
                                                             (99.6, 38.9 um)
gatesim       all 24 runs stop at cycle 0                    Top assertions (fcu_tracker,
                                                             fcu_cmd_queue) fire on random initial
                                                             state before reset arrives; the slice
                                                             netlist is not reached
record        no row                                         runs/signoff.csv has no fcu_slice row
============  =============================================  =====================================

Power counts each bank twice, at 3.0 mW from its Liberty internal power
and 3.5 mW from the limits, so 25.9 of the 30.2 mW are macro power. This
was first taken for the cause of the VSS miss. The flat IR run
(fcu_flat_ir.rst) showed that with each bank counted once the worst drop
stays where it is: it lies along a 9.8 um segment of the M1 and M2 rails
at the mouth of the bank 2 and 3 channel, whose only M2 to M5 stack is
4.35 um from the two moved BUFx24 buffers.

5 Views
=======

The LEF abstract, the Liberty views at SS, TT and FF and the netlist were
written from the routed database, each Liberty view in a session that
loaded only its corner and with constraints that set no driving cell and
no OCV derate, since the top applies its own. The abstract blocks M1 to M6
over the slice and M7 to M9 over the keep-out only, and its supply pins
are the 45 VDD and 41 VSS M6 straps (``make slice-views`` checks this and
``make slice-abstract-faults`` shows the check failing). The views carry
the timing of this run, so the top's timing against them is provisional.

6 Not done
==========

No setup or slew repair runs after detailed routing. The figures above are
from one run, and the next changes have not been tried: leaf buffers that
drive channel registers kept near them and smaller tree buffers, moved
buffers landed below the bank halos, setup and slew margins in the repair
before routing, and the bank clocks chosen by arrival as well as by
distance. Detailed routing took 122 minutes, most of it in the first three
passes, and its cause is not yet known. Flat timing with the top and the
slice's hold margin inside it were not checked.
