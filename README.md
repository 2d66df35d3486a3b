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

The routed slice (run S5): routing by layer, the four SRAM banks in dark
grey with their M5 and M6 grid, and the sensor keep-out hatched in red at
the north-west corner.

![Routed top](runs/fcu_top_route.png)

The routed top (run T4): the eight slices as their abstracts, with their
M5 and M6 grid and keep-outs, around the spine of top logic in the middle.

## Status

The design is not signed off. The slice (run S5) passes its sign-off but
for one check, the clock-pin slew of one gated branch (SIGNOFF OPEN, with
that item pending). The flat static IR of the whole die, the main
acceptance item, is within 3% per rail at 1.25 times the power-virus load
on the routed top. The top (run T4) is routed with no violation and
streamed with the slices merged in, and its sign-off (the DRC deck,
coverage and mutants in runs of their own, the record not run) passes
every check but slack and clocks: hold
into the scan inputs of cfg_clk registers, one setup path into a clock
gate, and one clock pin. Flat timing finds boundary misses that the slice
views hide. The RTL is frozen at commit aafea59, which after 6ff5ef8 only
arms the slice assertions after the first reset.

The figures below come from commits 14feb62 (slice run S5, sign-off run
again on the RTL of aafea59) and 0aaa5cd (top run T4). The runs are listed
in the run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.61%, VSS 1.69% | flat IR on S5 and routed T4, 0aaa5cd |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.76%, VSS 0.75% | sign-off T4, 0aaa5cd |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.22%, VSS 0.55% | sign-off S5, 14feb62 |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +6.1 ps, hold +1.0 ps | sign-off S5, 14feb62 |
| slice clock-pin slew at TT | at most 60 ps | 81.1 ps on 23 of 2,763 pins (open) | sign-off S5, 14feb62 |
| slice DRC, LVS, GDS | clean, no class beyond a stock block's | passed | sign-off S5, 14feb62 |
| top setup after routing, SS | slack not negative | -43.8 ps on 6 endpoints (open) | sign-off T4, 0aaa5cd |
| top hold after routing | slack not negative | -103.4 ps at SS, 40 to 47 endpoints (open) | sign-off T4, 0aaa5cd |
| top clock-pin slew at TT | at most 60 ps | 62.4 ps on 1 of 1,487 pins (open) | sign-off T4, 0aaa5cd |
| top routing and LVS | clean | router 0 violations, routing and LVS passed | sign-off T4, 0aaa5cd |
| top DRC deck | clean, no class beyond a stock block's | passed on 223 of 1,113 windows | sign-off T4 (drc alone), 4ea745d |
| flat timing across the hierarchy | slack not negative | setup -77.6 ps, hold -103.4 ps (open) | flat timing T4 and S5, 0aaa5cd |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off T4 bench, 0aaa5cd |
| lookup latency | at most 7 cycles | 5 | sign-off T4 bench, 0aaa5cd |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S5 and T4, 0aaa5cd |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T4 on aafea59 |
| mutants caught, fcu_slice | 85% / 70% | 28 of 30 / 20 of 20 | sign-off S5 on aafea59 |
| coverage, lines and branches | 90% | slice 99.5% / 99.4%, top 99.7% / 99.7% | sign-off S5 and T4 on aafea59 |
| slice cells | about 24,000 | 24,873 synthesized, 26,707 routed | S5, 14feb62 |
| slice starting utilization | 54% | 54.0% | S2, 23fe830 |
| SLVT share of cells | at most 25% | slice 19.1%, top 8.0% | S5 and T4, 0aaa5cd |
| power, whole die, virus load | (no limit) | 162.5 mW | sign-off T4, 0aaa5cd |
| power-virus write acceptance | full rate | 0.53 per cycle (open) | bench test=workload, 0aaa5cd |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates, which covers every power and IR figure.

Closed: the specification and its review, the two Murphi models (make
model), the RTL of both levels (frozen), the bench with its reference
model, constraints in both modes, both floorplans with their power grids
and the top's bump list, scan swap and stitching, the slice's back end to
GDS and views with its threshold-swap ECO, the top's back end to GDS with
its threshold-swap ECO, and the project's own checks (floorplan, bumps,
four-state run, scan shift, Vt share, SRAM power share, flat IR, flat
timing), each seen to fail on a bad input. Open:

- the slice's clock-pin slew on one gated branch. A routing ECO that
  routes only changed nets (make slice-eco, run S6) fixed it, but left 31
  routing rule misses against held wires whose patch rectangles its copies
  lack (138 in its first routing; runs/fcu_slice_s6.rst);
- the top's hold into cfg_clk scan inputs, which needs delay cells and so
  a routing ECO, its setup path from cmd_valid into the command clock
  gate, and one clock pin at 62.4 ps;
- flat timing across the slice boundary (setup -77.6 ps, hold -40.1 ps);
- the record of the routed top, and one sign-off run of the top with
  every check at once (the DRC deck passed in a run of its own);
- the power-virus write rate, short of full rate (specification 6.3);
- `make signoff` from a clean checkout: written, not yet run end to end.
  The figures above come from the stages run one by one.

`signoff/pending` lists the open items and two locked limits that differ
from the statement of work (the planned cell counts).

## Use

The tools are those installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog 13 and KLayout. `make model`
also needs rumur, and the flat IR script needs python3-scipy and
python3-matplotlib; both targets install what is missing with apt.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice flow through placement with its checks, the early sign-off, and the project's own checks |
| `make test` | bench and mutants at both levels |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's scripts on the final databases |
| `make model` | the two Murphi models of the ordering rules |
| `make slice-place`, `make slice-final`, `make slice-eco-vt`, `make slice-eco` | the slice flow through placement, to GDS, its threshold-swap ECO and its ECO with new cells and routing |
| `make top-place`, `make top-final`, `make top-eco-vt`, `make top-eco` | the top flow through placement, to GDS, its threshold-swap ECO and its timing ECO with routing |
| `make flat-ir`, `make flat-timing` | the flat IR of the whole die and the flat timing of the hierarchy |
| `make xcheck`, `make scan-shift`, `make vt-share`, `make sram-power` | the four-state run, the scan shift run, the Vt share and the SRAM power share |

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
