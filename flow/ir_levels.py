#!/usr/bin/env python3
# Static IR drop summed over the levels

import csv
import json
import sys
from pathlib import Path

RAIL_LIMIT_PCT = 3.0
LEVEL_LIMIT_PCT = 1.5
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir levels: FAIL {message}")
    sys.exit(1)


def supply_volts(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    try:
        millivolts = float(figures["ir_drop_mv"])
        percent = float(figures["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        fail(f"{report} gives no ir_drop_mv and ir_drop_pct")
    if percent <= 0.0:
        fail(f"{report} gives a drop of {percent} %, so no supply can be derived")
    return millivolts / percent / 10.0


def rail_drop(run, rail, supply, instances=None):
    table = run / "ir" / f"{rail}.voltage.csv"
    if not table.is_file():
        fail(f"{table} is missing")
    worst = None
    with table.open() as handle:
        for row in csv.DictReader(handle):
            if instances is not None and row["Instance"] not in instances:
                continue
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{table}: unparsed row {row}")
            drop = supply - volts if rail == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{table} has no row" + (" for the partitions" if instances else ""))
    return worst


# Read the top's and the partition's sign-off runs
top_run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/ibe_top")
partition_run = Path(sys.argv[2] if len(sys.argv) > 2 else "build/signoff/ibe_channel")
partitions = {f"u_channel{index}" for index in range(4)}
supply = supply_volts(top_run)
partition_supply = supply_volts(partition_run)
if abs(supply - partition_supply) > 0.001:
    fail(f"the levels were analysed at {supply:.3f} V and {partition_supply:.3f} V")
print(f"ir levels: supply {supply:.3f} V, limits {LEVEL_LIMIT_PCT} % a level, {RAIL_LIMIT_PCT} % a rail")

# Add the top's worst drop to the partition's own, which bounds the drop at any partition cell
faults = 0
print(f"{'rail':6} {'top':>9} {'at pins':>9} {'partition':>10} {'sum':>9}  (% of supply)")
for rail in RAILS:
    top = 100.0 * rail_drop(top_run, rail, supply) / supply
    at_pins = 100.0 * rail_drop(top_run, rail, supply, partitions) / supply
    inside = 100.0 * rail_drop(partition_run, rail, supply) / supply
    total = top + inside
    print(f"{rail:6} {top:9.4f} {at_pins:9.4f} {inside:10.4f} {total:9.4f}")
    for name, value, limit in (("top", top, LEVEL_LIMIT_PCT), ("partition", inside, LEVEL_LIMIT_PCT),
                               ("sum", total, RAIL_LIMIT_PCT)):
        if value > limit:
            print(f"ir levels: {rail} {name} drop {value:.4f} % over {limit} %")
            faults += 1

if faults:
    fail(f"{faults} drops over their limits")
print("ir levels: PASS")
