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

The routed slice (run S13): routing by layer, the four SRAM banks in dark
grey with their M5 and M6 grid, and the sensor keep-out hatched in red at
the north-west corner.

![Routed top](runs/fcu_top_route.png)

The routed top (run T15, variant vt2): the eight slices
as their abstracts, with their M5 and M6 grid and keep-outs, around the
spine of top logic in the middle.

## Status

The RTL is frozen at commit 8df053b (specification, section 1).

The slice is run S13 (runs/fcu_slice_s13.rst), whose sign-off ends
SIGNOFF PASS with 27 checks. Its netlist has 26,611 cells, and it starts
at 55.8% of the outline fixed at the first RTL freeze, within the
floorplan's band of 54 +- 2%. Its L2 outputs, whose nets run to die
ports with no cell at the top, carry 60 ps of hold beyond the slice's
mean clock. Every input pin of its views but the clock carries a 60 ps
slew limit, and the slow view is written at that slew. Its routed ECO
runs in two passes: the first repairs and routes the changed nets and
clears any routing miss by a round of its own, and the second repairs
hold again on the first's extraction, which leaves every hold endpoint
at +11.4 ps or more at FF. Its scan outputs are driven by BUFx12f.

The top is run T15 (runs/fcu_top_route.rst, section 14), in the variant
vt2 (make top-vt2), whose sign-off ends SIGNOFF PASS with 29 checks
against run S13's final views. After the tree is built, register clock
pins far from their leaf buffer move to the nearest leaf of the same
tree, and its last stage routes again the nets of a routing miss that
sign-off found and the router's report did not (route_misses.rpt). Its
ECO passes ran against run S13's views from before the slice's second
pass, which added hold buffers inside the slice and changed neither its
LEF nor its scan outputs; its GDS was merged again with the final slice
GDS.

Flat timing of run T15 with run S13 in every copy meets every path inside
the top and inside the copies and every hold path, and misses one path
across the boundary: setup -18.8 ps at SS from slice 7's last scan flop
to the die port scan_out[17] (runs/fcu_flat_timing.rst, section 15),
which the top's sign-off through the slice's views reads at +16.6 ps.
The views lump the slice's 154 um wire from its scan-output buffer to the
pin into the arc and do not see the top's load through that wire, so
they read the pin 67 ps early. Flat IR of runs S13 and T15 meets the
main acceptance item at 1.63% (VDD) and 1.75% (VSS) at 1.25 times the
virus load (runs/fcu_flat_ir.rst, section 14). The Vt share (slice 15.5%, top 6.4% SLVT), the scan shift runs
through both slice chains and all 18 chains of the top, the SRAM power
share and the floorplan and bump checks of both levels passed on the
final databases. The four-state run passed on the RTL and on the slice's
netlist, and failed on the top's netlist as listed below.

The figures below name their run and commit. The runs are listed in the
run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.63%, VSS 1.75% | flat IR on S13 and T15, 41e0b16 |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.73%, VSS 0.88% | sign-off T15 (vt2), 41e0b16 |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.50%, VSS 0.44% | sign-off S13, 68397d7 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off S13, 68397d7 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off T15 (vt2), 41e0b16 |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +10.6 ps, hold +11.4 ps (L2 outputs +21.1 ps) | sign-off S13, 68397d7 |
| top setup and hold, SS and FF, both modes | slack not negative | setup +43.3 ps, output setup +16.6 ps (scan_out[17]), hold +9.6 ps | sign-off T15 (vt2), 41e0b16 |
| slice clock-pin slew at TT | at most 60 ps | 52.9 ps, 0 of 2,888 pins over | sign-off S13, 68397d7 |
| top clock-pin slew at TT | at most 60 ps | 48.3 ps, 0 of 1,489 pins over; port registers at most 39.6 ps from their mean at SS (limit 47.2) | sign-off T15 (vt2), 41e0b16 |
| DRC, LVS, GDS, both levels | clean, no class beyond a stock block's | passed (slice deck on 36 of 130 windows, top deck on 223 of 1,113) | sign-off S13, 68397d7, and sign-off T15 (vt2), 41e0b16 |
| flat timing across the hierarchy, every corner and mode | slack not negative | missed (open): setup -18.8 ps at SS (slice 7 to scan_out[17]); every other path meets, hold +6.0 ps at worst | make flat-timing on S13 and T15, 41e0b16 |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off S13, 68397d7 |
| lookup latency | at most 7 cycles | 5 | sign-off S13, 68397d7 |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S13, 68397d7, and sign-off T15 (vt2), 41e0b16 |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T15 (vt2), 41e0b16 |
| mutants caught, fcu_slice | 85% / 70% | 29 of 30 / 20 of 20 | sign-off S13, 68397d7 |
| coverage, lines and branches | 90% | slice 99.5% / 97.4%, top 99.7% / 97.9% | sign-off S13, 68397d7, and sign-off T15 (vt2), 41e0b16 |
| slice cells | about 24,000 | 26,611 synthesized (23,824 without buffers and ties), 28,782 routed | S13, 68397d7 |
| slice starting utilization | 54% | 55.8% (outline 127.44 x 91.26 um, 1.40:1, fixed at the first RTL freeze) | S13, 68397d7 |
| SLVT share of cells | at most 25% | slice 15.5%, top 6.4% | scripts/vt_share.py on S13 and T15, 41e0b16 |
| power, whole die, virus load | (no limit) | 165.9 mW | sign-off T15 (vt2), 41e0b16 |
| power-virus write acceptance | full rate | 0.67 per cycle (open) | bench test=workload, sign-off S13, 68397d7 |
| writes alone, banks in rotation | one per cycle | 1.0 per cycle | bench test=workload, sign-off S13, 68397d7 |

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
the draw of runs S10 to S13, 16 of run S9's, a gate of the walker's
next-range search in bank 0) is proven by `make formal` never to change
the walker's choice in a reachable cycle, for all four banks, so no bench
can catch it. The proof assumes the subrange port rule at the slice's
ports, which a second proof shows that the top keeps at all eight slices
(runs/fcu_slice_formal.rst). Open:

