#!/usr/bin/env python3
# ============================================================================
# route_markers.py: detailed-routing violation markers on the layout, and
# their count by region
# ============================================================================
#
# Usage: route_markers.py DEF DRC_REPORT PNG [--lef LEF ...] [--width N]
#
# DRC_REPORT is the marker file that the detailed router writes after a
# pass (detailed_route -output_drc). The picture shows the cells, the banks,
# the vertical M5 supply straps and every marker, drawn at least 2 um wide so
# that single markers stay visible. The table on standard output counts the
# markers by region, each marker in the first region that holds its centre:
#
#   M5 supply stacks   within 0.3 um of a vertical M5 supply strap's centre,
#                      on M1 to V4 (the table gives the share of the die's
#                      width that these bands cover)
#   bank pins          the 5 um of spine below a bank's south edge
#   channels           between two banks, above the spine
#   over banks         inside a bank's outline
#   centre cluster     the spine below banks 3 and 4
#   spine elsewhere    the rest of the spine
#
# The script stops with an error where the report holds a line that it
# cannot read, where a marker lies outside the die, or where the DEF has no
# bank.

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()


def fail(message):
    sys.stderr.write(f"route_markers: {message}\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

markers = []
kind = None
number = re.compile(r"-?\d+(?:\.\d+)?")
try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    fail(str(error))
for index, line in enumerate(lines, 1):
    text = line.strip()
    if not text:
        continue
    match = re.match(r"violation type: (.*)$", text)
    if match:
        kind = match.group(1).strip()
        continue
    match = re.match(r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)$", text)
    if match:
        if kind is None:
            fail(f"line {index}: a box before any violation type")
        x1, y1, x2, y2 = (float(match.group(k)) for k in range(1, 5))
        markers.append((kind, match.group(5), x1, y1, x2, y2))
        kind = None
        continue
    if re.match(r"(srcs|congestion information|comment):", text):
        continue
    fail(f"line {index}: cannot read {line!r}")
if kind is not None:
    fail("the last violation has no box")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in arguments.lef]
config.macro_resolution_mode = 1

placed = db.Layout()
placed.read(arguments.def_file, options)
top = placed.top_cell()
dbu = placed.dbu
die = top.bbox()

banks = sorted((inst.bbox() for inst in top.each_inst() if inst.cell.name == "ftq_bank"),
               key=lambda box: box.left)
if len(banks) < 5:
    fail(f"{len(banks)} banks in {arguments.def_file}")
bank_south = min(box.bottom for box in banks) * dbu

straps = []
m5 = placed.find_layer(db.LayerInfo("M5"))
if m5 is not None:
    for shape in top.shapes(m5).each():
        box = shape.bbox()
        if box.height() * dbu > 20:
            straps.append(((box.left + box.right) / 2 * dbu))
straps.sort()
STACK = 0.3


def region(kind, layer, x, y):
    if not (die.left * dbu <= x <= die.right * dbu and die.bottom * dbu <= y <= die.top * dbu):
        fail(f"marker at ({x}, {y}) outside the die")
    if layer in ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4"):
        if any(abs(x - strap) <= STACK for strap in straps):
            return "M5 supply stacks"
    inside_x = [box for box in banks if box.left * dbu <= x <= box.right * dbu]
    if inside_x and bank_south - 5.0 <= y < bank_south:
        return "bank pins"
    if y >= bank_south:
        return "over banks" if inside_x else "channels"
    if banks[3].left * dbu <= x <= banks[4].right * dbu:
        return "centre cluster"
    return "spine elsewhere"


names = ["M5 supply stacks", "bank pins", "channels", "over banks", "centre cluster", "spine elsewhere"]
counts = {name: 0 for name in names}
layers = {}
for kind, layer, x1, y1, x2, y2 in markers:
    name = region(kind, layer, (x1 + x2) / 2, (y1 + y2) / 2)
    counts[name] += 1
    layers.setdefault(name, {}).setdefault(layer, 0)
    layers[name][layer] += 1

width = max(len(name) for name in names + ["Region"])
print("=" * width + "  " + "=" * 8 + "  " + "=" * 40)
print("Region".ljust(width) + "  " + "Markers".ljust(8) + "  " + "Largest layers")
print("=" * width + "  " + "=" * 8 + "  " + "=" * 40)
for name in names:
    top_layers = sorted(layers.get(name, {}).items(), key=lambda item: -item[1])[:4]
    print(name.ljust(width) + "  " + f"{counts[name]:,}".ljust(8) + "  "
          + ", ".join(f"{layer} {count:,}" for layer, count in top_layers))
print("Total".ljust(width) + "  " + f"{len(markers):,}".ljust(8))
print("=" * width + "  " + "=" * 8 + "  " + "=" * 40)
covered = 0.0
reach = None
for x in straps:
    low, high = x - STACK, x + STACK
    if reach is not None and low < reach:
        low = reach
    if high > low:
        covered += high - low
    reach = high if reach is None else max(reach, high)
print(f"\n{len(straps)} vertical M5 supply straps, whose bands cover "
      f"{100 * covered / (die.width() * dbu):.1f}% of the die's width; bank south edge at {bank_south:.2f} um")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

kinds = [
    ("macro",    "#5b7fa6", r"^(fakeram|ftq_bank)"),
    ("register", "#e8b4bb", r"^(SDFH|DFF|DLL|DHL|ICG)"),
    ("logic",    "#c8d8cc", r".*_ASAP7_75t_"),
]
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("markers")
layer_of = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
strap_layer = picture.layer(50, 0)
marker_layer = picture.layer(60, 0)
outline = picture.layer(100, 0)

for instance in top.each_inst():
    for name, _, pattern in kinds:
        if re.match(pattern, instance.cell.name):
            canvas.shapes(layer_of[name]).insert(instance.bbox())
            break
for x in straps:
    canvas.shapes(strap_layer).insert(db.DBox(x - 0.3, die.bottom * dbu, x + 0.3, die.top * dbu))
half = 1.0
for kind, layer, x1, y1, x2, y2 in markers:
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    canvas.shapes(marker_layer).insert(db.DBox(min(x1, cx - half), min(y1, cy - half),
                                               max(x2, cx + half), max(y2, cy + half)))
canvas.shapes(outline).insert(db.Box(die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "markers"
styles = [(layer_of[name], colour, 0) for name, colour, _ in kinds]
styles += [(strap_layer, "#e4dcef", 0), (marker_layer, "#d00000", 0), (outline, "#000000", 1)]
for layer_index, colour, hollow in styles:
    info = picture.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = max(200, int(arguments.width * die.height() / die.width()))
view.save_image(arguments.png_file, arguments.width, height)
print(f"wrote {arguments.png_file} ({len(markers):,} markers)")
