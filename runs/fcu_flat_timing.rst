.. ==========================================================================
.. fcu_flat_timing.rst : flat timing of the top with eight slices
.. ==========================================================================

=====================================
Flat timing of fcu_top and its slices
=====================================

1 Result
========

The whole unit was timed flat in OpenSTA with ``scripts/flat_timing``:
the top's netlist and parasitics, and the routed slice of run S3 with its
netlist and SPEF read once for each of the eight copies (``read_spef -path
u_slice_N``). Both modes were timed at SS, TT and FF, setup and hold, with
propagated clocks, 5% derates early and late on cells and nets, 10% on the
SRAMs and the clock uncertainty of the specification (30 ps setup, 8 ps
hold). The run was:

.. code-block:: text

   scripts/flat_timing --top-odb build/orfs/results/asap7/fcu_top/base/3_place.odb \
     --slice-netlist build/slice_views_s3/6_final.v --slice-spef build/slice_views_s3/6_final.spef \
     --slice-report build/slice_back/signoff/report.json --out build/flat_timing/dev/run2

No routed top exists yet, so the top was taken from its placed database
(run T2). A stock clock tree was built in a run-time copy and its wires
were estimated from placement (section 2). The slice figures are those of
the extracted slice, but every top and boundary figure rests on that
estimate and on the stock tree, and is not a figure of the design.

The verdict was FLAT_TIMING FAIL. The slack of each session is listed
below, in ps, with its runtime.

======  ======  =========  ==========  ========  =========  =======
mode    corner  setup WNS  setup TNS   hold WNS  hold TNS   minutes
======  ======  =========  ==========  ========  =========  =======
func    SS      -610.3     -141,322    -606.3    -51,114    6.5
func    TT      -228.0     -10,662     -452.3    -38,072    7.3
func    FF      -3.2       -3.2        -365.5    -32,593    7.3
shift   SS      +4,267.0   0           -606.3    -51,114    6.3
shift   TT      +4,451.2   0           -452.3    -38,072    6.1
shift   FF      +4,541.9   0           -365.5    -32,593    6.5
======  ======  =========  ==========  ========  =========  =======

Hold is the same in both modes, because case analysis on ``scan_en``
selects the flop's internal multiplexer and leaves the checks on D and SI
in place. The slice's own sign-off shows the same.

Each endpoint's worst path is counted as a slice path when both of its
ends lie in one copy, as a top path when neither does, and as a boundary
path otherwise. The worst slack of each kind, in ps, is listed below with
the number of failing endpoints (slice, top, boundary).

======  ======  =====  =======  =======  ========  ==========
mode    corner  check  slice    top      boundary  failing
======  ======  =====  =======  =======  ========  ==========
func    SS      setup  -33.0    -610.3   -591.5    125/324/140
func    SS      hold   +6.7     -606.3   -464.1    0/348/17
func    TT      setup  +201.4   -228.0   -189.9    0/114/64
func    TT      hold   -2.3     -452.3   -324.1    2/399/8
func    FF      setup  +312.5   -3.2     +14.9     0/1/0
func    FF      hold   -11.1    -365.5   -251.2    81/424/8
======  ======  =====  =======  =======  ========  ==========

2 Inputs and estimates
======================

The inputs and what each of them rests on are listed below.

=================  ===================================================
input              source
=================  ===================================================
slice netlist      build/slice_views_s3/6_final.v (run S3, routed)
slice parasitics   build/slice_views_s3/6_final.spef, for all eight
                   copies and all three corners
top netlist        written from the placed top (run T2) after a stock
                   clock tree, without taps, fillers and decaps
top parasitics     estimated from placement by ``estimate_parasitics
                   -placement`` with the platform's wire RC
Liberty            ASAP7 NLDM views of LVT, RVT and SLVT at the corner,
                   and fakeram_256x64 (typical view only)
constraints        flow/fcu_top/fcu_top.sdc (func) and
                   flow/fcu_top/fcu_top_shift.sdc (shift)
=================  ===================================================

The ORFS SPEF of the slice is the file that sign-off extracts, line for
line apart from its date. ASAP7 has one set of extraction rules, so the
same parasitics serve SS, TT and FF, as they do in sign-off.

