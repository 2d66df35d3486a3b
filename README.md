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

The routed slice (run S10): routing by layer, the four SRAM banks in dark
grey with their M5 and M6 grid, and the sensor keep-out hatched in red at
the north-west corner.

![Routed top](runs/fcu_top_route.png)

The routed top (run T12, after its second timing ECO pass): the eight
slices as their abstracts, with their M5 and M6 grid and keep-outs,
around the spine of top logic in the middle.

## Status

The RTL is frozen at commit 401f25c. Its changes since the previous
freeze mend writes lost after a short overlap of both resets, AXI4-Lite
response valids shown in a cfg reset, write placement at a third of a
write per cycle and the assertions' arming at random start values, each
with a bench check that failed before (runs/fcu_slice_s10.rst, section 1).

The slice was laid out again from synthesis as run S10, whose sign-off
ends SIGNOFF PASS with 27 checks (runs/fcu_slice_s10.rst). Its netlist
has 26,615 cells, and it starts at 55.8% of the outline fixed at the
first RTL freeze, within the floorplan's band of 54 +- 2%.

The top was laid out again against run S10's views as run T12
(runs/fcu_top_route.rst, section 11), whose sign-off ends SIGNOFF PASS with 29 checks, its check of the level below reading run S10's sign-off. Its tree puts the
slice pins ahead of the top's registers by the slice view's longest clock
tree path (333 ps at SS), and its routed ECO removes one of the ten
padding buffers, because the slices' L2 input and output pins run
straight to die ports with no cell on their nets, so their hold at FF
rests on the clock balance alone. Runs T9 to T11 on the way are recorded
there and in the run log. The flow of the top's floorplan now keeps the
spine's first M5 pair 3 um in from the west edge and the west M4 pins
three tracks apart, which routed clean in 5 passes. Flat timing of the
whole die misses setup by 16.6 ps and hold by 10.5 ps (open items), and
flat IR meets the main acceptance item at 1.63% and 1.75%.

