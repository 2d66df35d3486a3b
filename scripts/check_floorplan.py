# ==========================================================================
# check_floorplan.py : slice floorplan and scan targets on the database
# ==========================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_floorplan.py --placed P.odb \
#       --floorplan F.odb --config flow/fcu_slice/config.mk [--fault NAME]

import argparse
import re
import sys

import odb

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
ASPECT_RATIO      = 1.4
ASPECT_TOLERANCE  = 0.1
UTILIZATION       = 54.0
UTILIZATION_BAND  = 2.0
KEEPOUT_UM        = 12.0
KEEPOUT_LAYERS    = [f"M{n}" for n in range(1, 10)]
NORTH_PORTS       = re.compile(r"^(l2w|lkp)_")
SRAM_MASTER       = "fakeram_256x64"
SRAM_COUNT        = 4
CLUSTER_EAST_UM   = 2.0
CLUSTER_NORTH_UM  = 10.0
TOP_SIGNAL_LAYER  = "M6"
SCAN_CHAINS       = 2
RESET_PORTS       = ["core_rst_n"]
FAULTS            = ["pin_side", "macro_orient", "keepout", "chain_cut", "layers"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"  {message}")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            found = pattern.match(line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and \
           a.yMin() < b.yMax() and b.yMin() < a.yMax()


def covers(outer, inner):
    return outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin() and \
           outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax()


def layer_number(name):
    found = re.match(r"^M(\d+)$", name)
    return int(found.group(1)) if found else 0


# --------------------------------------------------------------------------
# Outline and starting utilization
# --------------------------------------------------------------------------
def check_outline(block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    ratio = width / height
    note(f"outline {width:.3f} x {height:.3f} um, ratio {ratio:.3f}")
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail(f"outline ratio {ratio:.3f} is not near {ASPECT_RATIO}:1")


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += master.getWidth() * master.getHeight() / dbu ** 2
    utilization = 100.0 * cell_area / core_area
    note(f"starting utilization {utilization:.1f}% "
         f"({cell_area:.0f} um2 of cells, taps and macros in {core_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_BAND:
        fail(f"starting utilization {utilization:.1f}% is outside "
             f"{UTILIZATION - UTILIZATION_BAND:.0f} to {UTILIZATION + UTILIZATION_BAND:.0f}%")


# --------------------------------------------------------------------------
# Sensor keep-out at the north-west corner
# --------------------------------------------------------------------------
def check_keepout(block, dbu):
    die = block.getDieArea()
    size = round(KEEPOUT_UM * dbu)
    keepout = odb.Rect(die.xMin(), die.yMax() - size, die.xMin() + size, die.yMax())

    placement = [blockage.getBBox() for blockage in block.getBlockages()
                 if not blockage.isSoft()]
    if not any(covers(box, keepout) for box in placement):
        fail("no hard placement blockage covers the 12 x 12 um north-west corner")

    layers = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if covers(box, keepout):
            layers[box.getTechLayer().getName()] = True
    missing = [name for name in KEEPOUT_LAYERS if name not in layers]
    if missing:
        fail(f"keep-out has no routing obstruction on {' '.join(missing)}")

    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keepout):
            fail(f"instance {inst.getName()} lies in the keep-out")
            break
    for row in block.getRows():
        if overlaps(row.getBBox(), keepout):
            fail(f"row {row.getName()} enters the keep-out")
            break
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(wire, keepout):
                    fail(f"supply shape of {net.getName()} lies over the keep-out")
                    return
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if overlaps(box, keepout):
                    fail(f"pin {term.getName()} lies in the keep-out")
                    return
    note("keep-out: placement blockage, obstructions on M1 to M9, nothing inside")


# --------------------------------------------------------------------------
# Pin sides and layers
# --------------------------------------------------------------------------
def check_pins(block, dbu):
    die = block.getDieArea()
    counts = {"north": 0, "south": 0}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != TOP_SIGNAL_LAYER:
                        fail(f"supply pin {term.getName()} on {box.getTechLayer().getName()}")
                        return
            continue
        name = term.getName()
        wanted = "north" if NORTH_PORTS.match(name) else "south"
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        for box in boxes:
            side = "north" if box.yMax() == die.yMax() else \
                   "south" if box.yMin() == die.yMin() else "east or west"
            if side != wanted:
                fail(f"pin {name} is on the {side} edge, wanted {wanted}")
            layer = box.getTechLayer().getName()
            if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
                fail(f"pin {name} is on {layer}, above {TOP_SIGNAL_LAYER}")
        counts[wanted] += 1
    note(f"pins: {counts['north']} north, {counts['south']} south")


# --------------------------------------------------------------------------
# SRAM cluster: two facing pairs at the north-east
# --------------------------------------------------------------------------
def check_macros(block, dbu):
    core = block.getCoreArea()
    die = block.getDieArea()
    banks = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != SRAM_COUNT:
        fail(f"{len(banks)} {SRAM_MASTER} instances, wanted {SRAM_COUNT}")
        return

    for west, east in zip(banks[0::2], banks[1::2]):
        pair = f"{west.getName()} and {east.getName()}"
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fail(f"{pair} are {west.getOrient()} and {east.getOrient()}, "
                 "wanted MY and R0 with their pin edges facing")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if channel <= 0:
            fail(f"{pair} have no channel between their pin edges")
        if west.getBBox().yMin() != east.getBBox().yMin():
            fail(f"{pair} are not level")
        note(f"pair {pair}: channel {channel:.3f} um")

    cluster = odb.Rect(min(b.getBBox().xMin() for b in banks),
                       min(b.getBBox().yMin() for b in banks),
                       max(b.getBBox().xMax() for b in banks),
                       max(b.getBBox().yMax() for b in banks))
    middle = (core.yMin() + core.yMax()) // 2
    if (cluster.yMin() + cluster.yMax()) // 2 < middle:
        fail("SRAM cluster is not on the north side of the slice")
    if (core.yMax() - cluster.yMax()) / dbu > CLUSTER_NORTH_UM:
        fail("SRAM cluster is more than 10 um below the north edge of the core")
    if (core.xMax() - cluster.xMax()) / dbu > CLUSTER_EAST_UM:
        fail("SRAM cluster is not at the east end of the slice")
    if cluster.xMin() < die.xMin() + round(KEEPOUT_UM * dbu):
        fail("SRAM cluster reaches the keep-out's columns")
    note(f"cluster ({cluster.xMin() / dbu:.3f}, {cluster.yMin() / dbu:.3f}) to "
         f"({cluster.xMax() / dbu:.3f}, {cluster.yMax() / dbu:.3f})")


# --------------------------------------------------------------------------
# Routing layers in the flow settings and the grid
# --------------------------------------------------------------------------
def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, wanted {TOP_SIGNAL_LAYER}")
    for name in ("IO_PLACER_H", "IO_PLACER_V", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layer = settings.get(name, "")
        if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
            fail(f"{name} is {layer}, above {TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer and layer_number(layer.getName()) > layer_number(TOP_SIGNAL_LAYER):
                    fail(f"{net.getName()} has a shape on {layer.getName()}")
                    return
        wire = net.getWire()
        if wire is not None:
            fail(f"net {net.getName()} is routed before global routing")
            return
    note(f"layers: signals and grid up to {TOP_SIGNAL_LAYER}")


# --------------------------------------------------------------------------
# Scan chains, traced from scan_in to scan_out
# --------------------------------------------------------------------------
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def chain_successors(net, seen):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(("port", term))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst) and iterm.isInputSignal():
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0].getName()}")

    first_stages = set()
    for port in RESET_PORTS:
        net = block.findBTerm(port).getNet()
        for sink in chain_successors_all(net):
            first_stages.add(sink)

    visited = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or block.findBTerm(end_name) is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = start.getNet()
        length = 0
        last = None
        while True:
            steps = chain_successors(net, set())
            flops_next = [inst for kind, inst in steps if kind == "flop"]
            ports_next = [term for kind, term in steps if kind == "port"
                          and term.getName().startswith("scan_out")]
            if len(flops_next) + len(ports_next) != 1:
                fail(f"chain {chain} forks or breaks after {length} flops")
                break
            if ports_next:
                if ports_next[0].getName() != end_name:
                    fail(f"chain {chain} ends on {ports_next[0].getName()}")
                break
            flop = flops_next[0]
            if flop.getName() in visited:
                fail(f"chain {chain} runs into {flop.getName()} twice")
                break
            visited.add(flop.getName())
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        if last is not None and last.getName() in first_stages:
            fail(f"chain {chain} ends on {last.getName()}, the first stage of a reset")
        lengths.append(length)
        note(f"chain {chain}: {length} flops")

    if len(visited) != len(flops):
        fail(f"{len(flops) - len(visited)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")


def chain_successors_all(net):
    """Flops whose D is reached from a net through buffers."""
    names = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "D":
                names.add(inst.getName())
            elif is_buffer(inst) and iterm.isInputSignal():
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return names


# --------------------------------------------------------------------------
# Faults for showing that the checks can fail
# --------------------------------------------------------------------------
def inject(fault, block, settings):
    if fault == "pin_side":
        term = block.findBTerm("lkp_valid")
        die = block.getDieArea()
        for pin in list(term.getBPins()):
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, block.getTech().findLayer("M5"),
                         die.xMin() + 40000, die.yMin(), die.xMin() + 40024, die.yMin() + 100)
    elif fault == "macro_orient":
        bank = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName() == SRAM_MASTER)
        bank.setPlacementStatus("PLACED")
        bank.setOrient("R0" if bank.getOrient() == "MY" else "MY")
    elif fault == "keepout":
        for obstruction in list(block.getObstructions()):
            if obstruction.getBBox().getTechLayer().getName() == "M9":
                odb.dbObstruction.destroy(obstruction)
    elif fault == "chain_cut":
        flop = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDF")
                    and inst.findITerm("SI").getNet() is not None)
        flop.findITerm("SI").disconnect()
    elif fault == "layers":
        settings["MAX_ROUTING_LAYER"] = "M7"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fault", choices=FAULTS)
    options = parser.parse_args()

    settings = read_config(options.config)
    _, start = read_block(options.floorplan)
    _, block = read_block(options.placed)
    dbu = block.getDbUnitsPerMicron()
    if options.fault:
        print(f"fault injected: {options.fault}")
        inject(options.fault, block, settings)

    check_outline(block, dbu)
    check_utilization(start, dbu)
    check_keepout(block, dbu)
    check_pins(block, dbu)
    check_macros(block, dbu)
    check_layers(block, settings)
    check_scan(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
