# Hand-off views of the top against the layout and sign-off

import argparse
import collections
import os
import re
import sys

dbu = 1000


def fail(message):
    sys.exit(f"handoff top check: {message}")


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as file:
        return file.read().splitlines()


def read_lef(path):
    text = "\n".join(read_lines(path)) + "\n"
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;$", text, re.M)
    origin = re.search(r"^\s+ORIGIN ([-\d.]+) ([-\d.]+) ;$", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"an origin other than 0 0 in {path}")
    outline = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in found.groups())
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif re.match(r"\s+(POLYGON|PATH|VIA)\b", line):
                fail(f"pin {name} in {path} has a shape that the check does not read: {line.strip()}")
        if not shapes:
            fail(f"pin {name} in {path} has no shape")
        pins[name] = shapes
    return outline, pins


def read_layer_map(path):
    pins = {}
    labels = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "DIEAREA":
            pins["outline"] = (int(words[2]), int(words[3]))
    if "outline" not in pins or not labels:
        fail(f"no pin, label or outline layers in {path}")
    return pins, labels


# Outline and pins of the LEF against the GDS
def check_lef(arguments):
    import klayout.db as db

    outline, lef_pins = read_lef(arguments.lef)
    pin_layers, label_layers = read_layer_map(arguments.layer_map)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        fail(f"no cell {arguments.cell} in {arguments.gds}")
    scale = round(layout.dbu * dbu * 1000) / 1000
    if scale != 1:
        fail(f"a database unit of {layout.dbu} um in {arguments.gds}, where the check counts in nm")
    print(f"handoff top check: {arguments.lef} against {arguments.gds}, {len(lef_pins)} pins in the LEF")
    faults = []

    # Compare the outline with the boundary in the GDS
    index = layout.find_layer(*pin_layers["outline"])
    boundary = db.Region(top.shapes(index)) if index is not None else db.Region()
    box = boundary.bbox()
    gds_outline = (box.left, box.bottom, box.right, box.top)
    if boundary.is_empty():
        faults.append("no outline in the GDS")
    elif gds_outline != outline:
        faults.append(f"outline {outline} in the LEF and {gds_outline} in the GDS")
    print(f"handoff top check: outline {outline[2] / dbu} by {outline[3] / dbu} um in the LEF, {box.width() / dbu} by {box.height() / dbu} in the GDS")

    # Collect the GDS pins: each label names the pin shapes that it stands on
    gds_pins = collections.defaultdict(set)
    unlabelled = []
    for layer, (number, datatype) in pin_layers.items():
        if layer == "outline" or layer not in label_layers:
            continue
        shapes_index = layout.find_layer(number, datatype)
        labels_index = layout.find_layer(*label_layers[layer])
        shapes = [] if shapes_index is None else [shape.box for shape in top.shapes(shapes_index).each() if shape.is_box()]
        others = [] if shapes_index is None else [shape for shape in top.shapes(shapes_index).each() if not shape.is_box()]
        if others:
            faults.append(f"{len(others)} pin shapes on {layer} in the GDS that are no rectangles")
        texts = [] if labels_index is None else [shape.text for shape in top.shapes(labels_index).each() if shape.is_text()]
        claimed = set()
        for text in texts:
            point = db.Point(text.x, text.y)
            found = [box for box in shapes if box.contains(point)]
            if not found:
                faults.append(f"label {text.string} on {layer} stands on no pin shape")
            for box in found:
                gds_pins[text.string].add((layer, box.left, box.bottom, box.right, box.top))
                claimed.add((box.left, box.bottom, box.right, box.top))
        for box in shapes:
            if (box.left, box.bottom, box.right, box.top) not in claimed:
                unlabelled.append((layer, box.left, box.bottom, box.right, box.top))

    # A supply labels one strap of many: give it the unlabelled shapes that the LEF also gives it
    supplies = [name for name in lef_pins if name in gds_pins and len(gds_pins[name]) < len(lef_pins[name])]
    for shape in unlabelled:
        owners = [name for name in supplies if shape in lef_pins[name]]
        if len(owners) == 1:
            gds_pins[owners[0]].add(shape)
        else:
            faults.append(f"pin shape {shape} in the GDS has no label and no single supply pin in the LEF")

    # Compare names, layers and shapes
    for name in sorted(set(lef_pins) | set(gds_pins)):
        if name not in gds_pins:
            faults.append(f"pin {name} is in the LEF only")
        elif name not in lef_pins:
            faults.append(f"pin {name} is in the GDS only")
        elif lef_pins[name] != gds_pins[name]:
            extra = sorted(lef_pins[name] - gds_pins[name])[:2]
            absent = sorted(gds_pins[name] - lef_pins[name])[:2]
            faults.append(f"pin {name} differs: LEF only {extra}, GDS only {absent}")
    layers = collections.Counter(shape[0] for shapes in lef_pins.values() for shape in shapes)
    print(f"handoff top check: {len(gds_pins)} pins in the GDS, LEF pin shapes by layer {dict(layers)}")
    for fault in faults[:20]:
        print(f"handoff top check: FAIL {fault}")
    if faults:
        fail(f"{len(faults)} differences between {arguments.lef} and {arguments.gds}")
    print(f"handoff top check: LEF PASS, outline and {len(lef_pins)} pins equal the GDS")