The placed top has no clock tree, and its ``core_clk`` port drives 443
sinks through one net. Timed so, with the input's driving cell and
estimated wire, the clock reached the slices with a slew of 1.15 ns and
every figure was an artifact of that net. The script therefore builds a
tree with the stock tree builder (BUFx12) in its own copy of the
database. That tree balances the slices to their Liberty insertion delay
of 326 to 346 ps, and puts 126 delay buffers into the register branches.
At SS it clocks the register block at 1,313 ps, against about 630 ps for
the top's core_clk registers and 710 ps for the slices' registers, so
cfg_clk arrives some 600 ps late. No hold repair follows it.

The top's SDC places port delays at the mean clock arrival of the
registers. Flat, that mean counts the slices' 22,104 registers as well as
the top's own, where the top's own sign-off counts only the top's.

ICG cells get a run-time copy of their SEQ library in which the first
clock arc has no ``when`` condition, as in sign-off, so that OpenSTA
passes rising edges through a gate whose test enable is held at 1 in
shift mode.

3 Slice paths, flat against alone
=================================

The worst path inside a copy, flat, is compared below with the slice's
own sign-off of run S3, in ps. The slice's own figure includes its port
paths, which count from a budget there and from top registers here.

======  ======  =====  ===========  ===========  ===========
mode    corner  check  slice alone  slice flat   difference
======  ======  =====  ===========  ===========  ===========
func    SS      setup  -23.4        -33.0        -9.6
func    SS      hold   +10.4        +6.7         -3.7
func    TT      setup  +205.6       +201.4       -4.2
func    TT      hold   +8.5         -2.3         -10.8
func    FF      setup  +267.6       +312.5       port path alone
func    FF      hold   +0.3         -11.1        -11.4
======  ======  =====  ===========  ===========  ===========

At SS and FF the worst paths are those of the slice alone. At SS it is the clock-gate
enable in the write unit (``u_l2_write.plan_read_done`` into
``u_l2_write.g_queue[1].u_gate.u_icg``), and at FF the hold path from
``u_l2_write.middle_data[26]`` into the SI pin of
``u_lookup.lkp_state_valid``:

.. code-block:: text

   alone  0.0003 slack (MET)
   flat   291.4 ^ u_slice_0/clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
          321.6 ^ u_slice_0/delaybuf_10_core_clk/Y (BUFx24_ASAP7_75t_L)
          -26.4   clock reconvergence pessimism
          -11.1   slack (VIOLATED)

The slice's tree splits into its two root branches (``clkbuf_0_core_clk``
and the delay chain to ``core_clk_regs``) at the slice's clock pin, so
the pin's net is not common to launch and capture and earns no
pessimism credit. Flat, that net is driven by a top leaf buffer through
the top's wire, and the first buffer on each branch takes 98 and 101 ps
at FF, against 22 and 21 ps with the ideal source of the slice's own
session. The derates on that extra delay cost 4 to 11 ps of hold on the
paths between the branches, and the two copies at the west end
(``u_slice_0`` and ``u_slice_4``) lose the most. A single root buffer at
the slice's clock pin, ahead of both branches, would put the top's wire
on the common path. Until then, the slice needs about 12 ps of hold
margin at FF.

4 Top and boundary paths
========================

The worst top and boundary paths all cross between cfg_clk and core_clk,
through the divider's late gate. Setup fails from the register block into
the slices' configuration registers, and hold from the slices' BIST flags
into ``axi_rdata``:

.. code-block:: text

   setup SS  -591.5  u_regs.cfg_unit -> u_slice_3/unit_q
   setup SS  -565.0  u_regs.cfg_window[0] -> u_slice_3/window_q[0]
   hold SS   -464.1  u_slice_4/u_mbist.bist_fail[1] -> u_regs.axi_rdata[17]
   hold FF   -251.2  u_slice_4/u_mbist.bist_fail[1] -> u_regs.axi_rdata[17]

The worst top path, -610.3 ps of setup at SS, is the same crossing into
``g_queue[3].u_queue.released``. The top's clock tree must balance
cfg_clk with core_clk, as the specification requires (section 2.1), and
the stock tree does not do so.

