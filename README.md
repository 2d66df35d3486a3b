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

@@TOPPICTURE@@

## Status

The RTL is frozen at commit 401f25c. Against the RTL of commit aafea59 it
mends three faults at the ports and one weakness of the checks, each with
a check in the bench that failed before and passes now:

- both resets overlapping for 6 to 8 core cycles reset the unit a second
  time after the ports had reopened, and accepted writes were lost (the
  divider's toggle reset now needs both reset pins asserted);
- BVALID and RVALID stayed high for three cfg_clk edges into a cfg reset
  (both now fall at the edge that samples it);
- writes alone were placed at a third of a write per cycle. A write that
  is read and written back now waits for its write-back in a flight
  register of its bank while the next write is planned, and the write
  buffer holds 6 (WBUF_DEPTH), so writes in a rotation of the banks are
  accepted at one per cycle;
- the assertions armed on a random start value of a reset copy, which
  failed run T8's gatesim; they now arm after eight reset cycles in a row.

The slice was laid out again from synthesis as run S10, whose sign-off
ends SIGNOFF PASS with 27 checks (runs/fcu_slice_s10.rst). Its netlist
has 26,615 cells, and it starts at 55.9% of the outline fixed at the
first RTL freeze, within the floorplan's band of 54 +- 2%.

@@TOPSTATUS@@

The figures below name their run and commit. The runs are listed in the
run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.61%, VSS 1.39% | flat IR on S9 and routed T6, 5bf6186 |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.70%, VSS 0.69% | sign-off T6, a0ab0c4 |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.27%, VSS 0.28% | sign-off S9, a2bd8dc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off S9, a2bd8dc |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off T6, a0ab0c4 |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +19.7 ps, hold +12.1 ps | sign-off S9, a2bd8dc |
| top setup and hold, SS and FF, both modes | slack not negative | setup +28.6 ps, hold +7.2 ps | sign-off T6, a0ab0c4 |
| slice clock-pin slew at TT | at most 60 ps | 45.0 ps, 0 of 2,763 pins over | sign-off S9, a2bd8dc |
| top clock-pin slew at TT | at most 60 ps | 36.8 ps, 0 of 1,487 pins over | sign-off T6, a0ab0c4 |
| DRC, LVS, GDS, both levels | clean, no class beyond a stock block's | passed (top deck on 223 of 1,113 windows) | sign-off S9, a2bd8dc, and T6, a0ab0c4 |
| flat timing across the hierarchy, every corner and mode | slack not negative | setup +10.5 ps, hold +7.2 ps (boundary +31.3 / +12.2 ps) | flat timing T6 and S9, 7c49279 |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off S9, a2bd8dc |
| lookup latency | at most 7 cycles | 5 | sign-off S9, a2bd8dc |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S9, a2bd8dc, and T6, a0ab0c4 |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T6, a0ab0c4 |
| mutants caught, fcu_slice | 85% / 70% | 29 of 30 / 20 of 20 (28 of 30 by the top's bench alone, which binds at a release) | sign-off S9, a2bd8dc |
| coverage, lines and branches | 90% | slice 99.5% / 99.4%, top 99.7% / 99.7% | sign-off S9, a2bd8dc, and T6, a0ab0c4 |
| slice cells | about 24,000 | 25,151 synthesized, 26,988 routed | S9, a2bd8dc |
| slice starting utilization | 54% | 54.2% (outline 127.44 x 91.26 um, 1.40:1) | S9, a2bd8dc |
| SLVT share of cells | at most 25% | slice 14.7%, top 7.4% | S9, a2bd8dc, and T6, a0ab0c4 |
| power, whole die, virus load | (no limit) | 159.6 mW | sign-off T6, a0ab0c4 |
| power-virus write acceptance | full rate | 0.53 per cycle (open) | bench test=workload, sign-off T6, a0ab0c4 |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates, which covers every power and IR figure.

Closed: the specification and its review, the two Murphi models (make
model), the RTL of both levels (frozen), the bench with its reference
model and the slice-level bench, constraints in both modes, both
floorplans with their power grids and the top's bump list, scan swap and
stitching, both levels' back ends to GDS with their threshold-swap and
routed timing ECOs, the sign-off of both levels, flat timing and flat IR
of the whole die, and the project's own checks (floorplan, bumps,
four-state run, scan shift, Vt share, SRAM power share, flat IR, flat
timing), each seen to fail on a bad input. The one slice mutant that
survives every bench (mutant 16 of the draw, a gate of the walker's
next-range search in bank 0) is proven by `make formal` never to change
the walker's choice in a reachable cycle, for all four banks, so no bench
can catch it. The proof assumes the subrange port rule at the slice's
ports, which a second proof shows that the top keeps at all eight slices
(runs/fcu_slice_formal.rst). Open:

- the power-virus write rate, short of full rate (specification 6.3);
- the formal proofs run at SB_DEPTH 8, 12 and 24 only, not at the other
  allowed depths, and those at 8 and 24 (`make formal-depths`, about ten
  minutes) are not part of CI (runs/fcu_slice_formal.rst, sections 3.1
  and 4.1);
- the top's clock tree takes the slice's clock latency (287 ps) from
  run S3 by hand, where the views of a later slice give their own. Runs
  T7 and T8 read it from the view of run S9 (176.5 to 294.8 ps at SS).
  Balanced to the middle of that range, run T7 missed hold at the slices'
  L2 write and lookup pins by 20.7 ps at FF; balanced to its longest
  path, run T8 met setup (+18.7 ps) and hold (+10.1 ps) in sign-off. With
  the spine's first M5 pair moved 3 um in from the west edge, both routed
  clean in 7 passes (22 and 27 minutes, against 76 for run T6). Run T8 is
  not signed off, and its flow changes are kept off the main line, on
  the branch top-latency (runs/fcu_top_route.rst, section 10);
- the slice's assertions arm on the first cycle in which its reset copy
  reads low, which random start values of the reset registers can give
  before the core reset arrives. The top's gatesim from random starts then
  failed on every final-netlist test of run T8 at one seed (seed 2,
  subrange_not_empty at 2,000 ps), while runs T6 and T8 before its third
  ECO pass passed it. Mending it changes the frozen RTL;
- the four-state run of the top's netlist with the slice's fails.
  `make signoff` runs it on both final netlists, which have not been run
  yet (run M1 ran the slice's final netlist in the top's RTL only), and
  CI on the top's synthesized netlist with the placed slice. On that
  pair (`make xcheck` after `make ci-flow`) the AXI4-Lite readies are
  unknown from cycle 8 to cycle 24 with the RTL of commit 40f3d24, and
  to cycle 21 with that of commit badce86, where the bench wants them
  known from cycle 8 and both resets are released at cycle 16. The
  divider's enable powers up unknown, so cfg_clk has only unknown edges
  until the toggle is reset at cycle 9 and stops, and the register block
  takes its reset after the release. The RTL run passes, because an RTL
  flop takes an unknown clock edge as a rising one. The interface
  description (section 5) says that after power-up the register block
  has had no clock edge until the reset extension, which the bench does
  not allow for;
- the top's DRC deck ran on 223 of the die's 1,113 windows in sign-off,
  and on another draw of 223 (`--only drc --seed 2`, passed); the other
  windows were not run.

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
| `make slice-latency` | the final slice's port-register clock latency at SS, for the top's SLICE_CLOCK_LATENCY |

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
