.. ==========================================================================
.. fcu_slice_s10.rst : slice run S10, the write-unit and reset repairs
.. ==========================================================================

===================================================
fcu_slice run S10: the write-unit and reset repairs
===================================================

1 RTL changes
=============

Four faults at the ports of ``fcu_top`` and ``fcu_slice`` changed the RTL
frozen at commit aafea59. Each has a check in the bench that failed on
that RTL and passes on the new one (commit 401f25c):

===========================  ==========================================  ==========================
fault                        change                                      bench check
===========================  ==========================================  ==========================
writes lost after both       the divider's toggle reset also needs both  reset_overlap, inside
resets overlap for 6 to 8    reset pins asserted in its own cycle        test=reset_both
core cycles
BVALID and RVALID high for   both valids cleared from the reset          axi_reset, inside
three cfg_clk edges into a   pipeline's input and each of its stages     test=reset_cfg
cfg reset
writes alone placed at a     plan leaves at its first grant, a flight    write_rate, inside
third of a write per cycle   register per bank holds a write between     test=workload
                             its read and write-back, WBUF_DEPTH 6
assertions armed by random   checks arm after eight reset cycles in a    gatesim from random
start values                 row (not synthesized)                       starts
===========================  ==========================================  ==========================

The bench's failing lines on commit 40f3d24 were these:

.. code-block:: text

   ERROR cycle 2334: reset overlap, core 6 and cfg 6 cycles from E at a cfg_clk edge: slice 0 lost 3 of 13 writes accepted after the reset, accepted at R+3 R+4 R+5
   ERROR cycle 1329: AXI reset of 8 cfg_clk cycles, write response held: response valid at BVALID@C+1 BVALID@C+2 BVALID@C+3
   ERROR cycle 1465: write rate, banks in rotation: slice 0 took 336 writes in 1000 cycles (0.336 per cycle), l2w_ready low in 664

The check arming was changed after run T8, whose gatesim from random starts
failed on every final-netlist test at seed 2 (fcu_top_route.rst,
section 10).

A trial with the flight registers alone showed that the ready count, which
takes every write in the four stages before the order point as already
buffered, then held a bank rotation at 0.667 writes per cycle with four
buffer entries, 0.833 with five and 1.0 with six.

2 Outline
=========

The first synthesis of the new slice gave 27,300 cells and started at
56.3% of the fixed outline, outside the floorplan check's band of 54 +- 2%,
and the run was stopped at placement. The flight entries then took the
word, tile and bits of their write from the bank's hold registers, which
already held them, and the walker's check for older writes left the flight
entries out, since the bank holds their word until the write-back. Run S10
synthesized 26,615 cells with 2,888 flops and starts at 55.8% (the floorplan check of make signoff).

3 Flow
======

Run S10 is ``make slice-publish`` at commit 401f25c with the flow of run
S9. Its figures at each stage are listed below (setup at SS, hold at FF).

============================  ==========  =========  ======  =============
stage                         setup WNS   hold WNS   cells   utilization
============================  ==========  =========  ======  =============
tree built                    -82.2 ps    -65.7 ps   26,140  56.3%
after repair                  +26.2 ps    +15.0 ps   28,578  57.9%
global route                  +20.4 ps    +14.5 ps   28,697  58.1%
routed, final report          -10.7 ps    +9.9 ps    28,697  58.1%
threshold swap (variant vt)   +8.2 ps     +7.2 ps    28,697  58.1%
first ECO (variant eco)       +11.7 ps    +10.1 ps   28,727  58.1%
second ECO (variant eco2)     +15.2 ps    +7.6 ps    28,741  58.1%
============================  ==========  =========  ======  =============

Detailed routing took 46 minutes on 8 threads, with these violations
after each pass:

.. code-block:: text

   11,132  2,128  1,694  56  3  3  0

The first ECO passes left two register clock pins over sign-off's 60 ps
at TT (87.4 ps at a hold register of bank 2's arbiter and 74.0 ps at a
lookup address register). Each was the only slow pin of its net on its
side of the banks, and eco.tcl buffered only groups of two or more. A lone
pin now gets its own buffer, and both ECO passes were run again, after
which the worst clock pin reads 54.5 ps at TT:

.. code-block:: text

   [INFO FLW-0702] clknet_2_3__leaf_g_bank[2].u_arbiter.start_clk (channel): 1 clock pins behind eco_clkbuf_0 at (104.7, 73.0)
   [INFO FLW-0702] clknet_2_0_0_u_lookup.decode_clk (channel): 1 clock pins behind eco_clkbuf_2 at (33.0, 74.1)

``make slice-latency`` reads the clock latency of the registers behind
the slice's inputs and ahead of its outputs, with the views' constraints
at SS, for the top's tree:

.. code-block:: text

   [INFO FLW-0622] port registers of core_clk at slow: mean 256.8 ps, 239.1 to 279.5 ps over 150 registers; all registers' mean 256.9 ps

4 Sign-off
==========

``signoff run signoff/fcu_slice.toml --record`` at commit 598f0e9 (4
threads, 20 minutes) ended SIGNOFF PASS with 27 checks and wrote
runs/signoff.csv. A run before it without --record passed the same 27
checks and failed only record, whose figures had moved with the RTL.

.. code-block:: text

   setup/func/SS: 0.015186 ns (at least 0), u_l2_write.g_queue[5].tile_q[7]$_DFFE_PP_/QN to u_walker.g_bank[3].g_group[0].u_done_gate.u_icg/ENA
   hold/func/FF: 0.007576 ns (at least 0), u_lookup.input_address[8]$_DFF_P_/QN to u_lookup.decode_address[8]$_DFF_P_/SI
   slew/func/TT: 54.537 ps (at most 60), u_lookup.decode_address[12]$_DFF_P_/CLK; 0 of 2888 pins over
   drop/VDD: 0.49905 % (at most 0.8), 3.14 mV at clkbuf_2_3_0_core_clk_regs (62.316, 81.81)
   drop/VSS: 0.51206 % (at most 0.8), 3.23 mV at clkbuf_2_3_0_core_clk_regs (62.316, 82.08)
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see /var/cache/fcu-build/signoff/fcu_slice/mutants/mutants.csv
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1088 s
   SIGNOFF PASS fcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The surviving mutant is 17 of this draw, the gate of run S9's mutant 16
(fcu_slice_formal.rst, section 1). The DRC deck ran on 36 of the die's
130 windows.