Between core_clk registers the boundary misses setup only on the reset.
The reset copy ``u_core_reset.reset_n[0]`` reaches ``l2w_ready`` in
``u_slice_7`` with -7.1 ps of setup at SS, and the least hold is +22.4
ps at FF (``g_queue[0].u_queue.sub_last[2]`` into ``u_slice_0``). The
scan inputs, which the functional SDC gives 470 ps, run from the west
edge straight to the first scan flop of each slice and miss setup there
by up to 229.5 ps at SS (``scan_in[9]`` into ``u_slice_3``) and hold by
10.4 ps at FF (``scan_in[2]`` into ``u_slice_0``). The top's own
placed timing (run T2, ideal clocks, slices by their Liberty view)
reported +21.3 ps of setup at SS and -9.1 ps of hold at FF, and has no
figure yet with the tree. The comparison with the top's own sign-off
waits for the routed top. The slice views of run S3 were written from
constraints without a driving cell, so the slice's arcs in the top's own
timing do not carry the delay of a port driver.

5 Checks on the inputs
======================

``make flat-timing-faults`` runs two bad inputs at func and SS, and both
fail for their own reason:

.. code-block:: text

   FAIL: u_slice_5 has no SPEF [func SS]
   FAIL: check_setup: Warning: There are 2767 unclocked register/latch pins. (8695 lines in check_setup.rpt) [func SS]

The first lists seven copies only (tests/cases/flat_timing_copy_without_spef.txt).
The second leaves the clock pin of ``u_slice_2`` open in a run-time copy of
the top netlist, and also draws three warnings from the SPEF reader. A
link that leaves a cell without Liberty, more than ten driven nets without
parasitics, more than ten warnings of the SPEF reader, and a SPEF whose
design is not the one expected also fail the run, but have not been run
as faults. No driven net was unannotated here. The 1,504 unannotated drivers that
OpenSTA reports are the slices' dummy clock loads and unused tie cells,
whose outputs have no load.

6 Runtime
=========

Each session read its inputs alone, on one thread, and two sessions ran at
a time, so the six took 20 minutes. A session held about 5 GB. The steps
of the func session at SS are listed below.

=================================  =======
step                               seconds
=================================  =======
Liberty and netlists               18
nine SPEF files                    80
top SDC, delays, mean arrival      130
clock check                        70
setup reports and endpoints        73
hold reports and endpoints         17
=================================  =======

The top's tree and estimate took 25 seconds before the sessions. A second
run through ``make flat-timing``, beside other flows, gave the same
figures in 23 minutes.

7 Not done
==========

There is no routed top, so the top and boundary figures are estimates on
a stock tree without hold repair, and no top figure is compared with the
top's own sign-off. The slice SPEF of one extraction was used for every
copy and corner, which is what sign-off does for ASAP7. Setup and hold
were timed, and recovery, removal and clock-gating checks were enabled,
but pulse width, slew, capacitance and clock skew were not reported. The
run is to be repeated on ``build/orfs/results/asap7/fcu_top/route`` and
``build/slice_views`` once they exist (``make flat-timing``).

8 Run on the routed top of run T4 and the slice of run S5
=========================================================

``make flat-timing FLAT_TOP_DIR=build/orfs/results/asap7/fcu_top/vt
FLAT_SLICE_DIR=build/slice_views FLAT_JOBS=3`` timed the routed top after
its threshold-swap ECO (variant vt, its own extraction) with the final
netlist and extraction of the slice of run S5 in all eight copies, in six
sessions of about 5 minutes. The top's own report was being rewritten
when the run ended, so its column is empty; its own figures are those of
fcu_top_route.rst, section 6. Slack in ps:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
   func   SS          -77.6     -424.8    -103.4   -4037.1
   func   TT           69.1        0.0     -81.4   -3494.1
   func   FF          114.8        0.0     -68.6   -6119.0
   shift  SS         4424.8        0.0    -103.4   -4037.1

   mode   corner check     slice      top  boundary  violations s/t/b
   func   SS     setup       7.6     -5.7     -77.6            0/1/12
   func   SS     hold       16.6   -103.4     -27.8           0/39/95
   func   FF     hold        1.6    -68.6     -40.1          0/41/510

   slice own against flat, hold at FF: +1.4 alone, +1.6 flat

