# ==========================================================================
# check_abstract.py : slice LEF abstract against its routed database
# ==========================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit flow/fcu_slice/check_abstract.py --lef fcu_slice.lef \
#       --odb 6_final.odb [--fault NAME]

import argparse
import sys

import odb

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 10)]
OPEN_LAYERS    = ["M7", "M8", "M9"]
SUPPLY_LAYER   = "M6"
SUPPLY_NETS    = ["VDD", "VSS"]
FAULTS         = ["keepout_m9", "m7_closed", "supply_m5", "pin_lost"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# --------------------------------------------------------------------------
# LEF reading: size, pins with their layers, obstructions
# --------------------------------------------------------------------------
def read_lef(path):
    abstract = {"size": None, "pins": {}, "obstructions": []}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                section = "pin"
                pin = words[1]
                abstract["pins"][pin] = {"use": None, "shapes": []}
            elif keyword == "USE" and section == "pin":
                abstract["pins"][pin]["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    abstract["pins"][pin]["shapes"].append((layer, rect))
                elif section == "obs":
                    abstract["obstructions"].append((layer, rect))
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
    return abstract


def inject(fault, abstract):
    if fault == "keepout_m9":
        abstract["obstructions"] = [item for item in abstract["obstructions"] if item[0] != "M9"]
    elif fault == "m7_closed":
        width, height = abstract["size"]
        abstract["obstructions"].append(("M7", (0.0, 0.0, width, height)))
    elif fault == "supply_m5":
        shapes = abstract["pins"]["VDD"]["shapes"]
        shapes[0] = ("M5", shapes[0][1])
    elif fault == "pin_lost":
        name = sorted(pin for pin in abstract["pins"] if pin not in SUPPLY_NETS)[0]
        del abstract["pins"][name]


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def covers(rect, area):
    return (rect[0] <= area[0] + 1e-6 and rect[1] <= area[1] + 1e-6 and
            rect[2] >= area[2] - 1e-6 and rect[3] >= area[3] - 1e-6)


def inside(rect, area):
    return covers(area, rect)


def check_size(abstract, block, dbu):
    die = block.getDieArea()
    expected = (die.dx() / dbu, die.dy() / dbu)
    if abstract["size"] is None or any(abs(a - b) > 1e-3 for a, b in zip(abstract["size"], expected)):
        fail(f"SIZE {abstract['size']} differs from the die {expected}")


def check_pins(abstract, block):
    for term in block.getBTerms():
        name = term.getName()
        if name not in abstract["pins"]:
            fail(f"port {name} has no PIN")
    for name in SUPPLY_NETS:
        pin = abstract["pins"].get(name)
        if pin is None:
            fail(f"no {name} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"{name} pin shapes on {sorted(layers)}, only {SUPPLY_LAYER} is allowed")
        expected = sum(len(bpin.getBoxes()) for bpin in block.findBTerm(name).getBPins())
        if len(pin["shapes"]) != expected:
            fail(f"{name} has {len(pin['shapes'])} pin shapes, the database {expected}")


def check_obstructions(abstract, keepout):
    for layer in KEEPOUT_LAYERS:
        rects = [rect for name, rect in abstract["obstructions"] if name == layer]
        if not any(covers(rect, keepout) for rect in rects):
            fail(f"no {layer} obstruction over the sensor keep-out {keepout}")
    for layer in OPEN_LAYERS:
        for name, rect in abstract["obstructions"]:
            if name == layer and not inside(rect, keepout):
                fail(f"{layer} obstruction {rect} reaches beyond the keep-out, "
                     f"where the top routes and places its grid")


def keepout_box(block, dbu):
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M9":
            return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--fault", choices=FAULTS)
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    keepout = keepout_box(block, dbu)
    if keepout is None:
        fail("the database has no M9 keep-out obstruction")
        sys.exit(1)

    abstract = read_lef(options.lef)
    if options.fault:
        print(f"fault injected: {options.fault}")
        inject(options.fault, abstract)

    check_size(abstract, block, dbu)
    check_pins(abstract, block)
    check_obstructions(abstract, keepout)

    if failures:
        print(f"check_abstract: {len(failures)} failed")
        sys.exit(1)
    print("check_abstract: all passed")


main()
