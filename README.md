# Ashuelot-FCU

Ashuelot-FCU is the fast-clear and tile-metadata unit of a desktop GPU's
memory path, for one half of the render-target window. It keeps a 4-bit
state for every 256-byte tile of eight memory channels, one slice per
channel with four 256x64 SRAMs. A ranged clear is split at the 4 KB channel
interleave and swept into the slices at 64 tiles per cycle per slice, while
each slice takes partial-tile writes from its L2 and answers one lookup per
cycle. It is built in ASAP7 for 1.06 GHz as eight hardened copies of
`fcu_slice` around the top level `fcu_top`.

![Routed slice](runs/fcu_slice_route.png)

The routed slice (run S12): routing by layer, the four SRAM banks in dark
grey with their M5 and M6 grid, and the sensor keep-out hatched in red at
the north-west corner.

![Routed top](runs/fcu_top_route.png)

The routed top (run T14, variant vt2, not signed off): the eight slices
as their abstracts, with their M5 and M6 grid and keep-outs, around the
spine of top logic in the middle.

## Status

The RTL is frozen at commit 8df053b (specification, section 1).

The slice is run S12 (runs/fcu_slice_s12.rst), whose sign-off ends
SIGNOFF PASS with 27 checks. Its netlist has 26,611 cells, and it starts
at 55.8% of the outline fixed at the first RTL freeze, within the
floorplan's band of 54 +- 2%. Its L2 outputs, whose nets run to die
ports with no cell at the top, carry 60 ps of hold beyond the slice's
mean clock. Every input pin of its views but the clock carries a 60 ps
slew limit, and the slow view is written at that slew. Its routed ECO
clears routing misses that its first routing leaves by a round of its
own, which on run S12 left the worst hold at +4.8 ps at FF, on an L2
lookup input.

The top is run T14 (runs/fcu_top_route.rst, section 13), in the variant
vt2 (make top-vt2), laid out against run S12's views before that round
and signed off against its final views. The handshake inputs cmd_valid
and cpl_ready no longer reach the command clock gate or the tracker's
count in the cycle they arrive, their buffers stand at their ports, and
every path from them meets in sign-off and in flat timing. Its sign-off
fails two checks:

- slack: output setup -4.0 ps at SS from slice 7's scan_out[1] to the
  die port scan_out[17], a scan output that the functional mode times
  against the half-cycle budget;
- clocks: six register clock pins at up to 104 ps of slew at TT against
  60, and two tracker head registers on port paths 73 ps from the mean
  clock arrival at SS against 47.

Run T14 is therefore not signed off. The last top signed off is run T12
(commit f37a28c), on the RTL frozen before b594ff6 and the views of slice
run S10; runs/signoff.csv keeps its top rows.

Flat timing of run T14 with run S12 in every copy meets every path inside
the top and inside the copies, and misses two across the boundary: setup
-12.7 ps at SS on scan_out[17], and hold -0.2 ps at FF from lkp_addr[194]
into slice 6 (runs/fcu_flat_timing.rst, section 14). Flat
IR of runs S12 and T14 meets the main acceptance item at 1.63% (VDD)
and 1.75% (VSS) at 1.25 times the virus load (runs/fcu_flat_ir.rst,
section 13). The Vt share was read on both final databases (slice
15.5%, top 6.5% SLVT). The four-state run of the top's netlist, the scan
shift runs, the SRAM power share and the floorplan and bump checks were not run on
runs S12 and T14.

