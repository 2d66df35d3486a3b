.. ==========================================================================
.. fcu_slice_s6.rst : slice run S6, clock and hold ECO on the routed slice
.. ==========================================================================

==================================================
fcu_slice run S6: clock buffers and hold margin
==================================================

1 Result
========

Run S6 is the routed slice of run S5 (variant ``vt``) after an ECO with
new cells and routing (``make slice-eco``, flow/fcu_slice/eco.tcl), in the
flow variant ``eco``. It was to mend the one sign-off miss of run S5, the
clock-pin slew of the gated arbiter branches of banks 2 and 3, and to give
the slice hold margin for the top, where flat timing reads hold inside a
slice worse than the slice alone. It mended the slew, but its routing
broke corner spacing (section 5), so it is not the final slice (section 6). The SRAM has a typical view only, so
every figure on an SRAM path, and the power and drop, are estimates.

===============================  ========  =========  =========  ========  ======  ===========
stage                            runtime   setup WNS  setup TNS  hold WNS  cells   utilization
===============================  ========  =========  =========  ========  ======  ===========
run S5, routed, after swaps                +6.1 ps    0          +1.6 ps   26,707  56.0%
ECO: buffers and repair          8 min     +15.1 ps   0          +12.2 ps  26,846  56.1%
ECO: routing of changed nets     16 min                                    26,846  56.1%
fill, extraction, GDS, views     6 min     +11.2 ps   0          +5.5 ps   26,846  56.1%
===============================  ========  =========  =========  ========  ======  ===========

Setup is at SS and hold at FF, with the clock uncertainty and 5% derates
of the specification. The repair row estimates the new and changed nets
from placement; the last row is the flow's own extraction of the routed
result. Runtimes are on 6 threads.

2 Clock buffers
===============

The four slowest clock nets at TT were the gated branches of the bank 2
and bank 3 arbiters. Each is driven from the west side of bank 1, where
the tree stage put its buffers outside the SRAM cluster, and reaches
registers below the banks, above them and in the channel between banks 2
and 3, up to 53 um away. Swapping their drivers to SLVT changed the worst
slew by 1.3 ps (81.1 to 79.8 ps), because the wire dominates. The ECO
splits the pins over 50 ps at TT by region (below, above or beside the
banks) and gives each group of two or more a BUFx8 at its centre:

.. code-block:: text

   [INFO FLW-0702] clknet_2_2_0_g_bank[2].u_arbiter.start_clk (south): 14 clock pins behind eco_clkbuf_0 at (95.3, 37.2)
   [INFO FLW-0702] clknet_2_3_0_g_bank[2].u_arbiter.start_clk (north): 6 clock pins behind eco_clkbuf_1 at (99.9, 83.7)
   [INFO FLW-0702] clknet_2_3_0_g_bank[2].u_arbiter.start_clk (channel): 2 clock pins behind eco_clkbuf_2 at (100.6, 75.9)
   [INFO FLW-0702] clknet_2_2__leaf_g_bank[3].u_arbiter.start_clk (south): 14 clock pins behind eco_clkbuf_3 at (103.1, 37.4)
   [INFO FLW-0702] clknet_2_3__leaf_g_bank[3].u_arbiter.start_clk (south): 2 clock pins behind eco_clkbuf_4 at (96.9, 37.1)
   [INFO FLW-0702] clknet_2_3__leaf_g_bank[3].u_arbiter.start_clk (channel): 6 clock pins behind eco_clkbuf_5 at (101.0, 72.4)
   [INFO FLW-0702] clknet_2_3__leaf_g_bank[3].u_arbiter.start_clk (north): 2 clock pins behind eco_clkbuf_6 at (102.6, 84.5)

3 Hold margin
=============

Flat timing of run S3 read hold 11.4 ps worse inside each slice copy than
the slice alone (fcu_flat_timing.rst). The ECO repairs hold at FF to a
margin of 12 ps and setup at SS to 10 ps, against the routed extraction
for unchanged nets. It added 131 hold buffers and one setup buffer, and
swapped one cell's threshold flavour. Extracted after routing, the margin
left is 5.5 ps at FF in the flow, because the estimate of the changed
nets was short.

4 Routing only the changed nets
===============================

