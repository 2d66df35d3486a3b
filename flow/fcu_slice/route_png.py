# ==========================================================================
# route_png.py : PNG of the routed slice
# ==========================================================================
# Run as: klayout -zz -r route_png.py -rd design=6_final.def -rd lefs="..."
#         -rd keepout="xl yl xh yh" -rd png=...

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

view = pya.LayoutView()
index = view.load_layout(design, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# --------------------------------------------------------------------------
# Keep-out on a layer of its own
# --------------------------------------------------------------------------
# The final DEF is written without routing obstructions, so the keep-out
# is drawn from its coordinates.
marker = layout.layer(210, 0, "KEEPOUT")
top.shapes(marker).insert(pya.DBox(*[float(value) for value in keepout.split()]))

# --------------------------------------------------------------------------
# Layers shown: signal routing by layer, macros, keep-out
# --------------------------------------------------------------------------
shown = {
    "OUTLINE": (0x808080, 1, 1),
    "M2":      (0x3060c0, 0, 1),
    "M3":      (0x30a060, 0, 1),
    "M4":      (0xc0a030, 0, 1),
    "M5":      (0xc05030, 0, 1),
    "M6":      (0xa040c0, 0, 1),
    "M4.PIN":  (0xffffff, 0, 1),
    "KEEPOUT": (0xff2020, 5, 2),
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
    properties.transparent = name.startswith("M")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1000)
