# Layout picture: PICTURE_LEFS, PICTURE_DEF, optional PICTURE_WIRES (layers) and PICTURE_WIDTH (pixels) in, PICTURE_PNG out (klayout -zz -r)

import os

import pya

# KLayout takes relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]

# Read the DEF over its LEFs, with cell outlines
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_special_routing = False
lefdef.produce_routing = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
view.zoom_fit()

# Show cell outlines, macros, pins, M7 and the wires asked for over a dark ground
view.clear_layers()
layout = view.cellview(0).layout()
styles = {
    "OUTLINE": (0x5a7fa8, 1),
    "M4.OBS": (0x803838, 0),
    "M4.PIN": (0xffa0a0, 0),
    "M5.PIN": (0xffd040, 0),
    "M7": (0x40d0d0, 1),
    "M7.PIN": (0x40ffff, 0),
    "PLACEMENT_BLK": (0xa060ff, 1),
}

# Wires of a routed layout, when PICTURE_WIRES names their layers
wire_colors = {"M2": 0x5070ff, "M3": 0x40b040, "M4": 0xd0d040, "M5": 0xe08030, "M6": 0xd050d0}
for name in os.environ.get("PICTURE_WIRES", "").split():
    styles[name] = (wire_colors.get(name, 0xc0c0c0), 1)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in styles:
        color, dither = styles[info.name]
        props = pya.LayerPropertiesNode()
        props.source_layer_index = index
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        props.name = info.name
        view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#101010")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
print("Writing %s" % png)
width = int(os.environ.get("PICTURE_WIDTH", "900"))
view.save_image(png, width, int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()))
