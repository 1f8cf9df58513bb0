#!/usr/bin/env python3
# ==============================================================================
# spare_picture.py  Layout picture with the spare clusters marked
# ==============================================================================
"""usage: spare_picture.py LAYOUT.gds SPARES.tsv PICTURE.png"""

import csv
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

gds, inventory, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), index)

# Cluster outlines, and one box round the revision straps
clusters = defaultdict(list)
with open(inventory) as rows:
    for row in csv.DictReader((line for line in rows if not line.startswith("#")), delimiter="\t"):
        clusters[row["cluster"]].append((float(row["x_um"]), float(row["y_um"])))
if not clusters:
    sys.exit(f"no spares in {inventory}")

marker = layout.layer(1000, 0)
for points in clusters.values():
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    top.shapes(marker).insert(db.DBox(min(xs) - 6, min(ys) - 6, max(xs) + 6, max(ys) + 6))

# Cell outlines, Metal5 and TopMetal1 of IHP SG13G2, in light colours
shown = {(189, 4): 0xe4e4e4, (67, 0): 0xb9cde6, (126, 0): 0xd9c8a6}

view.max_hier()
view.clear_layers()
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    key = (info.layer, info.datatype)
    if key not in shown and key != (1000, 0):
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    if key == (1000, 0):
        props.frame_color = 0xd00000
        props.fill_color = 0xd00000
        props.dither_pattern = 1
        props.width = 3
    else:
        props.frame_color = shown[key]
        props.fill_color = shown[key]
        props.dither_pattern = 0
        props.width = 0
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
view.zoom_box(box)
width = 1400
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
print(f"{picture}: {len(clusters)} clusters marked, {width} x {height} pixels")
