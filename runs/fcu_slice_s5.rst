.. ==========================================================================
.. fcu_slice_s5.rst : slice run S5, grid, clock tree and threshold ECO
.. ==========================================================================

====================================================
fcu_slice run S5: denser grid, new tree, final ECO
====================================================

1 Result
========

Run S5 took the slice from its floorplan to GDS with the changes that the
sign-off of run S3 and the flat IR run called for (commits bd5a0da and
8338d18), on 8 threads, and its last timing misses were mended on the
routed database by threshold swaps (``make slice-eco-vt``, commit
14feb62). The result is variant ``vt`` of the flow, whose views the top
reads. Its sign-off is summarized in section 4. The SRAM has a typical
view only, so every figure on an SRAM path, and the power and drop, are
estimates.

The figures after each stage are listed below. Setup is at SS and hold at
FF, with the clock uncertainty and 5% derates of the specification. Up to
global routing wires are estimated, and the final figures come from the
flow's own extraction.

============================  ========  =========  =========  ========  ======  ===========
stage                         runtime   setup WNS  setup TNS  hold WNS  cells   utilization
============================  ========  =========  =========  ========  ======  ===========
floorplan and placement       8 min
clock tree, before repair               -99.8 ps   -4,251 ps  -49.3 ps  24,364  54.4%
clock tree, repaired          5 min     +26.1 ps   0          +14.9 ps  26,409  55.8%
global route, repaired        8 min     +7.2 ps    0          +15.0 ps  26,707  56.0%
detailed route                123 min                                   26,707  56.0%
fill, extraction, GDS         5 min     -15.9 ps   -15.9 ps   +1.9 ps   26,707  56.0%
threshold-swap ECO, GDS       8 min     +6.1 ps    0          +1.6 ps   26,707  56.0%
============================  ========  =========  =========  ========  ======  ===========

The hold figure of the ECO row is read with the port delays taken from
the routed tree, as sign-off reads them. Read that way, the routed
database before the ECO missed hold by 0.3 ps on one lookup address
input.

2 Changes from run S3
=====================

The changes, each with the report that called for it, are listed below.

===============================  ===============================  ==============================
change                           cause in run S3                  effect in run S5
===============================  ===============================  ==============================
M5 straps at 2.7 um, was 5.4     VSS drop 1.42% on 9.8 um of M1   see section 4
                                 and M2 rail between stacks at
                                 the bank 2 and 3 channel mouth
BUFx12 tree, was BUFx24          two BUFx24 at that rail segment  insertion at SS about 300 ps
only trunk buffers leave the     leaf buffers moved out drove     23 clock pins over 60 ps at
cluster; leaves stay             channel registers over 40 um,    TT (was 19, worst 81 ps, was
                                 99 ps clock slew at TT           99 ps)
moved buffers over three rows,   root buffers bunched on one      see section 4
four free sites either side      rail above bank 0
banks clocked by arrival         bank 2 110 ps early, BIST path   banks 2 and 3 still 47 and
                                 missed setup                     65 ps earlier than aimed
25 ps setup margin, 20% slew     -23.4 ps setup, 349 ps slew      -15.9 ps before the ECO, no
and capacitance margins                                           slew or capacitance miss
M2 and M3 derated to 45% and     11,269 violations after the      9,898, and 1,819 after the
35% for global routing           first routing pass               second pass (2,030)
===============================  ===============================  ==============================

The bank clocks are chosen among the ungated nets within 40 um of each
clock pin, by the arrival that lies nearest 60 ps ahead of the median
arrival of the bank's launching registers. Banks 0 and 1 came within 13
and 34 ps of their aim, but no net within reach of banks 2 and 3 arrives
late enough, so they took a net 47 and 65 ps early.

.. code-block:: text

   [INFO FLW-0515] g_bank\[2\].u_sram.u_macro clk on delaynet_1_core_clk, arrival 210.1 ps, target 256.3 ps, driver 29.0 um away
   [INFO FLW-0515] g_bank\[3\].u_sram.u_macro clk on delaynet_1_core_clk, arrival 219.0 ps, target 283.9 ps, driver 37.7 um away

Detailed routing took 123 minutes on 8 threads, much as in run S3, with
violations after each pass of 9,898, 1,819, 1,396, 64, 5, 5 and 0, and
192,666 um of wire and 313,903 vias. The denser grid took some of the
margin of global routing: setup fell from +26.1 to +7.2 ps there, against
+28.4 to +25.2 ps in run S4 with the old grid.

