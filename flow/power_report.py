#!/usr/bin/env python3
"""Power breakdown tables of both levels, before and after."""

import argparse
import json
import os
import sys

GROUPS = (
    ("power_mw", "Total"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros (SRAMs, partitions)"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
)
PARTS = ("registers", "logic", "clock tree", "clock gates", "macros")


def table(header, rows):
    """An RST simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"power report: missing breakdown {path}")
    with open(path) as file:
        data = json.load(file)
    for key in ("groups", "units", "gating", "idle_registers", "gates", "memories", "clock_levels"):
        if key not in data:
            raise SystemExit(f"power report: {path} lacks {key}")
    return data


def change(before, after):
    if before == 0:
        return "-"
    return f"{100.0 * (after - before) / before:+.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, required=True, help="partition and top breakdowns before")
    parser.add_argument("--after", nargs=2, required=True, help="partition and top breakdowns after")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    args = parser.parse_args()
    before_label, after_label = args.labels
    out = sys.stdout

    for before_path, after_path in zip(args.before, args.after):
        before, after = load(before_path), load(after_path)
        level = after["level"]
        if before["level"] != level:
            raise SystemExit(f"power report: {before_path} and {after_path} are of different levels")
        out.write(f"{level}\n{'-' * len(level)}\n\n")

        out.write("Groups (mW), as sign-off's power check gives them:\n\n")
        rows = []
        for key, name in GROUPS:
            rows.append([name, f"{before['groups'][key]:.3f}", f"{after['groups'][key]:.3f}",
                         change(before["groups"][key], after["groups"][key])])
        out.write(table(["Group", before_label, after_label, "Change"], rows) + "\n")

        out.write("Units (mW): registers, logic (by the registers that it feeds), clock tree (shared by sinks), "
                  "clock gates and macros:\n\n")
        units = sorted(set(before["units"]) | set(after["units"]),
                       key=lambda unit: -sum(before["units"].get(unit, {}).values()))
        rows = []
        for unit in units:
            if unit == "physical cells":
                continue
            old = before["units"].get(unit, {})
            new = after["units"].get(unit, {})
            old_total, new_total = sum(old.values()), sum(new.values())
            if old_total < 0.001 and new_total < 0.001:
                continue
            rows.append([unit] + [f"{old.get(part, 0.0):.3f} / {new.get(part, 0.0):.3f}" for part in PARTS]
                        + [f"{old_total:.3f}", f"{new_total:.3f}", change(old_total, new_total)])
        out.write(table(["Unit"] + [f"{part} {before_label}/{after_label}" for part in PARTS]
                        + [before_label, after_label, "Change"], rows) + "\n")

        out.write("Clock gating: registers, the share behind a gate, and the registers that load in more than 90% "
                  "of cycles with data that changes in under 1% of them:\n\n")
        rows = []
        for unit in sorted(set(before["gating"]) | set(after["gating"])):
            old = before["gating"].get(unit, {})
            new = after["gating"].get(unit, {})
            old_idle = before["idle_registers"].get(unit, {"count": 0, "power_mw": 0.0})
            new_idle = after["idle_registers"].get(unit, {"count": 0, "power_mw": 0.0})

            def share(counts):
                return f"{100.0 * counts.get('gated', 0) / counts['registers']:.0f}%" if counts.get("registers") else "-"

            rows.append([unit, old.get("registers", 0), new.get("registers", 0), share(old), share(new),
                         f"{old_idle['count']} ({old_idle['power_mw']:.3f} mW)",
                         f"{new_idle['count']} ({new_idle['power_mw']:.3f} mW)"])
        out.write(table(["Unit", f"Registers {before_label}", f"Registers {after_label}", f"Gated {before_label}",
                         f"Gated {after_label}", f"Idle loads {before_label}", f"Idle loads {after_label}"], rows) + "\n")

        out.write(f"Clock gates {after_label}: registers behind each and its enable duty over the workload:\n\n")
        rows = [[gate["gate"].replace(".u_cell", ""), gate["unit"], gate["registers"], f"{gate['enable_duty']:.4f}"]
                for gate in sorted(after["gates"], key=lambda gate: gate["gate"])]
        out.write(table(["Gate", "Unit", "Registers", "Enable duty"], rows) + "\n")

        out.write("SRAMs: enable, write and read duty, enabled cycles per shot and power:\n\n")
        rows = []
        for old, new in zip(before["memories"], after["memories"]):
            rows.append([f"{new['macro'].replace('.u_macro', '')} {new['port']}", f"{old['enable_duty']:.4f}",
                         f"{new['enable_duty']:.4f}", f"{new['write_duty']:.4f}", f"{new['read_duty']:.4f}",
                         f"{old['enabled_per_shot']:.0f}", f"{new['enabled_per_shot']:.0f}",
                         f"{old['power_mw']:.3f}", f"{new['power_mw']:.3f}"])
        out.write(table(["Macro port", f"MEN {before_label}", f"MEN {after_label}", "WEN", "REN",
                         f"Per shot {before_label}", f"Per shot {after_label}", f"mW {before_label}",
                         f"mW {after_label}"], rows) + "\n")

        out.write("Clock tree by level from the root: buffers, gates, sinks, sinks per driver, wire "
                  "capacitance (pF, from sign-off's extraction) and power of the level's cells (mW):\n\n")
        rows = []
        for label, data in ((before_label, before), (after_label, after)):
            for level_index, value in sorted(data["clock_levels"].items(), key=lambda item: int(item[0])):
                drivers = value["buffers"] + value["gates"]
                rows.append([label, level_index, value["buffers"], value["gates"], value["sinks"],
                             f"{value['sinks'] / drivers:.1f}" if drivers else "-", f"{value['wire_pf']:.3f}",
                             f"{value['power_mw']:.3f}"])
        out.write(table(["Run", "Level", "Buffers", "Gates", "Sinks", "Per driver", "Wire pF", "mW"], rows) + "\n")


if __name__ == "__main__":
    main()
