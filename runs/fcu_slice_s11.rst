.. ==========================================================================
.. fcu_slice_s11.rst : slice run S11, L2 output hold and pin slew in the views
.. ==========================================================================

=======================================================================
fcu_slice run S11: L2 output hold and the input pins' slew in the views
=======================================================================

1 Changes
=========

The slice's RTL is that of run S10; the RTL freeze moved to commit
b594ff6 for the top's divider alone (run log). Two flow changes follow
from flat timing of runs S10 and T12 (fcu_flat_timing.rst, section 11):

- The six L2 outputs (l2w_ready, lkp_state, lkp_state_valid) run straight
  to die ports with no cell on their nets, and the die ports' hold counts
  from a top register, which the top's tree clocks up to 56 ps after the
  slice's mean at FF, because the top is balanced at SS. Flat timing read
  -10.5 ps there, while the slice alone read +45.7 ps against its own
  mean. fcu_slice.sdc now sets -60 ps as their minimum output delay, so the
  slice's own hold repair delays them.
- The views' setup and hold values at an input pin are single values,
  taken at one input slew, while the top drove some slice inputs at 187 to
  250 ps of slew at SS (112 of the 1,088 slice input pins over 100 ps in
  run T12), where the slice's first cell is tens of ps slower. On the
  database of run S10, the slow view written at 60 ps of input slew gave
  setup values 20 ps later and hold values 20 ps earlier at every pin
  (30 ps: 10.9, 80 ps: 26.0, 120 ps: 34.1). Every view's input pins but
  the clock now carry max_transition 60, and the slow view is written at
  that slew; the typical and fast views at none (views.tcl).

A probe that wrote the views with the slice's 5% derate in the session
gave setup values 23 ps more lenient at SS, not stricter, so
write_timing_model does not carry the derate into the check values, and
the views are written without it, as before.

2 Flow
======

Run S11 is ``make slice-publish`` with the flow of commit 131a022; its
stages up to the first ECO pass ran at commit 6db1e32, whose inputs to
them are the same. The netlist is that of run S10, 26,615 cells, and it starts at 55.8% of the
fixed outline. Its figures at each stage follow (setup at SS, hold at FF).

============================  ==========  =========  ======  =============
stage                         setup WNS   hold WNS   cells   utilization
============================  ==========  =========  ======  =============
tree built                    -78.1 ps    -64.3 ps   26,142  56.3%
after repair                  +25.6 ps    +14.8 ps   28,496  57.9%
global route                  +15.5 ps    +15.0 ps   28,771  58.1%
routed, final report          +6.3 ps     +7.9 ps    28,771  58.1%
threshold swap (variant vt)   +6.3 ps     +7.9 ps    28,771  58.1%
routed ECO (variant eco)      +3.4 ps     +11.1 ps   28,810  58.1%
============================  ==========  =========  ======  =============

Detailed routing took 38 minutes on 8 threads, with these violations
after each pass:

.. code-block:: text

   11,175  1,926  1,630  31  2  1  1  0

The threshold swap found no setup miss and changed nothing. The routed
ECO buffered the one clock pin over 60 ps at TT and repaired setup and
hold inside their margins:

.. code-block:: text

   [INFO FLW-0707] u_lookup.decode_address[8]$_DFF_P_/CLK 69.0 ps at TT
   [INFO FLW-0703] 39 cells new or resized
   [INFO FLW-0705] 234 nets routed again
   clock pin slew at TT, worst (ps)                60      69.0      49.1

The second ECO pass (make slice-eco2), which run S10 took, crashed twice
in repair_timing (signal 11, first in its buffer-removal move, then in
swapMaster's global-route callback) on its one endpoint inside the setup
margin, at +2.9 ps. Run with setup repaired only where missed, its router
had not converged after 17 passes (9 to 17 violations on 1,180 um of
changed wiring), and it was stopped. The first pass already meets every
limit of the second, so the final slice is the first pass; the second
stays in the tree outside the build.

The L2 outputs' minimum clock-to-output in the views, against run S10:

.. code-block:: text

   pin              corner  S10      S11
   lkp_state_valid  FF      210.4    276.3
   lkp_state_valid  SS      365.7    508.6
   lkp_state[3]     FF      211.8    253.0
   l2w_ready        FF      305.5    291.0

The slow view's longest clock tree path is 333.7 ps (332.5 ps in run
S10); the top keeps SLICE_CLOCK_LATENCY at 333.

``make slice-latency`` on the final slice:

.. code-block:: text

   [INFO FLW-0622] port registers of core_clk at slow: mean 257.5 ps, 235.5 to 287.3 ps over 150 registers; all registers' mean 259.8 ps

3 Sign-off
==========

``signoff run signoff/fcu_slice.toml --record -j 6`` at commit 131a022
(22 minutes, beside the top's flow) ended SIGNOFF PASS with 27 checks and
wrote the slice's rows of runs/signoff.csv.

.. code-block:: text

   setup/func/SS : 0.01176 ns (at least 0), u_l2_write.g_queue[1].tile_q[4]$_DFFE_PP_/QN to u_l2_write.g_queue[4].age_q[5]$_DFF_P_/D
   hold/func/FF : 0.011095 ns (at least 0), g_bank[1].u_arbiter.hold_data[43]$_DFF_P_/QN to g_bank[0].u_arbiter.held_state[0]$_DFF_P_/SI
   output_hold/func/FF : 0.017905 ns (at least 0), u_lookup.lkp_state[3]$_SDFF_PN0_/QN to lkp_state[3]
   slew/func/TT : 49.09 ps (at most 60), u_lookup.decode_address[15]$_DFF_P_/CLK; 0 of 2888 pins over
   drop/VDD : 0.44857 % (at most 0.8), 2.83 mV at clkbuf_2_3_0_core_clk_regs (62.316, 81.81)
   drop/VSS : 0.48349 % (at most 0.8), 3.05 mV at hold5226 (62.235, 82.08)
   all : 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  drc          3 of 3 items passed, 638 s
   SIGNOFF PASS fcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The surviving mutant is 17 of the draw, the walker gate of runs S9 and S10
(fcu_slice_formal.rst, section 1). The DRC deck ran on 36 of the die's 130
windows. Coverage is 99.5% of lines and 97.4% of branches, power 20.5 mW
and cell area 3,626.8 um2.