Inside the slices flat timing now agrees with the slice's own sign-off
(hold at FF +1.6 ps flat against +1.4 ps alone; run S3's views had given
11.4 ps less), since the views are written one corner a session from an
SDC without a driving cell. The top's own paths repeat its sign-off: hold
into the cfg_clk scan inputs. Across the slice boundary flat timing finds
misses that the views hide:

- setup at SS, -77.6 ps on 12 endpoints, from the cfg_clk registers
  cfg_window and cfg_unit to the slices' window and unit registers;
- hold at SS, TT and FF, up to -40.1 ps at FF on 510 endpoints, from the
  L2 lookup address ports into the slices' input registers and from the
  slices' BIST failure flags to the AXI read data register.

These are open (signoff/pending, flat_timing). The slice clock latency
that the top's tree was balanced to (287 ps, from run S3, against 277 ps
for run S5's port registers) accounts for part of the boundary figures.

9 Probes of the boundary misses of section 8
============================================

Both boundary misses of section 8 were read path by path on the same
databases (routed top of run T4, variant vt, and slice run S5).

Setup at SS: the paths from cfg_window and cfg_unit reach the slices'
input pins with up to 943 ps of slew. The slice's Liberty views give
setup and hold as single values, not tables of the input slew, and no
slew limit on the input pins, so neither the top's flow nor its sign-off
saw these slews; flat timing sees them in the slice's first cells. A
probe counted 93 slice input pins over 150 ps and about 30 over 320 ps,
the cells' own limit, besides 450 ps on the output cpl_valid. The top's
SDC now sets 320 ps on every pin of the design (commit 1f02c7c), so that
the flow's repairs and sign-off's electrical check hold the slices'
inputs to it. No top has been built with it yet.

Hold at FF: the SDC counts each port delay from the register nearest the
mean clock arrival (``at_mean_arrival``). In the top's own sign-off the
slices are macros, so the mean is the top registers'. Flat, it took in
every slice register, which moved the port references by about 35 ps at
FF and made the lookup address misses. flat_timing.tcl now sources a
run-time copy of the SDC in which the reference is the top register
nearest the mean of the top's own registers (commit db91494), and fails
if the SDC has no such port delay or the top has no register. Timed again
in the functional mode at FF, the boundary hold misses fell from 510
endpoints to 8, all from the slices' bist_fail outputs into the AXI read
data register (-40.1 ps). The slice view's arc from core_clk to
bist_fail[0] has a minimum of about 198 ps at FF, against about 195 ps
flat, so the view is close, and the path should show in the top's own
timing as well. Whether the top's timing ECO (run T5, hold repaired to a
10 ps margin in the top's own timing) mends it was not measured, since
run T5 did not finish (fcu_top_route.rst, section 8).

The other settings and corners were not timed again after the change.

10 Run on the routed top of run T6 and slice run S9
===================================================

``make flat-timing FLAT_JOBS=3`` (commit 7c49279) timed the routed top of
run T6 after both passes of its timing ECO (variant eco2, its netlist and
SPEF) with the netlist and SPEF of slice run S9 in all eight copies, in
six sessions of one mode and corner each, against both levels' own
sign-off reports.

.. code-block:: text

   mode   corner check   slice own  slice flat  top own  top flat
   func   SS     setup        19.7        21.1     28.6      10.5
   func   SS     hold         32.9        34.3     11.0      11.0
   func   TT     setup       193.3       254.0     86.1      96.0
   func   TT     hold         21.4        21.8     11.0      11.0
   func   FF     setup       251.1       366.5    126.7     133.8
   func   FF     hold         12.1        12.5      7.2       7.2
   shift  SS     setup      9076.7      9078.1   4362.3    4270.8
   shift  SS     hold         32.9        34.3     11.0      11.0
   shift  FF     hold         12.1        12.5      7.2       7.2
   FLAT_TIMING PASS

