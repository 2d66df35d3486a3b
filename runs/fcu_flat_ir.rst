.. ==========================================================================
.. fcu_flat_ir.rst : flat static IR drop of the die
.. ==========================================================================

==========================
fcu_top flat static IR
==========================

1 Result
========

Sections 1 to 5 record the first run, on the slice of run S3. Section 6
records the run on the slice of run S5, which is the design's present
state: 1.61% (VDD) and 1.69% (VSS) at 1.25 times the virus load.

The power grid of the whole die was solved as one resistive network per
rail with ``make flat-ir``. The network holds the top's grid from M1 to M9
and all eight copies of the slice's grid from M1 to M6, joined through the
top's V6 vias on the slices' M6 pins, and it is fed at the bump points of
the bump list on M9.
Every standard cell draws its own current at the M1 node under its supply
pin, and each SRAM draws 3.5 mW spread over the nodes on its M4 supply
pins. The inputs were the routed slice of run S3 and the placed top of run
T2, whose grid is complete and does not change with routing. The limit in
section 10 of the specification is 3% of 0.63 V, 18.9 mV, at 1.25 times
the power-virus load. Both rails pass at that load, VSS with 2.2 mV to
spare. The SRAM power is an estimate, so every figure below is one too.

The drop of each rail at 1.25 times the virus load is listed below. The
drop at the slice pins is the top's share, from the bumps to the slices'
M6 pins.

======  ========================  ===================  ================================  ======
rail    worst drop                slice pins, worst    place of the worst drop           result
======  ========================  ===================  ================================  ======
VDD     11.86 mV (1.88%)          9.05 mV (1.44%)      u_slice_2, slice (54.16, 82.89)   PASS
VSS     16.72 mV (2.65%)          7.59 mV (1.20%)      u_slice_2, slice (99.63, 38.88)   PASS
======  ========================  ===================  ================================  ======

At the virus load itself the top's share is 7.24 mV (1.15%), within its
1.6% of section 10 of the specification. The slice's own drop is not
within its 0.8% (section 4), as its sign-off run found, but the sum of the
two stays within 3% at 1.25 times the load.

The worst drop lies at the same place of the slice in all eight copies,
and the copies differ by 1.7 mV (VSS) and 2.6 mV (VDD) according to their
distance from the nearest bumps. The map (fcu_ir_map.png, drawn by
``make flat-ir-record``) shows both rails with the slices, the SRAMs in
the colour of their worst pin node, the keep-outs hatched in red, the
bumps of each rail as white circles and the five worst places marked H1
to H5.

2 Load
======

The slice's activity is that of sign-off's power check on the routed
netlist of run S3, counted only over the power virus of the bench run
``test=workload`` (virus_start_ns to virus_end_ns, 1,211.6 to 1,636.4 ns).
Power is computed per instance at SS with sign-off's parasitics and port
constraints, and with the SRAM view that has no power tables, so each SRAM
counts 3.5 mW and nothing else. The top's activity comes from the same
check run on the placed top over the same window. Sign-off's check stops
there, since a placed top has no routed net to extract, so the top's
power is computed with wires estimated from placement. The activity covers
94% of the top's pins (98% of the slice's). The placed top has no clock
tree, so its clock buffers are missing from its power. With every top net
taken instead to toggle 0.2 times a cycle, the top drew 4.82 mW and the
worst drops rose by 0.01 to 0.02 mV.

=========================  ==============  ============
load                       per copy        die
=========================  ==============  ============
slice logic                6.71 mW         53.7 mW
SRAMs, 4 x 3.5 mW          14.00 mW        112.0 mW
top cells                                  1.27 mW
total at the virus load                    167.0 mW
total at 1.25 times                        208.7 mW
=========================  ==============  ============

Sign-off's own power check of the slice averages the whole workload run,
of which the virus is a quarter, and gives 30.17 mW with each SRAM
counted twice (2.98 mW from Liberty and 3.5 mW added). Over the virus
alone the slice logic draws 6.71 mW against 4.24 mW over the whole run.
``make sram-power`` reports the SRAMs at 67.6% of the slice's power and
97.8% of the power inside the cluster's bounding box (3.75 W/mm2 over
3,818 um2), and checks that no SRAM row still carries Liberty power.

3 Network
=========

