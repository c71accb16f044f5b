#!/usr/bin/env python3
# ============================================================================
# route_image.py: PNG of a routed DEF, wires coloured by layer
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in arguments.lef]
config.macro_resolution_mode = 1

routed = db.Layout()
routed.read(arguments.def_file, options)
top = routed.top_cell()

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

# Lower layers first, so that the upper ones stay visible over the spine
colours = [
    ("M2", "#c9c9c9"),
    ("M3", "#9fc5e8"),
    ("M4", "#93c47d"),
    ("M5", "#f6b26b"),
    ("M6", "#e06666"),
    ("M7", "#8e7cc3"),
]

picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("routed")
macro_layer = picture.layer(100, 0)
outline = picture.layer(101, 0)

wire_layers = {}
for index, (name, _) in enumerate(colours):
    wire_layers[name] = picture.layer(index + 1, 0)
    source = routed.find_layer(db.LayerInfo(name))
    if source is None:
        raise SystemExit(f"route_image: no layer {name} in {arguments.def_file}")
    canvas.shapes(wire_layers[name]).insert(top.shapes(source))

macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(("ftq_bank", "fakeram")):
        canvas.shapes(macro_layer).insert(instance.bbox())
        macros += 1

die = top.bbox()
canvas.shapes(outline).insert(db.Box(die))

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

block = lay.LayerPropertiesNode()
block.source = "100/0"
block.fill_color = 0xdde4ee
block.frame_color = 0x5b7fa6
block.dither_pattern = 0
view.insert_layer(view.end_layers(), block)

for index, (name, colour) in enumerate(colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

frame = lay.LayerPropertiesNode()
frame.source = "101/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)

box = die.to_dtype(picture.dbu)
height = max(200, int(arguments.width * box.height() / box.width()))
view.max_hier()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(arguments.png_file, arguments.width, height)
print(f"{arguments.png_file}: {box.width():.1f} x {box.height():.1f} um, {macros} macros")
