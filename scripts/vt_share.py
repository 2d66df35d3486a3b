#!/usr/bin/env python3
# ==========================================================================
# vt_share.py : SLVT, LVT and RVT shares of the standard cells
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
FLAVOURS       = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
CELL_NAME      = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
LEF_DIR        = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


# --------------------------------------------------------------------------
# Cells of a database, read inside OpenROAD
# --------------------------------------------------------------------------

def dump_database(database_path, listing):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(listing, "w") as handle:
        for instance in block.getInsts():
            master = instance.getMaster()
            kind = "block" if master.isBlock() else "cell"
            area = master.getWidth() * master.getHeight() / dbu / dbu
            handle.write(f"{master.getName()} {kind} {area:.5f}\n")


def cells_of_database(path):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "cells.txt"
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--dump", str(path), str(listing)]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            raise RuntimeError(f"openroad could not read {path}: {error}")
        if result.returncode != 0 or not listing.is_file():
            raise RuntimeError(f"openroad could not read {path}:\n{result.stdout[-2000:]}")
        cells = []
        for line in listing.read_text().splitlines():
            name, kind, area = line.split()
            cells.append((name, kind == "block", float(area)))
        return cells


# --------------------------------------------------------------------------
# Cells of a netlist, with areas from the platform's LEF
# --------------------------------------------------------------------------

def lef_areas():
    areas = {}
    for lef in sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")):
        text = lef.read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              flags=re.M | re.S):
            areas[name] = float(width) * float(height)
    if not areas:
        raise RuntimeError(f"no standard-cell LEF in {LEF_DIR}")
    return areas


def cells_of_netlist(path):
    areas = lef_areas()
    text = Path(path).read_text(errors="replace")
    cells = []
    for name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        if name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.append((name, not CELL_NAME.match(name), areas.get(name, 0.0)))
    return cells


# --------------------------------------------------------------------------
# Shares
# --------------------------------------------------------------------------

def report(path, cells):
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    areas = {flavour: 0.0 for flavour, _ in FLAVOURS}
    physical = 0
    blocks = 0
    for name, is_block, area in cells:
        if is_block:
            blocks += 1
            continue
        if PHYSICAL_ONLY.match(name):
            physical += 1
            continue
        found = CELL_NAME.match(name)
        if not found:
            raise RuntimeError(f"{path}: {name} is no ASAP7 standard cell")
        counts[found.group(2)] += 1
        areas[found.group(2)] += area

    total = sum(counts.values())
    total_area = sum(areas.values())
    if total == 0:
        raise RuntimeError(f"{path}: no standard cells")

    print(f"{path}")
    print(f"  {'flavour':8} {'cells':>8} {'share':>8} {'area um2':>10} {'share':>8}")
    for flavour, label in FLAVOURS:
        cell_share = 100.0 * counts[flavour] / total
        area_share = 100.0 * areas[flavour] / total_area if total_area else 0.0
        print(f"  {label:8} {counts[flavour]:8d} {cell_share:7.1f}% {areas[flavour]:10.1f} {area_share:7.1f}%")
    print(f"  {'total':8} {total:8d} {'':8} {total_area:10.1f}")
    print(f"  left out: {physical} tap, fill and decap cells, {blocks} macros")

    slvt = 100.0 * counts["SL"] / total
    passed = slvt <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}: SLVT {slvt:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return passed


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="Vt shares of the standard cells")
    parser.add_argument("designs", nargs="+", help="placed or routed database (.odb) or netlist (.v)")
    arguments = parser.parse_args()

    passed = True
    for design in arguments.designs:
        path = Path(design)
        try:
            if not path.is_file():
                raise RuntimeError(f"no such file: {path}")
            cells = cells_of_database(path) if path.suffix == ".odb" else cells_of_netlist(path)
            passed &= report(design, cells)
        except RuntimeError as error:
            print(f"FAIL: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
