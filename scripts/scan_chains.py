#!/usr/bin/env python3
"""Traces the scan chains of a routed level in its netlist and writes each with its ports, clock and flops."""

import argparse
import collections
import hashlib
import os
import re
import sys

SCAN_CELL = re.compile(r"SDF")
SCAN_INPUT = "SI"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
TIES = {"TIEHI": 1, "TIELO": 0}

# and-or cells that carry two clocks, as the pin pairs whose products are summed
CLOCK_MUXES = {"AO22": (("A1", "A2"), ("B1", "B2"))}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_function(master):
    match = re.match(r"([A-Z][A-Z0-9]*?)x[0-9p]", master)
    return match.group(1) if match else master


# pin directions and clock pins of every cell and block
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1].replace("\\", "")
                    macros[macro][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macros[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macros[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    cells = {}
    for name, pins in macros.items():
        signal = {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        buses = collections.defaultdict(list)
        for pin in signal:
            match = BIT.match(pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        cells[name] = {
            "pins": signal,
            "buses": {base: sorted(indices, reverse=True) for base, indices in buses.items()},
            "clock": [pin for pin, (direction, use) in pins.items() if use == "CLOCK" and direction == "INPUT"],
            "inputs": [pin for pin, direction in signal.items() if direction == "INPUT"],
            "outputs": [pin for pin, direction in signal.items() if direction == "OUTPUT"],
        }
    return cells


# one module of a structural netlist: ports, instances and assigns
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)

        modules = {}
        statements = []
        name = None
        start = 0
        for index, token in enumerate(tokens):
            if token == "module" and name is None:
                name = tokens[index + 1]
                statements = []
                start = index
            elif token == ";" and name is not None:
                statements.append(tokens[start:index])
                start = index + 1
            elif token == "endmodule" and name is not None:
                modules[name] = statements
                name = None
        if not modules:
            raise TraceError(f"{path}: no module")
        if top is None:
            if len(modules) != 1:
                raise TraceError(f"{path}: {len(modules)} modules, name the level with --top")
            top = next(iter(modules))
        if top not in modules:
            raise TraceError(f"{path}: no module {top}")
        self.name = top
        self.other_modules = set(modules) - {top}
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []

        body = modules[top][1:]
        for statement in body:
            if statement and statement[0] in DECLARATIONS:
                self.declare(statement)
        for statement in body:
            if not statement or statement[0] in DECLARATIONS:
                continue
            if statement[0] == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        position = 1
        bits = None
        if position < len(statement) and statement[position] == "[":
            msb, lsb = int(statement[position + 1]), int(statement[position + 3])
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if bits is not None:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    self.ports[bit] = kind

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == "}":
                    return bits, position + 1
                if tokens[position] != ",":
                    raise TraceError(f"unexpected '{tokens[position]}' in a concatenation")
                position += 1
        if "'" in token:
            return [None] * int(token.split("'")[0]), position + 1
        name = token.lstrip("\\")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]], position
        return [name], position

    def assign(self, statement):
        left, position = self.expression(statement, 1)
        if statement[position] != "=":
            raise TraceError(f"unparsed assign: {' '.join(statement)}")
        right, _ = self.expression(statement, position + 1)
        if len(left) != len(right):
            raise TraceError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement)}")
        self.assigns.extend(zip(left, right))

    def instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position].lstrip("\\")
        if statement[position + 1] != "(":
            raise TraceError(f"unparsed statement: {' '.join(statement[:8])}")
        position += 2
        pins = {}
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise TraceError(f"{name}: connections by position are not read")
            pin = statement[position + 1].lstrip("\\")
            position += 3
            bits = []
            if statement[position] != ")":
                bits, position = self.expression(statement, position)
            if statement[position] != ")":
                raise TraceError(f"{name}: unparsed connection of pin {pin}")
            pins[pin] = bits
            position += 1
        self.instances[name] = (master, pins)


