#!/usr/bin/env python3
# Functional difference between a routed netlist and a new synthesis

import argparse
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def progress(text):
    print(f"netlist diff: {text}", flush=True)


# Liberty: the function of each combinational output, the direction of every pin, the clock pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = test_depth = -1
        with open(path) as file:
            for line in file:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"name": match.group(1), "pins": {}, "sequential": False}
                    cells[cell["name"]] = cell
                    cell_depth = depth
                if re.match(r'test_cell\s*\(', text) and cell is not None:
                    test_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and cell is not None and pin is None and test_depth < 0:
                    pin = {"direction": None, "function": None, "clock": False, "bus": match.group(1) == "bus"}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                if re.match(r'(ff|latch|statetable)\s*\(', text) and cell is not None:
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        pin["clock"] = True
                depth += text.count("{") - text.count("}")
                if test_depth >= 0 and depth <= test_depth:
                    test_depth = -1
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK", "ZERO"})
    code = compile(expression, text, "eval")
    return names, code


# Verilog netlists as written by synthesis: instances with named pin connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\]{},.;:=]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ranges = {}
    ports = {}
    instances = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"{path}: expected {value} at token {position}, found {tokens[position]}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        position += 5
        return high, low

    def bits_of(name, selected):
        if selected is not None:
            return [f"{name}[{selected}]"]
        if name in ranges and ranges[name] is not None:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += read_expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if re.match(r"\d+'b", token):
            position += 1
            return [f"const:{bit}" for bit in token.split("'b")[1]]
        name = plain(token)
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return bits_of(name, first)
        return bits_of(name, None)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            selected = read_range()
            while True:
                name = plain(tokens[position])
                position += 1
                ranges[name] = selected
                if token != "wire":
                    for bit in bits_of(name, None):
                        ports[bit] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        else:
            master = token
            name = plain(tokens[position + 1])
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = [] if tokens[position] == ")" else read_expression()
                expect(")")
                pins[pin] = bits
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            instances[name] = (master, pins)
    return ports, instances


def read_dump(path):
    ports = {}
    port_nets = {}
    instances = {}
    current = None
    for line in open(path):
        words = tcl_words(line.rstrip("\n"))
        if words[0] == "I":
            current = (words[2], {})
            instances[words[1]] = current
        elif words[0] == "P":
            current[1][words[1]] = [words[2]]
        elif words[0] == "T":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[words[2]]
            ports[words[1]] = direction
            port_nets[words[1]] = words[3]
    return ports, port_nets, instances


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
        elif line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(line[position:end])
            position = end
    return words


# Database names escape brackets; the comparison keys do not
def key_of(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", key_of(name))


def pin_bits(cell_pins, pin, count):
    if count == 1 and not cell_pins.get(pin, {}).get("bus"):
        return [pin]
    return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]