Each rail has 1.20 million nodes and 1.77 million resistors. Wire
resistance is the sheet resistance of the platform's RC settings at each
layer's minimum width (M1 1.268, M2 0.832, M5 0.463, M6 0.380 and M7 0.401
ohm per square), with M8 and M9 at M7's value as in sign-off's own drop
analysis. A via is its cut layer's resistance over its cuts, where a bar
cut counts the cuts of its cut class (the slice's M5 to M6 vias have two
bars of eight). The M1 to M2 via arrays along the rails are spread over
the rail nodes. The system is factored without pivoting in 13 to 26 s per
rail on one thread, and the whole run takes about 60 s. Before it, the two
activity runs take 16 minutes (slice) and 3.5 minutes (top) on two jobs,
and the power of each instance about a minute.

4 Agreement with sign-off
=========================

``make flat-ir-validate`` feeds the slice alone at its M6 pins with
sign-off's own instance power of the same virus window, SRAMs counted
twice as sign-off counted them, and compares the result with sign-off's
drop check of that run.

======  ========================  ========================  ================================
rail    sign-off                  this script               place
======  ========================  ========================  ================================
VDD     3.75 mV (0.595%)          4.91 mV (0.78%)           (54.16, 82.89), both
VSS     9.03 mV (1.43%)           10.19 mV (1.62%)          (99.63, 38.88), both
======  ========================  ========================  ================================

Both find the worst drop at the same cell. Over the 64,920 instances the
mean drop agrees within 6% and the correlation is 0.995. At the two worst
places the script reads 13% (VSS) and 31% (VDD) more, because the drop
there runs along a few um of M1 and M2 rail. With the same current on the
same stretch, sign-off's solver reads about 14% less drop along it than
the two rails' sheet resistance gives, and the cause of that difference
was not found. The script is the more pessimistic of the two. On the
slice's first sign-off run (whole workload, 0.58% and 1.42%) the script
read 0.77% and 1.61%.

Counting each SRAM at 3.5 mW alone does not move the slice's worst drop
(4.91 and 10.19 mV again), because both places are fed by straps outside
the banks. The slice's VSS miss of its 0.8% share is therefore not an
effect of the SRAM power being counted twice.

5 Hot spots
===========

The places of the five worst drops of each rail are listed below, with
their cause and the fix proposed. Slice coordinates are those of the slice
drawn in R0.

====  ======  ============  ==============================  ======================================
spot  rail    drop          place                           cause and fix
====  ======  ============  ==============================  ======================================
H1    VSS     16.72 mV      slice (99.63, 38.88), all       clkbuf_leaf_14_core_clk and
              (15.1 to      copies                          delaybuf_2_core_clk (BUFx24) at the
              16.7)                                         west end of a 9.8 um rail segment at
                                                            the mouth of the channel between banks
                                                            2 and 3. The segment has one via stack
                                                            (x = 103.98 um), 4.35 um away. The
                                                            segment starts 0.07 um east of the M5
                                                            strap at x = 98.58 um, so no stack
                                                            joins them. Move both buffers next to
                                                            the stack or out of the channel mouth,
                                                            or add an M2 to M5 stack at the west
                                                            end
H1    VDD     11.86 mV      slice (54.16, 82.89), all       Root buffers clkbuf_1_0__f_core_clk
              (9.2 to       copies                          and clkbuf_1_1__f_core_clk_regs
              11.9)                                         (BUFx24) with two more tree buffers,
                                                            0.19 mW within 3 um, on the rail at
                                                            y = 82.89 um just above bank 0, between
                                                            stacks 5.4 um apart. Also VSS H2
                                                            (10.3 mV). Spread
                                                            them over three rows, or add a stack at
                                                            x = 54 um in the channel between banks
                                                            0 and 1
H2    VDD     8.58 mV       slice (54.16, 39.15)            Trunk buffers clkbuf_0_core_clk_regs
                                                            and clkbuf_regs_0_core_clk, moved out
                                                            of the cluster to its lower edge, with
                                                            the gated-clock buffers of the write
                                                            unit. VSS H4 (8.0 mV) is the next group
                                                            under bank 0, at (42.17, 34.56), and
                                                            VSS H5 (7.1 mV) the trunk buffers under
                                                            the channel between banks 0 and 1, at
                                                            (58.91, 39.42). Spread the moved
                                                            buffers along the edge
H3    VDD     8.43 mV       u_slice_3, slice (126.34,       The die's north-east corner, over bank
                            82.89)                          3, has no VDD bump within 50 um, and
                                                            the slice pins there drop 9.05 mV.
                                                            Only this copy, H5 is the same place.
                                                            Widen the M8 and M9 VDD straps over the
                                                            corner if the margin must grow