class Level:
    def __init__(self, netlist, cells, blocks, case_values):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.case_values = case_values

        unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unknown:
            hierarchy = [master for master in unknown if master in netlist.other_modules]
            if hierarchy:
                raise TraceError(f"hierarchical netlist: module {hierarchy[0]} is instantiated, flatten it first")
            raise TraceError(f"unknown cell {', '.join(unknown[:5])}: no LEF macro of that name")

        # assigns join nets
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.assigns:
            if left is None or right is None:
                continue
            first, second = find(left), find(right)
            if first != second:
                parent[first] = second
        self.net = find

        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[find(port)].append((None, port))
            else:
                self.loads[find(port)].append((None, port))
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell["buses"]:
                    names = [f"{pin}[{index}]" for index in cell["buses"][pin]]
                elif pin in cell["pins"]:
                    names = [pin]
                else:
                    raise TraceError(f"{name} ({master}) has no pin {pin}")
                if len(bits) != len(names):
                    raise TraceError(f"{name} ({master}): {len(bits)} bits connected to pin {pin} of {len(names)}")
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = find(net)
                    pins[pin_bit] = net
                    direction = cell["pins"][pin_bit]
                    if direction == "OUTPUT":
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = pins
        self.clock_memo = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def kind(self, instance):
        master = self.master(instance)
        if master in self.blocks:
            return "block"
        function = cell_function(master)
        cell = self.cells[master]
        if SCAN_CELL.match(function):
            return "scan"
        single = len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
        if single and function.startswith(BUFFERS):
            return "buffer"
        if single and function.startswith(INVERTERS):
            return "inverter"
        if function.startswith(CLOCK_GATES):
            return "clock_gate"
        return "cell"

    def output_net(self, instance):
        outputs = self.cells[self.master(instance)]["outputs"]
        if len(outputs) != 1:
            raise TraceError(f"{instance} ({self.master(instance)}) has {len(outputs)} outputs")
        return self.pins[instance].get(outputs[0])

    def input_net(self, instance, pin=None):
        if pin is None:
            pin = self.cells[self.master(instance)]["inputs"][0]
        net = self.pins[instance].get(pin)
        if net is None:
            raise TraceError(f"{instance}/{pin} is unconnected")
        return net

    def driver(self, net, purpose):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"net {net} on {purpose} has {len(drivers)} drivers")
        return drivers[0]

    # value of a net held by the shift constraints, or None
    def constant(self, net):
        flips = 0
        for _ in range(64):
            instance, pin = self.driver(net, "a clock select")
            if instance is None:
                value = self.case_values.get(pin)
                return None if value is None else value ^ (flips & 1)
            kind = self.kind(instance)
            function = cell_function(self.master(instance))
            if function in TIES:
                return TIES[function] ^ (flips & 1)
            if kind not in ("buffer", "inverter"):
                return None
            flips += kind == "inverter"
            net = self.input_net(instance)
        return None

    # the clock port and the count of inversions that reach a clock pin in shift mode
    def clock_source(self, net, sink):
        path = []
        while net not in self.clock_memo:
            instance, pin = self.driver(net, f"the clock of {sink}")
            if instance is None:
                self.clock_memo[net] = (pin, 0)
                break
            kind = self.kind(instance)
            master = self.master(instance)
            function = cell_function(master)
            if kind in ("buffer", "inverter"):
                path.append((net, kind == "inverter"))
                net = self.input_net(instance)
            elif kind == "clock_gate":
                clock_pins = self.cells[master]["clock"]
                if len(clock_pins) != 1:
                    raise TraceError(f"clock gate {instance} ({master}) has no single clock pin")
                path.append((net, 0))
                net = self.input_net(instance, clock_pins[0])
            elif function in CLOCK_MUXES:
                path.append((net, 0))
                net = self.selected_clock(instance, CLOCK_MUXES[function])
            else:
                raise TraceError(f"unknown cell {instance} ({master}) on the clock path of {sink}")
            if len(path) > 200:
                raise TraceError(f"the clock path of {sink} loops")
        port, inversions = self.clock_memo[net]
        for step_net, inverted in reversed(path):
            inversions += inverted
            self.clock_memo[step_net] = (port, inversions)
        return self.clock_memo[path[0][0]] if path else self.clock_memo[net]

    def selected_clock(self, instance, products):
        live = []
        for pins in products:
            values = {pin: self.constant(self.input_net(instance, pin)) for pin in pins}
            if 0 in values.values():
                continue
            free = [pin for pin, value in values.items() if value is None]
            if len(free) != 1:
                raise TraceError(f"clock mux {instance}: the shift constraints leave {', '.join(free)} open")
            live.append(free[0])
        if len(live) != 1:
            raise TraceError(f"clock mux {instance} passes {len(live)} clocks in shift mode")
        return self.input_net(instance, live[0])

    # the scan inputs, block chains and scan outputs that a net reaches through buffers and inverters
    def continuations(self, net, scan_out):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith(f"{scan_out}["):
                        found.append(("port", pin, parity))
                    continue
                kind = self.kind(instance)
                if kind == "scan" and pin == SCAN_INPUT:
                    found.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter"):
                    stack.append((self.output_net(instance), parity + (kind == "inverter")))
                elif kind == "block":
                    match = BIT.match(pin)
                    if match and match.group(1) == self.blocks[self.master(instance)]["scan_in"]:
                        found.append(("part", (instance, int(match.group(2))), parity))
        return found

    def trace(self, bit, scan_in, scan_out):
        start = f"{scan_in}[{bit}]"
        net = self.net(start)
        items = []
        visited = set()
        inversions = 0
        last = start
        while True:
            found = self.continuations(net, scan_out)
            if not found:
                raise TraceError(f"chain {bit} is broken after {last}: net {net} reaches no scan input or output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise TraceError(f"chain {bit} forks after {last} into {names}")
            kind, item, parity = found[0]
            if item in visited:
                raise TraceError(f"chain {bit} loops back to {item} after {last}")
            visited.add(item)
            inversions += parity
            if kind == "port":
                return items, item, inversions
            if kind == "flop":
                instance = item
                output = self.cells[self.master(instance)]["outputs"]
                if len(output) != 1:
                    raise TraceError(f"scan flop {instance} has {len(output)} outputs")
                inversions += output[0] == "QN"
                net = self.pins[instance].get(output[0])
                last = instance
            else:
                instance, block_chain = item
                chains = self.blocks[self.master(instance)]["chains"]
                if block_chain not in chains:
                    raise TraceError(f"chain {bit} enters {instance} at chain {block_chain}, which the block lacks")
                inversions += chains[block_chain]["inversions"]
                net = self.pins[instance].get(chains[block_chain]["scan_out"])
                last = f"{instance}/{chains[block_chain]['scan_out']}"
            items.append((kind, item))


def read_case_values(path):
    values = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_case_analysis", "create_clock"):
                continue
            text = " ".join(words)
            if words[0] == "set_case_analysis":
                match = re.fullmatch(r"set_case_analysis ([01]) \[get_ports \{?(\S+?)\}?\]", text)
                if not match:
                    raise TraceError(f"{path}:{number}: unparsed line '{text}'")
                values[match.group(2)] = int(match.group(1))
            else:
                match = re.fullmatch(r"create_clock -name (\S+) -period \S+ (?:-waveform \{[^}]*\} )?"
                                     r"\[get_ports \{?(\S+?)\}?\]", text)
                if not match:
                    raise TraceError(f"{path}:{number}: unparsed line '{text}'")
                clocks[match.group(2)] = match.group(1)
    return values, clocks


def read_die_edges(path):
    die = None
    edges = {}
    with open(path) as handle:
        in_pins = False
        text = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            text += " " + line.strip()
            if not text.rstrip().endswith(";"):
                continue
            statement, text = text, ""
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            pin = name.group(1).replace("\\", "")
            layer_box = re.findall(r"\+ LAYER \S+(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if die is None:
                raise TraceError(f"{path}: PINS before DIEAREA")
            pin_edges = set()
            for box, place in zip(layer_box, places):
                pin_edges.add(edge_of(placed_box(box, place), die))
            if pin_edges:
                edges[pin] = pin_edges
    if die is None:
        raise TraceError(f"{path}: no DIEAREA")
    return edges


def placed_box(box, place):
    x1, y1, x2, y2 = (int(value) for value in box)
    x, y, orientation = int(place[0]), int(place[1]), place[2]
    transforms = {
        "N": lambda dx, dy: (dx, dy), "S": lambda dx, dy: (-dx, -dy),
        "E": lambda dx, dy: (dy, -dx), "W": lambda dx, dy: (-dy, dx),
        "FN": lambda dx, dy: (-dx, dy), "FS": lambda dx, dy: (dx, -dy),
        "FE": lambda dx, dy: (dy, dx), "FW": lambda dx, dy: (-dy, -dx),
    }
    corners = [transforms[orientation](dx, dy) for dx, dy in ((x1, y1), (x2, y2))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def edge_of(box, die):
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    return touched[0] if len(touched) == 1 else "none" if not touched else "corner"


def read_block_chains(path, block):
    chains = {}
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith(f"# scan chains of {block},"):
            raise TraceError(f"{path}: not a chain file of {block}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 9:
                chains[int(words[1])] = {"scan_in": words[2], "scan_out": words[4], "clock": words[6],
                                         "length": int(words[7]), "inversions": int(words[8])}
            elif words[0] not in ("flop", "part"):
                raise TraceError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not chains:
        raise TraceError(f"{path}: no chain")
    return chains


def port_edge(edges, port):
    found = edges.get(port)
    if not found:
        raise TraceError(f"port {port} has no placed pin in the DEF")
    if len(found) != 1 or next(iter(found)) in ("none", "corner"):
        raise TraceError(f"port {port} lies on no single die edge ({', '.join(sorted(found))})")
    return next(iter(found))


def build(arguments):
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if not path:
            raise TraceError(f"--block takes NAME=CHAIN_FILE, found '{entry}'")
        blocks[name] = {"chains": read_block_chains(path, name), "scan_in": arguments.scan_in}
    cells = read_lefs(arguments.lef)
    missing = [name for name in blocks if name not in cells]
    if missing:
        raise TraceError(f"block {missing[0]} has no LEF macro")
    case_values, clocks = read_case_values(arguments.sdc)
    netlist = Netlist(arguments.netlist, arguments.top)
    level = Level(netlist, cells, blocks, case_values)
    edges = read_die_edges(arguments.def_file)

    def port_bits(base):
        bits = []
        for port in netlist.ports:
            match = BIT.match(port)
            if match and match.group(1) == base:
                bits.append(int(match.group(2)))
        return sorted(bits)

    in_bits = port_bits(arguments.scan_in)
    out_bits = port_bits(arguments.scan_out)
    if not in_bits:
        raise TraceError(f"{netlist.name} has no {arguments.scan_in} port")
    if len(in_bits) != len(out_bits):
        raise TraceError(f"{len(in_bits)} {arguments.scan_in} bits against {len(out_bits)} {arguments.scan_out} bits")

    def clock_name(net, sink):
        port, inversions = level.clock_source(net, sink)
        if port not in clocks:
            raise TraceError(f"{sink} is clocked from port {port}, which is no clock of the shift constraints")
        return port if inversions % 2 == 0 else f"~{port}"

    chains = []
    used_flops = set()
    used_parts = set()
    ends = set()
    for bit in in_bits:
        items, end, inversions = level.trace(bit, arguments.scan_in, arguments.scan_out)
        if end in ends:
            raise TraceError(f"two chains end at {end}")
        ends.add(end)
        clock_count = collections.Counter()
        length = 0
        records = []
        for kind, item in items:
            if kind == "flop":
                if item in used_flops:
                    raise TraceError(f"flop {item} is on two chains")
                used_flops.add(item)
                clock_pins = cells[level.master(item)]["clock"]
                if len(clock_pins) != 1 or clock_pins[0] not in level.pins[item]:
                    raise TraceError(f"scan flop {item} has no connected clock pin")
                clock_count[clock_name(level.pins[item][clock_pins[0]], item)] += 1
                records.append(f"flop {bit} {length + 1} {item}")
                length += 1
            else:
                instance, block_chain = item
                if item in used_parts:
                    raise TraceError(f"chain {block_chain} of {instance} is on two chains")
                used_parts.add(item)
                block = blocks[level.master(instance)]["chains"][block_chain]
                clock_port = block["clock"].lstrip("~")
                net = level.pins[instance].get(clock_port)
                if net is None:
                    raise TraceError(f"{instance}/{clock_port} is unconnected")
                clock = clock_name(net, f"{instance}/{clock_port}")
                if block["clock"].startswith("~"):
                    clock = clock[1:] if clock.startswith("~") else f"~{clock}"
                clock_count[clock] += block["length"]
                records.append(f"part {bit} {length + 1} {instance} {block_chain} {block['length']}")
                length += block["length"]
        if not items:
            raise TraceError(f"chain {bit} holds no flop")
        if len(clock_count) != 1:
            mix = ", ".join(f"{clock} ({count})" for clock, count in clock_count.most_common())
            raise TraceError(f"chain {bit} mixes clocks: {mix}")
        start = f"{arguments.scan_in}[{bit}]"
        chains.append({"bit": bit, "scan_in": start, "in_edge": port_edge(edges, start), "scan_out": end,
                       "out_edge": port_edge(edges, end), "clock": next(iter(clock_count)), "length": length,
                       "inversions": inversions, "records": records})

    # every scan flop and every block chain is on exactly one chain
    loose = sorted(name for name in netlist.instances if level.kind(name) == "scan" and name not in used_flops)
    if loose:
        raise TraceError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    for name in netlist.instances:
        if level.kind(name) == "block":
            for block_chain in blocks[level.master(name)]["chains"]:
                if (name, block_chain) not in used_parts:
                    raise TraceError(f"chain {block_chain} of {name} is reached from no {arguments.scan_in} port")
    return netlist.name, chains


def write(arguments, design, chains):
    inputs = [arguments.netlist, arguments.def_file, arguments.sdc] + arguments.lef
    inputs += [entry.partition("=")[2] for entry in arguments.block]
    flops = sum(chain["length"] for chain in chains)
    longest = max(chains, key=lambda chain: chain["length"])
    lines = [
        f"# scan chains of {design}, traced in its netlist by scripts/scan_chains.py from these files (SHA-256):",
        *[f"#   {path}  {sha256(path)}" for path in inputs],
        f"# {len(chains)} chains, {flops} flops, longest chain {longest['bit']} with {longest['length']} flops",
        "# chain NUMBER SCAN_IN EDGE SCAN_OUT EDGE CLOCK FLOPS INVERSIONS",
        "#   EDGE is the die edge of the port before it, CLOCK the port that clocks every flop in shift mode,",
        "#   INVERSIONS the count of inverting stages from scan_in to scan_out, each flop's QN included",
        "# flop NUMBER POSITION INSTANCE",
        "#   the chain's flops from scan_in on, position 1 first",
        "# part NUMBER POSITION INSTANCE BLOCK_CHAIN FLOPS",
        "#   a chain of a hardened block instance, whose flops take the positions from POSITION on",
    ]
    for chain in chains:
        lines.append(f"chain {chain['bit']} {chain['scan_in']} {chain['in_edge']} {chain['scan_out']} "
                     f"{chain['out_edge']} {chain['clock']} {chain['length']} {chain['inversions']}")
        lines.extend(chain["records"])
    temporary = f"{arguments.output}.partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.output)
    print(f"scan chains: {design}, {len(chains)} chains, {flops} flops, longest chain {longest['bit']} "
          f"with {longest['length']} flops, written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level, for its die and pins")
    parser.add_argument("--sdc", required=True, help="shift mode constraints, for the clocks and case values")
    parser.add_argument("--lef", action="append", required=True, help="cell and block abstracts, for pin directions")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=CHAIN_FILE of a hardened block whose chains run through its instances")
    parser.add_argument("--top", help="module of the level, when the netlist holds several")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        design, chains = build(arguments)
        write(arguments, design, chains)
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan chains: ERROR {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