A plain detailed route of a routed slice sweeps the whole block again. A
trial on run S3 took 51 minutes for its first pass on 3 threads and left
1,471 violations to mend, and was stopped after three passes. Here
(flow/common/eco_route.tcl) every net that the ECO left alone is held:
its wire is copied into special wiring of the same net, the net is marked
special, its cell pins are disconnected and its wire is detached. Global
and detailed routing then see fixed metal and route only the changed nets;
afterwards the pins are connected again, the copy is removed and each
held net gets its own wire back. Nets with M1 or M2 metal over a new or
moved cell are routed again too.

======================================  ================================
nets held as fixed wiring               26,349
nets changed by the repair              275
nets over a new or moved cell           406
violations after each pass              1,905, 450, 233, 7, 4, 4, 0
detailed routing, pin access included   16 minutes on 6 threads
======================================  ================================

Two tool faults were met on the way, each in a full run of the ECO:

- with the held nets' cell pins left on special signal nets, the router
  crashed when writing its access points back (signal 11 in
  dbITerm::setAccessPoint); the crash was reproduced in 35 s with
  pin_access alone, and did not occur with the pins disconnected;
- the router's write-back destroyed the regular wires of the special
  nets, so each held wire is detached from its net during routing and
  attached again after it (checked: every held net has its wire, FLW-0903).

The LEF abstract written from run S6 is identical to that of runs S3 and
S5, so the top's routing stands.

5 Sign-off: corner spacing against held wiring
=============================================

Signed off with the clock row taken off the pending list, run S6 passed
clocks (10 of 10 items, worst clock-pin slew 59.9 ps at TT against 60),
slack (setup +11.2 ps, hold +5.7 ps), electrical, IR, LVS, equivalence, gatesim,
mutants, coverage and the rest, but failed routing and DRC:

.. code-block:: text

   FAIL  routing  rules/Corner_Spacing/M2: 46, M3: 89, M4: 3, Lef58EolKeepOut/M2: 3,
                  Lef58SpacingEndOfLine/M2: 1
   FAIL  drc      rule/M2.S.6: 15, rule/M3.S.6: 52 (corner-to-corner spacing, 20 nm)

For seven of the named pairs the wire lengths in runs S5 and S6 were
compared: in each pair one net was routed again and the other was held.
The detailed router keeps its spacing rules against special wiring, but
not corner spacing or end-of-line keep-outs.

A second routing made every held net within 1 um of a changed net's
guides a regular net again before detailed routing, with its wire and
without guides (16,311 of 26,349 nets), so that the router would check
every rule against it. The router took those nets up as nets to route:
its first pass took 23 minutes on 6 threads and left 3,145 violations
(435 shorts each on M2 and M3), against 5 minutes and 1,905 with all held
nets special, and the trial was stopped. A first pass with every held net
regular was as slow.

6 Second routing: exact copies
==============================

The router reads a special wire of shape type NONE as a path extended by
half its width at each end (its io::Parser), while the copied rectangles
already hold the wire's own extensions: each held line end was seen
lengthened, so the router took a line end for a parallel run and left a
corner or end-of-line miss against the real, shorter end. The copies are
now of shape type STRIPE, which the router keeps as drawn, and the ECO was
run again (variant eco, 21 minutes, detailed routing with 1,973 violations
after the first pass and 0 after the last).

Its sign-off (stopped after routing and DRC had been judged; slack,
electrical, LVS, equivalence and coverage had passed) left 31 routing
misses in place of 142: corner spacing 9 on M2 and 4 on M4, end-of-line
keep-outs 12 on M3 to M5, and 6 spacing and end-of-line misses on M4 and
M5. For five of the named pairs the two databases were compared: in each,
one net was routed again and the other was held and has patch rectangles
in its wire (RECT in the wire encoding, 2 to 55 of them), which the path
iterator used for the copies does not return. So the copies still lack
metal, and the next step is to decode each held wire's patches with
dbWireDecoder and copy them too.

7 Outcome
=========

Run S6 is not the final slice. Its first routing broke corner spacing
at 138 places and its second left 31 rule misses, where run S5 breaks
only the clock-pin slew limit on 23 pins, so
the views, the top and the project's checks stay on run S5, and the
clock slew stays open (signoff/pending). ``make slice-eco`` is kept as it
ran the second routing, with its weakness written in eco_route.tcl. Ways
to close it: copy the held wires' patches too (section 6), or mend the
clock branches in the tree stage and route the slice again (about three
hours).
