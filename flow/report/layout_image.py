#!/usr/bin/env python3
# Layout picture of placed cells, coloured by unit

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 4:
    sys.exit("usage: layout_image.py BOXES_JSON PNG WIDTH_PX")
with open(sys.argv[1]) as source:
    picture = json.load(source)
png_path, width_px = sys.argv[2], int(sys.argv[3])

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x843c39, 0x7b4173, 0x3182bd]

# Build a layout with one layer for each unit
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(picture["design"])
layer_of = {}
for number, unit in enumerate(sorted(picture["units"]) + ["outline", "blocks"]):
    layer_of[unit] = layout.layer(kdb.LayerInfo(number + 1, 0, unit))


def box(coordinates):
    return kdb.DBox(*coordinates)


for unit, boxes in picture["units"].items():
    shapes = top.shapes(layer_of[unit])
    for coordinates in boxes:
        shapes.insert(box(coordinates))
if picture.get("outline"):
    top.shapes(layer_of["outline"]).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in picture["outline"]]))
else:
    top.shapes(layer_of["outline"]).insert(box(picture["die"]))
for hard in picture["blocks"]:
    outline = kdb.Region()
    for coordinates in hard.get("outline", [hard["box"]]):
        outline.insert(kdb.Box(*(round(value / layout.dbu) for value in coordinates)))
    top.shapes(layer_of["blocks"]).insert(outline.merged())
    x0, y0, x1, y1 = hard["box"]
    top.shapes(layer_of["blocks"]).insert(kdb.DText(hard["name"], (x0 + x1) / 2, (y0 + y1) / 2))

# Draw units filled, the outline and the blocks as frames
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for number, unit in enumerate(sorted(picture["units"])):
    node = klay.LayerProperties()
    node.source = f"{number + 1}/0"
    node.fill_color = COLOURS[number % len(COLOURS)]
    node.frame_color = COLOURS[number % len(COLOURS)]
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
for unit, colour in (("outline", 0x000000), ("blocks", 0x404040)):
    node = klay.LayerProperties()
    node.source = f"{sorted(picture['units']).__len__() + (1 if unit == 'outline' else 2)}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
x0, y0, x1, y1 = picture["die"]
height_px = max(1, int(width_px * (y1 - y0) / max(1e-9, x1 - x0)))
view.save_image(png_path, width_px, height_px)
legend = ", ".join(f"{unit} #{COLOURS[number % len(COLOURS)]:06x}" for number, unit in enumerate(sorted(picture["units"])))
print(f"layout_image: wrote {png_path} ({width_px} x {height_px}); {legend}")