H4    VDD,    8.3 mV        slice (33.21, 74.25)            delaybuf_6_core_clk and
      VSS H3                                                clkbuf_leaf_12_core_clk west of bank 0
====  ======  ============  ==============================  ======================================

Every hot spot of the slice is a pair or group of BUFx24 clock buffers on
one rail, placed where the tree builder's buffers were moved out of the
SRAM cluster in run S3 (its record, section 3). The SRAM pins drop 5 mV on
average, and at worst 10.3 mV (VDD, bank 3 of u_slice_3 at the die's
corner) and 8.9 mV (VSS). No strap, via or buffer move has been made yet, so the
requirement's list of fixes at each hot spot is still open.

6 Checks seen to fail
=====================

``make flat-ir-faults`` runs both checks on bad inputs. With the bump list
tests/cases/bumps_cluster_removed.toml, which lacks the three bumps over
and beside the SRAM cluster of u_slice_2, the flat check fails:

.. code-block:: text

   VDD  worst drop        17.93 mV   2.85 %  at (319.84, 197.91) um M1 in u_slice_2 (slice (54.16, 82.89))
   VSS  worst drop        21.44 mV   3.40 %  at (365.31, 153.90) um M1 in u_slice_2 (slice (99.63, 38.88))
   VSS  FAIL  3.40 % against 3.00 % at 1.25 times the load

With tests/cases/sram_power_liberty_kept.tsv, whose SRAM rows carry the
Liberty power of the slice's first sign-off run, the SRAM check fails:

.. code-block:: text

   FAIL: g_bank[0].u_sram.u_macro still counts 2.985 mW of Liberty power (2.852 mW internal) on top of the 3.5 mW estimate

The flat check also stops with a FAIL line when a database, power file or
bump list cannot be read, when more than 1% of the power names no cell of
the database, when a bump or a top via lands on no strap, when a load has
no path to a bump, and when the solution does not meet the equations. The
power step stops when the activity covers less of the pins than it should
(95% for the slice, 90% for the placed top).

7 Estimated and not checked
===========================

The SRAM power of 3.5 mW is an estimate, and every drop above rests on it.
The top's power rests on a placed netlist with estimated wires and no
clock tree, and 6% of its pins have no simulated activity. All eight
slices take the activity of u_slice_0, since sign-off simulates the named
copy only and the virus loads every slice alike. The bumps are ideal
sources at their M9 points, with no bump, package or board resistance.
The analysis is static, and current density is not judged. The top is
the placed database, so a routed top must be run again, although its grid
is not expected to change.

6 Run on the slice of run S5
============================

The flat grid was solved again with ``make flat-ir flat-ir-record
sram-power`` on the final slice of run S5 (build/slice_views) and the top
of run T3 after its clock tree (variant route, 4_cts.odb), whose grid is
that of the routed top. The slice's activity, parasitics and port
constraints are those of the slice's own sign-off run, counted over the
virus window, and the top's activity comes from sign-off's power check
on that database. Between the two runs the slice got M5 straps at 2.7 um
in place of 5.4, a BUFx12 clock tree in place of BUFx24, and its moved
trunk buffers spread over three rows (fcu_slice_s5.rst).

======  ========================  ===================  ===========================  ======
rail    worst drop                slice pins, worst    place of the worst drop      result
======  ========================  ===================  ===========================  ======
VDD     10.15 mV (1.61%)          8.88 mV (1.41%)      u_slice_3, bank 3 supply     PASS
                                                       pins (125.41, 81.41)
VSS     10.67 mV (1.69%)          7.46 mV (1.18%)      u_slice_7, slice (99.25,     PASS
                                                       54.00), M1
======  ========================  ===================  ===========================  ======

The load at the virus is 162.1 mW: 20.0 mW per slice, of which 14.0 mW
are the four SRAMs, and 2.1 mW of top cells. ``make sram-power`` reports
the SRAMs at 70.0% of the slice's power and 97.4% of the power inside the
cluster's bounding box, each counted at 3.5 mW with no Liberty power.

The hot spots marked on the map (fcu_ir_map.png) are listed below with
the largest loads within 3 um. The VDD worst place is the north-east
corner of the die, where the nearest VDD bump is about 65 um away, and it
is the top's share that makes it: 8.88 of its 10.15 mV are dropped before
the slice pins.

