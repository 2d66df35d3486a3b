.. ==========================================================================
.. fcu_top_route.rst : top clock tree, routing and sign-off
.. ==========================================================================

===============================
fcu_top clock tree and routing
===============================

1 Result
========

The top of the design is that of run T13 (section 12). Sections 1 to 8
record the earlier runs T3 to T5 as they were written at the time.

The top was synthesized, placed, clocked and globally routed against the
views of the routed slice of run S3 (build/slice_views_s3), in the flow
variant ``route`` with ``make top-route`` on 4 threads. The slice views
carry the timing of run S3, and their SRAMs have a typical view only, so
every figure below that crosses a slice pin is an estimate.

Global routing ended with no overflow once the L2 write and lookup ports
were wired straight to the slices (section 4). Detailed routing had run
for 88 minutes, through two passes that left 3,533 and then 540
violations, when this record was written. Fill, extraction, GDS and the
sign-off of the layout had not yet run. The function checks of
``signoff`` (lock, design, bench, coverage and mutants) passed on the
current RTL.

The figures after each stage are listed below, as the flow prints them
(FIGURES lines). Setup is at SS and hold at FF, with the clock uncertainty
and 5% derates of the specification. Up to global routing, wires are
estimated. With both corners in one session, the flow reads hold into
cfg_clk registers differently from sign-off (section 3), so its hold
figures are not sign-off's.

===========================  ========  =========  =========  ========  ========  ======  ======
stage                        runtime   setup WNS  setup TNS  hold WNS  overflow  DRC     cells
===========================  ========  =========  =========  ========  ========  ======  ======
synthesis to placement       10 min    +2.5 ps    0          -9.0 ps                     7,803
clock tree, before repair              -191.7 ps  -1,932 ps  -61.8 ps                    7,562
clock tree, repaired         7 min     -150.5 ps  -779 ps    +14.9 ps                    9,241
global route, repaired       5 min     -162.5 ps  -695 ps    -14.1 ps  0                 9,100
detailed route, first pass   34 min                                              3,533
detailed route, second pass  50 min                                              540
===========================  ========  =========  =========  ========  ========  ======  ======

Cells are the top's own standard cells, without slices, taps and fill.
The clock tree stage before repair already has the 640 port buffers of
section 4 removed. The first global route, before that change, ended with
204,895 overflows.

Timed as sign-off times it, one corner a session with the committed SDC
and placement parasitics, the globally routed database reads as follows.

=======  ==========  ==========  =============================================
corner   setup WNS   hold WNS    worst endpoints
=======  ==========  ==========  =============================================
SS       -166.3 ps   -97.7 ps    setup: scan_in into u_slice_3 and u_slice_7;
                                 hold: scan inputs of cfg_clk registers
FF       +62.0 ps    -63.5 ps    hold: scan inputs of cfg_clk registers
=======  ==========  ==========  =============================================

2 Slice clocks
==============

The slice views count the slice's own tree into every arc at their pins.
In run S3 the slice's port registers lie about 287 ps behind its clock pin
at SS, so a slice pin must be clocked that much ahead of the top registers
that talk to it. The slice pins are taken off the clock net before the
tree is built (cts_pre.tcl), and after it (cts_post.tcl) they are given a
branch of their own from the clock root, ahead of the top's trees.

The tree builder, asked for a tree over the eight slice pins alone, gave
them 250 to 364 ps with the outer slices last. The pins lie evenly along
both edges of the spine, so the branch is now a binary tree of seven
BUFx24, split at the median x and placed at the centre of the pins each
buffer serves. It clocks every slice pin within 2 ps:

.. code-block:: text

   [INFO FLW-0713] u_slice_0 core_clk at 266.3 ps
   [INFO FLW-0713] u_slice_3 core_clk at 264.6 ps
   [INFO FLW-0713] u_slice_4 core_clk at 266.4 ps
   [INFO FLW-0713] u_slice_7 core_clk at 264.7 ps

The top's trees are then delayed behind the branch, one BUFx24 at a time,
until the top registers' mean latency is nearest the slice pins' mean
arrival plus 287 ps. Eight buffers were needed:

.. code-block:: text

   [INFO FLW-0712] 8 buffers ahead of the top trees, slice pins 265.5 ps,
                   core_clk 552.6 ps, cfg_clk 607.2 ps at SS

The slice registers are then clocked at about 553 ps at SS, level with
the top registers. Letting the tree builder place the slices on its macro
tree by their Liberty insertion delay (336 ps, that of the slice's latest
register) gave 270 to 295 ps at the slice pins and 613 ps at the top
registers, which is about 40 ps apart, with cfg_clk 364 ps late.

3 cfg_clk
=========

The tree builder takes the divider's clock gate for a macro and put a
string of 14 to 16 delay buffers ahead of it, which clocked the AXI4-Lite
registers 230 ps after the core_clk registers. The string is removed, and
the gate is hung on the ungated core_clk net whose arrival brings the two
clocks' mean latencies nearest:

.. code-block:: text

   [INFO FLW-0711] 14 delay buffers ahead of the divider gate removed, gate
                   on clknet_leaf_3_core_clk, core_clk 553.1 ps, cfg_clk
                   572.8 ps at SS

