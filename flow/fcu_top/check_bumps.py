# ==========================================================================
# check_bumps.py : bump list against the top's floorplan
# ==========================================================================

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bumps import PAD, PITCH, floorplan, load, overlaps, square, usable

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_bumps(path):
    with open(path) as source:
        rows = [line for line in source if not line.startswith("#")]
    return [(row["net"], float(row["x_um"]), float(row["y_um"]), int(row["points"]))
            for row in csv.DictReader(rows)]


def read_sources(path):
    sources = {}
    net = None
    for line in open(path):
        start = re.match(r"sources\.(\w+) = \[", line)
        if start:
            net = start.group(1)
            sources[net] = []
            continue
        point = re.match(r'\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\],', line)
        if point and net:
            sources[net].append((point.group(1), float(point.group(2)), float(point.group(3))))
    return sources


def m9_shapes(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    shapes = []
    for wire in block.findNet(net_name).getSWires():
        for shape in wire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                shapes.append((shape.xMin() / dbu, shape.yMin() / dbu,
                               shape.xMax() / dbu, shape.yMax() / dbu))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="check the bump list of fcu_top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    block = load(args.top)
    die, keepouts, clusters = floorplan(block, load(args.slice))
    bumps = read_bumps(args.bumps)
    sources = read_sources(args.sources)
    if not bumps:
        fail("the bump list is empty")
        sys.exit(1)

    # ----------------------------------------------------------------------
    # Lattice and checkerboard
    # ----------------------------------------------------------------------
    origin_x = min(x for _, x, _, _ in bumps)
    origin_y = min(y for _, _, y, _ in bumps)
    origin_x -= PITCH * math.floor((origin_x - die[0]) / PITCH)
    origin_y -= PITCH * math.floor((origin_y - die[1]) / PITCH)
    at = {}
    for net, x, y, _ in bumps:
        i, j = (x - origin_x) / PITCH, (y - origin_y) / PITCH
        if abs(i - round(i)) > 1e-3 or abs(j - round(j)) > 1e-3:
            fail(f"{net} bump at ({x}, {y}) is off the {PITCH:g} um grid")
            continue
        at[(round(i), round(j))] = net
    parities = {(i + j + (net == "VSS")) % 2 for (i, j), net in at.items()}
    if len(parities) != 1:
        fail("VDD and VSS do not alternate as a checkerboard")

    # Every grid point whose pad fits on the die and clears the keep-outs
    # carries a bump, and no bump pad touches a keep-out.
    columns = int(math.floor((die[2] - origin_x) / PITCH)) + 1
    rows = int(math.floor((die[3] - origin_y) / PITCH)) + 1
    for j in range(rows):
        for i in range(columns):
            x, y = origin_x + PITCH * i, origin_y + PITCH * j
            if usable(x, y, die, keepouts) and (i, j) not in at:
                fail(f"no bump at ({x:.3f}, {y:.3f})")
    for net, x, y, _ in bumps:
        if any(overlaps(square(x, y), keepout) for keepout in keepouts):
            fail(f"{net} bump at ({x}, {y}) lies over a sensor keep-out")

    # ----------------------------------------------------------------------
    # Feed points: on M9 of their net, inside a pad of their net
    # ----------------------------------------------------------------------
    for net in ("VDD", "VSS"):
        shapes = m9_shapes(block, net)
        pads = [square(x, y) for bump_net, x, y, _ in bumps if bump_net == net]
        counts = [0] * len(pads)
        for layer, x, y in sources.get(net, []):
            if layer != "M9":
                fail(f"{net} feed point ({x}, {y}) is on {layer}")
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in shapes):
                fail(f"{net} feed point ({x}, {y}) is not on an M9 strap of {net}")
            inside = [k for k, pad in enumerate(pads) if pad[0] < x < pad[2] and pad[1] < y < pad[3]]
            if len(inside) != 1:
                fail(f"{net} feed point ({x}, {y}) lies in {len(inside)} pads of {net}")
            for k in inside:
                counts[k] += 1
        for pad, count in zip(pads, counts):
            if count == 0:
                fail(f"{net} bump at ({pad[0] + PAD / 2:.3f}, {pad[1] + PAD / 2:.3f}) has no feed point")

    # ----------------------------------------------------------------------
    # Both rails over every SRAM cluster
    # ----------------------------------------------------------------------
    for name, box in clusters:
        for net in ("VDD", "VSS"):
            over = [(x, y) for bump_net, x, y, _ in bumps
                    if bump_net == net and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not over:
                fail(f"no {net} bump over the SRAM cluster of {name}")

    print(f"check_bumps: {len(bumps)} bumps, "
          f"{sum(len(points) for points in sources.values())} feed points, "
          f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
