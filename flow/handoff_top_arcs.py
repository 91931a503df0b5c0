#!/usr/bin/env python3
"""Output arcs of the top's Liberty model, characterized in sign-off's timer.

The model writer's late output arcs stand up to 10 ps above sign-off's timer on outputs that
end long repeater chains, while its early arcs agree within 1 ps (runs/handoff.rst). This
script keeps the writer's model and replaces the values of every output's clock-to-output
delay tables with the arrivals that sign-off's timer gives on the hand-off netlist and
parasitics at the tables' own index points, without derates, as the writer's tables are:

  points  lists, for each output, its clock and the clock slews and external loads at which
          its delay tables are indexed (the load index less the pin's own capacitance)
  patch   writes the model with each table filled from flow/handoff_top_arcs.tcl's arrivals:
          the late arc (the larger of the two rising_edge arcs) from the latest arrival, the
          early arc from the earliest, cell_rise from the rising and cell_fall from the falling

The transition tables, the input checks and the clock pins' tree paths stay as written.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff top arcs: {message}")


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_templates(text):
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = found.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
        templates[found.group(1)] = (dict(variables), {key: numbers(value) for key, value in indices.items()})
    return templates


def group_end(text, start):
    """Index of the brace that closes the group whose first brace follows start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1


def output_pins(text):
    """Each output pin: name, start and end of its group."""
    pins = []
    for found in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;', text):
        pins.append((found.group(1), found.start(), group_end(text, found.start())))
    if not pins:
        fail("no output pins in the model")
    return pins


def timing_groups(text, start, end):
    """Each timing group within a pin: start and end."""
    groups = []
    position = start
    while True:
        found = text.find("timing() {", position, end)
        if found < 0:
            return groups
        close = group_end(text, found)
        groups.append((found, close))
        position = close


def delay_tables(group):
    """Each cell_rise or cell_fall table of a timing group: kind, template, values span."""
    tables = []
    for found in re.finditer(r"(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(", group):
        close = group.index(");", found.end())
        tables.append((found.group(1), found.group(2), found.end(), close))
    return tables


def arcs_of_pin(text, templates, name, start, end):
    """The pin's two rising_edge groups with their clock, tables and first delay."""
    capacitance = re.search(r"rise_capacitance : ([\d.eE+-]+);", text[start:end])
    if not capacitance:
        fail(f"{name}: no rise_capacitance")
    arcs = []
    for group_start, group_end_index in timing_groups(text, start, end):
        group = text[group_start:group_end_index]
        kind = re.search(r"timing_type : (\w+);", group)
        clock = re.search(r'related_pin : "([^"]+)";', group)
        if not kind or kind.group(1) != "rising_edge" or not clock:
            fail(f"{name}: a timing group that is not a rising_edge arc from a clock")
        tables = delay_tables(group)
        if sorted(table[0] for table in tables) != ["cell_fall", "cell_rise"]:
            fail(f"{name}: a rising_edge arc without one cell_rise and one cell_fall table")
        for _, template, _, _ in tables:
            variables, _ = templates[template]
            if variables != {"1": "input_net_transition", "2": "total_output_net_capacitance"}:
                fail(f"{name}: table template {template} indexed by {variables}")
        first = next(group[begin:close] for kind_name, _, begin, close in tables if kind_name == "cell_rise")
        arcs.append({"start": group_start, "clock": clock.group(1), "tables": tables,
                     "first": float(re.search(r'"([\d.eE+-]+)', first).group(1))})
    if len(arcs) != 2 or arcs[0]["clock"] != arcs[1]["clock"]:
        fail(f"{name}: {len(arcs)} rising_edge arcs, expected an early and a late one from one clock")
    return float(capacitance.group(1)), arcs


def points(arguments):
    text = open(arguments.model).read()
    templates = read_templates(text)
    with open(arguments.out, "w") as file:
        for name, start, end in output_pins(text):
            capacitance, arcs = arcs_of_pin(text, templates, name, start, end)
            slews = set()
            loads = set()
            for arc in arcs:
                for _, template, _, _ in arc["tables"]:
                    _, indices = templates[template]
                    slews.update(indices["1"])
                    loads.update(round(max(0.0, value - capacitance), 7) for value in indices["2"])
            file.write(f"{name}\t{arcs[0]['clock']}\t{','.join(map(repr, sorted(slews)))}\t"
                       f"{','.join(map(repr, sorted(loads)))}\n")


def patch(arguments):
    text = open(arguments.model).read()
    templates = read_templates(text)
    arrivals = {}
    done = False
    for line in open(arguments.arcs):
        words = line.rstrip("\n").split("\t")
        if words == ["done"]:
            done = True
            continue
        port, side, edge, slew, load, arrival = words
        arrivals[(port, side, edge, round(float(slew), 7), round(float(load), 7))] = float(arrival)
    if not done:
        fail(f"{arguments.arcs} ends early")

    edits = []
    largest = 0.0
    for name, start, end in output_pins(text):
        capacitance, arcs = arcs_of_pin(text, templates, name, start, end)
        late = max(arcs, key=lambda arc: arc["first"])
        early = min(arcs, key=lambda arc: arc["first"])
        if late is early:
            fail(f"{name}: the early and late arcs are the same")
        for arc, side in ((late, "max"), (early, "min")):
            for kind, template, begin, close in arc["tables"]:
                edge = "rise" if kind == "cell_rise" else "fall"
                _, indices = templates[template]
                rows = []
                for slew in indices["1"]:
                    row = []
                    for load in indices["2"]:
                        key = (name, side, edge, round(slew, 7), round(max(0.0, load - capacitance), 7))
                        if key not in arrivals:
                            fail(f"{name}: no {side} {edge} arrival at slew {slew} and load {load}")
                        row.append(arrivals[key])
                    rows.append(row)
                old = [numbers(row) for row in re.findall(r'"([^"]*)"', text[arc["start"] + begin:arc["start"] + close])]
                for old_row, new_row in zip(old, rows):
                    for before, after in zip(old_row, new_row):
                        largest = max(largest, abs(after - before))
                values = ",\\\n".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
                edits.append((arc["start"] + begin, arc["start"] + close, values))
    for begin, close, values in sorted(edits, reverse=True):
        text = text[:begin] + values + text[close:]
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"handoff top arcs: {len(edits)} delay tables of {len(output_pins(text))} outputs filled from "
          f"sign-off's timer, the largest change {largest * 1000:.1f} ps")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("points")
command.add_argument("--model", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("patch")
command.add_argument("--model", required=True)
command.add_argument("--arcs", required=True)
command.add_argument("--out", required=True)
arguments = parser.parse_args()
{"points": points, "patch": patch}[arguments.command](arguments)
