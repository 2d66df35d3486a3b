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

The routed slice (run S9): routing by layer, the four SRAM banks in dark
grey with their M5 and M6 grid, and the sensor keep-out hatched in red at
the north-west corner.

![Routed top](runs/fcu_top_route.png)

The routed top (run T4): the eight slices as their abstracts, with their
M5 and M6 grid and keep-outs, around the spine of top logic in the middle.

## Status

The slice is signed off: its run S9 ends SIGNOFF PASS with all 27 checks
that apply, DRC, LVS, timing at every corner in both modes, clock-pin
slew and IR among them. The design as a whole is not signed off. The top
misses setup, hold and clock-pin slew in its last routed run (T4), flat
timing finds misses across the slice boundary, and `make signoff` has
not run end to end. The flat static IR of the whole die, the main
acceptance item, is within 3% per rail at 1.25 times the power-virus
load.

The build machine was replaced after runs S8 and T5, and the build folder
went with it, so no database of runs S5 to S8 or T4 to T5 exists any
more. The slice was rebuilt from the committed files with `make
slice-publish` (run S9: the base run, the threshold-swap ECO and both
routed ECOs), on the tool versions of the new machine, whose clock tree
came out faster and with less clock-pin slew than run S5's. The top has
not been rebuilt against run S9's views. Its figures below are those of
run T4 as its records give them, and the flat timing figures rest on
runs T4 and S5. The flat IR was solved again on the slice of run S9 and
the top of run T6, placed against run S9's views (runs/fcu_ir_map.png). The top's timing ECO (run T5) reached positive
setup and hold on its own estimates but was cut off in routing. The RTL
is frozen at commit aafea59, which after 6ff5ef8 only arms the slice
assertions after the first reset.

The figures below name their run and commit. The runs are listed in the
run log (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| static IR, whole die, 1.25 x virus load | at most 3% per rail | VDD 1.61%, VSS 1.39% (1.61% and 1.69% on S5 and routed T4, 0aaa5cd) | flat IR on S9 and placed T6, 74aee49 |
| static IR, top level (slices as macros), virus load | at most 1.6% per rail | VDD 0.76%, VSS 0.75% | sign-off T4, 0aaa5cd |
| static IR, slice, virus load | at most 0.8% per rail | VDD 0.27%, VSS 0.28% | sign-off S9, a2bd8dc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off S9, a2bd8dc |
| slice setup and hold, SS and FF, both modes | slack not negative | setup +19.7 ps, hold +12.1 ps | sign-off S9, a2bd8dc |
| slice clock-pin slew at TT | at most 60 ps | 45.0 ps, 0 of 2,763 pins over | sign-off S9, a2bd8dc |
| slice DRC, LVS, GDS | clean, no class beyond a stock block's | passed | sign-off S9, a2bd8dc |
| top setup after routing, SS | slack not negative | -43.8 ps on 6 endpoints (open) | sign-off T4, 0aaa5cd |
| top hold after routing | slack not negative | -103.4 ps at SS, 40 to 47 endpoints (open) | sign-off T4, 0aaa5cd |
| top clock-pin slew at TT | at most 60 ps | 62.4 ps on 1 of 1,487 pins (open) | sign-off T4, 0aaa5cd |
| top routing and LVS | clean | router 0 violations, routing and LVS passed | sign-off T4, 0aaa5cd |
| top DRC deck | clean, no class beyond a stock block's | passed on 223 of 1,113 windows | sign-off T4 (drc alone), 4ea745d |
| flat timing across the hierarchy | slack not negative | setup -77.6 ps, hold -40.1 ps (open) | flat timing T4 and S5, 0aaa5cd and db91494 |
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | sign-off S9, a2bd8dc |
| lookup latency | at most 7 cycles | 5 | sign-off S9, a2bd8dc |
| bench on RTL and netlists | every run passes | 15 of 15 runs, gatesim 24 of 24 at each level | sign-off S9, a2bd8dc, and T4, 0aaa5cd |
| mutants caught, fcu_top | 85% / 70% | 30 of 30 / 20 of 20 | sign-off T4 on aafea59 |
| mutants caught, fcu_slice | 85% / 70% | 29 of 30 / 20 of 20 (28 of 30 by the top's bench alone, which binds at a release) | sign-off S9, a2bd8dc |
| coverage, lines and branches | 90% | slice 99.5% / 99.4%, top 99.7% / 99.7% | sign-off S9, a2bd8dc, and T4 on aafea59 |
| slice cells | about 24,000 | 25,151 synthesized, 26,988 routed | S9, a2bd8dc |
| slice starting utilization | 54% | 54.2% (outline 127.44 x 91.26 um, 1.40:1) | S9, a2bd8dc |
| SLVT share of cells | at most 25% | slice 14.7%, top 8.0% | S9, a2bd8dc, and T4, 0aaa5cd |
| power, whole die, virus load | (no limit) | 162.5 mW | sign-off T4, 0aaa5cd |
| power-virus write acceptance | full rate | 0.53 per cycle (open) | bench test=workload, 0aaa5cd |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates, which covers every power and IR figure.

Closed: the specification and its review, the two Murphi models (make
model), the RTL of both levels (frozen), the bench with its reference
model and the slice-level bench, constraints in both modes, both
floorplans with their power grids and the top's bump list, scan swap and
stitching, the slice's back end to GDS and views with its threshold-swap
and routed ECOs, the top's back end to GDS with its threshold-swap ECO,
and the project's own checks (floorplan, bumps, four-state run, scan
shift, Vt share, SRAM power share, flat IR, flat timing), each seen to
fail on a bad input. Open:

- the top: its hold into cfg_clk scan inputs, its setup path from
  cmd_valid into the command clock gate and one clock pin at 62.4 ps
  (run T4), which the routed timing ECO (make top-eco) is written to
  mend, and a rebuild against the slice of run S9 with the SDC's new slew
  limit (about five hours to a routed top, three of them in detailed
  routing);
- flat timing across the slice boundary (setup -77.6 ps, hold -40.1 ps on
  runs T4 and S5), whose setup misses come from slice input slews that the
  SDC now limits (runs/fcu_flat_timing.rst, section 9);
- the record of the routed top, and one sign-off run of the top with
  every check at once (the DRC deck passed in a run of its own);
- the power-virus write rate, short of full rate (specification 6.3);
- one slice mutant that survives every bench (walker after_next of bank
  0, mutant 16 of the draw): it changes the walker's choice only when
  bank 0 loads entry 11 while entry 10 holds a younger open range of bank
  0, which the age order of the sweep and in-order retirement rule out.
  A monitor in all bench runs saw no load where the choice differed; no
  formal proof was run;
- the top's clock tree takes the slice's clock latency (287 ps) from
  run S3 by hand, where the views of a later slice give their own;
- `make signoff` from a clean checkout: the slice's part ran end to end
  in run S9 (about three and a half hours); the top's part has not run.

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
| `make slice-place`, `make slice-final`, `make slice-eco-vt`, `make slice-eco`, `make slice-eco2`, `make slice-publish` | the slice flow through placement, to GDS, its threshold-swap ECO, its two ECOs with new cells and routing, and the final views for the top in build/slice_views |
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
