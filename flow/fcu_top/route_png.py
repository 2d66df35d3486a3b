# ==========================================================================
# route_png.py : PNG of the routed top
# ==========================================================================
# Run as: klayout -zz -r route_png.py -rd design=6_final.def -rd lefs="..."
#         -rd png=...

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

view = pya.LayoutView()
index = view.load_layout(design, options, True)
layout = view.cellview(index).layout()

# --------------------------------------------------------------------------
# Layers shown: the slices by their M6 obstruction, the sensor keep-outs by
# their M9 obstruction, and the top's routing by layer
# --------------------------------------------------------------------------
shown = {
    "M6.OBS": (0x404040, 0, 1),
    "M2":     (0x3060c0, 0, 1),
    "M3":     (0x30a060, 0, 1),
    "M4":     (0xc0a030, 0, 1),
    "M5":     (0xc05030, 0, 1),
    "M6":     (0xa040c0, 0, 1),
    "M7":     (0x40c0c0, 0, 1),
    "M9.OBS": (0xff2020, 5, 2),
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
    properties.transparent = name in ("M2", "M3", "M4", "M5", "M6", "M7")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 1000)
