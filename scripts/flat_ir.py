# ==========================================================================
# flat_ir.py : static IR drop of the flat top and slice grids
# ==========================================================================

import argparse
import csv
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy
import odb
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
RAILS = ("VDD", "VSS")

# A via array longer than this is spread along the wires that it joins.
SPREAD_DBU = 5000
BUCKET_DBU = 4000
# Shapes of one layer that overlap are joined through this resistance.
JOIN_OHMS = 1e-3
# Size of a map label and of a point, in um of the die as drawn.
LABEL_UM = (45.0, 9.0)
POINT_UM = 0.73


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


# --------------------------------------------------------------------------
# Resistances of the kit
# --------------------------------------------------------------------------
def kit_resistances(rc_file, tech):
    """Sheet resistance per layer and resistance per cut, in ohms, from the
    platform's set_layer_rc lines and the layers' minimum widths."""
    per_um, per_cut = {}, {}
    with open(rc_file) as text:
        for line in text:
            found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if not found:
                continue
            kind, name, value = found.groups()
            (per_um if kind == "layer" else per_cut)[name] = float(value) * 1000.0
    sheet = {}
    for name in LAYERS:
        if name in per_um:
            sheet[name] = per_um[name] * tech.findLayer(name).getWidth() / 1000.0
    # M8 and M9 have no entry in the platform; they take M7's sheet
    # resistance, as sign-off's own drop analysis does.
    for name in ("M8", "M9"):
        sheet.setdefault(name, sheet["M7"])
    missing = [name for name in LAYERS if name not in sheet] + [name for name in CUTS if name not in per_cut]
    if missing:
        fail(f"no resistance for {', '.join(missing)} in {rc_file}")
    return sheet, per_cut


# --------------------------------------------------------------------------
# Placement of a macro or slice instance
# --------------------------------------------------------------------------
class Placement:
    """Maps between slice and die coordinates for one slice instance."""

    def __init__(self, inst):
        self.name = inst.getName()
        box = inst.getBBox()
        self.box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        self.orient = inst.getOrient()

    def contains(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]

    def to_local(self, x, y):
        xl, yl, xh, yh = self.box
        lx = xh - x if self.orient in ("MY", "R180") else x - xl
        ly = yh - y if self.orient in ("MX", "R180") else y - yl
        return lx, ly

    def to_die(self, lx, ly):
        xl, yl, xh, yh = self.box
        x = xh - lx if self.orient in ("MY", "R180") else xl + lx
        y = yh - ly if self.orient in ("MX", "R180") else yl + ly
        return x, y


# --------------------------------------------------------------------------
# Shapes of a supply net
# --------------------------------------------------------------------------
def load_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        fail(f"{path} holds no design")
    return database, database.getChip().getBlock()


CUT_CACHE = {}


def effective_cuts(box):
    """Cuts of one cut shape; a bar cut counts as its cut class says."""
    layer = box.getTechLayer()
    dx, dy = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    for rule in layer.getTechLayerCutClassRules():
        if not rule.isCutsValid():
            continue
        width, length = rule.getWidth(), rule.getLength()
        fits_length = not rule.isLengthValid()
        if (dx == width and (fits_length or dy == length)) or (dy == width and (fits_length or dx == length)):
            return rule.getNumCuts()
    return 1


def via_cuts(shape):
    via = shape.getBlockVia() or shape.getTechVia()
    if via.getName() not in CUT_CACHE:
        count = sum(effective_cuts(box) for box in via.getBoxes() if box.getTechLayer().getType() == "CUT")
        CUT_CACHE[via.getName()] = max(count, 1)
    return CUT_CACHE[via.getName()], via


