# ==========================================================================
# picture.py : PNG of the placed top with its bumps
# ==========================================================================
# Run as: klayout -zz -r picture.py -rd design=... -rd lefs="..." -rd bumps=...
#         -rd png=... [-rd caption="..."]

import csv

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

view = pya.LayoutView()
index = view.load_layout(design, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
dbu = layout.dbu

# --------------------------------------------------------------------------
# Bumps as pads on layers of their own
# --------------------------------------------------------------------------
pads = {"VDD": layout.layer(200, 0, "BUMP.VDD"), "VSS": layout.layer(201, 0, "BUMP.VSS")}
with open(bumps) as source:
    rows = csv.DictReader(line for line in source if not line.startswith("#"))
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        top.shapes(pads[row["net"]]).insert(pya.DBox(x - 8, y - 8, x + 8, y + 8))

# --------------------------------------------------------------------------
# Caption under the die
# --------------------------------------------------------------------------
label = layout.layer(202, 0, "CAPTION")
if "caption" in globals() and caption:
    box = top.dbbox()
    text = pya.DText(caption, pya.DTrans(box.left, box.bottom - 14))
    text.size = 8
    top.shapes(label).insert(text)

# --------------------------------------------------------------------------
# Layers shown: outlines, pins, keep-outs and bumps; no power grid
# --------------------------------------------------------------------------
shown = {
    "OUTLINE": (0x404040, 1, 1),
    "M4.PIN": (0xe0a000, 0, 1),
    "M5.PIN": (0xe0a000, 0, 1),
    "M9.OBS": (0xe02020, 0, 1),
    "BUMP.VDD": (0xff6040, 5, 2),
    "BUMP.VSS": (0x2080ff, 5, 2),
    "CAPTION": (0x000000, 0, 1),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or str(info)
    if name not in shown:
        continue
    colour, pattern, width = shown[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "8")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 1000)
