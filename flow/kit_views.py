"""Compare the flow platform's copies of the IHP views with the installed kit's.

Writes the table of the specification's section Kit views (doc/specification.rst), which
quotes this script's output. Run: python3 flow/kit_views.py, with PDK_ROOT and FLOW_HOME set.
Exits 1 if a view that the project reads is missing from the kit.
"""

import os
import re
import statistics
import sys

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
cells = f"{kit}/libs.ref/sg13g2_stdcell"
srams = f"{kit}/libs.ref/sg13g2_sram"
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
           "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
sram_corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]


def read(path):
    with open(path, errors="replace") as file:
        return file.read()


def liberty_tables(path):
    """Table values and pin capacitance ranges by cell, pin, related pin and group, with the
    header's revision."""
    text = read(path)
    revision = re.search(r'revision\s*:\s*"\$Revision:\s*(\S+)', text)
    tables = {}
    ranges = {}
    cell = pin = related = current = None
    number = r"-?\d+\.?\d*(?:[eE]-?\d+)?"
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
        if match:
            cell, pin, related, current = match.group(1), None, None, None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)", line)
        if match:
            pin, related, current = match.group(1), None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([\w\[\]]+)', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_capacitance_range\s*\(\s*(" + number + r")\s*,\s*(" + number + r")", line)
        if match:
            ranges[(cell, pin, match.group(1))] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line)
        if match:
            current = (cell, pin, related, match.group(1))
            tables.setdefault(current, [])
            continue
        if current is None:
            continue
        if "values" in line:
            tables[current].extend(float(value) for value in re.findall(number, line.split("values", 1)[1]))
        elif re.match(r'\s*"[-\d., eE]+"', line):
            tables[current].extend(float(value) for value in re.findall(number, line))
        elif "}" in line:
            current = None
    cell_names = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M))
    return (revision.group(1) if revision else "?"), cell_names, tables, ranges


def spread(ratios):
    ratios = sorted(ratios)
    return (f"{100 * (statistics.mean(ratios) - 1):+.1f}% on average, "
            f"{100 * (ratios[len(ratios) // 100] - 1):+.1f}% to {100 * (ratios[-1 - len(ratios) // 100] - 1):+.1f}%")


def compare_liberty(old, new):
    old_revision, old_cells, old_tables, old_ranges = liberty_tables(old)
    new_revision, new_cells, new_tables, new_ranges = liberty_tables(new)
    ratios = {"cell": [], "constraint": []}
    for key, values in old_tables.items():
        other = new_tables.get(key)
        kind = "cell" if key[3].startswith("cell") else "constraint"
        if other and len(other) == len(values):
            ratios[kind] += [b / a for a, b in zip(values, other) if abs(a) > 0.01]
    range_ratios = [new_ranges[key][1] / low_high[1] for key, low_high in old_ranges.items()
                    if key in new_ranges and low_high[1] > 0]
    widened = sum(1 for key, low_high in old_ranges.items()
                  if key in new_ranges and low_high[0] == low_high[1] and new_ranges[key][0] != new_ranges[key][1])
    notes = [f"revision {old_revision} against {new_revision}, {len(new_cells)} cells "
             f"({len(new_cells - old_cells)} added, {len(old_cells - new_cells)} removed)"]
    if ratios["cell"]:
        notes.append(f"delay tables {spread(ratios['cell'])} over 98% of {len(ratios['cell'])} entries")
    if ratios["constraint"]:
        notes.append(f"setup and hold tables {spread(ratios['constraint'])}")
    if range_ratios:
        notes.append(f"largest pin capacitance {spread(range_ratios)} over {len(range_ratios)} pin edges, "
                     f"{widened} ranges that were one value now wider")
    return "; ".join(notes)


def compare_text(old, new):
    if read(old) == read(new):
        return "identical"
    old_lines, new_lines = read(old).splitlines(), read(new).splitlines()
    changed = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
    return f"differs in about {changed} of {len(new_lines)} lines"


def compare_tech_lef(old, new):
    def layers(text):
        found = {}
        for block in re.finditer(r"^LAYER (\w+)(.*?)^END \1", text, re.M | re.S):
            found[block.group(1)] = " ".join(block.group(2).split())
        for block in re.finditer(r"^ViaRULE (\w+) GENERATE(.*?)^END \1", text, re.M | re.S):
            found["rule:" + block.group(1)] = " ".join(block.group(2).split())
        return found
    old_layers, new_layers = layers(read(old)), layers(read(new))
    notes = []
    for name in sorted(set(old_layers) | set(new_layers)):
        a, b = old_layers.get(name), new_layers.get(name)
        if a == b:
            continue
        if a is None:
            notes.append(f"{name} only in the kit")
        elif b is None:
            notes.append(f"{name} only in the platform")
        else:
            old_words, new_words = a.split(" ; "), b.split(" ; ")
            gone = [w for w in old_words if w not in new_words]
            added = [w for w in new_words if w not in old_words]
            notes.append(f"{name}: {'; '.join(gone) or '-'} -> {'; '.join(added) or '-'}")
    return "; ".join(notes) or "identical"