With both corners in one session, cfg_clk takes the slow corner's latency
up to the divider (145 ps more than the fast one's) as its late latency
at the fast corner too. Hold into cfg_clk registers then reads up to 145 ps
worse in the flow than in sign-off, and the flow's first hold repair
stopped on its buffer limit (RSZ-0060). Those paths now get a minimum
delay in the flow, from the two clocks' mean latencies at FF, in place of
the hold check. A first attempt that also added 145 ps of hold uncertainty
from cfg_clk to core_clk was wrong, because the launch side takes the
early latency, which is the fast corner's. The
minimum delay is taken from the clocks' mean latencies and not from each
register's, and the scan inputs of cfg_clk registers that take their data
from core_clk registers still miss hold by 60 to 98 ps when timed one
corner at a time:

.. code-block:: text

   u_regs.write_data[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  428.71  365.16  -63.55 (VIOLATED)
   u_regs.reset_n$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)         431.11  368.58  -62.53 (VIOLATED)

4 L2 write and lookup ports
===========================

The first global route ended with 204,895 overflows on M3 and M5, all in
gcells over the slices:

.. code-block:: text

   M3              600035        204414           34.07%             0 /  6 / 166533
   M5              354391         46075           13.00%             0 /  3 / 38267

The L2 write and lookup ports lie on the die edge 2.16 um from their slice
pins, with no rows between. Placement put their 640 port buffers in the
spine, and hold repair its buffers there too, so each of those wires
crossed the slice twice where M1 to M6 are blocked. Each such port is now
wired straight to its slice pin, whose own port buffer in the slice serves
it, and the nets are kept from repair (slice_ports.tcl, before the clock
tree and again before global routing). Global routing then ended with no
overflow, the highest demand being 16.8% on M2.

These ports now meet only the slices, so sign-off needs them listed as
ports that meet only macros, with that reason (section 5).

5 Sign-off
==========

The layout checks need the routed database. The function checks were run
with ``signoff run ... --only lock,design,bench,coverage,mutants`` on a
copy of signoff/fcu_top.toml that names this variant's files and the
slice views, and passed. The copy also lists the L2 write and lookup
ports under ``[[timing.analog_port]]``, with the reason of section 4, and
takes its supply sources from the bump list (flow/fcu_top/bumps.toml).

==========  ======  =================================================
check       result  figure
==========  ======  =================================================
lock        pass    2 of 2 items
design      pass    14 of 14 items
bench       pass    15 of 15 items, 64 tiles a cycle, lookup latency 5
coverage    pass    3 of 3 items
mutants     pass    2 of 2 items
==========  ======  =================================================

From the timing above and the slice's own run, the following checks are
expected to fail once the layout is signed off.

============  =====================================================
check         cause
============  =====================================================
slack         Hold at SS and FF on the scan inputs of cfg_clk
              registers that follow core_clk registers in a chain.
              The setup miss on the scan_in ports that feed slices 3
              and 7 across the spine is gone from the functional mode,
              which now leaves scan_in without a setup check, since
              scan_en low selects D in every scan flop (commit
              08f3faf, with the bench assertion scan_held_low).
levels        The slice's run S5 ends SIGNOFF FAIL on its clock-pin
              slew.
record        runs/signoff.csv has no fcu_top row.
============  =====================================================

6 Run T4: detailed routing, GDS and sign-off
============================================

Detailed routing of run T3's global route was started again on 8 threads
(the slice views of run S5, whose LEF is that of run S3) and ended with no
violation after 13 passes and 3 hours 5 minutes. From the fifth pass on,
each pass took about 25 minutes, most of it on a few workers:

.. code-block:: text

   violations after each pass: 3,533  540  384  98  61  61  26  26  20  17  9  9  0

Fill, extraction, the final report and the GDS with the slice of run S5
merged in followed (``make top-final``'s stages on variant route). The
flow's own final report, with both corners in one session, read setup
-75.8 ps at SS and hold -1.6 ps at FF, with the minimum delay of section 3
in place of the hold check into cfg_clk. The routed top is pictured in
runs/fcu_top_route.png.

A first sign-off of the routed database (``--only`` every check but drc,
coverage, mutants and record, on 6 threads) passed routing, LVS, grid,
placement, equivalence, rtl, corners, parasitics, sdc, constrained and
exceptions, and failed:

- structure: nine constant outputs, which the interface fixes at 0
  (completion status bits 7 to 1, bit 0 of both AXI responses); they are
  now listed under ``[[allow]]`` with that reason;
- crossings: scan_in into the slices' scan inputs, asynchronous in the
  functional mode since its setup has a false path there; now listed as
  a static crossing in that mode, with the bench assertion scan_held_low;
- electrical: two nets at 339 and 330 ps slew at SS, against 320;
- clocks: one top register clock pin at 62.4 ps at TT, against 60;
- gatesim: every run stopped at time 0 on a slice assertion, since the
  top's gatesim runs each slice copy as RTL from random starts; the slice
  assertions now arm after the first reset (commit aafea59);
- slack: below;
- power, ir, levels: the slice's report was being rewritten by its own
  run at the time, and goals: no bench in that run.

A threshold-swap ECO then ran on the routed top (``make top-eco-vt``,
flow/fcu_top/eco_vt.tcl, variant vt), in one session with the slow corner
and one with the fast, each with the flow's minimum delay removed, so
that the hold check into cfg_clk is sign-off's. It swapped the drivers of
the two slow nets and six gates on hold paths; the failing setup paths
had no gate left to speed up.

.. code-block:: text

   FIGURES vt_slow_before  setup_wns   -43.8  setup_tns     -93.0  hold_wns -103.4  hold_tns -4415.4
   FIGURES vt_slow_swapped setup_wns   -43.8  setup_tns     -93.0  hold_wns -103.4  hold_tns -3466.5
   FIGURES vt_fast_before  setup_wns   100.9  setup_tns       0.0  hold_wns  -68.6  hold_tns -3044.0
   FIGURES vt_fast_swapped setup_wns   100.9  setup_tns       0.0  hold_wns  -68.6  hold_tns -3015.1

The sign-off of the threshold-swapped top (variant vt, on 8 threads,
every check but drc, coverage, mutants and record, with the slice's
sign-off of run S5 on the RTL of commit aafea59 as its level below):

.. code-block:: text

   SIGNOFF FAIL fcu_top (not signed off): 23 passed; failed: slack, clocks; open: levels;
   not applicable: frozen, antenna, rebuilt, faults; not run: coverage, mutants, drc, record

============  ======  =====================================================
check         result  figure or cause
============  ======  =====================================================
routing       pass    6 of 6 items; router 0 violations
lvs           pass    metal and vias traced to the cells' pins; no LVS deck
                      for asap7
ir            pass    VDD 0.76%, VSS 0.75% against 1.6%, fed at the 198 and
                      219 bump points
power         pass    162.5 mW on the virus window, 160.6 mW of it in the
                      slices
gatesim       pass    24 of 24, synthesized and final netlists
bench         pass    15 of 15; 64 tiles a cycle, lookup latency 5
electrical    pass    13 of 13 after the swaps
structure,    pass    with the entries above
crossings
slack         fail    setup -43.8 ps at SS, cmd_valid to the command clock
                      gate enable (6 endpoints); hold -103.4 ps at SS,
                      -81.4 at TT, -68.6 at FF into scan inputs of cfg_clk
                      registers (40 to 47 endpoints)
clocks        fail    62.4 ps at TT on one register clock pin
                      (g_queue[7].u_queue.sub_last[11]), against 60
levels        open    the slice's run S5 is SIGNOFF OPEN on its clock slew
============  ======  =====================================================

The placement, grid, size, design, parasitics, corners, equivalence, rtl,
macros, sdc, constrained, exceptions and goals checks passed too. A
separate run of coverage and mutants on the RTL of commit aafea59 passed
(lines 99.7%, branches 99.7%, mutants 30 of 30 and 20 of 20). The
Vt share script reads 8.0% SLVT in the top's cells, and the scan shift
script passes all 18 chains with the slice netlist in each copy.

7 Not done
==========

The hold misses into the scan inputs of cfg_clk registers (40 to 47
endpoints, up to 103 ps at SS) need delay cells on those scan
connections, and so routing on the routed top. The routing ECO of
flow/common/eco_route.tcl routes only changed nets, but breaks corner
spacing against held wiring (fcu_slice_s6.rst), so it was not run on the
top (make top-eco is written for it). The setup miss from cmd_valid to
the command gate's enable (6 endpoints, 44 ps) needs the gate's enable
logic placed nearer the port or a budget change in the specification.
The slice's clock latency of 287 ps is set by hand in config_backend.mk
from run S3; run S5's port registers sit at 277 ps. The DRC deck, the
record was not run on the top's layout. The DRC deck, run on its own
(``--only drc``, 4 threads, 86 minutes), passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5184 s
         note: the deck ran on 223 of the die's 1113 windows; --seed draws others
         note: 322301 markers lie in 17 rules that stock blocks break too, and are not judged

8 Run T5: timing ECO with routing, cut off
==========================================

Run T5 is ``make top-eco`` (flow/fcu_top/eco.tcl, variant eco) on the
threshold-swapped top of run T4, with the views of slice run S7, on 6
threads. It repairs in three sessions of one corner each, because with
two corners loaded cfg_clk's latency mixes them, and then routes only the
nets that it changed (flow/common/eco_route.tcl, as in the slice's runs
S6 and S7). Its figures below are the ECO's own: routed extraction for
unchanged nets and placement estimates for the changed ones.

- TT: the one register clock pin over 55 ps (g_queue[7].u_queue.sub_last[11],
  94 um from its leaf buffer) got a BUFx8 at the centre of the slow pins.
- SS: the input buffer of cmd_valid stood at x = 136.5 um, far from its
  port; it was moved next to the port (x = 0.1 um). repair_design with
  10% slew and capacitance margins then took setup from -43.8 to +6.2 ps,
  and repair_timing to +17.5 ps, with hold from -103.4 to +10.3 ps, in
  156 new or resized cells.
- FF: hold repair to +10.2 ps.

The L2 write and lookup nets are dont_touch, and holding them as fixed
wiring first stopped the run (ODB-1105); the flag is now lifted while a
net is held and set again on release. Detailed routing of the changed
nets had started when the build machine was shut down, and its database
was lost with the build folder, so run T5 has no routed figure and the
top's sign-off stays that of run T4 (section 6). ``make top-eco`` and
``make signoff`` now take this variant as the final top.

9 Run T6: the top against slice run S9, to sign-off
===================================================

Run T6 took the top from synthesis against the views of slice run S9
(build/slice_views, published by ``make slice-publish``), with the SDC's
320 ps slew limit on every pin, through ``make top-route`` (variant route,
4 threads) to global routing, then detailed routing from its global route
on 8 threads, then ``make top-eco`` (fill, extraction, GDS, the
threshold-swap ECO and the first pass of the routed timing ECO) and
``make top-eco2`` (the second pass). The flow files were those of commit 780cd22
up to the first ECO pass, and of commit 5bf6186 for the second.

===========================  ========  =========  =========  ========  ========  ======  ======
stage                        runtime   setup WNS  setup TNS  hold WNS  overflow  DRC     cells
===========================  ========  =========  =========  ========  ========  ======  ======
clock tree, before repair              -151.6 ps  -1,281 ps  -78.1 ps                    7,626
clock tree, repaired                   -114.9 ps  -574 ps    +15.0 ps                    9,319
global route, repaired       35 min    -164.8 ps  -472 ps    +15.0 ps  0                 9,405
detailed route, 13 passes    76 min                                              0
final report                                                                             9,405
===========================  ========  =========  =========  ========  ========  ======  ======

These are the flow's FIGURES lines, with both corners in one session, so
setup includes the scan inputs into the slices (which sign-off times in
the shift mode only) and hold into cfg_clk is read with the flow's minimum
delay. Detailed routing left 2,414, 420, 396, 104, 96, 86, 86, 33, 29, 29,
26, 26 and 0 violations after its passes, in 76 minutes on 8 threads (run
T4: 3 hours 5 minutes from 3,533 after the first pass).

The threshold-swap ECO (variant vt) read setup +19.8 ps and hold
-101.6 ps at SS, and hold -52.8 ps at FF, each corner in a session of its
own, and made one swap. The first pass of the timing ECO (variant eco,
6 threads) then logged:

.. code-block:: text

   FIGURES eco_typ_before setup_wns    83.6  setup_tns       0.0  hold_wns  -70.3  hold_tns -1046.5
   [INFO FLW-0809] 0 clock buffers inserted
   FIGURES eco_slow_before setup_wns    19.8  setup_tns       0.0  hold_wns -101.6  hold_tns -1863.8
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   FIGURES eco_slow_repaired setup_wns    19.8  setup_tns       0.0  hold_wns   10.4  hold_tns     0.0
   FIGURES eco_fast_before setup_wns   123.1  setup_tns       0.0  hold_wns    3.6  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   123.1  setup_tns       0.0  hold_wns   10.3  hold_tns     0.0
   [INFO FLW-0803] 107 cells and 160 nets changed in both steps
   [INFO FLW-0804] 474 nets routed again

Its routing ended with no violation. The six slew buffers serve the slice
input pins over 320 ps (cfg_window[5] of slices 3 and 7 read 456.9 ps at
global routing). The sign-off of this pass (commit 780cd22, every check,
12 threads, 47 minutes) ended SIGNOFF OPEN with 27 checks passed:

- slack: hold -3.5 ps at SS in both modes on 2 of 4,071 endpoints,
  u_intake.command[53] into the scan input of u_regs.write_address[9], a
  cfg_clk register; the ECO's own estimate of that net was 14 ps better;
- clocks: u_regs.busy_seen's clock pin at 66.6 ps at TT, against 60. Its
  leaf net (19 sinks, the farthest 80 um from the buffer) crossed a new
  hold buffer on M1 or M2, so the ECO routed it again; its wire grew from
  18.7 to 20.3 fF and the pin's slew from 52.8 to 66.6 ps;
- drc passed on 223 of 1,113 windows (2,842 s), mutants 30 of 30 and
  20 of 20, power 159.6 mW on the virus window.

The second pass (variant eco2, ``make top-eco2``, 4 threads, 18 minutes)
runs the same script on that routed result and its extraction:

.. code-block:: text

   [INFO FLW-0807] u_regs.bist_refused$_SDFFE_PP0P_/CLK 55.9 ps at TT
   [INFO FLW-0807] u_regs.busy_seen$_SDFFE_PP0P_/CLK 66.6 ps at TT
   [INFO FLW-0808] clknet_leaf_14_core_clk_regs: 2 clock pins behind eco_clkbuf_0 at (90.4, 105.3)
   FIGURES eco_slow_before setup_wns    25.6  setup_tns       0.0  hold_wns   -3.5  hold_tns    -5.0
   FIGURES eco_slow_repaired setup_wns    25.6  setup_tns       0.0  hold_wns   10.4  hold_tns     0.0
   FIGURES eco_fast_before setup_wns   126.7  setup_tns       0.0  hold_wns    2.4  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   126.7  setup_tns       0.0  hold_wns   10.2  hold_tns     0.0
   [INFO FLW-0803] 16 cells and 32 nets changed in both steps
   [INFO FLW-0804] 99 nets routed again

Routing again ended with no violation. A probe of the routed result at TT
(all 1,487 top register clock pins, report_slews with the new extraction)
read 36.8 ps at worst. The final report reads 9,528 cells and 1,393.9 um2;
its hold figure at FF (-186.2 ps) is the two-corner session's reading of
cfg_clk, not sign-off's.

The sign-off of the second pass (``signoff run signoff/fcu_top.toml -j 12
--record`` at commit a0ab0c4, 38 minutes) ends:

.. code-block:: text

   SIGNOFF PASS fcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============  =========================================================
check         figure
============  =========================================================
slack         setup +28.6 ps (output scan_out[17] at SS), +30.1 ps on
              registers (cmd_valid to the command clock gate's enable);
              hold +7.2 ps at FF (u_tracker.cpl_tag[7] into the scan
              input of u_regs.busy_seen), +11.0 ps at SS; shift mode
              setup +4.36 ns at SS
clocks        clock-pin slew 36.8 ps at TT, 0 of 1,487 pins over 60;
              port skew 35.4 ps (core_clk) and 10.8 ps (cfg_clk) at SS
electrical    0 pins over 320 ps; worst u_slice_7/scan_in[1] 269.4 ps
ir            VDD 0.70%, VSS 0.69% against 1.6%, at the bump points
power         159.6 mW on the virus window (each slice at the 19.71 mW
              of its own run S9)
drc           passed on 223 of 1,113 windows (2,281 s); 320,478 markers
              in 17 rules that stock blocks break too, not judged
routing, lvs  passed; metal and vias traced to the cells' pins
mutants       30 of 30 and 20 of 20; coverage, bench (15 of 15) and
              gatesim (24 of 24) passed
levels        passed: the slice's sign-off of run S9 is SIGNOFF PASS
============  =========================================================

A second draw of the deck's windows on the same layout (``signoff run
signoff/fcu_top.toml --only drc --seed 2 -j 12``, 36 minutes) passed on
another 223 windows, with 316,506 markers in the same 17 unjudged rules.
Whether the two draws overlap was not read.

On the same databases the project's checks passed: the Vt share reads
7.4% SLVT in the top's cells (14.7% in the slice), the floorplan check
and the bump check (44 bumps, 417 feed points) found no failure, and the
scan shift script flushed all 18 chains (23,591 scan flops, the slice
netlist of run S9 in each copy) with no wrong bit.

10 Runs T7 and T8: slice latency from the views, and the west port field
========================================================================

Run T6 balanced the top's registers against the slices with 287 ps, a
figure read by hand from the slice of run S3. Runs T7 and T8 take it from
the slow view of the slice that the top is built against. That slice is
run S9, rebuilt on a new build machine from the committed files with
``make slice-publish`` in 59 minutes, with the figures of run S9 (setup
+19.7 ps, hold +12.1 ps, clock tree path 176.5 to 294.8 ps) and SIGNOFF
PASS in its own sign-off. cts_post.tcl read the clock tree path arcs of
the view's core_clk pin and stopped with FLW-0717 to FLW-0719 when the
time unit, the pin or either arc was missing.
Its reader, run in tclsh on a copy of the view with the minimum arc
renamed, stopped with FLW-0719.

.. code-block:: text

   [INFO FLW-0720] slice clock tree path 176.5 to 294.8 ps at SS, 235.7 ps allowed for

Both runs also clear the west port field. In runs T4 and T6 the last
violations of detailed routing stood at the west edge of the spine, and
in a probe of the previous build (against the same slice, with 235.7 ps)
routing stalled there at 58 violations after 14 passes (its logs were
lost with that build machine), each a short
between VSS on M3 or M4 and a port wire of the AXI4-Lite, scan or
completion groups, at x = 0.25 um. The spine's first M5 pair stood at
x = 0.24 um, so its rail via stacks at every row lay 0.04 um beyond the
ends of the M4 pin shapes, and 132 M4 pins two tracks apart had to pass
them in 12.6 um. The first M5 pair now lies 3 um in from the edge
(pdn.tcl), and the M4 pins keep two free tracks between them, which
spreads them over 18.9 um of the spine's 19.4 um (pins.tcl).

Run T7 allowed for the middle of the view's range, 235.7 ps. Seven
buffers put the top registers at 510.9 ps at SS, against 552.6 ps in run
T6. Detailed routing ended with no violation after 7 passes in 22
minutes on 8 threads (run T6: 13 passes, 76 minutes):

.. code-block:: text

   violations after each pass: 3,459  481  281  14  4  4  0

Its sign-off (stopped after 25 checks) failed slack on the L2 write and
lookup pins of the slices. Those ports run straight to the slice pins,
and their budgets count from the top registers' mean arrival, so a top
clocked 42 ps earlier against the slices took that much from their hold:

.. code-block:: text

   fail hold/func/FF: -0.02073 ns (at least 0), lkp_addr[143] to u_slice_4/lkp_addr[15]; 308 of 4071 endpoints miss
   fail hold/func/TT: -0.009696 ns (at least 0), lkp_addr[143] to u_slice_4/lkp_addr[15]; 14 of 4071 endpoints miss
   fail setup/func/SS: -0.003619 ns (at least 0), cmd_valid to u_tracker.outstanding[2]$_SDFFE_PN0P_/D; 1 of 4053 endpoints miss

The view's hold arc at lkp_addr[15] is 100.7 to 110.0 ps at FF, against
a clock tree path of 111.7 to 185.7 ps. Run T8 therefore balances the top
registers to the longest path that the view gives (294.8 ps at SS).

Neither run is signed off, and the flow changes of both are kept off the
main line, so ``make signoff`` still builds run T6. The changes are these:

- cts_post.tcl reads the clock tree path of the slice's slow view in
  place of the fixed 287 ps and balances the top registers to its longest
  path (294.8 ps for run S9);
- pdn.tcl places the first M5 pair of the spine 3 um from the west edge
  (offset 3.0 in place of 0.3), and pins.tcl sets the west M4 pins three
  tracks apart;
- eco.tcl gives loads over 288 ps on nets longer than 50 um a repeater
  halfway between the driver and their centre (FLW-0811), and a third
  pass of the routed ECO (variant eco3) becomes the final top.

Run T8 took the top from the clock tree to its ECO passes with 294.8 ps.
Nine buffers put the top registers at 558.7 ps at SS (run T6: 552.6 ps).
Detailed routing again ended with no violation after 7 passes, in 27
minutes:

.. code-block:: text

   [INFO FLW-0712] 9 buffers ahead of the top trees, slice pins 263.5 ps, core_clk 558.7 ps, cfg_clk 632.2 ps at SS
   violations after each pass: 3,205  569  409  8  6  6  0

The following table gives the flow's figures of both runs. As in section
9, setup includes the scan inputs into the slices, and hold into cfg_clk
is read with the flow's minimum delay.

===========================  =========  =========  ========  ======  ======
stage                        setup WNS  setup TNS  hold WNS  DRC     cells
===========================  =========  =========  ========  ======  ======
T7 clock tree, repaired      -66.2 ps   -259 ps    -1.2 ps           9,145
T7 global route, repaired    -89.6 ps   -232 ps    -10.7 ps          9,286
T7 detailed route, 7 passes                                  0
T8 clock tree, repaired      -117.4 ps  -557 ps    +15.0 ps          9,213
T8 global route, repaired    -177.7 ps  -509 ps    +12.3 ps          9,333
T8 detailed route, 7 passes                                  0
===========================  =========  =========  ========  ======  ======

The second pass of the routed ECO placed two slew buffers over the route
of a net that the first pass had split (net4749, behind wire4752).
Routing that net again took it from 18.5 to 34.5 fF, and its seven far
loads, 130 um from the buffer, to 336.6 ps at SS. repair_design judges a
routed net at its driver, whose slew was 14.8 ps, so it passed the net.
The sign-off of the second pass (stopped after 25 checks) met slack and
failed electrical on those seven pins. A third pass with the repeater
step then gave them a BUFx8 at (310.5, 105.9):

.. code-block:: text

   [INFO FLW-0811] net4749: 7 loads behind eco_repeater_0 at (310.5, 105.9)
   FIGURES eco_slow_repeaters setup_wns    18.7  setup_tns       0.0  hold_wns   15.2  hold_tns     0.0
   [INFO FLW-0804] 4 nets routed again

The sign-off of the third pass (``signoff run signoff/fcu_top.toml -j 8``
on the side line, where the configuration names the variant eco3) passed
slack, with setup +18.7 ps at SS and hold +10.1 ps at FF, and electrical,
clocks, IR, LVS, routing, bench, coverage, power, mutants and DRC (223 of
the 1,113 windows, 320,464 markers in 16 rules that stock blocks break
too, not judged). It ended SIGNOFF FAIL with 28 checks passed, because
gatesim failed every final-netlist test at one of its random starts:

.. code-block:: text

   fail final/test=regs: fails from seed2: %Error: fcu_scoreboard.sv:186: Assertion failed in
        fcu_tb.dut.u_u_slice_0.u_scoreboard.subrange_not_empty: 'assert' failed.

Each run stops at 2,000 ps, within the first three clock cycles, before
the core reset can have reached the slice through its reset registers
(the top's copy, then the slice's two stages of fcu_reset_sync). The
slice's checks arm on the first cycle in which its reset copy reads low,
and in this simulation every register starts at a random value (Verilator,
``+verilator+rand+reset+2``). A low and then a high start value along that
path arms the checks and releases them while the slice's registers still
hold their random start, which fits the failure. This reading was not
confirmed from a waveform. Runs T6 and T8 after its second pass passed
the same gatesim. The slice's RTL did not change, so the likely cause is
that one cell more in the netlist changed the random start values, which
Verilator draws in one sequence for the model. Either way the failure
points at the check arming of the frozen RTL, which was not changed in
this run.

Flat timing of run T8's third pass with run S9 in every copy (``make
flat-timing``, variant eco3 on the side line) met hold in every session,
at +10.1 ps at FF at worst, and setup across the boundary (+8.5 ps at SS,
u_core_reset into the l2w_ready registers of slices 3 and 7). It failed
on one path inside the top, cmd_valid to the command clock gate's enable
at -0.5 ps at SS, which sign-off read at +18.7 ps or better.

11 Runs T9 to T12: the top against slice run S10
================================================

Runs T9 to T12 take the top from synthesis against the views of slice run
S10 (runs/fcu_slice_s10.rst) with ``make top-eco2``, the RTL of commit
401f25c and the west port field of runs T7 and T8 (section 10): the
spine's first M5 pair 3 um in from the west edge and the west M4 pins
three tracks apart. Each reads the slices' clock latency from
SLICE_CLOCK_LATENCY.

Run T9 balanced the top's registers to the mean clock latency of the
slice's port registers, 256.8 ps at SS (``make slice-latency``), 257 ps.
Six buffers put the top registers at 509.6 ps at SS. Detailed routing
ended with no violation after 4 passes in 21 minutes on 8 threads:

.. code-block:: text

   [INFO FLW-0712] 6 buffers ahead of the top trees, slice pins 263.8 ps, core_clk 509.6 ps, cfg_clk 592.8 ps at SS
   violations after each pass: 3,100  471  294  0

Hold at the slices' L2 input pins had read +11.1 ps at FF at global
routing and read -35.3 ps after routing:

.. code-block:: text

   Startpoint: lkp_addr[149] (input port clocked by core_clk)
   Endpoint: u_slice_4 (rising edge-triggered flip-flop clocked by core_clk)
                             0.00  292.04 v input external delay
                    28.14    6.89  199.23 ^ u_slice_4/core_clk (fcu_slice)
                             8.00  207.23   clock uncertainty
                           120.71  327.94   library hold time
                                   -35.32   slack (VIOLATED)

The input's external delay counts from the top's reference register,
clocked at 292.04 ps at FF.

Routing slowed the slice branch of the tree (clkbuf_slices_1 took a
141.8 ps slew at FF on its input wire). The view's hold arc at those pins
is up to 120.7 ps at FF and 194.6 ps at SS, because their input registers
lie at the late end of the slice's tree (279.5 ps against the mean of
256.8 ps). The L2 port nets are kept from repair (slice_ports.tcl), since
no row lies between those ports and the slice pins, so only the clock
balance can give them hold. The first pass of the routed ECO found 855
fast-corner hold endpoints and left the worst at -64.0 ps, and the run was
stopped.

