.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

=====================
Ashuelot-FCU run log
=====================

Each run that decided something is listed below, newest last, with the
stage it reached. Slack is at SS with 5% OCV and the clock uncertainty of
the specification, and hold at FF. Before the clock tree, clocks are ideal
and wires are estimated from placement. A record of each run is named in
the last column.

=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============
run    level      stage reached  setup WNS   setup TNS  hold WNS   overflow  DRC    cell area    record
=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============
S1     fcu_slice  placement      -31.3 ps    -893 ps    not read   not read  n/a    5,902 um2    sizing.rst
                                                                                    (synthesis)
S2     fcu_slice  placement      +24.6 ps    0          -0.5 ps    0         n/a    3,092 um2    fcu_slice_place
T1     fcu_top    placement      +5.2 ps     0          -8.8 ps    not read  n/a    1,150 um2    stand-in slice,
                                                                                                 not kept
T2     fcu_top    placement      +21.3 ps    0          -9.1 ps    not read  n/a    1,159 um2    fcu_top_place
S3     fcu_slice  sign-off       -23.4 ps    -93 ps     +0.3 ps    0         0      3,507 um2    fcu_slice_route
S4     fcu_slice  global route   +25.2 ps    0          +15.0 ps   0         n/a    not read     this table
S5     fcu_slice  sign-off       +6.1 ps     0          +1.0 ps    0         0      3,392 um2    fcu_slice_s5
T3     fcu_top    global route   -162.5 ps   -695 ps    -14.1 ps   0         n/a    not read     fcu_top_route
S6     fcu_slice  sign-off       +11.2 ps    0          +5.7 ps    0         138    3,403 um2    fcu_slice_s6
T4     fcu_top    sign-off, no   -43.8 ps    -93 ps     -103.4 ps  0         0      1,359 um2    fcu_top_route
                  DRC deck                              (at SS)
S7     fcu_slice  sign-off       +8.7 ps     0          +4.0 ps    0         0      3,403 um2    fcu_slice_s7
T5     fcu_top    ECO, cut off   +17.5 ps    not read   +10.3 ps   n/a       n/a    not read     fcu_top_route
                  in routing     (estimate)             (estim.)
S8     fcu_slice  ECO, cut off   not read    not read   not read   n/a       n/a    not read     fcu_slice_s7
S9     fcu_slice  sign-off       +19.7 ps    0          +12.1 ps   0         0      3,411 um2    fcu_slice_s7
T6     fcu_top    sign-off       +28.6 ps    0          +7.2 ps    0         0      1,394 um2    fcu_top_route
S10    fcu_slice  sign-off       +15.2 ps    0          +7.6 ps    0         0      3,622 um2    fcu_slice_s10
T9     fcu_top    ECO, stopped   -92.9 ps    -188 ps    -35.3 ps   0         0      1,385 um2    fcu_top_route
                                 (flow)                 (L2 pins)
T10    fcu_top    tree, stopped  not read    not read   not read   n/a       n/a    not read     fcu_top_route
T11    fcu_top    routing,       -160.7 ps   -486 ps    -38.9 ps   0         n/a    1,385 um2    fcu_top_route
                  stopped        (flow)                 (flow)
T12    fcu_top    sign-off       +6.6 ps     0          +4.9 ps    0         0      1,418 um2    fcu_top_route
S11    fcu_slice  sign-off       +11.8 ps    0          +11.1 ps   0         0      3,627 um2    fcu_slice_s11
T13    fcu_top    sign-off,      -2.9 ps     -4 ps      met        0         0      not read     fcu_top_route
                  failed
S12    fcu_slice  sign-off       +11.6 ps    0          +4.8 ps    0         0      3,625 um2    fcu_slice_s12
T14    fcu_top    sign-off,      -4.0 ps     -4 ps      +3.1 ps    0         0      1,427 um2    fcu_top_route
                  failed
S13    fcu_slice  sign-off       +10.6 ps    0          +11.4 ps   0         0      3,626 um2    fcu_slice_s13
T15    fcu_top    sign-off       +16.6 ps    0          +9.6 ps    0         0      1,445 um2    fcu_top_route
=====  =========  =============  ==========  =========  =========  ========  =====  ===========  ===============