No endpoint misses in any session. Across the slice boundary the worst
setup is +31.3 ps at SS (the core reset into the slices' l2w_ready, and
cfg_unit into unit_q) and the worst hold +12.2 ps at FF (l2w_data into
port_data); inside the copies setup is +21.1 ps and hold +12.5 ps at
FF, against +19.7 and +12.1 ps in the slice's own sign-off. The boundary
misses of sections 8 and 9 are gone: the slices' input slews are now held
to 320 ps (six slew buffers in the top's first ECO pass), and the AXI read
data paths from bist_fail meet hold.

The top's worst setup path reads +10.5 ps flat against +30.1 ps in its
own sign-off: cmd_valid into the command clock gate's enable. The two
count the port's delay from different references (section 9: flat
timing takes the top register nearest the mean of the top's own
registers), so this port budget is 20 ps tighter flat; both meet it.

11 Run on the routed top of run T12 and slice run S10
=====================================================

``make flat-timing FLAT_JOBS=6`` (commit f37a28c) timed the routed top of
run T12 after both passes of its timing ECO with the netlist and SPEF of
slice run S10 in all eight copies, against both levels' own sign-off
reports.

.. code-block:: text

   mode   corner check   slice own  slice flat  top own  top flat
   func   SS     setup        15.2        15.2      6.6     -16.6
   func   SS     hold         19.1        19.7      6.7       1.9
   func   TT     setup       245.3       245.3     83.1      69.5
   func   TT     hold         17.1        17.5     12.0      -5.3
   func   FF     setup       311.4       367.0    120.5     100.2
   func   FF     hold          7.6         8.1      4.9     -10.5
   shift  SS     setup      9072.2      9072.2   4421.6    4350.6
   shift  SS     hold         19.1        19.7      6.7       1.9
   shift  TT     setup      9289.1      9302.3   4537.2    4481.3
   shift  TT     hold         17.1        17.5     12.0      -5.3
   shift  FF     setup      9342.9      9424.0   4599.2    4557.5
   shift  FF     hold          7.6         8.1      4.9     -10.5
   FAIL: setup WNS -16.6 ps, TNS -29.7 ps [func SS]
   FAIL: hold WNS -5.3 ps, TNS -17.7 ps [func TT]
   FAIL: hold WNS -10.5 ps, TNS -75.4 ps [func FF]
   FAIL: hold WNS -5.3 ps, TNS -17.7 ps [shift TT]
   FAIL: hold WNS -10.5 ps, TNS -75.4 ps [shift FF]
   FLAT_TIMING FAIL

Inside the copies every session meets timing. Five sessions miss on the
top or across the boundary:

- setup at SS, -16.6 ps, core_rst_n into u_divider.hold_count[2], which
  the top's sign-off reads at +6.6 ps. The path runs through the toggle
  reset, which now also needs both reset pins, and its port delay counts
  from a different reference here (section 9);
- setup at SS, -6.9 and -6.3 ps, u_regs.cfg_window[11] into window_q[11]
  of slices 3 and 7, the two slices farthest from the register block;
- hold at FF (-10.5 ps) and TT (-5.3 ps), the lkp_state_valid register
  of slices 3 and 7 to its die port. Sign-off reads +4.9 ps at FF through
  the slice's view, so flat timing reads this path 15 ps worse. The L2
  output nets take no cell, so only the top's clock balance can move it,
  against the L2 input pins' hold at the other end of the window
  (fcu_top_route.rst, section 11).

No ECO was run for these; they are open items.

12 Run on the first routed top of run T13 and slice run S11
===========================================================

``make flat-timing FLAT_JOBS=4 FLAT_OUT=build/flat_timing_pre`` (commit
131a022) timed the routed top of run T13 after the first version of its
ECO passes (variant eco2, before the ECO was run again) with the netlist
and SPEF of slice run S11 in all eight copies. The top's own column was
left empty, since its sign-off ran beside it.

.. code-block:: text

   mode   corner check   slice own  slice flat  top own  top flat
   func   SS     setup        11.8        11.8      n/a     -33.0
   func   SS     hold         17.4        30.2      n/a      25.8
   func   TT     setup       229.6       229.6      n/a      66.9
   func   TT     hold         16.7        18.0      n/a      12.0
   func   FF     setup       316.2       332.3      n/a     111.8
   func   FF     hold         11.1        11.1      n/a       4.9
   shift  SS     setup      9068.8      9068.8      n/a    4278.5
   shift  SS     hold         17.4        30.2      n/a      25.8
   shift  TT     setup      9286.6      9286.6      n/a    4422.1
   shift  TT     hold         16.7        18.0      n/a      12.0
   shift  FF     setup      9362.6      9389.3      n/a    4505.5
   shift  FF     hold         11.1        11.1      n/a       4.9
   FAIL: setup WNS -33.0 ps, TNS -392.5 ps [func SS]
   FLAT_TIMING FAIL