- flat timing of the whole die misses setup by 18.8 ps at SS from slice
  7's last scan flop to the die port scan_out[17] (runs/fcu_flat_timing.rst,
  section 15). The slice's chains are stitched on the placement before
  the ports are placed and end inside the slice, 154 um from their pins
  for chain 1, and the slice's views do not see the top's load through
  that wire, so the top's sign-off and its ECO read the path 35 ps
  better than flat timing. Buffers beside and halfway to the slice pin,
  and repeaters halfway on the top's long wires, did not mend it
  (runs/fcu_slice_s13.rst, section 4; runs/fcu_top_route.rst, section
  14). Ending each chain near its pin needs the slice placed again;
- run T15 was laid out against run S13's views from before the slice's
  second ECO pass and signed off against the final ones; the top's
  stages would start again from synthesis on the next `make top-vt2`,
  since the views' content changed, and a new run would not repeat run
  T15's layout;
- SLICE_CLOCK_LATENCY (337) is copied by hand from the slice view's
  longest clock tree path, which is 335.9 ps for run S13;
- the hold of the slices' L2 input pins at FF rests on the top's clock
  balance, since their nets take no cell;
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
  release. Run as make signoff runs it, on the final netlists of runs S13
  and T15, axi_bvalid and axi_rvalid are unknown from cycle 8 to 18 and
  the AXI4-Lite readies to 22, with both resets released at cycle 16. A real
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
| `make slice-place`, `make slice-final`, `make slice-eco-vt`, `make slice-eco`, `make slice-eco2`, `make slice-publish` | the slice flow through placement, to GDS, its threshold-swap ECO, the two passes of its ECO with new cells and routing, and the final views for the top in build/slice_views |
| `make top-place`, `make top-final`, `make top-eco-vt`, `make top-eco`, `make top-eco2`, `make top-vt2` | the top flow through placement, to GDS, its threshold-swap ECO, the two passes of its timing ECO with routing and a last threshold swap with a round over the routing misses listed in flow/fcu_top/route_misses.rpt (TOP_VARIANT=route SLICE_VIEWS=build/slice_views for the final top) |
| `make flat-ir`, `make flat-timing` | the flat IR of the whole die and the flat timing of the hierarchy |
| `make xcheck`, `make scan-shift`, `make vt-share`, `make sram-power` | the four-state run (RTL, the slice's netlist in the top's RTL, and, in make signoff, the top's netlist with the slice's), the scan shift run, the Vt share and the SRAM power share |
| `make formal` | the formal proofs that the slice's surviving mutant never changes the walker's choice and that the top keeps the subrange port rule, each with a refuted bad case |
| `make formal-depths` | the same proofs, refuted cases and reach cover at SB_DEPTH 8 and 24, outside CI |
| `make write-waits` | the bench's power virus with counters of why each slice's write plan waits, outside CI |
| `make slice-latency` | the final slice's port-register clock latency at SS, against which the top's clock balance is read |

Results go to `build/`, which is not part of the repository.

One ECO step stays in the tree outside the build and CI: the removal of
padding buffers ahead of the top's trees (flow/fcu_top/eco_padding.tcl),
which run T12's ECO ran at commit f37a28c.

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