Run S1 had SB_DEPTH 16, and run S2 and later have 12. Run T1 placed the top
against a stand-in of the slice abstract with the right outline and pins,
to develop the top's floorplan and grid. Its figures are not those of the
design. Run T2 placed the top against an abstract of the placed slice of
run S2, so its slack rests on the slice's timing before the clock tree and
is an estimate. An earlier T2 attempt missed setup by 246.8 ps on five AXI
handshake outputs, which the RTL gated with a core_clk register; the
divider was changed to stop cfg_clk only after the register block has
taken its reset, and the gate was removed.

Run S3 took the slice of run S2 through the clock tree, routing, GDS and
views with the scripts of flow/backend.mk, and through every sign-off
check. It misses setup by 23.4 ps at SS, and clock slew, one data slew and
the VSS drop exceed their limits. The DRC count is that of the router and
of the deck's judged rules.

Run S4 took the placement of run S2 through a new clock tree (commit
bd5a0da): a BUFx12 tree in place of the stock BUFx24, only the trunk
buffers moved out of the SRAM cluster, each bank hung on the clock net
whose arrival lies nearest 60 ps ahead of its launching registers, 25 ps
of setup margin and 20% slew and capacitance margins in the repairs, and
the global-route capacity of M2 and M3 derated to 45% and 35%. After the
tree, repair left setup +28.4 ps and hold +14.7 ps with 26,059 cells, and
after global route setup +25.2 ps and hold +15.0 ps with 26,364 cells
(27,040 in run S3). M2 demand fell from 102,714 to 78,222 of the global
router's units, and the first pass of detailed routing left 9,223
violations (11,269 in run S3). The run was stopped in detailed routing,
because the flat IR run found that the slice's VSS drop lies on the M1 and
M2 rails between M2 to M5 stacks 5.4 um apart, which only a new floorplan
mends.

Run S5 took the slice from a new floorplan, with M5 straps at 2.7 um, and
the clock tree of run S4 with its moved buffers spread out, to GDS, and a
threshold-swap ECO on the routed database then mended its last setup and
hold misses (7 swaps). Its sign-off passed every check but the clock-pin
slew of one gated branch and the record, which its second run writes.
The flat IR run on it reads 1.61% (VDD) and 1.69% (VSS) at 1.25 times the
virus load, against 3%.

Run T3 took the top from synthesis through global routing against the
views of run S3, which have the same LEF as those of run S5. Its slack is
the flow's own, with both corners in one session, and covers the scan
input paths that the functional constraints now leave without a setup
check (commit 08f3faf). Detailed routing was restarted from global
routing on 10 threads after the first attempt stopped, and had not ended
when these figures were recorded, so the routed top, its GDS and its
sign-off are open.

The project's own checks were run on the final slice of run S5 and on the
top of run T3 after its clock tree (4_cts.odb): the Vt share (SLVT 19.1%
of the slice's cells and 7.6% of the top's), the scan shift through both
slice chains and through all 18 chains of the top with the slice netlist
in each copy, the four-state run with the slice's final netlist, and the
floorplan and bump checks of both levels. All passed.


Run S6 put clock buffers on the slow gated clock branches of run S5 and
hold buffers for a 12 ps margin, and routed only the changed nets with
every other net held as special wiring (make slice-eco). Its clock slew
passed sign-off, but the router did not keep corner spacing against the
held wiring, and sign-off found 138 corner-spacing misses on M2 to M4. A
second routing with exact copies of the held wires left 31 rule misses,
each against a held wire's patch rectangles, which the copies still lack,
so the final slice stays run S5. Its figures are sign-off's, and the DRC
figure is the count of sign-off's routing check.

After run S6, four slice modules (arbiter, scoreboard, walker, L2 write)
arm their assertions only after the first reset, as the top's have since
commit 6ff5ef8 (commit aafea59). The reason is a sign-off report: the
top's gatesim on the routed top simulates each slice copy as RTL from
random starts, and buffer_never_overflows fired at time 0. No synthesized
logic changes; the slice's sign-off of run S5 was run again on the new RTL
(SIGNOFF OPEN, clocks alone).

