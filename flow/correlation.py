#!/usr/bin/env python3
"""Routed stage timing against sign-off"""

import argparse
import json
import os
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "fast"]
ENDPOINTS = 100


def read_flow(path):
    figures = {"endpoints": {}}
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words == ["done"]:
                complete = True
            elif len(words) == 2 and words[0] in ("setup", "hold"):
                figures[words[0]] = float(words[1])
            elif len(words) == 3 and words[0] == "endpoint":
                name = words[2]
                slack = float(words[1])
                figures["endpoints"][name] = min(slack, figures["endpoints"].get(name, slack))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not complete or "setup" not in figures or "hold" not in figures:
        raise ValueError(f"{path}: ends early")
    return figures


def read_signoff_endpoints(path):
    endpoints = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                name = fields[5]
                slack = float(fields[4])
                endpoints[name] = min(slack, endpoints.get(name, slack))
    if not endpoints:
        raise ValueError(f"{path}: no late slack")
    return endpoints


def corner_name(report, mode, corner):
    names = [key[len(f"setup_slack_{mode}_"):-len("_ns")] for key in report["figures"]
             if key.startswith(f"setup_slack_{mode}_{corner}")]
    if len(names) != 1:
        raise ValueError(f"sign-off report: {len(names)} setup figures of {mode} at {corner}")
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's figures, MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="sign-off run of the same layout")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference, in ns")
    parser.add_argument("--level", default="")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.signoff, "report.json")) as file:
        report = json.load(file)
    faults = []
    rows = []

    # Compare the worst slack of each mode, corner and check
    for mode in MODES:
        for corner in CORNERS:
            flow = read_flow(os.path.join(arguments.flow, f"{mode}_{corner}.txt"))
            full = corner_name(report, mode, corner)
            for check in ("setup", "hold"):
                signoff = report["figures"][f"{check}_slack_{mode}_{full}_ns"]
                difference = flow[check] - signoff
                status = "ok" if abs(difference) <= arguments.limit + 5e-5 else "FAIL"
                rows.append((mode, corner, check, signoff, flow[check], difference, status))
                if status != "ok":
                    faults.append(f"{mode} {corner} {check}: flow {flow[check]:.4f}, sign-off {signoff:.4f}")

            # Compare the worst late endpoints of the slow corner, by name, in both lists
            if corner != "slow":
                continue
            signoff_ends = read_signoff_endpoints(
                os.path.join(arguments.signoff, "timing", mode, full, "sta.tsv"))
            flow_ends = flow["endpoints"]
            signoff_order = sorted(signoff_ends, key=signoff_ends.get)[:ENDPOINTS]
            flow_order = sorted(flow_ends, key=flow_ends.get)[:ENDPOINTS]
            worst = 0.0
            worst_name = ""
            for name in dict.fromkeys(signoff_order + flow_order):
                if name not in flow_ends or name not in signoff_ends:
                    faults.append(f"{mode} slow endpoint {name}: only in the "
                                  f"{'sign-off' if name in signoff_ends else 'flow'} list")
                    continue
                difference = flow_ends[name] - signoff_ends[name]
                if abs(difference) > abs(worst):
                    worst, worst_name = difference, name
                if abs(difference) > arguments.limit + 5e-5:
                    faults.append(f"{mode} slow endpoint {name}: flow {flow_ends[name]:.4f}, "
                                  f"sign-off {signoff_ends[name]:.4f}")
            shared = len(set(signoff_order) & set(flow_order))
            print(f"{arguments.level} {mode} slow: {ENDPOINTS} worst setup endpoints, {shared} in both lists, "
                  f"largest difference {worst * 1000:+.1f} ps at {worst_name}")

    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'flow':>9} {'diff ps':>8}  status")
    for mode, corner, check, signoff, flow, difference, status in rows:
        print(f"{mode:6} {corner:6} {check:6} {signoff:9.4f} {flow:9.4f} {difference * 1000:+8.1f}  {status}")
    print()
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"correlation {arguments.level}: FAIL, {len(faults)} differences above {arguments.limit * 1000:.0f} ps")
        return 1
    print(f"correlation {arguments.level}: PASS, every figure within {arguments.limit * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"correlation: FAIL, {error}")
        sys.exit(1)