=====  ==========  ===============================  =====================================
rail   drop        place (slice coordinates)        loads within 3 um
=====  ==========  ===============================  =====================================
VSS    10.67 mV    (99.25, 54.00), south of the     delaybuf_1_core_clk, BUFx12,
                   bank 2 and 3 channel             0.042 mW
VDD    8.46 mV     same place, u_slice_3            same buffer
VSS    7.88 mV     (53.78, 83.16), above bank 0     clkbuf_1_0__f_core_clk and two
                                                    more BUFx12, 0.072 mW
VSS    6.37 mV     top spine, (144.83, 104.22)      three BUFx24 of the top's tree,
       (die)                                        0.095 mW
=====  ==========  ===============================  =====================================

The fixes behind this run were straps (M5 at half the pitch), vias (an M2
to M5 stack every 2.7 um along each rail) and clock-buffer changes (BUFx12
in place of BUFx24, trunk buffers moved out of the cluster and spread).
Every remaining hot spot sits on a clock buffer, and all are within the
limit. The top's tree still uses BUFx24.


8 Run on the routed top of run T4
=================================

The flat grid was solved again with ``make flat-ir flat-ir-record``
(IR_SLICE=build/slice_views, the slice of run S5 with its activity of
section 6; IR_TOP_ODB and IR_TOP_SPEF the routed top of run T4, variant
route, with its own extraction). The top's activity comes from sign-off's
power check on the routed top.

.. code-block:: text

   load: slice 19.999 mW (14.000 mW in 4 SRAMs), top cells 1.896 mW, 8 slice copies, total 161.885 mW, scaled by 1.25
   VDD  worst drop        10.15 mV   1.61 %  at (522.85, 196.43) um M4 in u_slice_3 (slice (125.41, 81.41))
   VSS  worst drop        10.67 mV   1.69 %  at (496.69, 39.42) um M1 in u_slice_7 (slice (99.25, 54.00))
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (44 s)

The drop is that of section 6 to the hundredth of a percent: the routed
top draws 1.896 mW against 2.078 mW placed, and the worst points lie in
the slices. runs/fcu_ir_map.png is now this run's map. What section 7
lists as estimated still holds, but for the top being placed.

9 Run on the slice of run S9 and the placed top of run T6
==========================================================

The databases of runs S5 and T4 were lost with the old build machine.
``make flat-ir IR_SLICE=build/slice_views
IR_TOP_ODB=build/orfs/results/asap7/fcu_top/route/3_place.odb`` solved
the die again with the signed-off slice of run S9 (its sign-off's virus
activity) in all eight copies and the top of run T6, placed against run
S9's views. The top's grid is complete from the floorplan on, so only the
top's cell power (1.27 mW, from placement) differs from a routed top's.

.. code-block:: text

   load: slice 19.635 mW (14.000 mW in 4 SRAMs), top cells 1.269 mW, 8 slice copies,
         total 158.350 mW, scaled by 1.25
   VDD  worst drop        10.13 mV   1.61 %  at (522.85, 196.43) um M4 in u_slice_3
   VDD  at slice pins      8.86 mV   1.41 %
   VSS  worst drop         8.78 mV   1.39 %  at (522.66, 12.40) um M4 in u_slice_7
   VSS  at slice pins      7.43 mV   1.18 %
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load

The worst drop of each rail lies at the die's east edge, at SRAM pins,
in u_slice_3 for VDD and in u_slice_7 for VSS. runs/fcu_ir_map.png is now the map of this run, with
its five hot spots a rail marked.

10 Run on the slice of run S9 and the routed top of run T6
==========================================================

``make flat-ir flat-ir-record IR_SLICE=build/slice_views
IR_TOP_ODB=build/orfs/results/asap7/fcu_top/eco2/6_final.odb
IR_TOP_SPEF=build/orfs/results/asap7/fcu_top/eco2/6_final.spef`` solved
the die with the slice of run S9 in all eight copies and the routed top
of run T6 after both passes of its timing ECO (variant eco2), with the
top's own extraction and the activity of sign-off's power check on that
top (commit 5bf6186).

.. code-block:: text

   load: slice 19.635 mW (14.000 mW in 4 SRAMs), top cells 1.854 mW, 8 slice copies,
         total 158.935 mW, scaled by 1.25
   VDD  worst drop        10.12 mV   1.61 %  at (522.85, 196.43) um M4 in u_slice_3
   VSS  worst drop         8.78 mV   1.39 %  at (522.66, 12.40) um M4 in u_slice_7
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (56 s)