class Netlist:
    """Drivers, loads and signatures of one flat netlist."""

    def __init__(self, label, liberty, ports, instances, port_nets=None):
        self.label = label
        self.liberty = liberty
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_net = {}
        self.outputs = {}
        for port, direction in ports.items():
            net = port_nets[port] if port_nets else port
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.outputs[port] = net
                self.loads[net].append(("port", port))
            self.port_of_net[net] = port
        for name, (master, connections) in instances.items():
            if not connections:
                continue
            cell = liberty.get(master)
            if cell is None:
                raise SystemExit(f"{label}: no Liberty view of {master} ({name})")
            pins = {}
            for pin, bits in connections.items():
                for bit, net in zip(pin_bits(cell["pins"], pin, len(bits)), bits):
                    base = re.sub(r"\[\d+\]$", "", bit)
                    direction = cell["pins"].get(bit, cell["pins"].get(base, {})).get("direction")
                    if direction is None:
                        raise SystemExit(f"{label}: {master} has no pin {bit}")
                    pins[bit] = (direction, net)
                    if net.startswith("const:"):
                        continue
                    if direction == "output":
                        self.driver[net] = ("cell", name, bit)
                    else:
                        self.loads[net].append(("cell", name, bit))
            self.instances[name] = (master, pins)

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return f"port:{key_of(source[1])}"
        master, _ = self.instances[source[1]]
        cell = self.liberty[master]
        if self.combinational(master):
            return None
        return f"cell:{register_key(source[1])}/{source[2]}"

    def combinational(self, master):
        cell = self.liberty[master]
        if cell["sequential"]:
            return False
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        return bool(outputs) and all(pin["function"] for pin in outputs)

    def simulate(self):
        self.value = {}
        order = []
        state = {}
        functions = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(master):
                functions[name] = {pin: compile_function(self.liberty[master]["pins"][pin]["function"])
                                   for pin, (direction, _) in pins.items() if direction == "output"}
        # leaves first, then gates in topological order
        for net in list(self.driver) + list(self.loads):
            if net in self.value:
                continue
            key = self.leaf_key(net)
            if key is not None:
                self.value[net] = random_bits(key)
        sys.setrecursionlimit(100000)
        pending = list(functions)
        inputs_of = {}
        for name in functions:
            _, pins = self.instances[name]
            inputs_of[name] = [net for pin, (direction, net) in pins.items() if direction != "output"]
        # iterative depth-first order
        for start in pending:
            if state.get(start) == 2:
                continue
            stack = [(start, 0)]
            while stack:
                name, index = stack.pop()
                if index == 0:
                    if state.get(name) == 2:
                        continue
                    state[name] = 1
                nets = inputs_of[name]
                advanced = False
                while index < len(nets):
                    net = nets[index]
                    index += 1
                    source = self.driver.get(net)
                    if source and source[0] == "cell" and source[1] in functions and state.get(source[1]) != 2:
                        if state.get(source[1]) == 1:
                            raise SystemExit(f"{self.label}: combinational loop through {source[1]}")
                        stack.append((name, index))
                        stack.append((source[1], 0))
                        advanced = True
                        break
                if not advanced:
                    state[name] = 2
                    order.append(name)
        for name in order:
            _, pins = self.instances[name]
            values = {"MASK": MASK, "ZERO": 0}
            for pin, (direction, net) in pins.items():
                if direction != "output":
                    values[pin] = self.net_value(net)
            for pin, (names, code) in functions[name].items():
                self.value[pins[pin][1]] = eval(code, {}, values) & MASK
        progress(f"{self.label}: {len(self.instances)} instances, {len(order)} gates simulated over {WIDTH} patterns")

    def net_value(self, net):
        if net.startswith("const:"):
            return MASK if net == "const:1" else 0
        if net not in self.value:
            # an undriven net reads 0, as in the equivalence checks
            self.value[net] = 0
        return self.value[net]

    # Inputs that the comparison judges: data pins of registers, macros and clock gates, and outputs
    def endpoints(self, skip_pins):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.liberty[master]
            if self.combinational(master) or not any(p["direction"] == "output" for p in cell["pins"].values()):
                continue
            for pin, (direction, net) in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                info = cell["pins"].get(pin, cell["pins"].get(base, {}))
                if direction == "output" or info.get("clock") or pin in skip_pins.get(master, ()):
                    continue
                found[f"cell:{register_key(name)}/{pin}"] = (name, pin, net)
        for port, net in self.outputs.items():
            found[f"port:{key_of(port)}"] = (None, port, net)
        return found


