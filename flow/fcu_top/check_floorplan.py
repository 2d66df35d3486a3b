# ==========================================================================
# check_floorplan.py : top floorplan and scan targets on the database
# ==========================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit flow/fcu_top/check_floorplan.py --placed P.odb \
#       --config flow/fcu_top/config.mk [--fault NAME]

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bumps import to_die

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
SLICE_MASTER     = "fcu_slice"
SLICES           = 8
CHANNEL_MAX_UM   = 10.0
WEST_PORTS       = re.compile(r"^(cmd_|cpl_|axi_|scan_|cfg_phase$|core_clk$|core_rst_n$|cfg_rst_n$)")
EDGE_PORTS       = re.compile(r"^(l2w|lkp)_")
EDGE_WIDTHS      = {"l2w_valid": 1, "l2w_ready": 1, "l2w_data": 40, "lkp_valid": 1,
                    "lkp_addr": 32, "lkp_state": 4, "lkp_state_valid": 1}
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS      = 2
FIRST_STAGE      = re.compile(r"\.stage_n\b")
FAULTS           = ["pin_side", "macro_orient", "channel", "keepout", "chain_cut", "layers"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"  {message}")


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
    """Boxes as odb objects or as (xl, yl, xh, yh) in dbu."""
    a = a if isinstance(a, tuple) else (a.xMin(), a.yMin(), a.xMax(), a.yMax())
    b = b if isinstance(b, tuple) else (b.xMin(), b.yMin(), b.xMax(), b.yMax())
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else 0


def slices_of(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    return sorted(found, key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))


def keepout_boxes(block):
    """Each slice's M9 obstruction in die coordinates, in dbu."""
    boxes = []
    for inst in slices_of(block):
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer().getName() == "M9":
                box = to_die(inst.getBBox(), inst.getOrient(),
                             (obstruction.xMin(), obstruction.yMin(),
                              obstruction.xMax(), obstruction.yMax()), 1)
                boxes.append((inst.getName(), tuple(round(value) for value in box)))
    return boxes


# --------------------------------------------------------------------------
# Slices: rows, orientation and channels
# --------------------------------------------------------------------------
def check_slices(block, dbu):
    slices = slices_of(block)
    if len(slices) != SLICES:
        fail(f"{len(slices)} instances of {SLICE_MASTER}, expected {SLICES}")
        return None
    boxes = {inst.getName(): inst.getBBox() for inst in slices}
    north = [inst for inst in slices if inst.getOrient() == "R0"]
    south = [inst for inst in slices if inst.getOrient() == "MX"]
    others = [inst.getName() for inst in slices if inst.getOrient() not in ("R0", "MX")]
    if others or len(north) != 4 or len(south) != 4:
        fail(f"slices are not four in R0 and four in MX (other: {others})")
        return None

    north_low = min(boxes[inst.getName()].yMin() for inst in north)
    south_high = max(boxes[inst.getName()].yMax() for inst in south)
    if north_low <= south_high:
        fail("the R0 row does not lie north of the MX row")
        return None
    for row_name, row in (("north", north), ("south", south)):
        if len({boxes[inst.getName()].yMin() for inst in row}) != 1:
            fail(f"the {row_name} row is not aligned")
        row = sorted(row, key=lambda inst: boxes[inst.getName()].xMin())
        for left, right in zip(row, row[1:]):
            gap = (boxes[right.getName()].xMin() - boxes[left.getName()].xMax()) / dbu
            if gap <= 0 or gap > CHANNEL_MAX_UM:
                fail(f"channel of {gap:.3f} um between {left.getName()} and {right.getName()}")
    note(f"spine {(north_low - south_high) / dbu:.3f} um between the rows")
    return south_high, north_low


# --------------------------------------------------------------------------
# Spine: every standard cell between the rows
# --------------------------------------------------------------------------
def check_spine(block, dbu, spine):
    low, high = spine
    outside = [inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock()
               and (inst.getBBox().yMin() < low or inst.getBBox().yMax() > high)]
    if outside:
        fail(f"{len(outside)} cells lie outside the spine, first {outside[0]}")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("TAPCELL")]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    if rows:
        note(f"{len(cells)} cells fill {100.0 * area / rows:.1f}% of the spine rows")


# --------------------------------------------------------------------------
# Pins: west edge at the spine, L2 write and lookup at their slice
# --------------------------------------------------------------------------
def pin_box(term):
    pins = list(term.getBPins())
    return pins[0].getBBox() if pins else None