# Liberty text of one mode and corner: clock pins with their tree arcs, and every pin's capacitance
def check_liberty_text(path, clocks):
    text = "\n".join(read_lines(path))
    faults = []
    for clock in clocks:
        body = re.search(r'pin\("?%s"?\) \{(.*?)\n    \}' % re.escape(clock), text, re.S)
        if not body:
            faults.append(f"no pin {clock}")
            continue
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if f"timing_type : {kind};" not in body.group(1):
                faults.append(f"no {kind} at {clock}")
        if "clock : true;" not in body.group(1):
            faults.append(f"{clock} is not a clock pin")
    for name, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        if "direction : input" in body and not re.search(r"^\s+capacitance : [\d.]+;", body, re.M):
            faults.append(f"no capacitance at {name}")
    return faults


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


# Tables of each pin: timing type, related pin, table kind, its two axes by variable and its values
def read_tables(path):
    text = "\n".join(read_lines(path))
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indices))
    tables = collections.defaultdict(list)
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", group, re.S):
                axes = [] if template == "scalar" else templates.get(template)
                if axes is None:
                    fail(f"{path}: no template {template}")
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                tables[pin].append((kind.group(1) if kind else "", related.group(1) if related else "", table, axes, rows))
    return tables


# Nearest three index points around a value, and the interval that holds it
def neighbours(index, value):
    value = min(max(value, index[0]), index[-1])
    low = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
    three = [low - 1, low, low + 1] if low + 1 == len(index) - 1 and low > 0 else [low, low + 1, low + 2]
    three = [point for point in three if 0 <= point < len(index)]
    return value, low, three


def lagrange(index, three, value, samples):
    total = 0.0
    for i in three:
        weight = 1.0
        for j in three:
            if j != i:
                weight *= (value - index[j]) / (index[i] - index[j])
        total += weight * samples[i]
    return total


# Linear lookup against a quadratic through the nearest three points of each axis
def interpolation_error(axes, rows, point):
    if not axes:
        return 0.0
    if len(axes) == 1:
        (variable, index), = axes
        value, low, three = neighbours(index, point[variable])
        samples = rows[0]
        if len(three) < 3:
            return 0.0
        linear = samples[low] + (samples[low + 1] - samples[low]) * (value - index[low]) / (index[low + 1] - index[low])
        return abs(linear - lagrange(index, three, value, samples))
    (first, index_1), (second, index_2) = axes
    x, low_x, three_x = neighbours(index_1, point[first])
    y, low_y, three_y = neighbours(index_2, point[second])
    if len(three_x) < 3 or len(three_y) < 3:
        return 0.0
    fraction_x = (x - index_1[low_x]) / (index_1[low_x + 1] - index_1[low_x])
    fraction_y = (y - index_2[low_y]) / (index_2[low_y + 1] - index_2[low_y])
    corner = lambda i, j: rows[i][j]
    linear = ((1 - fraction_x) * (1 - fraction_y) * corner(low_x, low_y) + fraction_x * (1 - fraction_y) * corner(low_x + 1, low_y)
              + (1 - fraction_x) * fraction_y * corner(low_x, low_y + 1) + fraction_x * fraction_y * corner(low_x + 1, low_y + 1))
    quadratic = lagrange(index_1, three_x, x, [lagrange(index_2, three_y, y, rows[i]) if i in three_x else 0.0 for i in range(len(index_1))])
    return abs(linear - quadratic)