Run T4 is the detailed routing of run T3's global route, on 8 threads in
13 passes and 3 hours 5 minutes, with violations after each pass of 3,533,
540, 384, 98, 61, 61, 26, 26, 20, 17, 9, 9 and 0. Fill, extraction and
the GDS with the slice of run S5 merged in followed, then a threshold-swap
ECO in one-corner sessions (make top-eco-vt, variant vt). Its slack is
sign-off's, at SS, for the functional mode; the record has the rest.

Run S7 ran the routed ECO on run S5 with the held wires' patch rectangles
copied, and routed with no violation; its sign-off failed only the
clock-pin slew of two registers left behind far ECO clock buffers. Run S8,
a second pass of the same ECO on run S7, and run T5, the top's timing ECO
on run T4 with the views of run S7, were cut off when the build machine
was shut down, and the build folder was lost with every database of runs
S5 to S8 and T4 to T5.

Run S9 rebuilt the slice from the committed files on the new machine
(make slice-publish), whose tools give a different clock tree from run
S5's. Its sign-off ended SIGNOFF PASS. Run T6 took the top from synthesis
against run S9's views, with the SDC's new 320 ps slew limit on every
pin, through global routing (make top-route, variant route, 4 threads).
Timed one corner a session on the global route, its worst setup
endpoints at SS are the scan inputs of slices 7 and 3 (-164.2 ps), which
sign-off times only in the shift mode at the scan clock, and the worst
functional endpoint is the command clock gate's enable (+2.9 ps; -43.8 ps
in run T4). Hold is +18.0 ps at SS and +15.0 ps at FF, read with the
flow's minimum delay in place of the hold check into cfg_clk, so not as
sign-off reads it. Four slice input pins still exceed 320 ps at SS
(cfg_window[5] of slices 3 and 7 at 456.9 ps, and two scan inputs).
On its global route, the top's floorplan and bump checks passed, the scan
shift passed all 18 chains with the slice netlist of run S9 in each copy,
and the Vt share read 7.5% SLVT in the top's cells. Detailed routing from that
global route took 76 minutes on 8 threads in 13 passes, to no violation.
The first pass of the routed timing ECO (make top-eco) repaired the slew
of six slice input nets and the hold into cfg_clk scan inputs, and its
sign-off was open on hold (-3.5 ps on 2 endpoints) and one clock pin
(66.6 ps at TT, on a leaf net that the ECO had routed again). The second
pass (make top-eco2) mended both, and the sign-off of run T6 at commit
a0ab0c4 ended SIGNOFF PASS with 29 checks (fcu_top_route.rst, section 9).
Flat timing of run T6 with run S9 in every copy is in
fcu_flat_timing.rst, section 10.

The slice's surviving mutant (16 of the draw of run S9) was taken to a
formal proof on the frozen RTL (make formal, SymbiYosys with yices).
k-induction proves in all four banks that its stuck gate never changes
the walker's next range in a cycle where the range is loaded, under the
subrange port rule, and a gate of the same tree held at 0 gives a trace.
A second proof at fcu_top shows that the top keeps that rule at all eight
slices, given that a slice retires only a subrange that it holds, which
the first proves (fcu_slice_formal.rst).

Run M1 is make signoff from a clean checkout of commit f1b9f0d. It
built the slice in 2 hours 40 minutes and the top in 1 hour 57 minutes,
with detailed routing on 8 threads, and every netlist, database, view,
extraction and GDS that it wrote is identical to those of runs S9 and T6
(make_signoff.rst). Its sign-off of the slice ended SIGNOFF PASS with 27
checks and the figures of run S9 (setup +19.7 ps, hold +12.1 ps). The
run was stopped during the top's sign-off, with 25 of its checks passed.

Run M1 was resumed in its folder at commit 27ea9ee, where make signoff
found every stage of both levels built and ran the sign-off steps in 2
hours: the slice and top sign-offs (SIGNOFF PASS, 27 and 29 checks, the
figures of runs S9 and T6), flat timing, flat IR (VDD 1.61%, VSS 1.39%),
the SRAM power share, the four-state run, both scan shift runs, the Vt
share and the floorplan and bump checks, each passed (make_signoff.rst,
section 4).

