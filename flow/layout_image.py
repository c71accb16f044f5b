#!/usr/bin/env python3
# ============================================================================
# layout_image.py: PNG of a placed DEF, instances coloured by kind
# ============================================================================

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in arguments.lef]
config.macro_resolution_mode = 1

placed = db.Layout()
placed.read(arguments.def_file, options)
top = placed.top_cell()

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

kinds = [
    ("macro",      "#5b7fa6", r"^(fakeram|ftq_bank)"),
    ("register",   "#d1495b", r"^(SDFH|DFF|DLL|DHL|ICG)"),
    ("buffer",     "#edae49", r"^(BUF|INV|HB)"),
    ("tap",        "#9a9a9a", r"^TAPCELL"),
    ("logic",      "#66a182", r".*_ASAP7_75t_"),
]

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
outline = picture.layer(100, 0)

for instance in top.each_inst():
    cell_name = instance.cell.name
    for name, _, pattern in kinds:
        if re.match(pattern, cell_name):
            canvas.shapes(layers[name]).insert(instance.bbox())
            break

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

for index, (name, colour, _) in enumerate(kinds):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

frame = lay.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)

box = die.to_dtype(picture.dbu)
height = max(200, int(arguments.width * box.height() / box.width()))
view.max_hier()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(arguments.png_file, arguments.width, height)
print(f"{arguments.png_file}: {box.width():.1f} x {box.height():.1f} um")
