#!/usr/bin/env python3
"""Slow nets and port distances of both levels."""

import argparse
import glob
import os
import re
import statistics
import sys

THRESHOLDS = (0.5, 0.75, 1.0, 1.5)
PORT_LIMIT_UM = 100.0
LEVELS = ("ibe_channel", "ibe_top")
CORNERS = ("slow", "typ", "fast")


def read_table(path):
    """Read one table: its header, slow nets and ports; refuse a table that did not end."""
    header, nets, ports = {}, [], []
    done = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "done":
                done = True
            elif fields[0] == "net" and len(fields) == 10:
                nets.append({
                    "net": fields[1], "slew": float(fields[2]), "pin": fields[3], "driver": fields[4],
                    "cell": fields[5], "loads": int(fields[6]), "start": fields[7], "end": fields[8],
                    "slack": None if fields[9] == "-" else float(fields[9])})
            elif fields[0] == "port" and len(fields) == 8:
                ports.append({
                    "port": fields[1], "direction": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                    "cells": int(fields[5]), "cell": fields[6], "distance": float(fields[7])})
            elif fields[0] in ("level", "corner", "mode", "def", "spef", "nets", "pins") and len(fields) == 2:
                header[fields[0]] = fields[1]
            else:
                raise SystemExit(f"net report: {path}:{number}: unparsed line: {line.strip()}")
    if not done:
        raise SystemExit(f"net report: {path} has no end line: the run did not finish")
    for key in ("level", "corner", "def", "nets"):
        if key not in header:
            raise SystemExit(f"net report: {path} lacks its {key}")
    return header, nets, ports


def routed_lengths(def_path, names):
    """Routed length in um of each named net, summed over the segments of its ROUTED wires."""
    wanted = set(names)
    lengths = {}
    units = None
    in_nets = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current is not None:
                    lengths.setdefault(current, 0.0)
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", stripped)
            if not match:
                continue
            last = None
            for x_text, y_text in point.findall(match.group(1)):
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[current] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None:
        raise SystemExit(f"net report: {def_path} has no distance units")
    return {name: value / units for name, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", required=True, help="folder of LEVEL_CORNER.tsv tables")
    parser.add_argument("--title", required=True)
    parser.add_argument("--figures", help="write the summed figures here")
    parser.add_argument("--source", help="a sentence on where the layouts come from")
    args = parser.parse_args()

    tables = {}
    for level in LEVELS:
        for corner in CORNERS:
            path = os.path.join(args.tables, f"{level}_{corner}.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"net report: missing table {path}")
            tables[(level, corner)] = read_table(path)
    extra = set(glob.glob(os.path.join(args.tables, "*.tsv"))) - {
        os.path.join(args.tables, f"{level}_{corner}.tsv") for level in LEVELS for corner in CORNERS}
    if extra:
        raise SystemExit(f"net report: unexpected tables {sorted(extra)}")

    figures = {}
    out = [args.title, "=" * len(args.title), "",
           "Written by ``flow/net_report.py`` (``make net-report``) from the tables of "
           "``flow/net_report.tcl``, func mode, on each level's routed DEF and sign-off's extraction:", ""]
    for level in LEVELS:
        header = tables[(level, "slow")][0]
        out.append(f"- {level}: ``{header['def']}``, ``{os.path.dirname(header['spef'])}``")
    out.append("")
    if args.source:
        out += [args.source, ""]
    out += ["Nets by worst pin slew", "-" * 22, ""]
    out += [".. list-table::", "   :header-rows: 1", "",
            "   * - Level", "     - Corner", "     - Nets"]
    out += [f"     - Over {t:g} ns" for t in THRESHOLDS]
    out += ["     - Worst slew (ns)"]
    for level in LEVELS:
        for corner in CORNERS:
            header, nets, _ = tables[(level, corner)]
            counts = [sum(1 for n in nets if n["slew"] > t) for t in THRESHOLDS]
            worst = max((n["slew"] for n in nets), default=0.0)
            out += [f"   * - {level}", f"     - {corner}", f"     - {int(header['nets']):,}"]
            out += [f"     - {c:,}" for c in counts]
            out += [f"     - {worst:.3f}" if nets else "     - 0.5 or less"]
            for t, c in zip(THRESHOLDS, counts):
                figures[f"{level}_{corner}_over_{t:g}"] = c
            figures[f"{level}_{corner}_worst_slew_ns"] = round(worst, 4)
    out.append("")

    for level in LEVELS:
        header, nets, _ = tables[(level, "slow")]
        worst = sorted(nets, key=lambda n: -n["slew"])[:10]
        lengths = routed_lengths(header["def"], [n["net"] for n in worst])
        title = f"Ten worst nets of {level}, slow corner"
        out += [title, "-" * len(title), ""]
        if not worst:
            out += ["No net is over 0.5 ns.", ""]
            continue
        out += [".. list-table::", "   :header-rows: 1", "",
                "   * - Net", "     - Slew (ns)", "     - Driver", "     - Loads", "     - Routed (um)",
                "     - Worst setup path through it", "     - Slack (ns)"]
        for n in worst:
            length = lengths.get(n["net"])
            if length is None:
                raise SystemExit(f"net report: net {n['net']} not found in {header['def']}")
            slack = "-" if n["slack"] is None else f"{n['slack']:+.3f}"
            out += [f"   * - ``{n['net']}``", f"     - {n['slew']:.3f}",
                    f"     - ``{n['driver']}`` ({n['cell']})", f"     - {n['loads']}",
                    f"     - {length:,.0f}", f"     - ``{n['start']}`` to ``{n['end']}``", f"     - {slack}"]
        out.append("")

    _, _, ports = tables[("ibe_top", "slow")]
    if not ports:
        raise SystemExit("net report: the top's table has no ports")
    distances = [p["distance"] for p in ports]
    far = [p for p in ports if p["distance"] > PORT_LIMIT_UM]
    worst_port = max(ports, key=lambda p: p["distance"])
    figures.update({
        "ports": len(ports), "port_distance_median_um": round(statistics.median(distances), 1),
        "port_distance_worst_um": round(worst_port["distance"], 1), "ports_over_100_um": len(far)})
    title = "Top ports: pin to the furthest cell on the port's net"
    out += [title, "-" * len(title), ""]
    out += [f"{len(ports)} signal ports. Median {statistics.median(distances):.1f} um, worst "
            f"{worst_port['distance']:.1f} um at ``{worst_port['port']}`` (cell ``{worst_port['cell']}``), "
            f"{len(far)} over {PORT_LIMIT_UM:.0f} um.", ""]
    for direction in ("INPUT", "OUTPUT"):
        values = [p["distance"] for p in ports if p["direction"] == direction]
        if values:
            out += [f"- {direction.lower()}s: {len(values)}, median {statistics.median(values):.1f} um, worst "
                    f"{max(values):.1f} um, {sum(1 for v in values if v > PORT_LIMIT_UM)} over "
                    f"{PORT_LIMIT_UM:.0f} um"]
            figures[f"{direction.lower()}_distance_median_um"] = round(statistics.median(values), 1)
    out.append("")
    print("\n".join(out))
    if args.figures:
        with open(args.figures, "w") as file:
            for key, value in figures.items():
                file.write(f"{key}\t{value}\n")


if __name__ == "__main__":
    sys.exit(main())