The formal proofs were extended to the smallest and largest SB_DEPTH that
the specification allows. ``make formal-depths`` runs the slice's proof,
refute and reach tasks and the top's port proof and refute at 8 and 24
entries, and each passed or failed as it should (fcu_slice_formal.rst,
sections 3.1 and 4.1). The slice's checker had a ring bound that wrapped
to 0 at 8 entries, which a first run at 8 showed. The target takes about
ten minutes and is not part of CI, which runs ``make formal`` at 12
entries.

The build machine was replaced again, and the slice was rebuilt with
``make slice-publish`` in 59 minutes, with the figures of run S9 and
SIGNOFF PASS in its own sign-off. Runs T7 and T8 took the top against it
from synthesis, with the slices' clock latency read from their slow view
and the spine's first M5 pair moved 3 um in from the west edge
(fcu_top_route.rst, section 10). Both routed clean in 7 passes. Run T7,
balanced to the middle of the view's clock tree path, missed hold at the
slices' L2 pins by 20.7 ps at FF. Run T8, balanced to its longest path,
met slack in sign-off after a third routed ECO pass that gave a slow net
a repeater, and failed gatesim at one random start, on the slice's check
arming. Neither run is signed off, so their flow changes are kept off the
main line.

Four faults at the ports changed the RTL, which is now frozen at commit
401f25c (fcu_slice_s10.rst, section 1). Each change has a check in the
bench that failed on the RTL of commit aafea59: writes lost after both
resets overlap for 6 to 8 core cycles, BVALID and RVALID high for three
cfg_clk edges into a cfg reset, writes alone placed at a third of a write
per cycle, and the assertions' arming, which failed run T8's gatesim.
Run S10 is the slice with that RTL, ``make slice-publish`` at commit
c44769f, whose sign-off (commit 598f0e9) ended SIGNOFF PASS with 27
checks. Its first synthesis started at 56.3% of the fixed outline, and
the flight entries were trimmed before the run (fcu_slice_s10.rst,
section 2). Its routed ECO first left two clock pins over 60 ps at TT,
and a lone slow pin now gets its own buffer.

Runs T9 to T12 took the top against run S10's views with the west port
field of runs T7 and T8 (fcu_top_route.rst, section 11). Run T9, balanced
to the slice's port-register mean latency of 257 ps, routed clean in 4
passes and missed hold at the L2 input pins by 35.3 ps at FF, whose nets
take no cell. Run T10, balanced to the view's longest clock tree path of
333 ps, stopped in its tree stage at repair's buffer cap. Run T11 tried a
flow-only hold margin on the L2 inputs, which their kept nets ignore, and
was stopped. Run T12 balanced to 333 ps again with the tree stage's
buffer cap raised, routed clean in 5 passes, and its routed ECO removed
one of the ten padding buffers, which brought the L2 input and output
pins' hold at FF inside their narrow window. Its sign-off (commit f37a28c, with --record)
ended SIGNOFF PASS with 29 checks, setup +6.6 ps at SS and hold +4.9 ps at
FF, the latter on an L2 output pin.

The RTL is now frozen at commit b594ff6, for a sign-off reason: flat
timing of runs S10 and T12 (fcu_flat_timing.rst, section 11) missed setup
by 16.6 ps at SS from core_rst_n through the divider's toggle decode into
its hold count. Both reset pins now pass one register before any of the
divider's logic, the toggle still stops only after nine samples of both
asserted, and a toggle reset at the edge that samples a release holds the
internal resets on into the extension. The bench's reset_overlap run
gained a nine-cycle overlap, which passes and fails on a copy without that
hold (ready open for one cycle at R+3, writes accepted there lost).

Run S11 is the slice of run S10's netlist with two flow changes: its L2
outputs carry 60 ps of hold beyond its mean clock, and its views' input
pins a 60 ps slew limit, at which the slow view is written
(fcu_slice_s11.rst). Its second ECO pass crashed in repair_timing and
then did not converge in routing; the first pass meets every limit, so
the final slice is the first pass. Its sign-off (commit 131a022, with
--record) ended SIGNOFF PASS with 27 checks.