Run T10 balanced to the view's longest clock tree path, 332.5 ps at SS,
as run T8 did: ten buffers, top registers at 605.2 ps. Its tree stage
stopped when hold repair reached repair_timing's buffer cap:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1723 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Run T11 went back to 257 ps with a flow-only minimum input delay of -50 ps
on the L2 inputs, meant to make the tree stage pad them. The tree stage
left them at -64.2 ps, because their nets are kept from repair, and the
run was stopped in routing. The change was taken out.

Run T12 balanced to 333 ps again, with the tree stage's repair allowed up
to 40% of the cells as buffers (``repair_timing_helper -max_buffer_percent
40``). The flow's figures at each stage follow. As in section 9, setup
includes the scan paths that sign-off times in the shift mode only, and
the tree and route stages read hold into cfg_clk with both corners in one
session.

===========================  =========  =========  ========  ======  ======
stage                        setup WNS  setup TNS  hold WNS  DRC     cells
===========================  =========  =========  ========  ======  ======
clock tree, before repair    -179.0 ps  -1,534 ps  -64.8 ps          7,685
clock tree, repaired         -152.1 ps  -806 ps    +0.6 ps           9,467
global route, repaired       -152.5 ps  -716 ps    -18.2 ps          9,583
detailed route, 5 passes                                     0
final report                 -118.5 ps  -384 ps    -6.4 ps           9,583
===========================  =========  =========  ========  ======  ======