The routed top draws 1.85 mW against 1.27 mW placed, and the worst drops
stay where section 9 found them, at SRAM pins on the die's east edge.
runs/fcu_ir_map.png is now this run's map.

11 Run on the slice of run S10 and the routed top of run T12
=============================================================

``make flat-ir flat-ir-record`` on the views of slice run S10 and the top
of run T12 after both passes of its timing ECO (variant eco2), with the
top's own extraction and the activity of sign-off's power check (commit
f37a28c):

.. code-block:: text

   load: slice 20.372 mW (14.000 mW in 4 SRAMs), top cells 1.953 mW, 8 slice copies, total 164.933 mW, scaled by 1.25
   VDD  worst drop        10.25 mV   1.63 %  at (522.85, 196.43) um M4 in u_slice_3 (slice (125.41, 81.41))
   VSS  worst drop        11.01 mV   1.75 %  at (64.48, 197.10) um M1 in u_slice_0 (slice (62.32, 82.08))
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (26 s)

The slice draws 20.37 mW against run S9's 19.64 mW, since the power
virus now places 0.67 writes per cycle in each slice against 0.53. VDD's
worst drop stays at the SRAM pins on the die's east edge. VSS's moved to
the slice's clock buffer clkbuf_2_3_0_core_clk_regs in slice 0, where the
slice's own sign-off also finds its worst drop. runs/fcu_ir_map.png is
now this run's map.

12 Run on the slice of run S11 and the first routed top of run T13
==================================================================

``make flat-ir flat-ir-record`` on the views of slice run S11 and a copy
of the first routed top of run T13 after both passes of its timing ECO
(build/t13a, the database whose sign-off failed; fcu_top_route.rst,
section 12), with the top's own extraction and the activity of sign-off's
power check (commit e0d3127):

.. code-block:: text

   load: slice 20.377 mW (14.000 mW in 4 SRAMs), top cells 1.988 mW, 8 slice copies, total 165.001 mW, scaled by 1.25
   VDD  worst drop        10.25 mV   1.63 %  at (522.85, 196.43) um M4 in u_slice_3 (slice (125.41, 81.41))
   VSS  worst drop        10.82 mV   1.72 %  at (64.48, 197.10) um M1 in u_slice_0 (slice (62.32, 82.08))
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (27 s)

The worst drops stand where run S10 and T12 put them. runs/fcu_ir_map.png
is now this run's map.

13 Run on the slice of run S12 and the final routed top of run T14
==================================================================

``make flat-ir flat-ir-record`` on the final views of slice run S12 and
the final routed top of run T14 (variant vt2), with the top's own
extraction and the activity of sign-off's power check (commit fe63d58):

.. code-block:: text

   load: slice 20.375 mW (14.000 mW in 4 SRAMs), top cells 2.191 mW, 8 slice copies, total 165.195 mW, scaled by 1.25
   VDD  worst drop        10.25 mV   1.63 %  at (522.85, 196.43) um M4 in u_slice_3 (slice (125.41, 81.41))
   VSS  worst drop        11.05 mV   1.75 %  at (64.48, 197.10) um M1 in u_slice_0 (slice (62.32, 82.08))
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (31 s)

runs/fcu_ir_map.png is now this run's map.

14 Run on the slice of run S13 and the final routed top of run T15
==================================================================

``make flat-ir flat-ir-record sram-power`` on the final views of slice
run S13 and the final routed top of run T15 (variant vt2), with the top's
own extraction and the activity of sign-off's power check (commit
41e0b16):

.. code-block:: text

   load: slice 20.377 mW (14.000 mW in 4 SRAMs), top cells 2.190 mW, 8 slice copies, total 165.203 mW, scaled by 1.25
   VDD  worst drop        10.25 mV   1.63 %  at (522.85, 196.43) um M4 in u_slice_3 (slice (125.41, 81.41))
   VSS  worst drop        11.05 mV   1.75 %  at (64.48, 197.10) um M1 in u_slice_0 (slice (62.32, 82.08))
   FLAT IR PASS: worst of VDD, VSS against 3 % at 1.25 times the load (28 s)
   all SRAMs                                   14.000     68.7%      97.4%
   SRAM POWER PASS: each SRAM counts 3.5 mW and no Liberty power

The worst drops stay where section 13 found them, inside the slices.
runs/fcu_ir_map.png is now this run's map.
