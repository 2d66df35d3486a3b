# Ashuelot-FCU

Ashuelot-FCU is the fast-clear and tile-metadata unit of a desktop GPU's
memory path, for one half of the render-target window. It keeps a 4-bit
state for every 256-byte tile of eight memory channels, one slice per
channel with four 256x64 SRAMs. A ranged clear is split at the 4 KB channel
interleave and swept into the slices at 64 tiles per cycle per slice, while
each slice takes partial-tile writes from its L2 and answers one lookup per
cycle. It is built in ASAP7 for 1.06 GHz as eight hardened copies of
`fcu_slice` around the top level `fcu_top`.

![Placed slice](runs/fcu_slice_place.png)

The placed slice (run S2): SRAM banks at the north-east corner with their
pin edges in yellow, the sensor keep-out in red at the north-west corner.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their designed floorplans within the placement target, and the
slice has been taken through its clock tree and global route. Detailed
routing, GDS and the full sign-off run are the open work. The table
below holds the targets against the measured results, with the run and
the commit of each figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| sweep rate, aligned clear | 64 tiles/cycle/slice | 64.0 | bench test=workload, c7664e1 |
| lookup latency | at most 7 cycles | 5 | bench test=workload, c7664e1 |
| bench at both levels | every run passes | 12 of 12 | signoff bench, 9309a21 |
| mutants caught, fcu_top | 85% / 70% | 100% / 100% | signoff mutants, b90721c |
| mutants caught, fcu_slice | 85% / 70% | 93.3% / 100% | signoff mutants, 9309a21 |
| coverage, lines and branches | 90% | passed | signoff coverage, 9b811f6 |
| slice cells | about 24,000 | 24,877 synthesized, 23,717 placed | S2, 23fe830 |
| slice starting utilization | 54% | 54.0% | S2, 23fe830 |
| placed setup WNS, slice | no worse than -47 ps | +24.6 ps | S2, 23fe830 |
| placed setup WNS, top | no worse than -47 ps | +21.3 ps (estimate, placed-slice abstract) | T2, 7d5a4fe |
| slice after clock tree and global route | no overflow, timing nearly met | no overflow, WNS +0.2 ps, no hold violation | S3, 32902b7 |
| SLVT share of cells | at most 25% | 20.3% (placed slice) | S2, 23fe830 |
| power-virus write acceptance | full rate | 0.53 per cycle (open) | bench test=workload, c7664e1 |
| static IR at 1.25 x virus load | at most 3% per rail | not run | |
| timing closed after routing | slack not negative | not run | |
| DRC, LVS, GDS | clean | not run | |

Figures that rest on the SRAM's typical-only view or on its 3.5 mW power
estimate are estimates. Closed: the specification and its review, the two
Murphi models (make model), the RTL of both levels, the bench with its
reference model, constraints in both modes, both floorplans with the
slice's power grid and the top's bump list, scan swap and stitching, and
the project's own checks (floorplan, bumps, four-state run, scan shift,
Vt share), each seen to fail on a bad input. Open:

- detailed routing, GDS, the hand-off views and the full sign-off run at
  both levels, the top's clock tree, the IR map and the flat IR and flat
  timing scripts;
- the power-virus write rate, short of full rate (specification 6.3);
- coverage in CI and RTL freeze, which wait for the first routed run.

`signoff/pending` lists the open items and two locked limits that differ
from the statement of work (the planned cell counts).

## Use

The tools are those installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog 13 and KLayout. `make model`
also needs rumur, which it installs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the slice flow through placement with its checks, the early sign-off, and the project's own checks |
| `make test` | bench and mutants at both levels |
| `make model` | the two Murphi models of the ordering rules |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make xcheck`, `make scan-shift`, `make vt-share` | the four-state run, the scan shift run and the Vt share |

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
| `runs/` | run log, run records, layout pictures |