Run T13 is the top on the RTL of commit b594ff6 against run S11's views.
Its sign-off (commit 131a022) failed setup by 1.5 ps at SS (cmd_valid
into the command clock gate) and slew at two pins, which repair_design
had judged on placement estimates. Flat timing of that database met
every path across the slice boundary and missed setup by 33.0 ps from
cmd_valid and cpl_ready (fcu_flat_timing.rst, section 12). Its routed ECO
gained a repeater step for nets still over their slew limit on their
extraction, and was run again, with a last threshold swap (variant vt2).
Its sign-off then failed slack alone, setup -2.9 ps at SS from cmd_valid,
and flat timing missed setup by 32.2 ps at SS from cmd_valid and
cpl_ready (fcu_top_route.rst, section 12; fcu_flat_timing.rst, section
13). It is not signed off.

The RTL is now frozen at commit 8df053b, for a sign-off reason: run T13's
sign-off missed setup by 2.9 ps at SS from cmd_valid, and flat timing by
32.2 ps from cmd_valid and cpl_ready. Two changes take the late handshake
inputs off those paths. The command register's clock gate is enabled by
cmd_ready, a register, so the register takes cmd_data in every cycle in
which the port is ready, and only the cycle after an acceptance reads it
(commit 4ce595e). The tracker's count register follows alloc_valid and a
registered copy of taken, and the outstanding count adds the one and takes
off the other, so that neither port runs through the counter's carry chain
in its cycle (commit 8df053b). The bench's 15 runs pass with the same
figures, the top's mutants pass, and the four-state run of the RTL passes.

Run S12 is the slice built again on an empty build folder with run S11's
flow (fcu_slice_s12.rst); its results differ from run S11's. Its ECO left
one routing miss, which a new round over the nets near it cleared, at the
cost of hold: +4.8 ps at FF in its sign-off (commit 8df053b, with
--record), SIGNOFF PASS with 27 checks.

Run T14 is the top on the RTL of commit 8df053b against run S12's views
(fcu_top_route.rst, section 13). The buffers of cmd_valid and cpl_ready
stand at their ports with a strong drive from placement on, and the flow
leaves 45 ps of room on the inputs into the top's logic, since flat
timing counts their budget from a later reference. Its sign-off (commit
fe63d58) failed two checks: output setup -4.0 ps at SS on scan_out[17],
and clocks (six clock pins over 60 ps at TT, the tracker's head registers
73 ps from the port-register mean). Every path from the handshake ports
met, in sign-off (+55.7 ps) and in flat timing, which still missed setup
by 12.7 ps on scan_out[17] and hold by 0.2 ps at FF on one L2 lookup
input (fcu_flat_timing.rst, section 14). Flat IR passed at 1.63% and
1.75% (fcu_flat_ir.rst, section 13). Two ECO attempts on scan_out[17]
made it worse and are not in the final top.

Run S13 is run S12's slice with a stronger scan-output driver and the
second routed ECO pass back in the build (fcu_slice_s13.rst). The second
pass repairs hold on the first pass's extraction, and every hold endpoint
keeps +11.4 ps or more at FF in its sign-off (commit 68397d7, with
--record), SIGNOFF PASS with 27 checks. A buffer beside each scan-output
pin, tried in that pass, made the top's scan output slower and was taken
out.

Run T15 is the top from synthesis on the frozen RTL, with register clock
pins far from their leaf buffer moved to the nearest leaf of the same
tree and the ECO's clock buffers placed by groups of pins
(fcu_top_route.rst, section 14). Its clock slew and port skew now meet.
Sign-off found one M2 corner-spacing miss that the router had not
reported; the last stage routes such listed misses again, and the top's
sign-off then ended SIGNOFF PASS with 29 checks (with --record). Flat
timing with run S13 meets every path but one: setup -18.8 ps at SS from
slice 7's scan chain to scan_out[17], which the views read 35 ps better
than flat timing (fcu_flat_timing.rst, section 15). Repeaters on the
top's wires to the scan outputs made it worse and were taken out. Flat
IR passed (fcu_flat_ir.rst, section 14).

