.. ==========================================================================
.. fcu_slice_s7.rst : slice runs S7 to S9, routed ECOs and the rebuild
.. ==========================================================================

=====================================================
fcu_slice runs S7 to S9: routed ECOs and the rebuild
=====================================================

1 Run S7: the routing ECO with patch copies
===========================================

Run S7 is ``make slice-eco`` (variant eco) on the threshold-swapped slice
of run S5 (variant vt), on 6 threads, with the held wires' patch
rectangles copied as well (commit 9239f57): each held wire is read with
dbWireDecoder, and every RECT in it becomes a rectangle of the copy.

====================================  ==================================
cells new or resized                  139
nets routed                           684
patch rectangles copied               49,230
violations after each pass            2,075, 485, 290, 23, 6, 6, 0
LEF abstract                          identical to that of run S5
====================================  ==================================

Its sign-off (``signoff run signoff/fcu_slice.toml --record``) passed 26
checks, DRC, LVS and routing among them, and failed one:

.. code-block:: text

   FAIL  clocks  64.3 ps at TT on 2 register clock pins, against 60
                 (g_bank[2].u_arbiter.hold_mask[5] and [7], on the net
                 clknet_2_3_0_g_bank[2].u_arbiter.start_clk)

The two pins stayed on their branch's old net while the ECO's new
buffers on that net stood far from them. Setup was +8.7 ps at SS and hold
+4.0 ps at FF, the power 20.09 mW and the cell area 3,403 um2.

2 Run S8: a second pass, cut off
================================

Run S8 ran the same ECO once more on the routed result of run S7, on 4
threads (variant eco2). It found two groups of slow clock pins: the two
hold_mask pins, and four pins of u_lookup.access_clk in the channel
between banks. It added 20 cells and changed 41 nets, 120 to route. The
build machine was shut down before the run ended, and the build folder
was lost with every database of runs S5 to S8 and T4 to T5.

3 Run S9: the rebuild from committed files
==========================================

Run S9 is the slice rebuilt from the committed files on the new build
machine, with ``make slice-publish`` on 8 threads: synthesis to GDS
(variant base), the threshold-swap ECO (variant vt) and both routed ECOs
(variants eco and eco2). Two flow faults were met and mended on the way,
each in a commit of its own: the clock tree stage stopped on a dbBox
method that this OpenROAD lacks, in the branch that moves a trunk buffer
west of the SRAM cluster, and the second ECO stopped in the router when
it had nothing to route. The tools of the new machine differ from those
of runs S5 to S8, so run S9 does not repeat run S5 exactly; its clock
tree came out with less slew and less negative slack before repair.

The figures after each stage are listed below, as the flow prints them.
Setup is at SS and hold at FF; up to global routing wires are estimated.

============================  ========  =========  =========  ========  ======  ===========
stage                         runtime   setup WNS  setup TNS  hold WNS  cells   utilization
============================  ========  =========  =========  ========  ======  ===========
synthesis to placement        16 min
clock tree, before repair               -40.3 ps   -646 ps    -63.5 ps  24,661  54.6%
clock tree, repaired          5 min     +25.5 ps   0          +15.0 ps  26,617  55.9%
global route, repaired        8 min     +25.0 ps   0          +14.6 ps  26,974  56.2%
detailed route                123 min                                   26,974  56.2%
fill, extraction, GDS         5 min     +19.7 ps   0          +7.4 ps   26,974  56.2%
threshold-swap ECO, views     8 min     +19.7 ps   0          +8.6 ps   26,974  56.2%
routed ECO, views             25 min    +19.7 ps   0          +12.1 ps  26,988  56.2%
second routed ECO, views      8 min     +19.7 ps   0          +12.1 ps  26,988  56.2%
============================  ========  =========  =========  ========  ======  ===========

Detailed routing left 10,340, 1,710, 1,275, 60, 9, 9 and 0 violations
after its passes. The threshold-swap ECO found no miss to mend and made
no swap. The first routed ECO found no clock pin over 50 ps at TT, so it
placed no clock buffer; it repaired hold at FF to its 12 ps margin with
14 new or resized cells, held 27,118 nets as fixed wiring with 48,227
patch rectangles and routed 71 nets, with 202, 14, 5, 2, 2 and 0
violations after its passes. The second found nothing to change. The
ECO's own figures of the final database:

.. code-block:: text

   figure                                       limit    before     after
   setup WNS at SS (ps)                             0      19.7      19.7
   hold WNS at FF (ps)                              0       8.6      12.1
   clock pin slew at TT, worst (ps)                60      45.0      45.0
   pin slew at SS, worst (ps)                     320     274.3     274.3

Its sign-off (``signoff run signoff/fcu_slice.toml --record -j 8``, 19
minutes, at commit a2bd8dc with the slice-level bench of commit a05f100)
passed every check:

.. code-block:: text

   SIGNOFF PASS fcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

=============  =====================================================
check          figure
=============  =====================================================
slack          setup +19.7 ps at SS, hold +12.1 ps at FF
clocks         worst clock-pin slew 45.0 ps at TT (limit 60), port
               skew 39.1 ps at SS (limit 47.2)
ir             VDD 0.27%, VSS 0.28% (limit 0.8%)
power          19.71 mW on the virus window at SS
drc            0 judged violations on 36 of the die's 130 windows
routing, lvs   passed
gatesim        24 of 24
bench          15 of 15
mutants        29 of 30 (96.7%), control 20 of 20; the design's own
               bench alone catches 93.3%, which binds at a release
coverage       lines 99.5%, branches 99.4%
=============  =====================================================

The mutant that survives (16, the walker's after_next choice of bank 0)
changes the choice only when bank 0 loads entry 11 while entry 10 holds
a younger open range of bank 0, which the age order of the sweep and the
in-order retirement of the specification (sections 4.4 and 4.5) rule
out. A monitor added to a run-time copy of the bench computed the
mutated choice at every walker load of all 12 bench runs and saw no
difference. No formal proof was run, so it stays a listed miss.

The project's checks passed on the same database: the scan shift through
both chains (1,382 and 1,381 flops), the four-state run and the Vt share
(SLVT 14.7% of the cells). The flat timing script caught its three
faults with the threshold-swap variant of run S9 and a placed top.

4 Outcome
=========

The slice of run S9 is the final slice, in build/slice_views. Its LEF
abstract has the outline and pins of runs S3 to S8. The top has not been
built against its views.
