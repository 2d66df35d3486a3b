# ==========================================================================
# bumps.py : bump grid of the top and its M9 feed points
# ==========================================================================

import argparse
import math

import numpy
import odb

PITCH = 50.0
PAD = 16.0
STEP = 0.5


# --------------------------------------------------------------------------
# Geometry from the databases, in um
# --------------------------------------------------------------------------
def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def to_die(slice_box, orient, box, dbu):
    """Master coordinates of a box to die coordinates, for the row orientations."""
    xl, yl, xh, yh = box
    if orient in ("MY", "R180"):
        xl, xh = slice_box.xMax() - xh, slice_box.xMax() - xl
    else:
        xl, xh = slice_box.xMin() + xl, slice_box.xMin() + xh
    if orient in ("MX", "R180"):
        yl, yh = slice_box.yMax() - yh, slice_box.yMax() - yl
    else:
        yl, yh = slice_box.yMin() + yl, slice_box.yMin() + yh
    return (xl / dbu, yl / dbu, xh / dbu, yh / dbu)


def sram_cluster(slice_block):
    """Bounding box of the slice's SRAMs in slice coordinates, in dbu."""
    boxes = [inst.getBBox() for inst in slice_block.getInsts()
             if inst.getMaster().getName().startswith("fakeram")]
    if len(boxes) != 4:
        raise SystemExit(f"bumps: expected 4 SRAMs in the slice, found {len(boxes)}")
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def floorplan(top_block, slice_block):
    """Die, keep-outs and SRAM clusters of the top, in um."""
    dbu = top_block.getDbUnitsPerMicron()
    die = top_block.getDieArea()
    cluster = sram_cluster(slice_block)
    keepouts, clusters = [], []
    for inst in top_block.getInsts():
        master = inst.getMaster()
        if master.getName() != "fcu_slice":
            continue
        box, orient = inst.getBBox(), inst.getOrient()
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer().getName() == "M9":
                keepouts.append(to_die(box, orient, (obstruction.xMin(), obstruction.yMin(),
                                                     obstruction.xMax(), obstruction.yMax()), dbu))
        clusters.append((inst.getName(), to_die(box, orient, cluster, dbu)))
    if len(clusters) != 8 or len(keepouts) != 8:
        raise SystemExit(f"bumps: {len(clusters)} slices and {len(keepouts)} keep-outs, expected 8 each")
    clusters.sort()
    return (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu), keepouts, clusters


def feed_points(top_block, net_name):
    """Centres of the vias from M8 up to M9 on a supply net, in um."""
    dbu = top_block.getDbUnitsPerMicron()
    points = []
    for wire in top_block.findNet(net_name).getSWires():
        for shape in wire.getWires():
            if not shape.isVia():
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            if via.getTopLayer().getName() != "M9":
                continue
            points.append(((shape.xMin() + shape.xMax()) / 2 / dbu,
                           (shape.yMin() + shape.yMax()) / 2 / dbu))
    return points


