# ==========================================================================
# sram_power.py : SRAM share of the slice power
# ==========================================================================

import argparse
import csv
import os
import sys
import tomllib

import odb

# Liberty power left on an SRAM row above this is counted twice.
RESIDUE_W = 1e-6


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"no instance power file {path}")
    with open(path) as text:
        rows = list(csv.DictReader((line for line in text if not line.startswith("#")), delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} has no instance power table")
    return rows


def macro_mw(path, master):
    if not os.path.isfile(path):
        fail(f"no limits file {path}")
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    value = limits.get("power", {}).get("macro_mw", {}).get(master)
    if value is None:
        fail(f"{path} sets no macro_mw for {master}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="SRAM share of the slice power")
    parser.add_argument("--power", required=True, help="instance power of the slice (tsv)")
    parser.add_argument("--slice", required=True, help="slice database")
    parser.add_argument("--limits", default="signoff/fcu_slice.limits.toml")
    parser.add_argument("--master", default="fakeram_256x64")
    args = parser.parse_args()

    rows = read_rows(args.power)
    added_mw = macro_mw(args.limits, args.master)

    if not os.path.isfile(args.slice):
        fail(f"no database {args.slice}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.slice)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    places = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        places[inst.getName().replace("\\", "")] = (box.xMin() / dbu, box.yMin() / dbu,
                                                   box.xMax() / dbu, box.yMax() / dbu)

    # Power as counted: Liberty power of every row, plus the added estimate
    # for each SRAM
    srams = [row for row in rows if row["cell"] == args.master]
    if len(srams) != 4:
        fail(f"{len(srams)} {args.master} rows in {args.power}, expected 4")
    counted = {}
    for row in rows:
        name = row["instance"].replace("\\", "")
        counted[name] = float(row["total_w"]) * 1000 + (added_mw if row["cell"] == args.master else 0.0)
    slice_mw = sum(counted.values())

    boxes = []
    for row in srams:
        name = row["instance"].replace("\\", "")
        if name not in places:
            fail(f"{name} is not in {args.slice}")
        boxes.append(places[name])
    cluster = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    cluster_area = (cluster[2] - cluster[0]) * (cluster[3] - cluster[1])
    inside = [name for name, (xl, yl, xh, yh) in places.items()
              if name in counted and cluster[0] <= (xl + xh) / 2 <= cluster[2] and cluster[1] <= (yl + yh) / 2 <= cluster[3]]
    cluster_mw = sum(counted[name] for name in inside)
    slice_area = (die.xMax() - die.xMin()) * (die.yMax() - die.yMin()) / dbu / dbu

    # ----------------------------------------------------------------------
    # Report
    # ----------------------------------------------------------------------
    print(f"slice {slice_mw:.3f} mW over {slice_area:.0f} um2 ({slice_mw / slice_area * 1000:.2f} W/mm2), "
          f"SRAMs counted at {added_mw:g} mW each (estimate)")
    print(f"cluster ({cluster[0]:.2f}, {cluster[1]:.2f}) to ({cluster[2]:.2f}, {cluster[3]:.2f}) um, "
          f"{cluster_area:.0f} um2, {len(inside)} instances, {cluster_mw:.3f} mW "
          f"({cluster_mw / cluster_area * 1000:.2f} W/mm2)")
    print(f"{'SRAM':<28} {'Liberty mW':>10} {'counted mW':>10} {'of slice':>9} {'of cluster':>10} {'W/mm2':>6}")
    failed = []
    for row, box in zip(srams, boxes):
        name = row["instance"].replace("\\", "")
        liberty_w = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        area = (box[2] - box[0]) * (box[3] - box[1])
        print(f"{name:<28} {liberty_w * 1000:10.3f} {counted[name]:10.3f} {counted[name] / slice_mw * 100:8.1f}% "
              f"{counted[name] / cluster_mw * 100:9.1f}% {counted[name] / area * 1000:6.2f}")
        if liberty_w > RESIDUE_W:
            failed.append((name, float(row["internal_w"]) * 1000, liberty_w * 1000))
    share = sum(counted[row["instance"].replace("\\", "")] for row in srams)
    print(f"{'all SRAMs':<28} {'':>10} {share:10.3f} {share / slice_mw * 100:8.1f}% {share / cluster_mw * 100:9.1f}%")

    for name, internal_mw, liberty_mw in failed:
        print(f"FAIL: {name} still counts {liberty_mw:.3f} mW of Liberty power ({internal_mw:.3f} mW internal) "
              f"on top of the {added_mw:g} mW estimate")
    if failed:
        sys.stdout.flush()
        os._exit(1)
    print(f"SRAM POWER PASS: each SRAM counts {added_mw:g} mW and no Liberty power")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
