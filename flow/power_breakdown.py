#!/usr/bin/env python3
"""Power breakdown of one level."""

import argparse
import collections
import csv
import json
import os
import re
import sys

CLOCK_HZ = 125e6

# Units of each level, by instance name, first match wins
UNITS = {
    "ibe_channel": [
        ("sample bank", r"u_collar\.g_bank\[\d+\]\.(u_sample_bank\.|u_sample_data_gate\.|sample_data_held)"),
        ("mask bank", r"u_collar\.g_bank\[\d+\]\.(u_mask_bank\.|u_mask_data_gate\.|mask_data_held)"),
        ("SRAM collar", r"u_collar\."),
        ("input register", r"u_input\."),
        ("detector", r"u_detector\."),
        ("window writer", r"u_writer\."),
        ("tap line", r"u_correlator\.u_tap_line\."),
        ("correlator", r"u_correlator\."),
        ("lane feed", r"u_feed\."),
        ("residual stage", r"u_residual\."),
        ("peak unit", r"u_peak_unit\."),
        ("merger port", r"u_pass_control\.(u_result_gate\.|result_|beat)"),
        ("pass control", r"u_pass_control\."),
        ("registers", r"u_regs\."),
        ("gain and blanking", r"u_gain_blank\."),
    ],
    "ibe_top": [
        ("partitions", r"u_channel\d$"),
        ("front-end ports", r"u_frontend_ports\."),
        ("shot sequencer", r"u_shot_sequencer\."),
        ("code table", r"u_code_table\."),
        ("echo merger", r"u_echo_merger\."),
        ("echo FIFO", r"u_echo_fifo\."),
        ("link output", r"u_link_output\."),
        ("config decoder", r"u_config_decoder\."),
        ("top registers", r"u_top_registers\."),
        ("reset control", r"u_reset_control\."),
        ("BIST controller", r"u_bist_controller\."),
        ("BIST collar", r"u_bist_collar\."),
    ],
}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CLOCK_PORTS = ("sample_clk", "link_clk")


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    """Pin directions of every macro in the LEFs."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not pins:
        raise SystemExit("power breakdown: no LEF macro read")
    return pins


def read_liberty_kinds(path):
    """Cells of the Liberty that hold a flip-flop, a latch or an integrated clock gate."""
    kinds = {}
    cell = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            if cell is None or cell in kinds:
                continue
            if "clock_gating_integrated_cell" in line:
                kinds[cell] = "clock gate"
            elif re.match(r"\s*ff\s*\(", line):
                kinds[cell] = "flip-flop"
            elif re.match(r"\s*latch\s*\(", line):
                kinds[cell] = "latch"
    if "sg13g2_slgcp_1" not in kinds or "sg13g2_sdfrbpq_1" not in kinds:
        raise SystemExit(f"power breakdown: {path} lacks the clock gate or the scan flop")
    return kinds


def read_def(path):
    """Components and the pins of every signal net."""
    components, nets = {}, {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = unescape(words[1])
                    nets[current] = []
                    words = words[2:]
                if current is None:
                    continue
                text = " ".join(words)
                if "+" in words:
                    text = text[:text.index("+")]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[current].append((unescape(instance), pin))
                if "+" in words or ";" in words:
                    current = None
    if not components or not nets:
        raise SystemExit(f"power breakdown: {path}: no components or nets read")
    return components, nets


def read_activity(path):
    """Toggle rate per second and duty of every pin that the workload gave."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"power breakdown: {path}: no activity read")
    return activity


def read_spef_caps(path):
    """Total capacitance in pF of each net of the extraction."""
    names, caps = {}, {}
    with open(path) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = unescape(words[1].strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], unescape(words[1]))] = float(words[2])
    if not caps:
        raise SystemExit(f"power breakdown: {path}: no D_NET read")
    return caps


