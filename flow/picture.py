# Layout picture: PICTURE_LEFS, PICTURE_DEF, optional PICTURE_WIRES (layers), PICTURE_LIGHT (layers drawn
# light), PICTURE_RECORD (a floorplan record), PICTURE_BLOCK (the cell it describes) and PICTURE_WIDTH
# (pixels) in, PICTURE_PNG out (klayout -zz -r)

import json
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
layout = view.cellview(0).layout()
top = layout.top_cell()

# Draw the die's outline apart from the cells' outlines, which are filled
outline_layer = layout.layer(pya.LayerInfo("OUTLINE"))
die_layer = layout.layer(pya.LayerInfo("DIE"))
top.shapes(die_layer).insert(top.shapes(outline_layer))
top.shapes(outline_layer).clear()

# Copy the standard cells' boxes into the top cell, since the view skips cells a few pixels wide:
# logic cells on one layer, fill, decap and tap cells dimmer on another, so that the rows show
# and the logic's density too
cells = pya.Region()
fill = pya.Region()
for instance in top.each_inst():
    if instance.cell.dbbox().width() < 5.0:
        if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill.insert(instance.bbox())
        else:
            cells.insert(instance.bbox())
top.shapes(layout.layer(pya.LayerInfo("CELLS"))).insert(cells.merged())
top.shapes(layout.layer(pya.LayerInfo("FILL"))).insert(fill.merged())

# Draw the floorplan record's SRAMs into the cell it describes, and its late-change region in a
# slice's own picture: the top cell for a slice's picture, every slice instance for the top's. The final DEF keeps neither
# the region nor, at the top, the slices' insides.
record_file = os.environ.get("PICTURE_RECORD", "")
if record_file:
    with open(record_file) as handle:
        record = json.load(handle)
    block_name = os.environ.get("PICTURE_BLOCK", "")
    block = layout.cell(block_name) if block_name else top
    if block is None:
        raise SystemExit("picture: no cell %s in %s" % (block_name, def_file))
    sram_layer = layout.layer(pya.LayerInfo("SRAM"))
    for macro in record.get("macros_placed", []):
        block.shapes(sram_layer).insert(pya.DBox(*macro["box"]))
    late = record.get("keepouts", {}).get("late_change")
    if late and not os.environ.get("PICTURE_BLOCK"):
        late_layer = layout.layer(pya.LayerInfo("LATE_CHANGE"))
        block.shapes(late_layer).insert(pya.DBox(*late))

    # Give a slice at the top a block outline of its own, apart from the top's cells
    if block_name:
        block_layer = layout.layer(pya.LayerInfo("BLOCK"))
        block.shapes(block_layer).insert(block.dbbox())
        block.shapes(outline_layer).clear()
        for name in ("M4.OBS", "M5.OBS", "M6.OBS"):
            index = layout.find_layer(pya.LayerInfo(name))
            if index is not None:
                block.shapes(index).clear()

# Layer styles, the uppermost first: colour, dither pattern (0 solid, 1 hollow, 3 coarse dots, 5 hatched)
# and frame width
styles = {
    "LATE_CHANGE": (0x60ff60, 5, 2),
    "BLOCK": (0x8fb8ff, 1, 2),
    "DIE": (0x909090, 1, 1),
    "M7.PIN": (0x40ffff, 0, 1),
    "M5.PIN": (0xffd040, 0, 1),
    "SRAM": (0xe08a30, 0, 1),
    "M4.PIN": (0xffa0a0, 0, 1),
    "M4.OBS": (0x803838, 0, 1),
    "CELLS": (0x3f8f5f, 0, 1),
    "FILL": (0x24483a, 0, 1),
    "OUTLINE": (0x5a7fa8, 1, 1),
    "PLACEMENT_BLK": (0xa060ff, 1, 1),
    "M7": (0x40d0d0, 1, 1),
}

# Wires of a routed layout, when PICTURE_WIRES names their layers
wire_colors = {"M2": 0x5070ff, "M3": 0x40b040, "M4": 0xd0d040, "M5": 0xe08030, "M6": 0xd050d0, "M7": 0x40d0d0}
for name in os.environ.get("PICTURE_WIRES", "").split():
    styles[name] = (wire_colors.get(name, 0xc0c0c0), 1, 1)

# Layers drawn light: dim coarse dots with no frame, under every other layer
light = os.environ.get("PICTURE_LIGHT", "").split()
for name in light:
    styles[name] = (0x3a5c5c, 3, 0)

# The view draws the last layer of its list uppermost: styles go in from the uppermost down, each
# at the list's head, and light layers last, so that they lie lowest
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
order = [name for name in styles if name in names and name not in light] + [name for name in light if name in names]
view.clear_layers()
for name in order:
    color, dither, width = styles[name]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = names[name]
    props.fill_color = color
    props.frame_color = color if width else 0x000000
    props.dither_pattern = dither
    props.width = width
    props.name = name
    view.insert_layer(view.begin_layers(), props)
view.set_config("background-color", "#101010")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
print("Writing %s" % png)
width = int(os.environ.get("PICTURE_WIDTH", "900"))
view.save_image(png, width, int(width * top.dbbox().height() / top.dbbox().width()))
