# Congestion map

import os
import re

import klayout.db as db
import klayout.lay as lay

design = os.environ.get("DESIGN", "ibe_top")
stage = os.environ.get("STAGE", "6_groute")
results = f"build/pnr/{design}"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = f"{results}/{stage}.def" if os.path.exists(f"{results}/{stage}.def") else f"{results}/5_cts.def"
report_file = f"{results}/6_groute.congestion.rpt"
picture = f"{results}/{stage}.congestion.png"

# Read the macro sizes from their LEFs
sizes = {}
lefs = [f"{kit}/sg13g2_sram/lef/{name}" for name in os.listdir(f"{kit}/sg13g2_sram/lef") if name.endswith(".lef")]
lefs.append("build/pnr/ibe_channel/ibe_channel.lef")
for lef in lefs:
    if not os.path.exists(lef):
        continue
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro and macro not in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the macros and their orientations from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, float(x) / units, float(y) / units, width, height))
print(f"congestion map: {def_file}, {len(macros)} macros")

# Read the overflowed boxes of the last global route
boxes = []
if os.path.exists(report_file) and os.path.getmtime(report_file) >= os.path.getmtime(def_file) - 3600:
    report = open(report_file).read()
    for congestion, low, high in re.findall(r"congestion:(\d+)\s*bbox = \(([^)]*)\) - \(([^)]*)\)", report):
        lx, ly = (float(value) for value in low.split(","))
        ux, uy = (float(value) for value in high.split(","))
        boxes.append((int(congestion), lx, ly, ux, uy))
print(f"congestion map: {len(boxes)} overflowed boxes from {report_file if boxes else 'no report'}")

# Draw the outline, the macros and the boxes, darker where the overflow is larger
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]
top.shapes(outline).insert(db.DBox(*die))
for name, x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
for congestion, lx, ly, ux, uy in boxes:
    level = 0 if congestion <= 2 else 1 if congestion <= 6 else 2
    top.shapes(levels[level]).insert(db.DBox(lx, ly, ux, uy))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = [(outline, "#000000", 1, -1), (macro_layer, "#4060c0", 1, 9)]
styles += [(levels[0], "#f0c000", 0, 0), (levels[1], "#f07000", 0, 0), (levels[2], "#d00000", 0, 0)]
for layer, color, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = pattern if pattern >= 0 else 1
    node.width = frame + 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(20, 20))
pixels = 1200
view.save_image(picture, pixels, int(pixels * (die[3] - die[1]) / (die[2] - die[0])) + 20)
print(f"congestion map: {picture}")
