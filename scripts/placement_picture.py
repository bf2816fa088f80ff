#!/usr/bin/env python3
"""Placement picture of a home_buffer GDS: cell active area and M5, with the filler cells left out.

    $PYTHON_EXE scripts/placement_picture.py build/flow/6_final.gds runs/picture.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: placement_picture.py GDS PNG")
gds, png = sys.argv[1:3]

layout = db.Layout()
layout.read(gds)
for cell in list(layout.each_cell()):
    if cell.name.startswith("FILLER"):
        layout.delete_cell(cell.cell_index())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Active area in blue shows where the cells sit, and M5 in red the grid's via stacks and any routes.
for number, colour in ((11, 0x2060C0), (50, 0xD02090)):
    layer = lay.LayerProperties()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)

box = layout.top_cell().dbbox()
if box.empty():
    sys.exit(f"placement_picture.py: {gds} has an empty top cell")
view.zoom_box(box)
view.save_image(png, 800, round(800 * box.height() / box.width()))
