# Top abstract obstructions

import os
import re
import sys

import klayout.db as db

abstract_file, tech_lef_file, lef_file = sys.argv[1:4]
dbu = 1000

# Read the abstract, which covers each occupied layer whole, pins included
with open(abstract_file) as file:
    text = file.read()
macro = re.search(r"^MACRO (\S+)$", text, re.M)
size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;$", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not macro or not size or not obstruction:
    sys.exit(f"handoff top lef: no macro, size or obstruction in {abstract_file}")
name = macro.group(1)
die = db.Box(0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
occupied = re.findall(r"^\s+LAYER (\S+) ;$", obstruction.group(1), re.M)
print(f"handoff top lef: {name} of {die.width() / dbu} by {die.height() / dbu} um, occupied layers {' '.join(occupied)}")

# Read the layers in order from the technology LEF, with the routing layers' spacing
with open(tech_lef_file) as file:
    technology = file.read()
layers = []
spacing = {}
for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", technology, re.M | re.S):
    kind = re.search(r"TYPE\s+(\w+)", body)
    if not kind or kind.group(1) not in ("ROUTING", "CUT"):
        continue
    layers.append((layer, kind.group(1)))
    rule = re.search(r"^\s+SPACING\s+([\d.]+)", body, re.M) or re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
    spacing[layer] = float(rule.group(1)) if rule else 0.0
routing = [layer for layer, kind in layers if kind == "ROUTING"]
missing = [layer for layer in occupied if layer not in routing]
if missing:
    sys.exit(f"handoff top lef: occupied layers {missing} are not routing layers of {tech_lef_file}")

# Block the cut layers between the occupied routing layers too
order = [layer for layer, kind in layers]
lowest = min(order.index(layer) for layer in occupied)
highest = max(order.index(layer) for layer in occupied)
blocked = [layer for layer in order[lowest:highest + 1] if layer != "Cont"]

# Collect each layer's pin shapes
windows = {layer: db.Region() for layer in blocked}
pins = 0
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    pins += 1
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s+LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            if layer not in windows:
                sys.exit(f"handoff top lef: pin {pin} on {layer}, which the abstract does not occupy")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in found.groups())
            windows[layer].insert(db.Box(x1, y1, x2, y2))

# Open each pin in its layer's obstruction, by the layer's spacing around it, which no metal of
# another net comes closer than
lines = ["  OBS"]
for layer in blocked:
    opening = windows[layer].merged().sized(round(spacing[layer] * dbu))
    covered = (db.Region(die) - opening).merged()
    lines.append(f"    LAYER {layer} ;")
    count = 0
    for polygon in covered.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if db.Polygon(box).area() != piece.area():
                sys.exit(f"handoff top lef: a piece of {layer} that is no rectangle")
            lines.append(f"      RECT  {box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g} ;")
            count += 1
    print(f"handoff top lef: {layer} blocked in {count} rectangles, {windows[layer].count()} pin shapes open")
lines.append("  END")

# Write the abstract with the new obstructions
mended = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
with open(lef_file + ".part", "w") as file:
    file.write(mended)
os.replace(lef_file + ".part", lef_file)
print(f"handoff top lef: {lef_file} with {pins} pins")