def compare_gds(old, new):
    with open(old, "rb") as file_a, open(new, "rb") as file_b:
        if file_a.read() == file_b.read():
            return "identical"
    try:
        import klayout.db as db
    except ImportError:
        return "not compared: no klayout module"
    layouts = []
    for path in (old, new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    a, b = layouts
    notes = []
    tops_a = sorted(cell.name for cell in a.top_cells())
    tops_b = sorted(cell.name for cell in b.top_cells())
    if tops_a != tops_b:
        notes.append(f"top cells differ: {len(tops_a)} against {len(tops_b)}")
    for index in a.layer_indexes():
        info = a.get_info(index)
        other = b.find_layer(info)
        for name in sorted(set(tops_a) & set(tops_b)):
            region_a = db.Region(a.cell(name).begin_shapes_rec(index))
            region_b = db.Region(b.cell(name).begin_shapes_rec(other)) if other is not None else db.Region()
            if not (region_a ^ region_b).is_empty():
                notes.append(f"{name} layer {info.layer}/{info.datatype}: {region_a.count()} against "
                             f"{region_b.count()} shapes")
    for index in b.layer_indexes():
        if a.find_layer(b.get_info(index)) is None:
            notes.append(f"layer {b.get_info(index)} only in the kit")
    return "; ".join(notes) or "same shapes"


rows = []
missing = []


def row(view, used_by, old, new, compare):
    if not os.path.isfile(new):
        missing.append(new)
        rows.append((view, used_by, "missing in the kit"))
        return
    if old is None or not os.path.isfile(old):
        rows.append((view, used_by, "the kit's only; the platform has none"))
        return
    rows.append((view, used_by, compare(old, new)))


for corner in corners:
    row(f"cell Liberty {corner}", "synthesis, flow, flat timing, views, sign-off",
        f"{platform}/lib/sg13g2_stdcell_{corner}.lib", f"{cells}/lib/sg13g2_stdcell_{corner}.lib", compare_liberty)
row("technology LEF", "flow, views, sign-off", f"{platform}/lef/sg13g2_tech.lef", f"{cells}/lef/sg13g2_tech.lef",
    compare_tech_lef)
row("cell LEF", "flow, views, sign-off", f"{platform}/lef/sg13g2_stdcell.lef", f"{cells}/lef/sg13g2_stdcell.lef",
    compare_text)
row("cell GDS", "layout stream, sign-off", f"{platform}/gds/sg13g2_stdcell.gds", f"{cells}/gds/sg13g2_stdcell.gds",
    compare_gds)
row("cell Verilog", "simulation, sign-off", f"{platform}/verilog/sg13g2_stdcell.v", f"{cells}/verilog/sg13g2_stdcell.v",
    compare_text)
row("cell CDL", "sign-off (LVS)", f"{platform}/cdl/sg13g2_stdcell.cdl", f"{cells}/cdl/sg13g2_stdcell.cdl", compare_text)
for master in masters:
    for corner in sram_corners:
        row(f"{master} Liberty {corner}", "synthesis, flow, sign-off",
            f"{platform}/lib/{master}_{corner}.lib", f"{srams}/lib/{master}_{corner}.lib", compare_text)
    row(f"{master} LEF", "flow, sign-off", f"{platform}/lef/{master}.lef", f"{srams}/lef/{master}.lef", compare_text)
    row(f"{master} GDS", "layout stream, sign-off", f"{platform}/gds/{master}.gds", f"{srams}/gds/{master}.gds",
        compare_gds)
    row(f"{master} Verilog", "simulation, sign-off", f"{platform}/verilog/{master}.v", f"{srams}/verilog/{master}.v",
        compare_text)
row("RC rules", "flow extraction", f"{platform}/IHP_rcx_patterns.rules",
    f"{kit}/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules", compare_text)
row("GDS layer map", "layout stream, views", f"{platform}/sg13g2.map", f"{kit}/libs.tech/klayout/tech/sg13g2.map",
    compare_text)

for view, used_by, difference in rows:
    print(f"{view}\t{used_by}\t{difference}")
if missing:
    print("kit views: missing " + ", ".join(missing), file=sys.stderr)
    sys.exit(1)