Detailed routing took 23 minutes on 8 threads, with CI's dry run beside
it:

.. code-block:: text

   [INFO FLW-0712] 10 buffers ahead of the top trees, slice pins 263.8 ps, core_clk 605.2 ps, cfg_clk 671.2 ps at SS
   violations after each pass: 2,978  423  273  9  0

The threshold-swap sessions, one corner each, read setup +13.1 ps at SS
and found the slices' L2 output pins 3.05 ps short of hold at FF, with
the L2 input pins about 70 ps clear:

.. code-block:: text

   Startpoint: u_slice_3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: lkp_state_valid[3] (output port clocked by core_clk)
    4.77  158.76 ^ u_slice_3/core_clk (fcu_slice)
  203.32  362.08 ^ u_slice_3/lkp_state_valid (fcu_slice)
    0.20  357.28 ^ g_queue[1].u_queue.sub_last[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  365.28   clock uncertainty
           -3.05   slack (VIOLATED)

The L2 pins thus hold the top registers to a window at FF: late enough
for the input pins' hold arcs (up to 120.7 ps after the slice pin) and
early enough for the output pins' clock-to-output (203.3 ps for
lkp_state_valid). The slice pins' own arrivals spread over 161.8 to 172.0
ps at FF, which takes most of that window. The first step of the routed
ECO (eco.tcl) now removes the head of the padding chain until nine
buffers remain, and routes the merged net again; on the second pass it
removes none. The first pass logged:

.. code-block:: text

   [INFO FLW-0812] padding buffer clkpad_93044 removed, nets net3029 net3041 routed again
   FIGURES eco_slow_repaired setup_wns    -0.9  setup_tns      -0.9  hold_wns   10.7  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   100.2  setup_tns       0.0  hold_wns   -3.3  hold_tns   -35.1
   [INFO FLW-0804] 888 nets routed again

In the second pass, on the first pass's extraction, repair_timing crashed
(signal 11) while rebuffering an endpoint that met setup within its
margin, so setup is now repaired only where it is missed. The second pass
then logged:

.. code-block:: text

   FIGURES eco_slow_repaired setup_wns     6.8  setup_tns       0.0  hold_wns   11.6  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   129.6  setup_tns       0.0  hold_wns    4.9  hold_tns     0.0
   [INFO FLW-0804] 102 nets routed again

Both passes routed with no violation.

Its sign-off, ``signoff run signoff/fcu_top.toml --record`` at commit
f37a28c (12 threads, 22 minutes), ended SIGNOFF PASS with 29 checks and
wrote the top's rows of runs/signoff.csv. A first run without --record
was stopped once slack, clocks, bench, gatesim and IR had passed, since
its record check would have failed on the moved figures.

.. code-block:: text

   setup/func/SS: 0.006649 ns (at least 0), core_rst_n to u_divider.hold_count[2]$_SDFFE_PP0N_/D
   hold/func/FF: 0.009695 ns (at least 0), u_intake.command[85]$_DFF_P_/QN to u_regs.g_clear_value[6].value[16]$_SDFFE_PN0P_/SI
   output_hold/func/FF: 0.004873 ns (at least 0), u_slice_3/lkp_state_valid to lkp_state_valid[3]
   slew/func/TT: 47.288 ps (at most 60), u_regs.busy_seen$_SDFFE_PP0P_/CLK; 0 of 1487 pins over
   drop/VDD: 0.72524 % (at most 1.6), 4.57 mV at u_slice_4 (76.825, 39.843)
   drop/VSS: 0.69349 % (at most 1.6), 4.37 mV at clkbuf_1_0_0_core_clk_regs (151.146, 104.22)
   total: 165.7 mW on the run test=workload, mode func, corner SS
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   fcu_slice: build/signoff/fcu_slice/report.json says PASS
   PASS  gatesim      24 of 24 items passed, 209 s
   PASS  drc          3 of 3 items passed, 1141 s
   SIGNOFF PASS fcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from core_rst_n into the divider's hold
