.. ==========================================================================
.. fcu_slice_s12.rst : slice run S12, the flow of run S11 on a new build
.. ==========================================================================

=====================================================
fcu_slice run S12: run S11's flow built again
=====================================================

1 Changes
=========

The slice's RTL and flow are those of run S11; the RTL freeze moved to
commit 8df053b for the top's command intake and tracker alone (run log).
Run S12 is ``make slice-publish`` on a build folder that started empty, at
commit 0c126d4 for its stages up to the first ECO pass. Its stages did not
repeat run S11's results: detailed routing ended with other counts and
the netlist after repair differs, so its figures are its own.

One flow change followed from it. The routed ECO left one M2 spacing
miss between a rerouted net and an SRAM's pin area after all of its
router iterations, with every other net held, and the stage did not
fail. Routing misses left after the ECO's routing now get one round over
the nets within 2 um of each, in a session of its own
(flow/common/eco_violations.tcl, commit 1712aaa), and the stage fails if
any remain. In the ECO's own session the round stopped on stale guides
(DRT-0218).

2 Flow
======

Figures at each stage (setup at SS, hold at FF, the flow's own reports):

============================  ==========  =========  ======  =============
stage                         setup WNS   hold WNS   cells   utilization
============================  ==========  =========  ======  =============
tree built                    -82.2 ps    -65.7 ps   26,140  56.3%
after repair                  +26.2 ps    +15.0 ps   28,583  58.0%
global route                  +1.4 ps     +15.1 ps   28,738  58.1%
routed, final report          -2.2 ps     +8.6 ps    28,738  58.1%
threshold swap (variant vt)   +10.5 ps    +8.6 ps    28,738  58.1%
routed ECO (variant eco)      +11.6 ps    +5.2 ps    28,777  58.1%
============================  ==========  =========  ======  =============

Detailed routing took 50 minutes on 8 threads, with these violations
after each pass:

.. code-block:: text

   11,010  1,988  1,789  56  6  6  0

The routed ECO buffered the clock pins over 55 ps at TT (16 pins, four
buffers), resized or added 39 cells, routed 253 nets again and left one
miss, which the new round cleared:

.. code-block:: text

   [INFO FLW-0703] 39 cells new or resized
   [INFO FLW-0705] 253 nets routed again
   [INFO FLW-0911] round 1: 1 routing violations, 1 nets named, all nets within 2 um routed again
   [INFO FLW-0902] 28847 nets held as fixed wiring with 53118 patches, 113 to route (112 of them cross a box)
   [INFO FLW-0912] no routing violations after 1 further rounds

The round routed 113 nets again without a timing repair, and hold at FF
fell from +12.0 ps after the ECO's repair to +5.2 ps in the final report.
The slow view's longest clock tree path is 337.2 ps; the top's
SLICE_CLOCK_LATENCY is 337 (it was 333 for run S11).

3 Sign-off
==========

``signoff run signoff/fcu_slice.toml --record -j 6``, started at commit
8df053b with the ECO scripts of commit 1712aaa in the tree, ended SIGNOFF PASS with 27 checks and wrote the slice's rows of
runs/signoff.csv.

.. code-block:: text

   setup/func/SS : 0.011557 ns (at least 0), u_walker.g_bank[0].next_q[9]$_DFF_P_/QN to u_walker.g_bank[0].at_last$_DFFE_PP_/D
   hold/func/FF : 0.004785 ns (at least 0), lkp_addr[2] to u_lookup.input_address[2]$_DFF_P_/D
   output_hold/func/FF : 0.019733 ns (at least 0), u_lookup.lkp_state[3]$_SDFF_PN0_/QN to lkp_state[3]
   slew/func/TT : 53.181 ps (at most 60), u_lookup.decode_address[14]$_DFF_P_/CLK; 0 of 2888 pins over
   drop/VDD : 0.50413 % (at most 0.8), 3.18 mV at clkbuf_2_3_0_core_clk_regs (62.316, 81.81)
   drop/VSS : 0.43746 % (at most 0.8), 2.76 mV at clkbuf_2_3_0_core_clk_regs (62.316, 82.08)
   all : 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS fcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage is 99.5% of lines and 97.4% of branches, power 20.5 mW and cell
area 3,625.4 um2. The surviving mutant is the walker gate of runs S9 to
S11. The worst hold, +4.8 ps at FF, is at an L2 lookup input pin; the
slice keeps less than the 4 to 6 ps by which flat timing has read hold
inside a slice worse than the slice alone, which flat timing of the die
reads (fcu_flat_timing.rst, section 14).