def random_bits(key):
    seed = hashlib.sha256(key.encode()).digest()
    chunks = []
    counter = 0
    while len(chunks) * 256 < WIDTH:
        chunks.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    value = int.from_bytes(b"".join(chunks), "little") & MASK
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist dump of the start database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--prefix", default="eco_restart")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    progress(f"{len(liberty)} Liberty cells read")
    ports, port_nets, instances = read_dump(arguments.start)
    start = Netlist("start", liberty, ports, instances, port_nets)
    new_ports, new_instances = read_verilog(arguments.new)
    new = Netlist("new", liberty, new_ports, new_instances)
    start.simulate()
    new.simulate()

    # Scan pins that only the start has are not compared
    skip = defaultdict(set)
    for master, cell in liberty.items():
        if master.startswith("sg13g2_sdf"):
            skip[master].update({"SCD", "SCE"})
    start_ends = start.endpoints(skip)
    new_ends = new.endpoints(skip)
    missing = sorted(set(new_ends) - set(start_ends))
    extra = sorted(key for key in set(start_ends) - set(new_ends) if not key.startswith("port:scan_"))
    if missing or extra:
        for key in missing[:20]:
            progress(f"only in the new netlist: {key}")
        for key in extra[:20]:
            progress(f"only in the start: {key}")
        raise SystemExit(f"netlist diff: {len(missing)} endpoints only in the new netlist, {len(extra)} only in the start; "
                         "the ECO adds and removes no register")

    # Scan outputs are tied low in the RTL and driven by the chains in the start
    changed = [key for key in sorted(new_ends) if not key.startswith("port:scan_out") and start.net_value(start_ends[key][2]) != new.net_value(new_ends[key][2])]
    progress(f"{len(new_ends)} endpoints compared, {len(changed)} changed")
    for key in changed:
        progress(f"changed: {key}")

    # Start nets by their signature, for reuse of logic that the start already has
    by_value = {}
    for net, value in start.value.items():
        if value in (0, MASK) or net.startswith("const:"):
            continue
        source = start.driver.get(net)
        if source is None:
            continue
        by_value.setdefault(value, net)

    # Build each changed endpoint's new logic from the new netlist, reusing start nets
    built = {}
    added = []
    nets_made = []
    counter = [0]

    def build(net):
        if net in built:
            return built[net]
        if net.startswith("const:"):
            raise SystemExit(f"netlist diff: a constant {net} feeds the changed logic, which the ECO does not handle")
        key = new.leaf_key(net)
        if key is not None:
            target = start_leaf(key)
            built[net] = target
            return target
        value = new.net_value(net)
        if value in by_value:
            built[net] = by_value[value]
            return built[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"netlist diff: {net} of the new netlist has no driver")
        _, name, out_pin = source
        master, pins = new.instances[name]
        counter[0] += 1
        cell_name = f"{arguments.prefix}_cell_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        built[net] = net_name
        nets_made.append(net_name)
        connections = {out_pin: net_name}
        for pin, (direction, input_net) in pins.items():
            if direction != "output":
                connections[pin] = build(input_net)
        added.append((cell_name, master, connections, name))
        return net_name

    leaf_nets = {}
    for net in start.driver:
        key = start.leaf_key(net)
        if key is not None:
            leaf_nets[key] = net

    def start_leaf(key):
        if key not in leaf_nets:
            raise SystemExit(f"netlist diff: the start has no {key}")
        return leaf_nets[key]

    rewired = []
    for key in changed:
        name, pin, old_net = start_ends[key]
        new_net = build(new_ends[key][2])
        rewired.append((name, pin, old_net, new_net))

    # Sweep the start logic that no load reads any more
    loads = {net: list(entries) for net, entries in start.loads.items()}
    for name, pin, old_net, _ in rewired:
        loads[old_net] = [entry for entry in loads[old_net] if entry != ("cell", name, pin)]
    reused = set(built.values())
    removed = []
    removed_nets = []
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused or net in start.port_of_net:
            continue
        source = start.driver.get(net)
        if source is None or source[0] != "cell" or source[1] in removed:
            continue
        master, pins = start.instances[source[1]]
        if not start.combinational(master):
            continue
        if any(loads.get(out_net) for pin, (direction, out_net) in pins.items() if direction == "output"):
            continue
        removed.append(source[1])
        for pin, (direction, input_net) in pins.items():
            if direction == "output":
                removed_nets.append(input_net)
            elif not input_net.startswith("const:"):
                loads[input_net] = [entry for entry in loads[input_net] if entry != ("cell", source[1], pin)]
                queue.append(input_net)

    # Write the patch: cells to add, pins to move, cells and nets to take out
    with open(arguments.patch, "w") as file:
        for net_name in nets_made:
            file.write(f"net {{{net_name}}}\n")
        for cell_name, master, connections, origin in added:
            file.write(f"cell {{{cell_name}}} {master} {{{key_of(origin)}}}\n")
            for pin, net in connections.items():
                file.write(f"connect {{{cell_name}}} {pin} {{{net}}}\n")
        for name, pin, old_net, new_net in rewired:
            file.write(f"rewire {{{name}}} {pin} {{{old_net}}} {{{new_net}}}\n")
        for name in removed:
            file.write(f"remove {{{name}}} {start.instances[name][0]}\n")
        for net in removed_nets:
            file.write(f"drop {{{net}}}\n")
    progress(f"{len(changed)} endpoints rewired, {len(added)} cells to add, {len(removed)} cells to remove, "
             f"{len(removed_nets)} nets to drop, patch in {arguments.patch}")


if __name__ == "__main__":
    main()
