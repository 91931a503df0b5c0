"""Worst setup and hold slack of each mode and corner from sign-off runs' report.json.

Usage: python3 flow/slack_table.py RUN [RUN ...]
Setup is the worst of setup and output_setup, and min period, at the top, the worst of the
partitions' own paths as their timing views give them; hold is the worst of hold and
output_hold. Exits 1 if a run
lacks a report or any of the six modes and corners.
"""

import json
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]
SETUP = ["setup", "output_setup"]
HOLD = ["hold", "output_hold"]

faults = []
for run in sys.argv[1:]:
    try:
        with open(f"{run}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"{run}: no report ({error})")
        continue
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = re.match(r"([-\d.e]+) ns", item.get("text", ""))
        if match:
            items[item["name"]] = (float(match.group(1)), item["text"].split(", ", 1)[1] if ", " in item["text"] else "")
    print(f"{run}")
    print(f"{'mode':6s} {'corner':6s} {'setup':>9s} {'period':>9s} {'hold':>9s}  worst setup path")
    for mode in MODES:
        for short, corner in CORNERS:
            setups = [items[f"{check}/{mode}/{corner}"] for check in SETUP if f"{check}/{mode}/{corner}" in items]
            holds = [items[f"{check}/{mode}/{corner}"] for check in HOLD if f"{check}/{mode}/{corner}" in items]
            if not setups or not holds:
                faults.append(f"{run}: no slack for {mode} {corner}")
                continue
            setup = min(setups)
            hold = min(holds)
            period = items.get(f"min_period/{mode}/{corner}")
            period = f"{period[0]:9.4f}" if period and "/" in period[1].split(";")[0] else f"{'-':>9s}"
            print(f"{mode:6s} {short:6s} {setup[0]:9.4f} {period} {hold[0]:9.4f}  {setup[1]}")
    print()
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