def check_pins(block, dbu, spine):
    die = block.getDieArea()
    slices = slices_of(block)
    counts = {}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(term)
        if box is None:
            fail(f"pin {name} is not placed")
            continue
        if WEST_PORTS.match(name):
            if box.xMin() != die.xMin() or box.yMin() < spine[0] or box.yMax() > spine[1]:
                fail(f"pin {name} is not on the west edge at the spine")
        elif EDGE_PORTS.match(name):
            found = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
            base, bit = found.group(1), int(found.group(2) or 0)
            index = bit // EDGE_WIDTHS[base]
            inst = slices[index]
            outer_y = die.yMax() if inst.getOrient() == "R0" else die.yMin()
            slice_box = inst.getBBox()
            on_edge = box.yMax() == outer_y if outer_y == die.yMax() else box.yMin() == outer_y
            if not on_edge or box.xMin() < slice_box.xMin() or box.xMax() > slice_box.xMax():
                fail(f"pin {name} is not on the die edge beside {inst.getName()}")
            counts[inst.getName()] = counts.get(inst.getName(), 0) + 1
        else:
            fail(f"pin {name} has no side in the floorplan")
    note("L2 write and lookup pins per slice: " +
         ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))


# --------------------------------------------------------------------------
# Keep-outs: no shape of the top over any slice's sensor keep-out
# --------------------------------------------------------------------------
def check_keepouts(block):
    keepouts = keepout_boxes(block)
    if len(keepouts) != SLICES:
        fail(f"{len(keepouts)} keep-out obstructions on M9, expected {SLICES}")
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                for name, keepout in keepouts:
                    if overlaps(shape, keepout):
                        fail(f"{net.getName()} shape at ({shape.xMin()}, {shape.yMin()}) "
                             f"lies over the keep-out of {name}")
                        return
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for name, keepout in keepouts:
            if overlaps(inst.getBBox(), keepout):
                fail(f"cell {inst.getName()} lies over the keep-out of {name}")
                return


# --------------------------------------------------------------------------
# Routing layers: signals up to M7, so M8 and M9 carry power only
# --------------------------------------------------------------------------
def check_layers(block, settings):
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    limit = layer_number(TOP_SIGNAL_LAYER)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > limit:
                    fail(f"pin {term.getName()} is on {box.getTechLayer().getName()}")


# --------------------------------------------------------------------------
# Scan: the top's own two chains, traced from scan_in to scan_out
# --------------------------------------------------------------------------
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def successors(net):
    found, pending, seen = [], [net], set()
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
            if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst) and iterm.isInputSignal():
                pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0].getName()}")
    visited, lengths = set(), []
    for chain in range(SCAN_CHAINS):
        start, end = block.findBTerm(f"scan_in[{chain}]"), f"scan_out[{chain}]"
        net, length, last = start.getNet() if start else None, 0, None
        while net is not None:
            steps = successors(net)
            flops_next = [inst for kind, inst in steps if kind == "flop"]
            ports_next = [term for kind, term in steps if kind == "port" and term.getName().startswith("scan_out")]
            if len(flops_next) + len(ports_next) != 1:
                fail(f"chain {chain} forks or breaks after {length} flops")
                break
            if ports_next:
                if ports_next[0].getName() != end:
                    fail(f"chain {chain} ends on {ports_next[0].getName()}")
                break
            last = flops_next[0]
            if last.getName() in visited:
                fail(f"chain {chain} runs into {last.getName()} twice")
                break
            visited.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if last is not None and FIRST_STAGE.search(last.getName()):
            fail(f"chain {chain} ends on {last.getName()}, the first stage of a reset")
        lengths.append(length)
        note(f"chain {chain}: {length} flops")
    if len(visited) != len(flops):
        fail(f"{len(flops) - len(visited)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")


# --------------------------------------------------------------------------
# Faults for showing that the checks can fail
# --------------------------------------------------------------------------
def inject(fault, block, settings):
    slices = slices_of(block)
    if fault == "pin_side":
        term = block.findBTerm("cmd_valid")
        die = block.getDieArea()
        for pin in list(term.getBPins()):
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, block.getTech().findLayer("M5"),
                         die.xMin() + 40000, die.yMax() - 100, die.xMin() + 40024, die.yMax())
    elif fault == "macro_orient":
        slices[4].setPlacementStatus("PLACED")
        slices[4].setOrient("R0")
    elif fault == "channel":
        slices[1].setPlacementStatus("PLACED")
        x, y = slices[1].getLocation()
        slices[1].setLocation(x + 8000, y)
    elif fault == "keepout":
        net = block.findNet("VDD")
        wire = odb.dbSWire.create(net, "ROUTED")
        name, keepout = keepout_boxes(block)[0]
        odb.dbSBox.create(wire, block.getTech().findLayer("M9"), keepout[0], keepout[1],
                          keepout[0] + 1600, keepout[3], "STRIPE")
    elif fault == "chain_cut":
        flop = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDF")
                    and inst.findITerm("SI").getNet() is not None)
        flop.findITerm("SI").disconnect()
    elif fault == "layers":
        settings["MAX_ROUTING_LAYER"] = "M9"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fault", choices=FAULTS)
    options = parser.parse_args()

    settings = read_config(options.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.placed)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if options.fault:
        print(f"fault injected: {options.fault}")
        inject(options.fault, block, settings)

    spine = check_slices(block, dbu)
    if spine:
        check_spine(block, dbu, spine)
        check_pins(block, dbu, spine)
    check_keepouts(block)
    check_layers(block, settings)
    check_scan(block)

    print(f"check_floorplan (fcu_top): {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