count, through the toggle reset that now also needs both reset pins, and
the worst hold at FF is an L2 output pin, within the window above.

The project's scripts ran on the final databases of runs S10 and T12 with
the arguments that ``make signoff`` gives them (commit f37a28c). Flat IR
passed (VDD 1.63%, VSS 1.75% at 1.25 times the virus load,
fcu_flat_ir.rst, section 11), as did both scan shift runs, the Vt share
(slice 15.6%, top 8.8% SLVT), the SRAM power share, and the floorplan and
bump checks of both levels. Flat timing failed in five of twelve
sessions (fcu_flat_timing.rst, section 11). The four-state run of the
top's netlist with the slice's failed, as listed in signoff/pending:

.. code-block:: text

   build/orfs/results/asap7/fcu_top/eco2/6_final.odb: XCHECK axi_bvalid unknown in 10 cycles, from cycle 8 to 17
   build/orfs/results/asap7/fcu_top/eco2/6_final.odb: XCHECK axi_arready unknown in 14 cycles, from cycle 8 to 21

12 Run T13 against run S11, the divider's registered reset pins
===============================================================

Run T13 is ``make TOP_VARIANT=route SLICE_VIEWS=build/slice_views
top-eco2`` with the RTL frozen at commit b594ff6 and the views of slice
run S11, whose input pins carry a 60 ps slew limit and whose L2 outputs
their own hold margin (fcu_slice_s11.rst). The top's ECO no longer
removes padding buffers (eco_padding.tcl, outside the build). The tree
stage balanced to SLICE_CLOCK_LATENCY = 333 ps with nine buffers:

.. code-block:: text

   [INFO FLW-0712] 9 buffers ahead of the top trees, slice pins 263.7 ps, core_clk 587.8 ps, cfg_clk 638.3 ps at SS

===========================  =========  =========  ========  ======  ======
stage                        setup WNS  setup TNS  hold WNS  DRC     cells
===========================  =========  =========  ========  ======  ======
clock tree, before repair    -181.0 ps  -4,187 ps  -58.6 ps          7,950
clock tree, repaired         -181.0 ps  -833 ps    +7.7 ps           9,535
global route, repaired       -212.0 ps  -804 ps    +15.1 ps          9,649
detailed route, 5 passes                                     0
final report                 -154.0 ps  -409 ps    +1.1 ps           9,649
===========================  =========  =========  ========  ======  ======

As in sections 9 and 11, the flow's setup includes scan paths that
sign-off times in the shift mode only. Detailed routing took 19 minutes on
4 threads, with 3,321, 473, 349, 21 and 0 violations after its passes. The
threshold-swap sessions read setup +6.8 ps at SS and changed nothing that
moved it.

The first ECO passes (eco.tcl as of commit 131a022) ended at setup
+4.5 ps at SS and hold +10.0 ps at FF in the flow, and both routed with
no violation. Sign-off of that database (commit 131a022) failed two of
its checks:

.. code-block:: text

   setup/func/SS : -0.001547 ns (at least 0), cmd_valid to u_intake.u_command_gate.u_icg/ENA; 2 of 4055 endpoints miss, by 0.002135 ns in all
   slew/func/SS : 2 pins over; worst scan_out[1] 0.4061 ns (at most 0.32), u_slice_2/scan_in[0] 0.06176 ns (at most 0.06)
   SIGNOFF FAIL fcu_top (not signed off): 27 passed; failed: slack, electrical

Flat timing of that database missed setup by 33.0 ps at SS on 35 paths,
all from the input ports cmd_valid and cpl_ready into the command clock
gate and the tracker (fcu_flat_timing.rst, section 12), while every path
across the slice boundary met (setup +27.2 ps, hold +4.9 ps). cmd_valid's
input buffer stood far from its port, so the port's own driver took a
long net (78.5 ps at SS), and scan_out[1]'s BUFx16f stood 230 um from its
port. repair_design judges slew on wires estimated from placement and
missed both slews. The ECO now moves the input buffer of every path from
an input port within 40 ps of a miss next to its port, and gives a
one-load net that is still over its slew limit on its extraction a
repeater midway (commit ca58508). Its first run moved core_clk's root
buffer as well, since a path started at the clock port (setup -27.0 ps
after the move), and then stopped, because insert_buffer appends a number
to the buffer name it is given. Clock ports now keep their buffer, and the
repeater is found as the load's new driver (commit bafecf2, probed on
the first final database). Both ECO passes were then run again
from the threshold-swap database.

The ECO run again (commit 2283343) put a repeater on scan_out[1] in its
first pass and found slice 2's scan_in[0] within its limit after
repair_design; it moved no input buffer, since the ECO's own timing read
setup +7.3 ps and +4.5 ps at SS in its two passes:

.. code-block:: text

   [INFO FLW-0815] scan_out[1] over its slew limit: repeater eco_slewbuf_05652 on scan_out[1] at (115.2, 96.1)
   FIGURES eco_slow_repaired setup_wns     7.3  setup_tns       0.0  hold_wns   11.0  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   103.4  setup_tns       0.0  hold_wns   10.2  hold_tns     0.0
   FIGURES eco_slow_repaired setup_wns     4.5  setup_tns       0.0  hold_wns   18.8  hold_tns     0.0
   FIGURES eco_fast_repaired setup_wns   126.1  setup_tns       0.0  hold_wns   10.0  hold_tns     0.0

Both passes routed with no violation (the second in 6 passes). A last
threshold swap on the routed result (variant vt2, ``make top-vt2``, gates
of paths within 10 ps of a miss one flavour faster) read setup -2.9 ps at
SS on that extraction and made two swaps, since the gates of the failing
paths are already SLVT; it left the slack unchanged.

Sign-off of variant vt2 (``signoff run signoff/fcu_top.toml -j 10`` at
commit 2283343 with the vt2 changes, not recorded) passed the electrical
check and failed slack alone:

.. code-block:: text

   fail setup/func/SS: -0.00289 ns (at least 0), cmd_valid to u_intake.u_command_gate.u_icg/ENA; 2 of 4055 endpoints miss, by 0.003929 ns in all
   PASS  electrical   13 of 13 items passed, 25 s
   PASS  gatesim      24 of 24 items passed, 251 s
   PASS  drc          3 of 3 items passed, 1117 s
   SIGNOFF FAIL fcu_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The two endpoints are the command clock gate's enable and the tracker's
outstanding count, both from cmd_valid. Its port delay counts from a top
register (g_queue[7].u_queue.sub_last[4] in sign-off,
u_tracker.g_entry[6].tag[2] in flat timing), while the clock gate's
clock pin sits at the root side of the tree, so the half-cycle input
budget of 470 ps leaves these paths no room for the 78 ps that the port's
own driver takes on the long net to its input buffer. Moving that buffer
to the port (second attempt above) made the flow's setup worse after
repair. No ECO closed them, and run T13 is not signed off.

