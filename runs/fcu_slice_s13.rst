.. ==========================================================================
.. fcu_slice_s13.rst : slice run S13, stronger scan outputs and a second ECO pass
.. ==========================================================================

=====================================================================
fcu_slice run S13: stronger scan outputs, hold repaired after routing
=====================================================================

1 Changes
=========

Run S13 starts from run S12's threshold-swap database (variant vt), whose
stages it shares, and runs the routed ECO again with two changes (commit
ff3827a):

- Each scan output's port buffer is made a BUFx12f in the ECO. The chains
  are stitched on the placement before the ports are placed, so they end
  inside the slice, and in run S12 the BUFx2 that drove scan_out[1] stood
  beside the chain's last flop at (29.5, 65.9) um, 154 um from its pin at
  the south edge. A probe of run S12's final database at SS, with its
  extraction and the slice's own 4 fF load, read the pin 31 ps sooner with
  BUFx12f (518.4 to 487.3 ps from the clock edge). The top times slice 7's
  chain to a die port at the west edge within the half-cycle budget, and
  run T14 missed it by 4.0 ps.
- The second routed ECO pass (make slice-eco2) is back in the build. The
  first pass's round over the nets near its one routing miss runs no
  timing repair, and in run S12 it left an L2 lookup input's hold at
  +4.8 ps at FF, which flat timing of the die read at -0.2 ps. The second
  pass reads the first's extraction and repairs hold with the same 12 ps
  margin. It buffers only clock pins over 58 ps at TT
  (ECO_CLOCK_SLEW_TARGET): a first attempt with the first pass's 50 ps
  target put a buffer on two pins at 52.9 ps of the lookup's decode
  branch and left a pin at 63.1 ps after routing, with hold at +6.4 ps,
  and was run again.

The violation round's script stopped the second pass when the pass left
no routing miss (a return outside a procedure); it now logs FLW-0913 and
leaves the database (commit cc179a6).

2 Flow
======

Figures of the ECO passes (setup at SS, hold at FF, the flow's own
extraction; run S12's stages up to the threshold swap are unchanged):

==================================  ==========  =========  ======
stage                               setup WNS   hold WNS   cells
==================================  ==========  =========  ======
threshold swap (variant vt)         +10.5 ps    +8.6 ps    28,738
first pass, repaired (estimate)     +10.5 ps    +12.0 ps   28,777
first pass, routed (variant eco)    +10.3 ps    +5.1 ps    28,777
second pass, repaired (estimate)    +10.7 ps    +12.0 ps   28,782
second pass, routed (variant eco2)  +10.6 ps    +12.0 ps   28,782
==================================  ==========  =========  ======

.. code-block:: text

   first pass
   [INFO FLW-0722] scan_out[0]: output156 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
   [INFO FLW-0722] scan_out[1]: output157 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
   [INFO FLW-0703] 41 cells new or resized
   [INFO FLW-0705] 273 nets routed again
   [INFO FLW-0911] round 1: 1 routing violations, 1 nets named, all nets within 2 um routed again
   [INFO FLW-0912] no routing violations after 1 further rounds
   second pass
   [INFO FLW-0708] setup met (10.7 ps at SS), setup repair skipped
   [INFO FLW-0703] 5 cells new or resized
   [INFO FLW-0705] 25 nets routed again
   [INFO FLW-0913] no routing violations in .../eco2/5_route_drc_eco.rpt

The first pass buffered the same 16 slow clock pins as in run S12. A
probe of the first pass's result at FF read the L2 lookup input
u_lookup.input_address[2] at +5.1 ps; the second pass's result no longer
has it among its worst twelve hold endpoints. The slow view's longest
clock tree path is 335.9 ps (run S12: 337.2); the top's
SLICE_CLOCK_LATENCY stays 337. ``make slice-latency`` reads the port
registers' mean at 258.3 ps at SS.

3 Sign-off
==========

``signoff run signoff/fcu_slice.toml --record -j 6`` at commit 68397d7,
on the second pass built again there, ended SIGNOFF PASS with 27 checks
and wrote the slice's rows of runs/signoff.csv (a first sign-off without
--record, at commit ff3827a, gave the same figures):

.. code-block:: text

   setup/func/SS : 0.010644 ns (at least 0), u_walker.g_bank[0].next_q[9]$_DFF_P_/QN to u_walker.g_bank[0].at_last$_DFFE_PP_/D
   hold/func/FF : 0.01138 ns (at least 0), l2w_data[29] to u_l2_write.port_data[29]$_DFF_P_/D
   output_hold/func/FF : 0.021134 ns (at least 0), u_lookup.lkp_state[3]$_SDFF_PN0_/QN to lkp_state[3]
   slew/func/TT : 52.926 ps (at most 60), u_lookup.decode_address[14]$_DFF_P_/CLK; 0 of 2888 pins over
   drop/VDD : 0.50349 % (at most 0.8), 3.17 mV at clkbuf_2_3_0_core_clk_regs (62.316, 81.81)
   drop/VSS : 0.43683 % (at most 0.8), 2.75 mV at clkbuf_2_3_0_core_clk_regs (62.316, 82.08)
   all : 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS fcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage is 99.5% of lines and 97.4% of branches, power 20.5 mW, cell
area 3,626.1 um2 and 28,782 placed cells. The surviving mutant is the
walker gate of runs S9 to S12. The worst hold is now +11.4 ps, at an L2
write input, and every hold endpoint keeps more than the 4 to 6 ps by
which flat timing has read hold inside a slice worse than the slice
alone.

4 A second-pass change that was taken out
=========================================

Flat timing of this slice in top run T15 read slice 7's scan_out[1] at
its first top buffer 67 ps later than the top's sign-off through the
views, and missed scan_out[17] by 18.8 ps at SS where sign-off read
+16.6 ps (fcu_flat_timing.rst, section 15). The views lump the wire
between the scan-output buffer and the pin, 154 um of it, into the arc,
and do not see the top's load through its resistance. The second pass
was given a BUFx12f beside each scan-output pin whose driver stood over
20 um away, and a third halfway beyond 100 um (commit a219570); a probe
at SS with 30 fF on the port, on wires estimated from placement, read
scan_out[1] 52.6 ps sooner. Once routed, the wires between the three
buffers were no faster than the one wire: the slice's views put the pin
at 546 ps from the clock pin at the top's load, the top's sign-off read
scan_out[17] at -56.9 ps and flat timing at -30.2 ps. The change was
taken out (commit 68397d7), the second pass run again, and its result
repeated the figures above (25 nets routed, setup +10.6 ps, hold
+12.0 ps); the top mends the path with repeaters on its own wires
(fcu_top_route.rst, section 14).