The figures below name their run and commit. The runs are listed in the
run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.63%, VSS 1.75% | flat IR on S12 and T14, fe63d58 |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.76%, VSS 0.86% | sign-off T14 (vt2), fe63d58 |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.50%, VSS 0.44% | sign-off S12, 8df053b |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off S12, 8df053b |
| top sign-off | SIGNOFF PASS | missed (open): run T14 fails slack (output setup -4.0 ps) and clocks; last pass T12 on the earlier RTL, 29 checks | sign-off T14 (vt2), fe63d58; T12, f37a28c |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +11.6 ps, hold +4.8 ps (L2 outputs +19.7 ps) | sign-off S12, 8df053b |
| top setup and hold, SS and FF, both modes | slack not negative | missed (open): output setup -4.0 ps at SS (scan_out[17]), hold met | sign-off T14 (vt2), fe63d58 |
| slice clock-pin slew at TT | at most 60 ps | 53.2 ps, 0 of 2,888 pins over | sign-off S12, 8df053b |
| top clock-pin slew at TT | at most 60 ps | missed (open): 104.1 ps, 6 of 1,489 pins over | sign-off T14 (vt2), fe63d58 |
| DRC, LVS, GDS, both levels | clean, no class beyond a stock block's | passed (slice deck on 36 of 130 windows, top deck on 223 of 1,113) | sign-off S12, 8df053b, and sign-off T14, fe63d58 |
| flat timing across the hierarchy, every corner and mode | slack not negative | missed (open): setup -12.7 ps at SS (scan_out[17]), hold -0.2 ps at FF (lkp_addr[194]); every path inside the top and the copies meets | make flat-timing on S12 and T14, 09b15c7 |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off S12, 8df053b |
| lookup latency | at most 7 cycles | 5 | sign-off S12, 8df053b |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S12, 8df053b, and sign-off T14, fe63d58 |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T14, fe63d58 |
| mutants caught, fcu_slice | 85% / 70% | 29 of 30 / 20 of 20 | sign-off S12, 8df053b |
| coverage, lines and branches | 90% | slice 99.5% / 97.4%, top 99.7% / 97.9% | sign-off S12, 8df053b, and sign-off T14, fe63d58 |
| slice cells | about 24,000 | 26,611 synthesized (23,824 without buffers and ties), 28,777 routed | S12, 8df053b |
| slice starting utilization | 54% | 55.8% (outline 127.44 x 91.26 um, 1.40:1, fixed at the first RTL freeze) | S12, 8df053b |
| SLVT share of cells | at most 25% | slice 15.5%, top 6.5% | scripts/vt_share.py on S12 and T14, fe63d58 |
| power, whole die, virus load | (no limit) | 165.9 mW | sign-off T14, fe63d58 |
| power-virus write acceptance | full rate | 0.67 per cycle (open) | bench test=workload, sign-off S12, 8df053b |
| writes alone, banks in rotation | one per cycle | 1.0 per cycle | bench test=workload, sign-off S12, 8df053b |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates, which covers every power and IR figure.

Closed: the specification and its review, the two Murphi models (make
model), the RTL of both levels (frozen), the bench with its reference
model and the slice-level bench, constraints in both modes, both
floorplans with their power grids and the top's bump list, scan swap and
stitching, the slice's back end to GDS and its sign-off, and the
project's own checks (floorplan, bumps, four-state run, scan shift, Vt
share, SRAM power share, flat IR, flat timing), each seen to fail on a
bad input. The one slice mutant that survives every bench (mutant 17 of
the draw of runs S10 to S12, 16 of run S9's, a gate of the walker's
next-range search in bank 0) is proven by `make formal` never to change
the walker's choice in a reachable cycle, for all four banks, so no bench
can catch it. The proof assumes the subrange port rule at the slice's
ports, which a second proof shows that the top keeps at all eight slices
(runs/fcu_slice_formal.rst). Open:

- the top's sign-off on the frozen RTL: run T14 misses output setup by
  4.0 ps at SS on scan_out[17], whose chain leaves slice 7 at the far end
  of the spine; the top's ECO reads that path about 65 ps worse than
  sign-off and its repair changed nothing there, and a buffer moved or
  added at the slice pin made it worse (runs/fcu_top_route.rst, section
  13). The same sign-off finds six register clock pins at up to 104 ps of
  slew at TT, and the tracker's head registers, now on port paths from
  cpl_ready, 73 ps from the mean clock arrival at SS against 47;
- flat timing of the whole die misses setup by 12.7 ps at SS on the same
  output and hold by 0.2 ps at FF from lkp_addr[194] into slice 6
  (runs/fcu_flat_timing.rst, section 14). Slice run S12's routing round
  left that lookup input's own hold at +4.8 ps, against +11.1 ps in run
  S11, and no hold repair followed it;
- run T14 was laid out against run S12's views from before the slice's
  routing round and signed off against the final ones; the top's stages
  would start again from synthesis on the next `make top-vt2`, since the
  views' content changed;