The three misses of section 11 are gone: the divider's registers take no
port in the sampling cycle, the boundary's worst setup is +27.2 ps at SS
(cfg_window[5] into slices 3 and 7) and the L2 outputs' worst hold +54.9
ps at SS. The one failing session misses setup on 35 paths, all from the
input ports cmd_valid (into the command clock gate, -33.0 ps, and the
tracker's outstanding count) and cpl_ready (into the tracker's entry
valids). Flat timing counts their port delay from
u_tracker.g_entry[6].tag[2], clocked behind a clock gate at 673.2 ps late
at SS, against the mean of 631.7 ps of the top's 1,488 registers, and
the command clock gate's clock pin sits at the root side of the tree; the
top's sign-off reads the same path at -1.5 ps.

13 Run on the final routed top of run T13 and slice run S11
===========================================================

``make flat-timing FLAT_JOBS=4 FLAT_OUT=build/flat_timing_t13`` (commit
2283343) timed run T13 after both passes of its ECO as run again (variant
eco2; the last threshold swap, variant vt2, changed two cells on none of
these paths) with run S11 in all eight copies:

.. code-block:: text

   mode   corner check   slice own  slice flat  top own  top flat
   func   SS     setup        11.8        11.8      n/a     -32.2
   func   SS     hold         17.4        30.2      n/a      25.9
   func   TT     setup       229.6       229.6      n/a      67.8
   func   TT     hold         16.7        18.0      n/a      12.1
   func   FF     setup       316.2       332.3      n/a     111.7
   func   FF     hold         11.1        11.1      n/a       5.0
   shift  SS     setup      9068.8      9068.8      n/a    4278.4
   shift  SS     hold         17.4        30.2      n/a      25.9
   shift  TT     setup      9286.6      9286.6      n/a    4422.1
   shift  TT     hold         16.7        18.0      n/a      12.1
   shift  FF     setup      9362.6      9389.3      n/a    4505.5
   shift  FF     hold         11.1        11.1      n/a       5.0
   FAIL: setup WNS -32.2 ps, TNS -371.8 ps [func SS]
   FLAT_TIMING FAIL

As in section 12, every path inside the copies and across the slice
boundary meets (boundary setup +27.1 ps at SS), and 34 paths from
cmd_valid and cpl_ready miss setup at SS, by up to 32.2 ps into the
command clock gate. No further ECO was run for them.

14 Run on the final routed top of run T14 and slice run S12
===========================================================

``make flat-timing FLAT_JOBS=4 FLAT_OUT=build/flat_timing_t14a
FLAT_TOP_DIR=build/orfs/results/asap7/fcu_top/t14a`` (commit 09b15c7;
its timing scripts and the SDC as sign-off reads it are those of commit
fe63d58) timed run T14's final
database (variant vt2, copied aside as t14a while a later ECO attempt ran;
its netlist and SPEF are those of the final top) with the final netlist
and SPEF of slice run S12 in all eight copies:

.. code-block:: text

   mode   corner check     slice      top  boundary  violations s/t/b
   func   SS     setup      13.2    -12.7     -12.7             0/0/1
   func   SS     hold       22.6     27.3      25.4             0/0/0
   func   TT     setup     243.7     46.9      46.9             0/0/0
   func   TT     hold       17.5     17.0      11.6             0/0/0
   func   FF     setup     367.0     80.1      80.1             0/0/0
   func   FF     hold       12.7      3.4      -0.2             0/0/1
   shift  SS     setup    9070.2   4514.3    4322.7             0/0/0
   shift  SS     hold       22.6     27.3      25.4             0/0/0
   shift  TT     setup    9300.7   4573.9    4459.8             0/0/0
   shift  TT     hold       17.5     17.0      11.6             0/0/0
   shift  FF     setup    9424.0   4607.1    4540.0             0/0/0
   shift  FF     hold       12.7      3.4      -0.2             0/0/1
   FLAT_TIMING FAIL

