#!/usr/bin/env python3
"""List the synchronizers of a level from its RTL hierarchy.

Usage: sync_stages.py --top MODULE --files FILE_LIST --lib LIBERTY ... --out FILE
                      --least N [--blackbox MODULE ...]

The RTL is elaborated with Yosys (read_slang with its hierarchy kept, the cells and macros
that the wrappers instantiate read from their Liberty files as black boxes, and the
wrappers and the named modules not elaborated), and the instance tree is walked
from the top. Each instance of ibe_sync or ibe_reset_sync gives one line: its path and
its module. The first stage of such an instance is its register 'first', whose flops the
layout scripts name <path>.first or <path>.first[<bit>], with the suffix that synthesis
gives a flop. A level with fewer synchronizers than --least is an error: the partition has
none, and the top has its reset and crossing synchronizers.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

SYNC_MODULES = ("ibe_sync", "ibe_reset_sync")
# Wrappers whose bodies hold kit cells or macros, which the elaboration does not need
WRAPPERS = (
    "ibe_clock_gate",
    "ibe_sram_512x64",
    "ibe_sram_256x16",
    "ibe_sram_256x32",
    "ibe_fifo_ram_256x32",
)


def base_module(name):
    """Module name without the elaborator's parameter or path suffix."""
    return name.split("$", 1)[0].lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--least", type=int, required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    args = parser.parse_args()

    with open(args.files) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not args.lib:
        sys.exit("sync stages: no Liberty file given for the kit's cells and macros")
    for path in files + args.lib:
        if not os.path.isfile(path):
            sys.exit(f"sync stages: no file {path}")
    blackboxes = list(WRAPPERS) + args.blackbox

    with tempfile.TemporaryDirectory(prefix="sync_stages_", dir="/tmp") as work:
        listing = os.path.join(work, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
        netlist = os.path.join(work, "design.json")
        options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
        libraries = " ".join(os.path.abspath(path) for path in args.lib)
        script = (
            f"read_liberty -lib {libraries}; "
            f"read_slang -f {listing} --top {args.top} --keep-hierarchy {options}; "
            f"hierarchy -top {args.top}; write_json {netlist}"
        )
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(netlist):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            sys.exit(f"sync stages: elaboration of {args.top} failed")
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]

    tops = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"sync stages: expected one top module, found {tops}")

    found = []

    def walk(module, path):
        for cell, body in sorted(modules[module].get("cells", {}).items()):
            kind = body["type"]
            if kind not in modules:
                continue
            name = cell.lstrip("\\")
            child = f"{path}.{name}" if path else name
            if base_module(kind) in SYNC_MODULES:
                found.append((child, base_module(kind)))
            elif base_module(kind) not in blackboxes:
                walk(kind, child)

    walk(tops[0], "")
    if len(found) < args.least:
        sys.exit(f"sync stages: {len(found)} synchronizers found under {args.top}, expected at least {args.least}")
    with open(args.out, "w") as handle:
        handle.write(f"# {len(found)} synchronizers of {args.top}, written by flow/sync_stages.py: path, module\n")
        for path, module in found:
            handle.write(f"{path} {module}\n")
    print(f"sync stages: {args.top}: {len(found)} synchronizers in {args.out}")


if __name__ == "__main__":
    main()