def net_shapes(block, net_name):
    """Wires and vias of a supply net's special wiring, in dbu."""
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name} in {block.getName()}")
    wires, vias = [], []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                cuts, via = via_cuts(shape)
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                vias.append((LAYERS.index(bottom), LAYERS.index(top), shape.xMin(), shape.yMin(),
                             shape.xMax(), shape.yMax(), cuts))
            else:
                layer = shape.getTechLayer().getName()
                if layer in LAYERS:
                    wires.append((LAYERS.index(layer), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return wires, vias


def macro_pins(block, net_name, skip_masters):
    """Supply pin shapes of the macros on a net, as wires, with each macro's name."""
    wires, owners = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName() in skip_masters:
            continue
        placement = Placement(inst)
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in LAYERS:
                        continue
                    x1, y1 = placement.to_die(box.xMin(), box.yMin())
                    x2, y2 = placement.to_die(box.xMax(), box.yMax())
                    wires.append((LAYERS.index(layer.getName()), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    owners.append(inst.getName().replace("\\", ""))
    return wires, owners


def cell_taps(block, net_name, skip_masters):
    """Centre of each standard cell's supply pin on a net, by instance name."""
    taps = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() in skip_masters:
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            box = iterm.getBBox()
            taps[inst.getName().replace("\\", "")] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                                                     master.getName())
            break
    return taps


def read_bumps(path, net_name, dbu):
    if not os.path.isfile(path):
        fail(f"no bump list {path}")
    with open(path, "rb") as text:
        table = tomllib.load(text)
    points = table.get("power", {}).get("sources", {}).get(net_name, [])
    if not points:
        fail(f"{path} gives no feed point for {net_name}")
    result = []
    for layer, x, y in points:
        if layer not in LAYERS:
            fail(f"{path}: feed point on unknown layer {layer}")
        result.append((LAYERS.index(layer), int(round(x * dbu)), int(round(y * dbu))))
    return result


# --------------------------------------------------------------------------
# Resistive network of one net of one block
# --------------------------------------------------------------------------
class Network:
    """Wires become chains of nodes at the points where vias, taps or other
    shapes meet them; vias and joins connect nodes of different wires."""

    def __init__(self, wires, sheet, per_cut):
        self.wires = numpy.array(wires, dtype=numpy.int64).reshape(-1, 5)
        self.sheet = sheet
        self.per_cut = per_cut
        self.points = defaultdict(set)
        self.links = []
        self.spreads = []
        self.buckets = defaultdict(list)
        for index, (layer, xl, yl, xh, yh) in enumerate(self.wires):
            for bx in range(xl // BUCKET_DBU, xh // BUCKET_DBU + 1):
                for by in range(yl // BUCKET_DBU, yh // BUCKET_DBU + 1):
                    self.buckets[(layer, bx, by)].append(index)

    def horizontal(self, index):
        _, xl, yl, xh, yh = self.wires[index]
        return (xh - xl) >= (yh - yl)

    def position(self, index, x, y):
        return int(x) if self.horizontal(index) else int(y)

    def find(self, layer, x, y):
        for index in self.buckets.get((layer, x // BUCKET_DBU, y // BUCKET_DBU), ()):
            _, xl, yl, xh, yh = self.wires[index]
            if xl <= x <= xh and yl <= y <= yh:
                return index
        return -1

    def end(self, layer, x, y):
        """A wire point, or a pad shared by the vias stacked at x, y."""
        index = self.find(layer, x, y)
        if index >= 0:
            point = self.position(index, x, y)
            self.points[index].add(point)
            return ("wire", index, point)
        return ("pad", layer, int(x), int(y))

    def add_via(self, bottom, top, xl, yl, xh, yh, cuts):
        x, y = (xl + xh) // 2, (yl + yh) // 2
        ohms = self.per_cut[CUTS[bottom]] / cuts
        if max(xh - xl, yh - yl) > SPREAD_DBU:
            lower, upper = self.find(bottom, x, y), self.find(top, x, y)
            if lower >= 0 and upper >= 0:
                along_x = (xh - xl) >= (yh - yl)
                low, high = (xl, xh) if along_x else (yl, yh)
                self.spreads.append((lower, upper, low, high, ohms))
                for index in (lower, upper):
                    self.points[index].update((low, high))
                return
        self.links.append((self.end(bottom, x, y), self.end(top, x, y), ohms))

    def add_point(self, layer, x, y):
        return self.end(layer, x, y)

    def join_overlaps(self):
        """Shapes of one layer that touch are one conductor."""
        joined = 0
        done = set()
        for key, members in self.buckets.items():
            for a in range(len(members)):
                for b in range(a + 1, len(members)):
                    first, second = members[a], members[b]
                    if (first, second) in done:
                        continue
                    done.add((first, second))
                    la, xla, yla, xha, yha = self.wires[first]
                    _, xlb, ylb, xhb, yhb = self.wires[second]
                    xl, yl, xh, yh = max(xla, xlb), max(yla, ylb), min(xha, xhb), min(yha, yhb)
                    if xl > xh or yl > yh:
                        continue
                    x, y = (xl + xh) // 2, (yl + yh) // 2
                    ends = []
                    for index in (first, second):
                        point = self.position(index, x, y)
                        self.points[index].add(point)
                        ends.append(("wire", index, point))
                    self.links.append((ends[0], ends[1], JOIN_OHMS))
                    joined += 1
        return joined

    def build(self):
        """Number the nodes and list the conductances."""
        for lower, upper, low, high, _ in self.spreads:
            inside = {p for p in self.points[lower] | self.points[upper] if low <= p <= high}
            self.points[lower].update(inside)
            self.points[upper].update(inside)

        self.node = {}
        xs, ys, layers = [], [], []
        rows, cols, conductances = [], [], []
        for index in sorted(self.points):
            layer, xl, yl, xh, yh = (int(v) for v in self.wires[index])
            horizontal = self.horizontal(index)
            centre = (yl + yh) // 2 if horizontal else (xl + xh) // 2
            width = (yh - yl) if horizontal else (xh - xl)
            previous = None
            for point in sorted(self.points[index]):
                number = len(xs)
                self.node[("wire", index, point)] = number
                xs.append(point if horizontal else centre)
                ys.append(centre if horizontal else point)
                layers.append(layer)
                if previous is not None:
                    ohms = self.sheet[LAYERS[layer]] * (point - previous[1]) / width
                    rows.append(previous[0])
                    cols.append(number)
                    conductances.append(1.0 / max(ohms, JOIN_OHMS))
                previous = (number, point)

        def number_of(end):
            if end not in self.node:
                self.node[end] = len(xs)
                xs.append(end[2])
                ys.append(end[3])
                layers.append(end[1])
            return self.node[end]

        for first, second, ohms in self.links:
            rows.append(number_of(first))
            cols.append(number_of(second))
            conductances.append(1.0 / ohms)

        for lower, upper, low, high, ohms in self.spreads:
            inside = sorted(p for p in self.points[lower] if low <= p <= high)
            span = max(high - low, 1)
            for k, point in enumerate(inside):
                left = inside[k - 1] if k > 0 else low
                right = inside[k + 1] if k + 1 < len(inside) else high
                share = ((point - left) / 2 + (right - point) / 2) / span
                if share <= 0:
                    continue
                rows.append(self.node[("wire", lower, point)])
                cols.append(self.node[("wire", upper, point)])
                conductances.append(share / ohms)

        self.x = numpy.array(xs, dtype=numpy.int64)
        self.y = numpy.array(ys, dtype=numpy.int64)
        self.layer = numpy.array(layers, dtype=numpy.int64)
        self.edges = (numpy.array(rows, dtype=numpy.int64), numpy.array(cols, dtype=numpy.int64),
                      numpy.array(conductances))
        return len(xs)

    def node_of(self, end):
        return self.node[end]


def attach_cells(network, taps, watts, volts, scale):
    """Each standard cell's current at the M1 node under its supply pin."""
    ends, amps, names, missing = [], [], [], []
    unplaced = sum(power for name, power in watts.items() if name not in taps)
    if unplaced > 0.01 * sum(watts.values()):
        fail(f"{unplaced * 1000:.3f} mW of the instance power names no cell of the database")
    for name, power in watts.items():
        if name not in taps:
            continue
        x, y, _ = taps[name]
        end = network.add_point(0, x, y)
        if end[0] != "wire":
            end = network.add_point(1, x, y)
        if end[0] != "wire":
            missing.append(name)
            continue
        ends.append(end)
        amps.append(power * scale / volts)
        names.append(name)
    return ends, amps, names, missing


def attach_macros(network, owners, macro_watts, volts, scale, first_wire):
    """A macro's current shared evenly over the nodes on its supply pins."""
    per_owner = defaultdict(list)
    for offset, owner in enumerate(owners):
        index = first_wire + offset
        per_owner[owner].extend(("wire", index, p) for p in network.points.get(index, ()))
    ends, amps, names = [], [], []
    for owner, power in macro_watts.items():
        points = per_owner.get(owner, [])
        if not points:
            fail(f"macro {owner} has no grid node on its supply pins")
        for end in points:
            ends.append(end)
            amps.append(power * scale / volts / len(points))
            names.append(owner)
    return ends, amps, names


# --------------------------------------------------------------------------
# Power of each instance
# --------------------------------------------------------------------------
def read_power(path, sram_master, sram_mw, keep_sram_liberty):
    """Total power per instance in W. SRAMs count sram_mw each; their Liberty
    power is dropped unless asked for (to repeat a sign-off run that kept it)."""
    if not os.path.isfile(path):
        fail(f"no instance power file {path}")
    cells, macros = {}, {}
    with open(path) as text:
        for row in csv.DictReader((line for line in text if not line.startswith("#")), delimiter="\t"):
            name = row["instance"].replace("\\", "")
            total = float(row["total_w"])
            if row["cell"] == sram_master:
                macros[name] = sram_mw / 1000.0 + (total if keep_sram_liberty else 0.0)
            else:
                cells[name] = total
    if not cells:
        fail(f"{path} lists no instance")
    return cells, macros


# --------------------------------------------------------------------------
# Solve
# --------------------------------------------------------------------------
def solve(count, edges, loads, sources, label):
    """Drop at every node for the given sink currents, with the source nodes
    held at the supply. Returns the drop in volts (NaN where unconnected)."""
    rows, cols, conductances = edges
    matrix = scipy.sparse.coo_matrix((conductances, (rows, cols)), shape=(count, count)).tocsr()
    matrix = matrix + matrix.T
    diagonal = numpy.asarray(matrix.sum(axis=1)).ravel()
    laplacian = (scipy.sparse.diags(diagonal) - matrix).tocsr()

    source = numpy.zeros(count, dtype=bool)
    source[sources] = True
    if not source.any():
        fail(f"{label}: no source node")

    parts, labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)
    fed = numpy.zeros(parts, dtype=bool)
    fed[numpy.unique(labels[source])] = True
    floating = ~fed[labels]
    lost = loads[floating].sum()
    if lost > 0:
        where = numpy.flatnonzero(floating & (loads > 0))
        fail(f"{label}: {lost * 1000:.3f} mA of load on {len(where)} nodes has no path to a source")

    free = numpy.flatnonzero(~source & ~floating)
    system = laplacian[free][:, free].tocsc()
    started = time.time()
    # The matrix is symmetric positive definite, so pivoting is switched
    # off and the fill-reducing order is kept.
    factor = scipy.sparse.linalg.splu(system, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                                      options={"SymmetricMode": True})
    drop_free = factor.solve(loads[free])
    residual = numpy.abs(system @ drop_free - loads[free]).max()
    if not numpy.all(numpy.isfinite(drop_free)) or residual > 1e-6 * loads.max():
        fail(f"{label}: solve did not converge (residual {residual:.3g} A)")
    drop = numpy.full(count, numpy.nan)
    drop[source] = 0.0
    drop[free] = drop_free
    fed_current = (laplacian @ numpy.nan_to_num(drop))[source].sum()
    print(f"{label}: {count} nodes, {len(free)} solved, {len(conductances)} resistors, "
          f"{loads.sum() * 1000:.3f} mA drawn, {-fed_current * 1000:.3f} mA fed, "
          f"{time.time() - started:.1f} s")
    return drop


# --------------------------------------------------------------------------
# One rail: networks, loads and sources
# --------------------------------------------------------------------------
class Rail:
    def __init__(self, net_name):
        self.net = net_name
        self.count = 0
        self.x = self.y = self.layer = None
        self.owner = None
        self.local_x = self.local_y = None
        self.edges = None
        self.loads = None
        self.sources = None
        self.load_names = []
        self.pins = None


def slice_network(slice_block, net_name, sheet, per_cut):
    wires, vias = net_shapes(slice_block, net_name)
    pin_wires, owners = macro_pins(slice_block, net_name, set())
    network = Network(wires + pin_wires, sheet, per_cut)
    for via in vias:
        network.add_via(*via)
    return network, len(wires), owners


def load_slice(network, slice_block, net_name, first_pin, owners, cells, macros, volts, scale):
    taps = cell_taps(slice_block, net_name, set())
    ends, amps, names, missing = attach_cells(network, taps, cells, volts, scale)
    if missing:
        fail(f"{net_name}: {len(missing)} slice cells have no rail under their pin, first {missing[0]}")
    macro_ends, macro_amps, macro_names = attach_macros(network, owners, macros, volts, scale, first_pin)
    return ends + macro_ends, amps + macro_amps, names + macro_names


def node_loads(network, ends, amps, count):
    numbers = numpy.array([network.node_of(end) for end in ends], dtype=numpy.int64)
    return numpy.bincount(numbers, weights=numpy.array(amps), minlength=count), numbers


def slice_alone(args, net_name, sheet, per_cut, cells, macros):
    """The slice fed at its own M6 supply pins, as its sign-off run feeds it."""
    _, slice_block = load_block(args.slice)
    network, first_pin, owners = slice_network(slice_block, net_name, sheet, per_cut)
    ends, amps, names = load_slice(network, slice_block, net_name, first_pin, owners, cells, macros,
                                   args.volts, args.scale)
    joined = network.join_overlaps()
    count = network.build()
    loads, numbers = node_loads(network, ends, amps, count)

    pin_boxes = []
    term = slice_block.findBTerm(net_name)
    for bpin in term.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            pin_boxes.append((LAYERS.index(layer), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    source = numpy.zeros(count, dtype=bool)
    for layer, xl, yl, xh, yh in pin_boxes:
        source |= (network.layer == layer) & (network.x >= xl) & (network.x <= xh) & \
                  (network.y >= yl) & (network.y <= yh)

    rail = Rail(net_name)
    rail.count = count
    rail.x, rail.y, rail.layer = network.x, network.y, network.layer
    rail.owner = numpy.zeros(count, dtype=numpy.int64)
    rail.local_x, rail.local_y = network.x, network.y
    rail.edges = network.edges
    rail.loads = loads
    rail.sources = numpy.flatnonzero(source)
    rail.load_names = list(zip(numbers, names, amps))
    rail.pins = rail.sources
    print(f"{net_name}: slice alone, {len(pin_boxes)} M6 pin shapes, {len(rail.sources)} source nodes, "
          f"{joined} overlaps joined")
    return rail, [("slice", (0, 0, slice_block.getDieArea().xMax(), slice_block.getDieArea().yMax()), "R0")]


def flat(args, net_name, sheet, per_cut, cells, macros, top_cells):
    """The top and every slice copy as one network, fed at the bumps."""
    _, top_block = load_block(args.top)
    _, slice_block = load_block(args.slice)
    dbu = top_block.getDbUnitsPerMicron()
    slice_master = slice_block.getName()
    placements = [Placement(inst) for inst in top_block.getInsts()
                  if inst.getMaster().getName() == slice_master]
    if len(placements) != args.slices:
        fail(f"{len(placements)} instances of {slice_master} in the top, expected {args.slices}")
    placements.sort(key=lambda p: p.name)

    # Slice network, shared by every copy
    network, first_pin, owners = slice_network(slice_block, net_name, sheet, per_cut)
    ends, amps, names = load_slice(network, slice_block, net_name, first_pin, owners, cells, macros,
                                   args.volts, args.scale)

    # Top network; vias that land on a slice's pins leave it
    wires, vias = net_shapes(top_block, net_name)
    top = Network(wires, sheet, per_cut)
    crossings = []
    for bottom, upper, xl, yl, xh, yh, cuts in vias:
        x, y = (xl + xh) // 2, (yl + yh) // 2
        inside = [k for k, p in enumerate(placements) if p.contains(x, y)]
        if inside and top.find(bottom, x, y) < 0:
            k = inside[0]
            lx, ly = placements[k].to_local(x, y)
            below = network.add_point(bottom, lx, ly)
            if below[0] != "wire":
                fail(f"{net_name}: top via at ({x / dbu:.3f}, {y / dbu:.3f}) lands on no {LAYERS[bottom]} "
                     f"shape of {placements[k].name}")
            above = top.end(upper, x, y)
            crossings.append((above, k, below, per_cut[CUTS[bottom]] / cuts))
        else:
            top.add_via(bottom, upper, xl, yl, xh, yh, cuts)

    top_taps = cell_taps(top_block, net_name, {slice_master})
    top_ends, top_amps, top_names, missing = attach_cells(top, top_taps, top_cells, args.volts, args.scale)
    if missing:
        fail(f"{net_name}: {len(missing)} top cells have no rail under their pin, first {missing[0]}")

    feeds = []
    for layer, x, y in read_bumps(args.bumps, net_name, dbu):
        end = top.add_point(layer, x, y)
        if end[0] != "wire":
            fail(f"{net_name}: bump feed point ({x / dbu:.3f}, {y / dbu:.3f}) is on no {LAYERS[layer]} strap")
        feeds.append(end)

    joined = network.join_overlaps() + top.join_overlaps()
    top_count = top.build()
    slice_count = network.build()
    copies = len(placements)
    count = top_count + copies * slice_count

    # Coordinates and owners of every node in die coordinates
    rail = Rail(net_name)
    rail.count = count
    xs, ys = [top.x], [top.y]
    for placement in placements:
        x, y = placement.to_die(network.x, network.y)
        xs.append(x)
        ys.append(y)
    rail.x = numpy.concatenate(xs)
    rail.y = numpy.concatenate(ys)
    rail.layer = numpy.concatenate([top.layer] + [network.layer] * copies)
    rail.owner = numpy.concatenate([numpy.full(top_count, -1)] +
                                   [numpy.full(slice_count, k) for k in range(copies)])
    rail.local_x = numpy.concatenate([top.x] + [network.x] * copies)
    rail.local_y = numpy.concatenate([top.y] + [network.y] * copies)

    rows, cols, conductances = [top.edges[0]], [top.edges[1]], [top.edges[2]]
    for k in range(copies):
        offset = top_count + k * slice_count
        rows.append(network.edges[0] + offset)
        cols.append(network.edges[1] + offset)
        conductances.append(network.edges[2])
    pins = []
    for above, k, below, ohms in crossings:
        pin = top_count + k * slice_count + network.node_of(below)
        rows.append(numpy.array([top.node_of(above)]))
        cols.append(numpy.array([pin]))
        conductances.append(numpy.array([1.0 / ohms]))
        pins.append(pin)
    rail.edges = (numpy.concatenate(rows), numpy.concatenate(cols), numpy.concatenate(conductances))
    rail.pins = numpy.array(sorted(set(pins)), dtype=numpy.int64)

    slice_loads, slice_numbers = node_loads(network, ends, amps, slice_count)
    top_loads, top_numbers = node_loads(top, top_ends, top_amps, top_count)
    rail.loads = numpy.concatenate([top_loads] + [slice_loads] * copies)
    rail.sources = numpy.array(sorted({top.node_of(end) for end in feeds}), dtype=numpy.int64)
    rail.load_names = list(zip(top_numbers, top_names, top_amps))
    for k in range(copies):
        offset = top_count + k * slice_count
        rail.load_names.extend(zip(slice_numbers + offset, names, amps))

    print(f"{net_name}: {copies} slices of {slice_count} nodes, top {top_count} nodes, "
          f"{len(crossings)} vias onto slice pins, {len(feeds)} bump feed points, {joined} overlaps joined")
    outlines = [(p.name, p.box, p.orient) for p in placements]
    return rail, outlines


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def where(rail, node, outlines, dbu):
    x, y = rail.x[node] / dbu, rail.y[node] / dbu
    owner = int(rail.owner[node])
    if owner < 0:
        return f"({x:.2f}, {y:.2f}) um {LAYERS[rail.layer[node]]} in the top"
    name, box, orient = outlines[owner]
    placement_x = x - box[0] / dbu if orient in ("R0", "MX") else box[2] / dbu - x
    placement_y = y - box[1] / dbu if orient in ("R0", "MY") else box[3] / dbu - y
    return (f"({x:.2f}, {y:.2f}) um {LAYERS[rail.layer[node]]} in {name} "
            f"(slice ({placement_x:.2f}, {placement_y:.2f}))")


def hot_spots(rail, drop, count, radius):
    """The worst cell nodes, one for each place in the slice (all copies at
    once) or in the top, at least radius apart."""
    cells = numpy.flatnonzero((rail.layer == 0) & numpy.isfinite(drop))
    order = cells[numpy.argsort(-drop[cells])]
    chosen = []
    for node in order:
        frame = rail.owner[node] < 0
        if all(frame != (rail.owner[c] < 0) or
               math.hypot(rail.local_x[node] - rail.local_x[c], rail.local_y[node] - rail.local_y[c]) > radius
               for c in chosen):
            chosen.append(node)
            if len(chosen) == count:
                break
    return chosen


def copies_at(rail, drop, node, radius):
    """Worst drop near the same slice place in every copy."""
    if rail.owner[node] < 0:
        return []
    near = numpy.flatnonzero((rail.owner >= 0) & (rail.layer == 0) & numpy.isfinite(drop) &
                             (numpy.hypot(rail.local_x - rail.local_x[node], rail.local_y - rail.local_y[node]) <= radius))
    result = []
    for k in sorted(set(rail.owner[near].tolist())):
        mine = near[rail.owner[near] == k]
        result.append(drop[mine].max())
    return result


def loads_near(rail, node, radius, count):
    numbers = numpy.array([n for n, _, _ in rail.load_names])
    distance = numpy.hypot(rail.x[numbers] - rail.x[node], rail.y[numbers] - rail.y[node])
    near = numpy.flatnonzero(distance <= radius)
    near = near[numpy.argsort(-numpy.array([rail.load_names[i][2] for i in near]))]
    picked, seen = [], set()
    for i in near:
        name, amps = rail.load_names[i][1], rail.load_names[i][2]
        if name in seen:
            continue
        seen.add(name)
        picked.append((name, amps))
        if len(picked) == count:
            break
    total = sum(rail.load_names[i][2] for i in near)
    return picked, total


def report(rail, drop, outlines, args, dbu, masters):
    volts = args.volts
    cells = numpy.flatnonzero(numpy.isfinite(drop))
    worst = cells[numpy.argmax(drop[cells])]
    worst_mv = drop[worst] * 1000
    worst_pct = drop[worst] / volts * 100
    pins = rail.pins[numpy.isfinite(drop[rail.pins])] if rail.pins is not None and len(rail.pins) else []
    print(f"{rail.net:<4} worst drop      {worst_mv:7.2f} mV  {worst_pct:5.2f} %  at {where(rail, worst, outlines, dbu)}")
    if len(pins) and args.mode == "flat":
        pin = pins[numpy.argmax(drop[pins])]
        print(f"{rail.net:<4} at slice pins   {drop[pin] * 1000:7.2f} mV  {drop[pin] / volts * 100:5.2f} %  "
              f"at {where(rail, pin, outlines, dbu)}")
        if rail.owner is not None:
            for k, (name, _, _) in enumerate(outlines):
                own = numpy.flatnonzero((rail.owner == k) & numpy.isfinite(drop))
                own_pins = pins[rail.owner[pins] == k]
                print(f"{rail.net:<4}   {name:<10} cells {drop[own].max() * 1000:6.2f} mV  "
                      f"pins {drop[own_pins].max() * 1000:6.2f} mV")
            top = numpy.flatnonzero((rail.owner < 0) & (rail.layer == 0) & numpy.isfinite(drop))
            if len(top):
                print(f"{rail.net:<4}   {'top':<10} cells {drop[top].max() * 1000:6.2f} mV")

    sram_nodes = [node for node, name, _ in rail.load_names if masters.get(name) == args.sram_master]
    if sram_nodes:
        sram_drop = drop[numpy.array(sram_nodes)]
        print(f"{rail.net:<4} at SRAM pins    {numpy.nanmax(sram_drop) * 1000:7.2f} mV  "
              f"{numpy.nanmax(sram_drop) / volts * 100:5.2f} %  worst, {numpy.nanmean(sram_drop) * 1000:.2f} mV mean")
    spots = hot_spots(rail, drop, args.hot_spots, args.hot_radius * dbu)
    rows = []
    for rank, node in enumerate(spots, 1):
        picked, total = loads_near(rail, node, args.near * dbu, 4)
        described = ", ".join(f"{name} ({masters.get(name, '?')}, {amps * volts * 1000:.3f} mW)"
                              for name, amps in picked)
        print(f"{rail.net:<4} hot spot {rank}  {drop[node] * 1000:7.2f} mV  {drop[node] / volts * 100:5.2f} %  "
              f"at {where(rail, node, outlines, dbu)}")
        print(f"{rail.net:<4}   within {args.near:g} um: {total * volts * 1000:.3f} mW, largest {described}")
        spread = copies_at(rail, drop, node, args.near * dbu)
        if len(spread) > 1:
            print(f"{rail.net:<4}   same place in {len(spread)} slices: {min(spread) * 1000:.2f} to "
                  f"{max(spread) * 1000:.2f} mV")
        rows.append((rank, node, drop[node]))
    verdict = "PASS" if worst_pct <= args.limit else "FAIL"
    print(f"{rail.net:<4} {verdict}  {worst_pct:.2f} % against {args.limit:.2f} % at {args.scale:g} times the load")
    return verdict, worst, rows


def write_instances(path, rail, drop, dbu):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("instance,copy,x_um,y_um,current_ua,drop_mv\n")
        for node, name, amps in rail.load_names:
            out.write(f"{name},{int(rail.owner[node])},{rail.x[node] / dbu:.3f},{rail.y[node] / dbu:.3f},"
                      f"{amps * 1e6:.4f},{drop[node] * 1000:.4f}\n")


# --------------------------------------------------------------------------
# IR map
# --------------------------------------------------------------------------
def bump_centres(points, net_name, pad=16.0):
    """Group a rail's feed points into bumps by the pad square that holds them."""
    groups = []
    for _, x, y in points:
        for group in groups:
            if abs(group[0] - x) <= pad and abs(group[1] - y) <= pad:
                group[2].append((x, y))
                break
        else:
            groups.append([x, y, [(x, y)]])
    result = []
    for _, _, members in groups:
        result.append((net_name, sum(p[0] for p in members) / len(members),
                       sum(p[1] for p in members) / len(members)))
    return result


def draw_map(path, results, outlines, sram_boxes, keepouts, bumps, args, dbu, extent):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    pixel = args.pixel
    width = int(math.ceil(extent[0] / dbu / pixel))
    height = int(math.ceil(extent[1] / dbu / pixel))
    top_mv = max(max(numpy.nanmax(drop) for _, drop, _, _ in results) * 1000, 1e-6)
    limit_mv = args.limit / 100 * args.volts * 1000

    figure, axes = plt.subplots(len(results), 1, figsize=(12, 4.6 * len(results)), squeeze=False)
    for axis, (rail, drop, spots, verdict) in zip(axes[:, 0], results):
        low = numpy.flatnonzero((rail.layer <= 3) & numpy.isfinite(drop))
        columns = numpy.clip((rail.x[low] / dbu / pixel).astype(int), 0, width - 1)
        lines = numpy.clip((rail.y[low] / dbu / pixel).astype(int), 0, height - 1)
        image = numpy.full(height * width, -1.0)
        numpy.maximum.at(image, lines * width + columns, drop[low] * 1000)
        image = numpy.where(image < 0, numpy.nan, image).reshape(height, width)
        shown = axis.imshow(image, origin="lower", extent=(0, width * pixel, 0, height * pixel),
                            cmap="turbo", vmin=0, vmax=top_mv, interpolation="nearest")
        for name, box, _ in outlines:
            axis.add_patch(Rectangle((box[0] / dbu, box[1] / dbu), (box[2] - box[0]) / dbu,
                                     (box[3] - box[1]) / dbu, fill=False, lw=0.6, ec="black"))
        # Each SRAM is drawn in the colour of the worst node on its pins.
        for box in sram_boxes:
            pins = numpy.flatnonzero((rail.layer == 3) & numpy.isfinite(drop) &
                                     (rail.x >= box[0]) & (rail.x <= box[2]) & (rail.y >= box[1]) & (rail.y <= box[3]))
            colour = shown.cmap(shown.norm(drop[pins].max() * 1000)) if len(pins) else "lightgrey"
            axis.add_patch(Rectangle((box[0] / dbu, box[1] / dbu), (box[2] - box[0]) / dbu,
                                     (box[3] - box[1]) / dbu, fc=colour, lw=0.5, ec="dimgrey", zorder=2))
        for box in keepouts:
            axis.add_patch(Rectangle((box[0] / dbu, box[1] / dbu), (box[2] - box[0]) / dbu,
                                     (box[3] - box[1]) / dbu, fill=False, lw=0.6, ec="red", hatch="////"))
        for net_name, x, y in bumps:
            if net_name == rail.net:
                axis.plot(x, y, "o", ms=7, mfc="none", mec="white", mew=1.2, zorder=4)
        placed = []
        for rank, node, value in spots:
            x, y = rail.x[node] / dbu, rail.y[node] / dbu
            axis.plot(x, y, "x", ms=8, mew=2.5, color="white", zorder=5)
            axis.plot(x, y, "x", ms=7, mew=1.2, color="black", zorder=5)
            # Labels alternate around their marks, and turn inwards near the die edge.
            dx = 8 if rank % 2 else -8
            if x > 0.85 * extent[0] / dbu:
                dx = -8
            elif x < 0.15 * extent[0] / dbu:
                dx = 8
            dy = 6 if rank % 2 else -14
            if y > 0.85 * extent[1] / dbu:
                dy = -14
            elif y < 0.15 * extent[1] / dbu:
                dy = 6
            # A label that would cover an earlier one moves down a line.
            while any(abs(x + dx * POINT_UM - px) < LABEL_UM[0] and abs(y + dy * POINT_UM - py) < LABEL_UM[1]
                      for px, py in placed):
                dy -= 12
            placed.append((x + dx * POINT_UM, y + dy * POINT_UM))
            axis.annotate(f"H{rank} {value * 1000:.1f} mV", (x, y), xytext=(dx, dy), textcoords="offset points",
                          ha="right" if dx < 0 else "left", fontsize=8, color="black", zorder=6,
                          bbox=dict(boxstyle="round,pad=0.2", fc="white", ec="none", alpha=0.85))
        worst = numpy.nanmax(drop)
        axis.set_title(f"{rail.net}: worst {worst * 1000:.2f} mV ({worst / args.volts * 100:.2f} %) at "
                       f"{args.scale:g} x power-virus load, limit {limit_mv:.1f} mV ({args.limit:g} %), {verdict}",
                       fontsize=10)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.set_xlim(0, extent[0] / dbu)
        axis.set_ylim(0, extent[1] / dbu)
        axis.set_aspect("equal")
        bar = figure.colorbar(shown, ax=axis, fraction=0.025, pad=0.01)
        bar.set_label("drop (mV)")
    figure.suptitle(args.caption, fontsize=10)
    figure.tight_layout()
    figure.savefig(path, dpi=args.dpi)
    print(f"map written to {path}")


def slice_features(slice_block, sram_master):
    """SRAM outlines of the slice, and the keep-outs over the slices."""
    srams = []
    for inst in slice_block.getInsts():
        if inst.getMaster().getName() == sram_master:
            box = inst.getBBox()
            srams.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    keepouts = []
    for blockage in slice_block.getBlockages():
        box = blockage.getBBox()
        keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for obstruction in slice_block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "M9":
            box = obstruction.getBBox()
            keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return srams, keepouts


def to_die_boxes(boxes, outlines):
    result = []
    for name, box, orient in outlines:
        placement = Placement.__new__(Placement)
        placement.box, placement.orient = box, orient
        for xl, yl, xh, yh in boxes:
            x1, y1 = placement.to_die(xl, yl)
            x2, y2 = placement.to_die(xh, yh)
            result.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return result


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="static IR drop of the flat grid")
    parser.add_argument("--mode", choices=("flat", "slice"), default="flat")
    parser.add_argument("--top", help="top database with its power grid")
    parser.add_argument("--slice", required=True, help="routed slice database")
    parser.add_argument("--power", required=True, help="slice instance power (tsv)")
    parser.add_argument("--top-power", help="top instance power (tsv)")
    parser.add_argument("--bumps", help="bump feed points (toml)")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/setRC.tcl"))
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--sram-master", default="fakeram_256x64")
    parser.add_argument("--sram-mw", type=float, default=3.5)
    parser.add_argument("--keep-sram-liberty", action="store_true")
    parser.add_argument("--hot-spots", type=int, default=5)
    parser.add_argument("--hot-radius", type=float, default=15.0)
    parser.add_argument("--near", type=float, default=3.0)
    parser.add_argument("--instances", help="folder for each rail's drop at every load")
    parser.add_argument("--map")
    parser.add_argument("--caption", default="")
    parser.add_argument("--pixel", type=float, default=1.0)
    parser.add_argument("--dpi", type=int, default=110)
    args = parser.parse_args()
    started = time.time()

    if args.mode == "flat" and not (args.top and args.bumps and args.top_power):
        fail("a flat run needs --top, --bumps and --top-power")

    tech_database, slice_block = load_block(args.slice)
    dbu = slice_block.getDbUnitsPerMicron()
    sheet, per_cut = kit_resistances(args.rc, tech_database.getTech())
    print("sheet resistance (ohm/sq): " + "  ".join(f"{k} {v:.3f}" for k, v in sheet.items()))
    print("via resistance (ohm/cut):  " + "  ".join(f"{k} {v:.1f}" for k, v in per_cut.items()))

    cells, macros = read_power(args.power, args.sram_master, args.sram_mw, args.keep_sram_liberty)
    masters = {}
    top_cells = {}
    if args.mode == "flat":
        top_cells, top_macros = read_power(args.top_power, args.sram_master, args.sram_mw, False)
        if top_macros:
            fail(f"{args.top_power} lists SRAMs in the top")
        _, top_block = load_block(args.top)
        for inst in top_block.getInsts():
            if inst.getMaster().isBlock():
                top_cells.pop(inst.getName().replace("\\", ""), None)
            else:
                masters[inst.getName().replace("\\", "")] = inst.getMaster().getName()
    copies = args.slices if args.mode == "flat" else 1
    slice_mw = (sum(cells.values()) + sum(macros.values())) * 1000
    print(f"load: slice {slice_mw:.3f} mW ({sum(macros.values()) * 1000:.3f} mW in {len(macros)} SRAMs), "
          f"top cells {sum(top_cells.values()) * 1000:.3f} mW, {copies} slice copies, "
          f"total {(copies * slice_mw + sum(top_cells.values()) * 1000):.3f} mW, scaled by {args.scale:g}")

    for inst in slice_block.getInsts():
        masters[inst.getName().replace("\\", "")] = inst.getMaster().getName()

    results, verdicts = [], []
    outlines = None
    for net_name in RAILS:
        if args.mode == "flat":
            rail, outlines = flat(args, net_name, sheet, per_cut, cells, macros, top_cells)
        else:
            rail, outlines = slice_alone(args, net_name, sheet, per_cut, cells, macros)
        drop = solve(rail.count, rail.edges, rail.loads, rail.sources, net_name)
        verdict, worst, spots = report(rail, drop, outlines, args, dbu, masters)
        if args.instances:
            write_instances(os.path.join(args.instances, f"{net_name}.instances.csv"), rail, drop, dbu)
        results.append((rail, drop, spots, verdict))
        verdicts.append(verdict)

    if args.map:
        srams, keepouts = slice_features(slice_block, args.sram_master)
        bumps = []
        if args.mode == "flat":
            _, top_block = load_block(args.top)
            area = top_block.getDieArea()
            with open(args.bumps, "rb") as text:
                table = tomllib.load(text)
            for net_name in RAILS:
                bumps.extend(bump_centres(table["power"]["sources"][net_name], net_name))
        else:
            area = slice_block.getDieArea()
        extent = (area.xMax(), area.yMax())
        draw_map(args.map, results, outlines, to_die_boxes(srams, outlines), to_die_boxes(keepouts, outlines),
                 bumps, args, dbu, extent)

    overall = "PASS" if all(v == "PASS" for v in verdicts) else "FAIL"
    print(f"FLAT IR {overall}: worst of {', '.join(RAILS)} against {args.limit:g} % at {args.scale:g} times "
          f"the load ({time.time() - started:.0f} s)")
    sys.stdout.flush()
    os._exit(0 if overall == "PASS" else 1)


if __name__ == "__main__":
    main()
