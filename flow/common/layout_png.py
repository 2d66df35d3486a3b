# ==========================================================================
# layout_png.py : placement picture of a block
# ==========================================================================
#
# Two steps, because OpenDB and KLayout live in different interpreters:
#   openroad -python -exit layout_png.py export BLOCK.odb SHAPES.json
#   $PYTHON_EXE layout_png.py render SHAPES.json PICTURE.png

import json
import sys

# --------------------------------------------------------------------------
# Drawing layers: name, fill, frame
# --------------------------------------------------------------------------
LAYERS = [
    ("core",        0x202020, 0x808080),
    ("straps",      0x404860, 0x404860),
    ("cells",       0x6a7f9a, 0x6a7f9a),
    ("u_scoreboard", 0xd9822b, 0xd9822b),
    ("u_walker",    0x2ba36b, 0x2ba36b),
    ("u_l2_write",  0xc0392b, 0xc0392b),
    ("u_lookup",    0x8e44ad, 0x8e44ad),
    ("u_mbist",     0xb7950b, 0xb7950b),
    ("g_bank",      0x17a2b8, 0x17a2b8),
    ("buffers",     0xbfbfbf, 0xbfbfbf),
    ("macros",      0x3a3a3a, 0xf0f0f0),
    ("pin_edges",   0xffd700, 0xffd700),
    ("keepout",     0x900000, 0xff4040),
    ("pins",        0xffffff, 0xffffff),
]
MODULES = [name for name, _, _ in LAYERS[3:9]]


def export(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()
    shapes = {name: [] for name, _, _ in LAYERS}

    def add(layer, box):
        shapes[layer].append([box.xMin() * scale, box.yMin() * scale,
                              box.xMax() * scale, box.yMax() * scale])

    add("core", block.getCoreArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            add("macros", inst.getBBox())
            box = inst.getBBox()
            width = round(1.0 / scale)
            if inst.getOrient() == "MY":
                edge = odb.Rect(box.xMax() - width, box.yMin(), box.xMax(), box.yMax())
            else:
                edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + width, box.yMax())
            add("pin_edges", edge)
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        module = next((m for m in MODULES if name.startswith(m)), None)
        if module:
            add(module, inst.getBBox())
        elif master.getName().startswith(("BUF", "INV", "HB")):
            add("buffers", inst.getBBox())
        else:
            add("cells", inst.getBBox())
    for blockage in block.getBlockages():
        add("keepout", blockage.getBBox())
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - 150, box.yMin() - 150, box.xMax() + 150, box.yMax() + 150)
                add("pins", grown)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in ("M5", "M6"):
                    add("straps", wire)

    with open(json_path, "w") as output:
        json.dump(shapes, output)


def render(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(json_path) as source:
        shapes = json.load(source)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    view = klay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    for number, (name, fill, frame) in enumerate(LAYERS):
        layer = layout.layer(number + 1, 0, name)
        for xl, yl, xh, yh in shapes.get(name, []):
            top.shapes(layer).insert(kdb.DBox(xl, yl, xh, yh))

    view.show_layout(layout, False)
    view.max_hier()
    for number, (name, fill, frame) in enumerate(LAYERS):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if name != "keepout" else 5
        properties.transparent = name in ("straps",)
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(png_path, 1300, 960)


if __name__ == "__main__":
    if sys.argv[1] == "export":
        export(sys.argv[2], sys.argv[3])
    else:
        render(sys.argv[2], sys.argv[3])