No path inside the top misses any more: the 34 misses of section 13 from
cmd_valid and cpl_ready are gone. Two paths across the boundary miss:

.. code-block:: text

   func SS setup  -12.7  u_slice_7/u_walker.g_bank[1].g_group[7].group_q[12]$_SDFF_PP0_/QN -> scan_out[17]
   func FF hold    -0.2  lkp_addr[194] -> u_slice_6/u_lookup.input_address[2]$_DFF_P_/D
   func FF hold     1.0  lkp_addr[66] -> u_slice_2/u_lookup.input_address[2]$_DFF_P_/D

The first is slice 7's scan-out chain to its die port at the far end of
the spine, which the top's sign-off reads at -4.0 ps (fcu_top_route.rst,
section 13). The second is an L2 lookup input, whose net takes no cell
at the top; slice run S12's violation round left that input's hold at
+4.8 ps in the slice's own sign-off, against +11.1 ps in run S11.

15 Run on the final routed top of run T15 and slice run S13
===========================================================

``make flat-timing FLAT_JOBS=4 FLAT_OUT=build/flat_timing_t15
FLAT_TOP_REPORT=build/signoff/fcu_top_t15b/report.json`` at commit
41e0b16 timed run T15's final database (variant vt2) with the final
netlist and SPEF of slice run S13 in all eight copies. The top's own
figures in its last table come from the sign-off of the same database
at commit af97249 (the database was built again at commit 41e0b16 and
gave the same flow figures):

.. code-block:: text

   mode   corner check     slice      top  boundary  violations s/t/b
   func   SS     setup      12.5    -18.8     -18.8             0/0/1
   func   SS     hold       22.1     34.4      73.3             0/0/0
   func   TT     setup     242.9     21.0      21.0             0/0/0
   func   TT     hold       16.9     21.5      35.3             0/0/0
   func   FF     setup     366.4     45.3      45.3             0/0/0
   func   FF     hold       12.6      6.0       6.0             0/0/0
   shift  SS     setup    9069.5   4508.2    4212.0             0/0/0
   shift  SS     hold       22.1     34.4      73.3             0/0/0
   shift  TT     setup    9299.9   4548.0    4361.4             0/0/0
   shift  TT     hold       16.9     21.5      35.3             0/0/0
   shift  FF     setup    9423.4   4572.3    4455.0             0/0/0
   shift  FF     hold       12.6      6.0       6.0             0/0/0
   FAIL: setup WNS -18.8 ps, TNS -18.8 ps [func SS]
   FLAT_TIMING FAIL

Every hold path meets: the L2 lookup input of section 14 is no longer
among the worst, and the worst hold, +6.0 ps at FF, runs from slice 4's
BIST result to the register block. One path misses:

.. code-block:: text

   func SS setup  -18.8  u_slice_7/u_walker.g_bank[1].g_group[7].group_q[12]$_SDFF_PP0_/QN -> scan_out[17]
   func SS setup    6.0  u_slice_3/u_walker.g_bank[1].g_group[7].group_q[12]$_SDFF_PP0_/QN -> scan_out[9]

The top's sign-off reads scan_out[17] at +16.6 ps through the slice's
views. Along the path, flat timing reaches the first top buffer
(place3505) at 871.0 ps and sign-off at 804.1 ps: the slice's chain 1
ends on a flop whose output buffer stands 154 um from the pin, and the
views lump that wire into the arc, so the top's load through the wire's
resistance is not seen (154.5 ps from the buffer's output to place3505's
output in flat timing, 45.5 ps from the pin in sign-off). Flat timing's
reference register for the port budget is clocked 32.4 ps later than
sign-off's, which takes back part of it. The two attempts to mend the
path, a buffer beside the slice pin with one halfway (-30.2 ps) and
repeaters on the top's wires (-19.5 ps, scan_out[9] -28.2 ps), are
described in fcu_slice_s13.rst, section 4, and fcu_top_route.rst,
section 14.
