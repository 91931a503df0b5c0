#!/usr/bin/env python3
# Picture of the ECO's cells in the routed partition

import os
import re

import klayout.db as db
import klayout.lay as lay

results = os.environ.get("RESULTS", "build/pnr/ibe_channel")
prefix = os.environ.get("ECO_PREFIX", "eco_restart")
design = os.environ.get("DESIGN", "ibe_channel")

# Find the ECO's cells in the DEF
layout_view = lay.LayoutView()
layout_view.load_layout(f"{results}/{design}.gds", True)
layout = layout_view.active_cellview().layout()
text = open(f"{results}/7_route.def").read()
dbu_def = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = []
for match in re.finditer(rf"- ({prefix}\S*) (\S+)[^;]*?PLACED \( (-?\d+) (-?\d+) \)", text):
    placed.append((match.group(2), int(match.group(3)) / dbu_def, int(match.group(4)) / dbu_def))
if not placed:
    raise SystemExit(f"picture: no cell named {prefix}* in {results}/7_route.def")

# Mark each of them on a layer of its own
marker = layout.layer(1000, 0)
top = layout.top_cell()
boxes = db.Region()
for master, x, y in placed:
    cell = layout.cell(master)
    width = cell.dbbox().width() if cell else 1.0
    height = cell.dbbox().height() if cell else 3.78
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(marker).insert(box)
    boxes.insert(box.to_itype(layout.dbu))
area = boxes.bbox().to_dtype(layout.dbu).enlarged(10.0, 10.0)
print(f"picture: {len(placed)} ECO cells within {area} um")

# Draw the box with the markers filled on top of the layout
layout_view.add_missing_layers()
properties = lay.LayerPropertiesNode()
properties.source = "1000/0"
properties.fill_color = 0xff2020
properties.frame_color = 0xff2020
properties.dither_pattern = 0
layout_view.insert_layer(layout_view.end_layers(), properties)
layout_view.zoom_box(area)
layout_view.max_hier()
width = 1024
height = int(width * area.height() / area.width())
layout_view.save_image(f"{results}/7_route_changes.png", width, height)
print(f"picture: {results}/7_route_changes.png")