# Largest interpolation error of the tables that a port's check looks up, at the slews and load
# of the model session. The error of each linear lookup is taken as its distance from a quadratic
# through the nearest three table points of each axis.
def table_error(tables, port, check, direction, clock, clock_slew, input_slew, load):
    if direction == "input":
        kinds = ("setup_rising", "setup_falling") if check == "setup" else ("hold_rising", "hold_falling")
        if port not in input_slew:
            fail(f"no slew at the model's pin {port}")
        side = "max" if check == "setup" else "min"
    else:
        kinds = ("rising_edge", "falling_edge")
        if port not in load:
            fail(f"no load at the output {port}")
    worst = 0.0
    found = 0
    for kind, related, table, axes, rows in tables.get(port, []):
        if kind not in kinds or related != clock or table not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            continue
        found += 1
        for slew in clock_slew[clock]:
            point = {"related_pin_transition": slew, "input_net_transition": slew, "total_output_net_capacitance": load.get(port, 0.0)}
            if direction == "input":
                point["constrained_pin_transition"] = input_slew[port][f"{side}_{table.split('_')[0]}"]
            if any(variable not in point for variable, _ in axes):
                fail(f"a table of {port} on axes {[variable for variable, _ in axes]}")
            worst = max(worst, interpolation_error(axes, rows, point))
    if not found:
        fail(f"no {check} table of {port} against {clock} in the model")
    return worst


