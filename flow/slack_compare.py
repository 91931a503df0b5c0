"""Setup and hold slack of each mode and corner side by side for several sign-off runs of a level.

Usage: python3 flow/slack_compare.py LABEL=RUN [LABEL=RUN ...]
Prints an RST table from each run's report.json figures (setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns), and, where a run's slack check has it, the worst min_period item,
which at the top is a partition's own paths as its timing view gives them. Exits 1 if a run
lacks a report or a figure.
"""

import json
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]

runs = []
faults = []
for argument in sys.argv[1:]:
    label, _, path = argument.partition("=")
    try:
        with open(f"{path}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"{path}: no report ({error})")
        continue
    runs.append((label, report))

rows = []
for mode in MODES:
    for short, corner in CORNERS:
        for check in ("setup", "hold"):
            cells = []
            for label, report in runs:
                value = report.get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
                if value is None:
                    faults.append(f"{label}: no {check} figure for {mode} {corner}")
                    cells.append("-")
                else:
                    cells.append(f"{value:+.3f} ns")
            rows.append((f"{mode} {short} {check}", cells))
        cells = []
        present = False
        for label, report in runs:
            items = report.get("checks", {}).get("slack", {}).get("items", [])
            text = next((item["text"] for item in items if item["name"] == f"min_period/{mode}/{corner}"), None)
            match = re.match(r"([-\d.e]+) ns", text or "")
            if match and "/" in text.split(",")[1 if "," in text else 0]:
                cells.append(f"{float(match.group(1)):+.3f} ns")
                present = True
            else:
                cells.append("-")
        if present:
            rows.append((f"{mode} {short} partition paths", cells))

width = max(len(label) for label, _ in runs) if runs else 10
width = max(width, 12)
name_width = max(len(name) for name, _ in rows) if rows else 10
rule = "=" * name_width + "  " + "  ".join("=" * width for _ in runs)
print(rule)
print(f"{'Check':{name_width}s}  " + "  ".join(f"{label:{width}s}" for label, _ in runs))
print(rule)
for name, cells in rows:
    print(f"{name:{name_width}s}  " + "  ".join(f"{cell:{width}s}" for cell in cells))
print(rule)
for fault in faults:
    print(f"FAIL {fault}", file=sys.stderr)
sys.exit(1 if faults else 0)