3 Threshold-swap ECO
====================

Extraction after routing left one setup miss at SS, on a walker register
(``u_walker.g_bank[2].next_q[10]`` to ``u_walker.g_bank[2].whole``), and
one hold miss on the lookup address input ``lkp_addr[14]``. The three
flavours of an ASAP7 cell share one footprint and pin layout, so a swap
between them needs no placement or routing change. The ECO
(flow/fcu_slice/eco_vt.tcl) reads the routed database with its extracted
parasitics at both corners and the port delays of the routed tree. It
gives each gate on a failing setup path the next faster flavour, and the
gate nearest the capturing register of a failing hold path the next
slower one, and repeats until nothing fails. The final report, GDS and
views are then written again for the variant.

.. code-block:: text

   FIGURES vt_source  setup_wns_slow   -15.9  setup_tns_slow     -15.9  hold_wns_fast   -0.3
   [INFO FLW-0711] setup round 1: 1 endpoints, 6 swaps so far
   [INFO FLW-0712] hold round 1: 1 endpoints, 7 swaps so far
   FIGURES vt_swapped setup_wns_slow     6.1  setup_tns_slow       0.0  hold_wns_fast    1.6

The ECO with new cells and routing (``make slice-eco``) adds clock-pin
buffers for the slew misses, but its detailed routing sweeps the whole
slice in each pass, and a trial on run S3 was stopped in its fourth pass
after three hours on 3 threads. It is not part of the flow of run S5.

4 Sign-off
==========

``signoff run signoff/fcu_slice.toml`` on the ECO variant, with 6 jobs,
took 27 minutes. Its verdict was SIGNOFF FAIL with 26 checks passed and
two failed. Placement, grid, routing, DRC, LVS, equivalence, structure,
slack, electrical, constraints, exceptions, crossings, power, IR, the
bench on RTL and both netlists, coverage and mutants passed. The failed
checks are listed below.

============  ===========================================  ====================================
check         result                                       cause
============  ===========================================  ====================================
clocks        clock-pin slew 81.1 ps at TT, limit 60, on   the gated branch of bank 3's
              23 of 2,763 pins                             arbiter (start_clk) has 11 sinks
                                                           spread over 40 x 53 um, driven by
                                                           one BUFx12 outside the cluster
record        no row                                       runs/signoff.csv had no fcu_slice
                                                           row
============  ===========================================  ====================================

A second run with ``--record`` wrote the 18 main figures to
runs/signoff.csv, with the same figures and the same verdict on every
other check, so the run that the top's sign-off reads ends SIGNOFF FAIL
on clocks alone. The clock slew stands in signoff/pending, which was
written after both runs had started.

The main figures of the run are listed below, with those of run S3.

=============================  =================  =================
figure                         run S3             run S5
=============================  =================  =================
setup WNS at SS                -23.4 ps           +6.1 ps
hold WNS (worst corner)        +0.3 ps            +1.0 ps
clock pins over 60 ps at TT    19, worst 99 ps    23, worst 81 ps
data slew over limit           48 pins, 349 ps    none
VDD drop at the virus load     0.58% (3.7 mV)     0.22% (1.42 mV)
VSS drop at the virus load     1.42% (9.0 mV)     0.55% (3.43 mV)
power                          30.2 mW (a)        20.1 mW
cell area                      3,507 um2          3,392 um2
wire                           193,600 um         192,670 um
=============================  =================  =================

(a) Run S3 averaged the whole workload run and counted each SRAM twice.
Run S5 counts the power-virus window of the workload run (1,211.6 to
1,636.4 ns) and each SRAM once, at 3.5 mW.

The drop is that of sign-off's static analysis with the supply ideal at
the slice's M6 pins, against the slice's 0.8% of section 10 of the
specification. The flat IR run (fcu_flat_ir.rst) gives the drop of the
whole die.

5 Not done
==========

The clock-pin slew of the arbiter's gated branches, whose registers the
placer spread across the cluster, is not mended: it needs buffers and so
a routed ECO. The slice's hold margin for flat timing (about 12 ps, flat
timing record) is not built in, and run S5 has 1.6 ps at FF.