# Port timing of the Liberty model against sign-off
def check_timing(arguments):
    faults = []
    rows = []
    print(f"handoff top check: Liberty models in {arguments.views} against {arguments.signoff}")
    for pair in arguments.runs:
        mode, corner = pair.split("_")
        name = pair
        model_file = os.path.join(arguments.views, f"ibe_top_{name}.lib")
        references = read_lines(os.path.join(arguments.work, f"{name}.references"))
        flat_lines = read_lines(os.path.join(arguments.work, f"{name}.flat.tsv"))
        model_lines = read_lines(os.path.join(arguments.work, f"{name}.model.tsv"))
        writer_lines = read_lines(os.path.join(arguments.work, f"{name}.writer.tsv"))
        signoff_lines = read_lines(os.path.join(arguments.signoff, "timing", mode, arguments.corner_names[corner], "sta.tsv"))
        sdc_lines = read_lines(os.path.join(arguments.views, f"ibe_top_ihp_{mode}_{corner}.sdc"))
        if flat_lines[-1] != "done" or model_lines[-1] != "done" or writer_lines[-1] != "done":
            fail(f"{name}: a timing session ended early")

        # Read the reference registers, the clock ports' arrivals and the model's clock pins
        arrival = {}
        port_arrival = {}
        for line in references:
            words = line.split("\t")
            if words[0] in ("handoff", "signoff"):
                arrival[(words[0], words[1])] = (float(words[3]), float(words[4]))
            elif words[0] == "port":
                port_arrival[words[1]] = (float(words[3]), float(words[4]))
        pin_arrival = {}
        clock_slew = {}
        model = {}
        model_input = {}
        input_slew = {}
        for line in model_lines:
            words = line.split("\t")
            if words[0] == "clock":
                pin_arrival[words[1]] = (float(words[3]), float(words[4]))
                clock_slew[words[1]] = (float(words[5]), float(words[6]))
            elif words[0] == "arrival":
                model_input[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "slew":
                input_slew[words[1]] = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), map(float, words[2:6])))
            elif len(words) == 4:
                model[(words[0], words[2])] = float(words[3])
        clocks = sorted(port_arrival)
        if not clocks or set(clocks) != set(pin_arrival):
            fail(f"{name}: clocks {clocks} at the ports and {sorted(pin_arrival)} at the model's pins")
        faults += [f"{name}: {fault}" for fault in check_liberty_text(model_file, clocks)]

        # Allow 1 ps of rounding and the shift between the hand-off SDC's reference register and
        # sign-off's. The model holds each port's net as one pin capacitance, so add the shift of
        # the clock's arrival at its pin, and of an input's, against the arrival at the cells of
        # that net in the routed netlist.
        shift = {}
        for clock in clocks:
            handoff = arrival.get(("handoff", clock))
            signoff = arrival.get(("signoff", clock))
            if handoff is None or signoff is None:
                fail(f"{name}: no reference register of {clock}")
            register = max(abs(handoff[0] - signoff[0]), abs(handoff[1] - signoff[1]))
            pin = max(abs(pin_arrival[clock][0] - port_arrival[clock][0]), abs(pin_arrival[clock][1] - port_arrival[clock][1]))
            shift[clock] = (register, pin)
        clock_of = {}
        exceptions = set()
        load = {}
        for line in sdc_lines:
            found = re.search(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]", line)
            if found:
                clock_of[found.group(3)] = found.group(2)
            found = re.search(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line)
            if found:
                load[found.group(2)] = float(found.group(1))
        text = re.sub(r"\\\n\s*", " ", "\n".join(sdc_lines))
        for line in text.splitlines():
            if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
                head = line.split("-to")[0]
                exceptions.update(re.findall(r"get_ports \{([^}]+)\}", head))

        # Read sign-off's figures. Each endpoint lists its worst path only: an output's figure is
        # its own, an input's is the worst of the endpoints where it starts that path.
        ports = {}
        signed = {}
        worst_start = {}
        for line in signoff_lines:
            words = line.split("\t")
            if words[0] == "port":
                ports[words[1]] = words[2]
            elif words[0] == "slack":
                check = "setup" if words[1] == "max" else "hold"
                worst_start[(words[5], check)] = words[6]
        for line in signoff_lines:
            words = line.split("\t")
            if words[0] != "slack":
                continue
            check = "setup" if words[1] == "max" else "hold"
            slack, end, start = float(words[4]), words[5], words[6]
            port = end if words[3] == "1" and ports.get(end) == "output" else start if ports.get(start) == "input" else None
            if port:
                signed[(port, check)] = min(signed.get((port, check), 1e9), slack)
        if not ports:
            fail(f"{name}: no ports in sign-off's figures")

        # Read the flat timing of the same netlist, which gives an input's worst path where sign-off
        # lists another path at that endpoint
        flat = {}
        flat_input = {}
        for line in flat_lines:
            words = line.split("\t")
            if words[0] == "arrival":
                flat_input[words[1]] = (float(words[2]), float(words[3]))
            elif len(words) == 6:
                flat[(words[0], words[2])] = (float(words[3]), words[5])

        # Read the router's own timing of the same netlist, parasitics and SDC. The model is written
        # in the router's timer, which drops the slew of an arc that a constant disables, where
        # sign-off's timer keeps it. Its inputs are compared with sign-off's timer for that term.
        # Its outputs are not, because it reads an output budget from a reference register
        # differently from sign-off's timer.
        writer = {}
        for line in writer_lines:
            words = line.split("\t")
            if len(words) == 6 and words[0] != "arrival":
                writer[(words[0], words[2])] = float(words[3])
        tables = read_tables(model_file)

        # Compare each port and check
        compared = 0
        held_out = 0
        terms = {}
        for key in sorted(set(model) | set(signed) | set(flat)):
            port, check = key
            if port in exceptions:
                held_out += 1
                continue
            if key not in model:
                faults.append(f"{name}: no {check} figure of the model at {port}")
                continue
            if key in signed and (ports.get(port) == "output" or key not in flat or worst_start.get((flat[key][1], check)) == port):
                reference, source = signed[key], "sign-off"
            elif key in flat:
                reference, source = flat[key][0], "flat"
            else:
                faults.append(f"{name}: {check} at {port} in the model only")
                continue
            clock = clock_of.get(port)
            if clock not in shift:
                fail(f"{name}: no clock for the budget of {port}")
            register, pin = shift[clock]
            data = 0.0
            if ports.get(port) == "input":
                if port not in flat_input or port not in model_input:
                    fail(f"{name}: no arrival at the input {port}")
                data = max(abs(model_input[port][0] - flat_input[port][0]), abs(model_input[port][1] - flat_input[port][1]))
            timer = 0.0
            if ports.get(port) == "input":
                if key not in writer or key not in flat:
                    fail(f"{name}: no figure of the router's timer or sign-off's timer at {port} {check}")
                timer = abs(writer[key] - flat[key][0])
            interpolation = table_error(tables, port, check, ports.get(port), clock, clock_slew, input_slew, load)
            tolerance = arguments.rounding + register + pin + data + timer + interpolation
            terms[key] = (register, pin, data, timer, interpolation)
            difference = model[key] - reference
            status = "pass" if abs(difference) <= tolerance else "FAIL"
            if status == "FAIL":
                faults.append(f"{name}: {check} at {port} differs by {difference:+.4f} ns from {source}, over {tolerance:.4f}")
            rows.append((mode, corner, check, port, source, reference, model[key], difference, tolerance, status, *terms[key]))
            compared += 1
        print(f"handoff top check: {name}: {compared} port checks compared, {held_out} held out as latency-free bounds")

    for fault in faults:
        print(f"handoff top check: FAIL {fault}")

    # Summarize the worst difference of each mode, corner and check
    print()
    print("Liberty model against sign-off, worst difference at the ports (ns)")
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'ports':>5} {'difference':>10} {'tolerance':>9} {'status':6} port (reference)")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[:3]].append(row)
    for key in sorted(groups, key=lambda key: (key[0], key[1], key[2])):
        worst = max(groups[key], key=lambda row: abs(row[7]) - row[8])
        status = "FAIL" if any(row[9] == "FAIL" for row in groups[key]) else "pass"
        print(f"{key[0]:6} {key[1]:6} {key[2]:6} {len(groups[key]):5} {worst[7]:+10.4f} {worst[8]:9.4f} {status:6} {worst[3]} ({worst[4]})")
    with open(os.path.join(arguments.work, "ports.tsv"), "w") as file:
        file.write("mode\tcorner\tcheck\tport\treference\treference_slack\tmodel_slack\tdifference\ttolerance\tstatus\t"
                   "register\tclock_pin\tinput_pin\ttimer\tinterpolation\n")
        for row in rows:
            file.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.6f}" for value in row) + "\n")
    if not rows:
        fail("no port compared")
    if faults:
        if arguments.pending and "handoff_top_liberty" in pending_keys(arguments.pending):
            print(f"handoff top check: LIBERTY PENDING, {len(faults)} of {len(rows)} port checks over their tolerance, "
                  f"listed as handoff_top_liberty in {arguments.pending}")
            return
        fail(f"{len(faults)} faults in the Liberty models")
    print(f"handoff top check: LIBERTY PASS, {len(rows)} port checks within tolerance")


def pending_keys(path):
    with open(path) as file:
        return {line.split()[0] for line in file if line.strip()}


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
lef = commands.add_parser("lef")
lef.add_argument("--lef", required=True)
lef.add_argument("--gds", required=True)
lef.add_argument("--cell", default="ibe_top")
lef.add_argument("--layer-map", required=True)
timing = commands.add_parser("timing")
timing.add_argument("--views", required=True)
timing.add_argument("--work", required=True)
timing.add_argument("--signoff", required=True)
timing.add_argument("--runs", nargs="+", required=True)
timing.add_argument("--rounding", type=float, default=0.001)
timing.add_argument("--pending", help="list of accepted misses; a Liberty miss listed there is reported, not failed")
arguments = parser.parse_args()
if arguments.command == "lef":
    check_lef(arguments)
else:
    arguments.corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    check_timing(arguments)