- the hold of the slices' L2 input pins at FF rests on the top's clock
  balance, since their nets take no cell, and SLICE_CLOCK_LATENCY (337)
  is copied by hand from the slice view's longest clock tree path;
- the slow slice view's hold values are taken at 60 ps of input slew, so
  they are up to 20 ps low for a pin driven with less slew, and the top's
  hold at SS through the views is no bound; flat timing reads it;
- the power-virus write rate, 0.67 per cycle against the full rate: the
  write unit places writes in order from one plan, and a lookup, which
  always wins its bank, takes the plan's bank in about a quarter of the
  cycles (specification 6.3, `make write-waits`);
- the four-state run of the top's netlist with the slice's fails: the
  divider's enable starts unknown and feeds itself, so cfg_clk carries
  only unknown edges until the toggle is reset about nine core cycles
  into the power-up reset, and the register block's outputs, axi_bvalid
  and axi_rvalid among them, stay unknown until its reset acts after the
  release. Run as make signoff runs it, on the final netlists of runs S10
  and T12 (not run since), axi_bvalid and axi_rvalid are unknown from cycle 8 to 17 and the
  AXI4-Lite readies to 21, with both resets released at cycle 16. A real
  enable register toggles from either start value, which the run cannot
  show, and no divider change was made. CI runs the four-state check on
  the RTL and the placed slice only;
- the formal proofs run at SB_DEPTH 8, 12 and 24 only, not at the other
  allowed depths, and those at 8 and 24 (`make formal-depths`, about ten
  minutes) are not part of CI (runs/fcu_slice_formal.rst, sections 3.1
  and 4.1);
- the DRC decks ran on a draw of windows in sign-off (slice: 36 of 130,
  top: 223 of 1,113); the other windows were not run.

`signoff/pending` lists the open items and two locked limits that differ
from the statement of work (the planned cell counts).

## Use

The tools are those installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, and SymbiYosys
with the yices solver. `make model`
also needs rumur, and the flat IR script needs python3-scipy and
python3-matplotlib; both targets install what is missing with apt.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice flow through placement with its checks, the early sign-off, the project's own checks and the formal proofs |
| `make test` | bench and mutants at both levels |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's scripts on the final databases |
| `make model` | the two Murphi models of the ordering rules |
| `make slice-place`, `make slice-final`, `make slice-eco-vt`, `make slice-eco`, `make slice-publish` | the slice flow through placement, to GDS, its threshold-swap ECO, its ECO with new cells and routing, and the final views for the top in build/slice_views |
| `make top-place`, `make top-final`, `make top-eco-vt`, `make top-eco`, `make top-eco2`, `make top-vt2` | the top flow through placement, to GDS, its threshold-swap ECO, the two passes of its timing ECO with routing and a last threshold swap (TOP_VARIANT=route SLICE_VIEWS=build/slice_views for the final top) |
| `make flat-ir`, `make flat-timing` | the flat IR of the whole die and the flat timing of the hierarchy |
| `make xcheck`, `make scan-shift`, `make vt-share`, `make sram-power` | the four-state run (RTL, the slice's netlist in the top's RTL, and, in make signoff, the top's netlist with the slice's), the scan shift run, the Vt share and the SRAM power share |
| `make formal` | the formal proofs that the slice's surviving mutant never changes the walker's choice and that the top keeps the subrange port rule, each with a refuted bad case |
| `make formal-depths` | the same proofs, refuted cases and reach cover at SB_DEPTH 8 and 24, outside CI |
| `make write-waits` | the bench's power virus with counters of why each slice's write plan waits, outside CI |
| `make slice-latency` | the final slice's port-register clock latency at SS, against which the top's clock balance is read |

Results go to `build/`, which is not part of the repository.

Two ECO steps stay in the tree outside the build and CI: the slice's
second ECO pass (`make slice-eco2`, flow/eco.mk), which the final slice of
run S10 took at commit f37a28c, and the removal of padding buffers ahead
of the top's trees (flow/fcu_top/eco_padding.tcl), which run T12's ECO ran
at commit f37a28c.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface description, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking bench, reference model, simulation models |
| `model/` | Murphi models |
| `flow/` | constraints and flow scripts of both levels |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run log, run records, layout pictures, and `signoff.csv`, the main figures as written by `signoff run signoff/fcu_slice.toml --record` |
