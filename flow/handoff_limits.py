#!/usr/bin/env python3
"""Transition limit of the hand-off views."""

import argparse
import glob
import os
import re
import sys


def check_liberty(path, limit):
    """Every pin of a model carries a max_transition within the limit."""
    failures = []
    pins = 0
    pin = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                if pin is not None and not pin[1]:
                    failures.append(f"{path}: pin {pin[0]} has no max_transition")
                pin = [match.group(1), False]
                pins += 1
                continue
            match = re.match(r"\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match and pin is not None:
                pin[1] = True
                value = float(match.group(1))
                if value > limit + 1e-9:
                    failures.append(f"{path}:{number}: pin {pin[0]} allows {value:g} ns, over {limit:g} ns")
    if pin is not None and not pin[1]:
        failures.append(f"{path}: pin {pin[0]} has no max_transition")
    if pins == 0:
        failures.append(f"{path}: no pins read")
    return pins, failures


def check_sdc(path, limit):
    """An SDC sets the design's maximum transition to the limit."""
    with open(path) as file:
        text = file.read()
    values = [float(value) for value in
              re.findall(r"^\s*set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]", text, re.M)]
    if not values:
        return [f"{path}: sets no maximum transition on the design"]
    if any(abs(value - limit) > 1e-6 for value in values):
        return [f"{path}: sets {values}, not {limit:g} ns"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--limit", type=float, required=True, help="the SDC's limit in ns")
    arguments = parser.parse_args()

    libraries = sorted(glob.glob(os.path.join(arguments.views, "*", "*.lib")))
    constraints = sorted(glob.glob(os.path.join(arguments.views, "*", "*.sdc")))
    if not libraries or not constraints:
        print(f"handoff limits: FAIL {len(libraries)} models and {len(constraints)} SDCs in {arguments.views}")
        return 1
    failures = []
    pins = 0
    for path in libraries:
        count, found = check_liberty(path, arguments.limit)
        pins += count
        failures += found
    for path in constraints:
        failures += check_sdc(path, arguments.limit)
    for failure in failures:
        print(f"handoff limits: FAIL {failure}")
    print(f"handoff limits: {len(libraries)} models with {pins} pins and {len(constraints)} SDCs read, "
          f"{len(failures)} over or without the {arguments.limit:g} ns limit")
    if failures:
        print("HANDOFF LIMITS FAIL")
        return 1
    print("HANDOFF LIMITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