The figures below name their run and commit. The runs are listed in the
run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.63%, VSS 1.75% | flat IR on S10 and routed T12, f37a28c |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.73%, VSS 0.69% | sign-off T12, f37a28c |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.50%, VSS 0.51% | sign-off S10, 598f0e9 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off S10, 598f0e9 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off T12, f37a28c |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +15.2 ps, hold +7.6 ps | sign-off S10, 598f0e9 |
| top setup and hold, SS and FF, both modes | slack not negative | setup +6.6 ps, hold +4.9 ps | sign-off T12, f37a28c |
| slice clock-pin slew at TT | at most 60 ps | 54.5 ps, 0 of 2,888 pins over | sign-off S10, 598f0e9 |
| top clock-pin slew at TT | at most 60 ps | 47.3 ps, 0 of 1,487 pins over | sign-off T12, f37a28c |
| DRC, LVS, GDS, both levels | clean, no class beyond a stock block's | passed (slice deck on 36 of 130 windows, top deck on 223 of 1,113) | sign-off S10, 598f0e9, and sign-off T12, f37a28c |
| flat timing across the hierarchy, every corner and mode | slack not negative | missed (open): setup -16.6 ps at SS (core_rst_n into the divider's hold count), hold -10.5 ps at FF (lkp_state_valid of slices 3 and 7 to its port) | make flat-timing on S10 and T12, f37a28c |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off S10, 598f0e9 |
| lookup latency | at most 7 cycles | 5 | sign-off S10, 598f0e9 |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S10, 598f0e9, and sign-off T12, f37a28c |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T12, f37a28c |
| mutants caught, fcu_slice | 85% / 70% | 29 of 30 / 20 of 20 (93.3% by the top's bench alone, which binds at a release) | sign-off S10, 598f0e9 |
| coverage, lines and branches | 90% | slice 99.5% / 97.4%, top 99.7% / 97.9% | sign-off S10, 598f0e9, and sign-off T12, f37a28c |
| slice cells | about 24,000 | 26,611 synthesized (23,824 without buffers and ties), 28,741 routed | S10, 598f0e9 |
| slice starting utilization | 54% | 55.8% (outline 127.44 x 91.26 um, 1.40:1, fixed at the first RTL freeze) | S10, 598f0e9 |
| SLVT share of cells | at most 25% | slice 15.6%, top 8.8% | scripts/vt_share.py on S10 and T12, f37a28c |
| power, whole die, virus load | (no limit) | 165.7 mW | sign-off T12, f37a28c |
| power-virus write acceptance | full rate | 0.67 per cycle (open) | bench test=workload, sign-off S10, 598f0e9 |
| writes alone, banks in rotation | one per cycle | 1.0 per cycle | bench test=workload, sign-off S10, 598f0e9 |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates, which covers every power and IR figure.

Closed: the specification and its review, the two Murphi models (make
model), the RTL of both levels (frozen), the bench with its reference
model and the slice-level bench, constraints in both modes, both
floorplans with their power grids and the top's bump list, scan swap and
stitching, both levels' back ends to GDS with their threshold-swap and
routed timing ECOs, the sign-off of both levels, flat IR of the whole
die, and the project's own checks
(floorplan, bumps, four-state run, scan shift, Vt share, SRAM power
share, flat IR, flat timing), each seen to fail on a bad input. The one
slice mutant that survives every bench (mutant 17 of run S10's draw, 16
of run S9's, a gate of the walker's next-range search in bank 0) is
proven by `make formal` never to change the walker's choice in a
reachable cycle, for all four banks, so no bench can catch it. The proof
assumes the subrange port rule at the slice's ports, which a second
proof shows that the top keeps at all eight slices
(runs/fcu_slice_formal.rst). Open:

- flat timing of run T12 with run S10 in every copy misses in five of its
  twelve sessions (runs/fcu_flat_timing.rst, section 11): setup by
  16.6 ps at SS from core_rst_n into the divider's hold count, which
  sign-off reads at +6.6 ps with the port's delay counted from another
  reference, and by 6.9 ps across the boundary from cfg_window[11] into
  slices 3 and 7, and hold by 10.5 ps at FF and 5.3 ps at TT from the
  lkp_state_valid register of slices 3 and 7 to its die port, which
  sign-off reads at +4.9 ps through the slice's view;
- the hold of the slices' L2 pins at FF rests on a narrow window of the
  top's clock balance: the input pins' hold arcs reach 120.7 ps after
  the slice pin, because the slice's L2 input registers lie at the late
  end of its tree, and the output pins' clock-to-output is 203.3 ps,
  while the eight slice pins arrive over 10 ps. Run T12 meets it only
  after its ECO removed one padding buffer, and SLICE_CLOCK_LATENCY is
  copied by hand from the slice view's longest clock tree path. Clocking
  the slice's L2 input registers nearer its mean latency would widen the
  window, which was not done;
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
  and T12, axi_bvalid and axi_rvalid are unknown from cycle 8 to 17 and the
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
| `make slice-place`, `make slice-final`, `make slice-eco-vt`, `make slice-eco`, `make slice-eco2`, `make slice-publish` | the slice flow through placement, to GDS, its threshold-swap ECO, its two ECOs with new cells and routing, and the final views for the top in build/slice_views |
| `make top-place`, `make top-final`, `make top-eco-vt`, `make top-eco`, `make top-eco2` | the top flow through placement, to GDS, its threshold-swap ECO and the two passes of its timing ECO with routing (TOP_VARIANT=route SLICE_VIEWS=build/slice_views for the final top) |
| `make flat-ir`, `make flat-timing` | the flat IR of the whole die and the flat timing of the hierarchy |
| `make xcheck`, `make scan-shift`, `make vt-share`, `make sram-power` | the four-state run (RTL, the slice's netlist in the top's RTL, and, in make signoff, the top's netlist with the slice's), the scan shift run, the Vt share and the SRAM power share |
| `make formal` | the formal proofs that the slice's surviving mutant never changes the walker's choice and that the top keeps the subrange port rule, each with a refuted bad case |
| `make formal-depths` | the same proofs, refuted cases and reach cover at SB_DEPTH 8 and 24, outside CI |
| `make write-waits` | the bench's power virus with counters of why each slice's write plan waits, outside CI |
| `make slice-latency` | the final slice's port-register clock latency at SS, against which the top's clock balance is read |

Results go to `build/`, which is not part of the repository.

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