def square(x, y):
    return (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def usable(x, y, die, keepouts):
    """A bump's square lies on the die and clear of every keep-out."""
    pad = square(x, y)
    inside = pad[0] >= die[0] and pad[1] >= die[1] and pad[2] <= die[2] and pad[3] <= die[3]
    return inside and not any(overlaps(pad, keepout) for keepout in keepouts)


def rail(i, j, phase):
    return "VDD" if (i + j + phase) % 2 == 0 else "VSS"


# --------------------------------------------------------------------------
# Grid origin
# --------------------------------------------------------------------------
def distances(origin_x, origin_y, phase, die, keepouts, box):
    """Distance from a cluster's box and from its centre to the nearest usable
    bump of each rail, for every origin of the search at once."""
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    base_i = numpy.floor((centre_x - origin_x) / PITCH)
    base_j = numpy.floor((centre_y - origin_y) / PITCH)
    result = {}
    for name in ("VDD", "VSS"):
        result[name] = [numpy.full(origin_x.shape, numpy.inf), numpy.full(origin_x.shape, numpy.inf)]
    for di in range(-3, 4):
        for dj in range(-3, 4):
            i, j = base_i + di, base_j + dj
            x, y = origin_x + PITCH * i, origin_y + PITCH * j
            ok = (x - PAD / 2 >= die[0]) & (y - PAD / 2 >= die[1]) & \
                 (x + PAD / 2 <= die[2]) & (y + PAD / 2 <= die[3])
            for keepout in keepouts:
                ok &= ~((x - PAD / 2 < keepout[2]) & (keepout[0] < x + PAD / 2) &
                        (y - PAD / 2 < keepout[3]) & (keepout[1] < y + PAD / 2))
            to_box = numpy.hypot(numpy.maximum(0, numpy.maximum(box[0] - x, x - box[2])),
                                 numpy.maximum(0, numpy.maximum(box[1] - y, y - box[3])))
            to_centre = numpy.hypot(x - centre_x, y - centre_y)
            vdd = ((i + j + phase) % 2 == 0)
            for name, mask in (("VDD", ok & vdd), ("VSS", ok & ~vdd)):
                result[name][0] = numpy.where(mask, numpy.minimum(result[name][0], to_box), result[name][0])
                result[name][1] = numpy.where(mask, numpy.minimum(result[name][1], to_centre), result[name][1])
    return result


def usable_count(origin_x, origin_y, die, keepouts):
    """Number of usable bumps for every origin of the search at once."""
    count = numpy.zeros(origin_x.shape)
    for i in range(int((die[2] - die[0]) / PITCH) + 1):
        for j in range(int((die[3] - die[1]) / PITCH) + 1):
            x, y = origin_x + PITCH * i, origin_y + PITCH * j
            ok = (x - PAD / 2 >= die[0]) & (y - PAD / 2 >= die[1]) & \
                 (x + PAD / 2 <= die[2]) & (y + PAD / 2 <= die[3])
            for keepout in keepouts:
                ok &= ~((x - PAD / 2 < keepout[2]) & (keepout[0] < x + PAD / 2) &
                        (y - PAD / 2 < keepout[3]) & (keepout[1] < y + PAD / 2))
            count += ok
    return count


def choose_origin(die, keepouts, clusters):
    """The origin that puts a bump of each rail over every SRAM cluster, then
    the most bumps on the die, then the nearest bumps of both rails to the
    clusters' centres."""
    steps = numpy.arange(0.0, PITCH, STEP)
    origin_x, origin_y = numpy.meshgrid(steps + die[0], steps + die[1], indexing="ij")
    count = usable_count(origin_x, origin_y, die, keepouts)
    best = None
    for phase in (0, 1):
        over_box = numpy.zeros(origin_x.shape)
        to_centre = numpy.zeros(origin_x.shape)
        for _, box in clusters:
            found = distances(origin_x, origin_y, phase, die, keepouts, box)
            for name in ("VDD", "VSS"):
                over_box = numpy.maximum(over_box, found[name][0])
                to_centre = numpy.maximum(to_centre, found[name][1])
        score = numpy.round(over_box, 3) * 1e9 - count * 1e6 + numpy.round(to_centre, 3)
        index = numpy.unravel_index(numpy.argmin(score), score.shape)
        candidate = (float(score[index]), phase, float(origin_x[index]), float(origin_y[index]),
                     float(over_box[index]), float(to_centre[index]))
        if best is None or candidate[0] < best[0]:
            best = candidate
    return best[1:]


# --------------------------------------------------------------------------
# Bumps and their feed points
# --------------------------------------------------------------------------
def bump_grid(origin_x, origin_y, phase, die, keepouts, points):
    bumps = []
    columns = int(math.floor((die[2] - origin_x) / PITCH)) + 1
    rows = int(math.floor((die[3] - origin_y) / PITCH)) + 1
    for j in range(rows):
        for i in range(columns):
            x, y = origin_x + PITCH * i, origin_y + PITCH * j
            if not usable(x, y, die, keepouts):
                continue
            net = rail(i, j, phase)
            pad = square(x, y)
            inside = [p for p in points[net] if pad[0] < p[0] < pad[2] and pad[1] < p[1] < pad[3]]
            if inside:
                bumps.append((net, x, y, sorted(inside)))
    return bumps


def main():
    parser = argparse.ArgumentParser(description="bump grid of fcu_top")
    parser.add_argument("--top", required=True, help="top database with its power grid")
    parser.add_argument("--slice", required=True, help="slice database with its SRAMs placed")
    parser.add_argument("--bumps", required=True, help="bump list to write (csv)")
    parser.add_argument("--sources", required=True, help="power sources to write (toml)")
    args = parser.parse_args()

    top_block = load(args.top)
    die, keepouts, clusters = floorplan(top_block, load(args.slice))
    phase, origin_x, origin_y, over_box, to_centre = choose_origin(die, keepouts, clusters)
    points = {net: feed_points(top_block, net) for net in ("VDD", "VSS")}
    bumps = bump_grid(origin_x, origin_y, phase, die, keepouts, points)

    first = "VDD" if phase == 0 else "VSS"
    with open(args.bumps, "w") as out:
        out.write("# bumps.csv : bumps of fcu_top, written by bumps.py\n")
        out.write(f"# origin ({origin_x:.3f}, {origin_y:.3f}) um, {first} at the origin, "
                  f"pitch {PITCH:g} um, pad {PAD:g} um\n")
        out.write(f"# every SRAM cluster is {over_box:.3f} um from a bump of each rail\n")
        out.write(f"# and at most {to_centre:.3f} um from its centre to one\n")
        out.write("net,x_um,y_um,points\n")
        for net, x, y, inside in bumps:
            out.write(f"{net},{x:.3f},{y:.3f},{len(inside)}\n")

    with open(args.sources, "w") as out:
        out.write("# bumps.toml : supply feed points of fcu_top, written by bumps.py\n")
        out.write("# Each bump feeds the M9 straps of its net at the vias inside its pad.\n\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for bump_net, _, _, inside in bumps:
                if bump_net == net:
                    for x, y in inside:
                        out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")

    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps: origin ({origin_x:.3f}, {origin_y:.3f}), {first} first, "
          f"{counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{sum(len(b[3]) for b in bumps)} feed points")
    print(f"bumps: every SRAM cluster {over_box:.3f} um from a bump of each rail, "
          f"at most {to_centre:.3f} um from its centre to one")


if __name__ == "__main__":
    main()