def unit_of(level, name):
    for unit, pattern in UNITS[level]:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--partition-report", help="the partition's sign-off report, whose power sign-off adds "
                        "for each partition instance of a top")
    parser.add_argument("--shot-cycles", type=int, default=2048)
    parser.add_argument("--out", required=True, help="JSON of every figure")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
    spef_path = os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef")
    for path in (report_path, table_path, activity_path, spef_path, args.def_file, args.liberty, *args.lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"power breakdown: missing or empty input {path}")

    # Read sign-off's figures, instance power and workload activity
    print(f"power breakdown: {args.level}: reading sign-off's power and activity", flush=True)
    figures = json.load(open(report_path)).get("figures", {})
    groups = {}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            raise SystemExit(f"power breakdown: {report_path} lacks {key}")
        groups[key] = figures[key]
    power = {}
    with open(table_path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
    activity = read_activity(activity_path)
    cycles = groups["workload_ns"] * 1e-9 * CLOCK_HZ

    # Read the layout's connectivity and the cells' kinds
    print(f"power breakdown: {args.level}: reading the layout", flush=True)
    directions = read_lef_pins(args.lef)
    kinds = read_liberty_kinds(args.liberty)
    components, nets = read_def(args.def_file)
    caps = read_spef_caps(spef_path)
    missing = [name for name in components if name not in power]
    if missing:
        raise SystemExit(f"power breakdown: {len(missing)} components lack sign-off's power, first {missing[0]}")
    output_net, input_nets, sinks = {}, collections.defaultdict(list), collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction = directions.get(components[instance], {}).get(pin)
            if direction is None:
                raise SystemExit(f"power breakdown: no direction for {components[instance]} {pin}")
            if direction == "output":
                output_net[instance] = net
            else:
                input_nets[instance].append((net, pin))
                sinks[net].append((instance, pin))

    def kind(instance):
        master = components[instance]
        if master.startswith("RM_IHPSG13") or master == "ibe_channel":
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        return kinds.get(master, "logic")

    # Trace the clock network from the clock ports through buffers, inverters and gates
    clock_cells, clock_level = {}, {}
    frontier = [(net, 0) for net in CLOCK_PORTS if net in nets]
    clock_nets = {}
    while frontier:
        net, level = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = level
        for instance, pin in sinks[net]:
            cell_kind = kind(instance)
            if cell_kind == "clock gate" and pin == "CLK" or cell_kind == "logic" and re.match(
                    r"sg13g2_(buf|inv)_", components[instance]):
                clock_cells[instance] = cell_kind
                clock_level[instance] = level + 1
                if instance in output_net:
                    frontier.append((output_net[instance], level + 1))

    # Each register's clock source and each clock cell's sinks by unit
    registers = {name: master for name, master in components.items() if kind(name) in ("flip-flop", "latch")}
    register_unit = {}
    for name in registers:
        unit = unit_of(args.level, name)
        if unit is None:
            raise SystemExit(f"power breakdown: register {name} has no unit")
        register_unit[name] = unit
    driver = {net: instance for instance, net in output_net.items()}

    def clock_source(instance):
        net = next((n for n, p in input_nets[instance] if p in ("CLK", "GATE_N", "GATE", "A_CLK", "B_CLK")
                    and n in clock_nets), None)
        gate = None
        while net is not None:
            source = driver.get(net)
            if source is None:
                return gate or "port", net
            if kind(source) == "clock gate" and gate is None:
                gate = source
            net = next((n for n, p in input_nets[source] if n in clock_nets), None)
        return gate or "none", None

    register_source, register_root = {}, {}
    for name in registers:
        register_source[name], register_root[name] = clock_source(name)
    clock_sinks = collections.defaultdict(collections.Counter)
    for name, master in components.items():
        if kind(name) in ("flip-flop", "latch", "macro", "clock gate"):
            unit = unit_of(args.level, name) or "other"
            net = next((n for n, p in input_nets[name] if n in clock_nets and p in ("CLK", "A_CLK", "B_CLK",
                        "sample_clk", "link_clk", "GATE_N")), None)
            while net is not None and driver.get(net) in clock_cells:
                source = driver[net]
                clock_sinks[source][unit] += 1
                if kind(source) == "clock gate":
                    break
                net = next((n for n, p in input_nets[source] if n in clock_nets), None)

    # Combinational cells belong to the units of the registers that they feed
    logic_units = {}

    def feeds(instance):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in logic_units:
                continue
            net = output_net.get(current)
            following = [] if net is None else [i for i, _ in sinks[net]]
            if not expanded:
                stack.append((current, True))
                for follower in following:
                    if follower not in logic_units and kind(follower) == "logic" and follower not in clock_cells:
                        stack.append((follower, False))
                continue
            units = set()
            for follower in following:
                follower_kind = kind(follower)
                if follower_kind in ("flip-flop", "latch", "macro", "clock gate"):
                    units.add(unit_of(args.level, follower) or "other")
                elif follower_kind == "logic" and follower not in clock_cells:
                    units |= logic_units.get(follower, set())
            if net is not None and any(i == "PIN" for i, _ in nets[net]):
                units.add("output ports")
            logic_units[current] = frozenset(units) or frozenset({"unloaded"})
        return logic_units[instance]

    sys.setrecursionlimit(10000)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master in components.items():
        cell_kind = kind(name)
        value = power[name]
        if cell_kind == "physical":
            table["physical cells"]["logic"] += value
        elif name in clock_cells and cell_kind != "clock gate":
            counts = clock_sinks[name]
            total = sum(counts.values()) or 1
            for unit, count in counts.items():
                table[unit]["clock tree"] += value * count / total
            if not counts:
                table["unloaded"]["clock tree"] += value
        elif cell_kind == "clock gate":
            table[unit_of(args.level, name) or "other"]["clock gates"] += value
        elif cell_kind in ("flip-flop", "latch"):
            table[register_unit[name]]["registers"] += value
        elif cell_kind == "macro":
            table[unit_of(args.level, name) or "other"]["macros"] += value
        else:
            units = feeds(name)
            for unit in units:
                table[unit]["logic"] += value / len(units)

    # Add each partition's own sign-off power, as sign-off adds it to the top's
    partitions = [name for name, master in components.items() if master == "ibe_channel"]
    if partitions:
        if not args.partition_report:
            raise SystemExit("power breakdown: the top holds partitions, and --partition-report is missing")
        partition_mw = json.load(open(args.partition_report))["figures"]["power_mw"]
        for name in partitions:
            table[unit_of(args.level, name) or "other"]["macros"] += partition_mw

    # Clock gating of the registers of each unit
    period_rate = 2 * CLOCK_HZ
    gating = collections.defaultdict(lambda: collections.Counter())
    idle = collections.defaultdict(lambda: [0, 0.0])
    idle_list = []
    register_rows = []
    for name, unit in register_unit.items():
        source = register_source[name]
        gating[unit]["registers"] += 1
        if source not in ("port", "none"):
            gating[unit]["gated"] += 1
        clock_rate = activity.get(name + ".CLK", activity.get(name + ".GATE_N", (0.0, 0.0)))[0]
        q_rate = activity.get(name + ".Q", (None, None))[0]
        if q_rate is None:
            raise SystemExit(f"power breakdown: no activity for {name}.Q")
        root_rate = activity.get(register_root[name] or "", (period_rate, 0.0))[0] or period_rate
        loads = clock_rate / root_rate
        changes = q_rate / (root_rate / 2)
        if loads > 0.9 and changes < 0.01 * loads:
            idle[unit][0] += 1
            idle[unit][1] += power[name]
            idle_list.append((name, loads, changes, power[name]))
        register_rows.append((name, unit, source, loads, changes, power[name]))
    gates = []
    for name in components:
        if kind(name) == "clock gate":
            enable = activity.get(name + ".GATE", (0.0, 0.0))
            output = activity.get(name + ".GCLK", (0.0, 0.0))
            count = sum(1 for s in register_source.values() if s == name)
            gates.append({"gate": name, "unit": unit_of(args.level, name) or "other", "registers": count,
                          "enable_duty": enable[1], "clocked_fraction": output[0] / period_rate,
                          "power_mw": power[name]})

    # Reads and writes of each SRAM per shot
    shots = cycles / args.shot_cycles
    memories = []
    for name, master in sorted(components.items()):
        if not master.startswith("RM_IHPSG13"):
            continue
        for port in ("A", "B"):
            if name + f".{port}_MEN" not in activity:
                continue
            enable = activity[name + f".{port}_MEN"][1]
            write = activity.get(name + f".{port}_WEN", (0.0, 0.0))[1]
            read = activity.get(name + f".{port}_REN", (0.0, 0.0))[1]
            memories.append({"macro": name, "port": port, "master": master, "enable_duty": enable,
                             "write_duty": write, "read_duty": read,
                             "enabled_per_shot": enable * args.shot_cycles, "power_mw": power[name]})

    # Clock tree structure by level from the root
    levels = collections.defaultdict(lambda: {"buffers": 0, "gates": 0, "sinks": 0, "wire_pf": 0.0, "power_mw": 0.0})
    for net, level in clock_nets.items():
        levels[level]["wire_pf"] += caps.get(net, 0.0)
        levels[level]["sinks"] += len(sinks[net])
    for name, level in clock_level.items():
        if clock_cells[name] == "clock gate":
            levels[level]["gates"] += 1
        else:
            levels[level]["buffers"] += 1
        levels[level]["power_mw"] += power[name]

    result = {
        "generated_by": "flow/power_breakdown.py",
        "inputs": {"signoff": args.signoff, "def": args.def_file},
        "level": args.level, "groups": groups, "cycles": cycles, "shots": shots,
        "units": {unit: dict(parts) for unit, parts in table.items()},
        "gating": {unit: dict(counts) for unit, counts in gating.items()},
        "idle_registers": {unit: {"count": value[0], "power_mw": value[1]} for unit, value in idle.items()},
        "idle_examples": sorted(idle_list, key=lambda item: -item[3])[:40],
        "gates": gates, "memories": memories,
        "clock_levels": {str(level): value for level, value in sorted(levels.items())},
        "clock_nets": len(clock_nets), "clock_cells": len(clock_cells),
        "unit_total_mw": sum(sum(parts.values()) for parts in table.values()),
    }
    with open(args.out, "w") as file:
        json.dump(result, file, indent=1)
    registers_path = os.path.splitext(args.out)[0] + ".registers.tsv"
    with open(registers_path, "w") as file:
        file.write("register\tunit\tclock_source\tloads_per_cycle\tchanges_per_load\tpower_mw\n")
        for name, unit, source, loads, changes, value in register_rows:
            file.write(f"{name}\t{unit}\t{source}\t{loads:.6f}\t{changes / loads if loads else 0.0:.6f}\t{value:.6f}\n")
    print(f"power breakdown: {args.level}: {result['unit_total_mw']:.3f} mW in units against "
          f"{groups['power_mw']:.3f} mW, written to {args.out} and {registers_path}", flush=True)

    # Every instance must land in some unit, so the sum must be sign-off's total
    if abs(result["unit_total_mw"] - groups["power_mw"]) > 1e-3 * groups["power_mw"]:
        raise SystemExit(f"power breakdown: units sum to {result['unit_total_mw']:.3f} mW, "
                         f"sign-off gives {groups['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
