#!/usr/bin/env python3
"""Finds the nets of the routed slice that the ERRORS bit 3 change taps.

Register outputs are found by the registers' names. Decoded signals are found by function: every net in the fan-in
of the named registers is simulated on random states of its leaves, and a net is taken when it equals the wanted
function of register values in every state. The address patterns are drawn near ERRORS, so that the decode is true
in about a third of the states.
"""
import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
ERRORS = 0x06


def fail(message):
    sys.exit(f"ECO TAPS FAIL: {message}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = braced(text, match.end())
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = braced(body, pin.end())
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(match.group(1), pins)
    return cells


def braced(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("a Liberty group does not close")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def read_netlist(path):
    text = open(path).read()
    instances = {}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(f"unparsed netlist statement: {statement[:80]}")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                if pins:
                    fail(f"{name}: cell {cell} is in no Liberty file")
                continue
            for pin, net in pins.items():
                direction = cells[cell].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = random.Random(1)
        self.leaves = {}
        self.values = {}

    def is_leaf_cell(self, cell):
        return cell.startswith(("SDF", "DFF", "ICG", "fakeram")) or cell not in self.cells

    def register(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} registers match {pattern}")
        return names[0]

    def output_net(self, register):
        return self.instances[register][1]["QN"]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.is_leaf_cell(self.instances[source[0]][0]):
                if self.instances.get(source[0] if source else "", ("",))[0].startswith("TIELO"):
                    self.values[current] = 0
                else:
                    self.values[current] = self.leaves.setdefault(current, self.random.getrandbits(WIDTH))
                stack.pop()
                continue
            cell, pins = self.instances[source[0]]
            if cell.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            if cell.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            inputs = {pin: pin_net for pin, pin_net in pins.items() if self.cells[cell].get(pin, (None,))[0] == "input"}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[cell][source[1]][1]
            if function is None:
                fail(f"{cell}/{source[1]} has no function")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            self.values[current] = eval(expression, {}, {pin: self.values[pin_net] for pin, pin_net in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def q(self, register):
        return MASK ^ self.value(self.output_net(register))

    def cone(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            cell, pins = self.instances[source[0]]
            if self.is_leaf_cell(cell) or cell.startswith("TIE"):
                continue
            stack.extend(pin_net for pin, pin_net in pins.items() if self.cells[cell].get(pin, (None,))[0] == "input")
        return seen

    def positive(self, register):
        """The output of an inverter on the register's QN, else nothing."""
        for name, pin in self.loads.get(self.output_net(register), []):
            cell, pins = self.instances[name]
            if cell.startswith("INV"):
                return pins["Y"]
        return None


def route_layers(path):
    """The highest metal of each net's route."""
    text = open(path).read()
    block = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M)
    if not block:
        fail(f"{path} has no NETS section")
    highest = {}
    for statement in block.group(1).split(";"):
        name = re.match(r'\s*-\s*(\S+)', statement)
        if not name:
            continue
        layers = [int(layer) for layer in re.findall(r'(?:ROUTED|NEW)\s+M(\d)', statement)]
        highest[name.group(1).replace("\\", "")] = max(layers) if layers else 0
    return highest


def repeated(design, net, inverted=False, depth=4):
    """The net and the outputs of buffers and inverters behind it, each with its polarity against the net."""
    found = [(net, inverted)]
    if depth == 0:
        return found
    for name, pin in design.loads.get(net, []):
        cell, pins = design.instances[name]
        if cell.startswith(("BUF", "INV", "HB")):
            found += repeated(design, pins["Y"], inverted ^ cell.startswith("INV"), depth - 1)
    return found


def lowest(candidates, layers, design):
    """Of equal nets, the one routed on the lowest metal, then with the fewest loads."""
    if not candidates:
        return None
    return min(candidates, key=lambda net: (layers.get(net, 99), len(design.loads.get(net, [])), net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not liberty:
        fail("no Liberty file")
    design = Netlist(read_netlist(args.netlist), read_liberty(liberty))

    last_taken = design.register(r"u_ingress\.last_taken\$.*")
    domain = [design.register(r"u_ingress\.g_beat\[0\]\.data\[%d\]\$.*" % bit) for bit in (0, 1)]
    core_reset = design.register(r"core_rst_n\$.*")
    write_data = design.register(r"u_ring_node\.reg_wdata\[3\]\$.*")
    request = design.register(r"u_ring_node\.reg_req\$.*")
    write = design.register(r"u_ring_node\.reg_write\$.*")
    address = [design.register(r"u_ring_node\.reg_addr\[%d\]\$.*" % bit) for bit in range(8)]
    read_data = design.register(r"u_ring_node\.core_rdata\[3\]\$.*")
    read_bits = [design.register(r"u_ring_node\.core_rdata\[%d\]\$.*" % bit) for bit in range(32)]
    errors = [design.register(r"u_regs\.errors\[%d\]\$.*" % bit) for bit in range(3)]

    # address states near ERRORS
    rng = random.Random(2)
    states = []
    for index in range(WIDTH):
        kind = index % 3
        value = ERRORS if kind == 0 else ERRORS ^ (1 << rng.randrange(8)) if kind == 1 else rng.randrange(256)
        states.append(value)
    for bit, register in enumerate(address):
        design.leaves[design.output_net(register)] = MASK ^ sum(((value >> bit) & 1) << index for index, value in enumerate(states))

    select = MASK
    for bit, register in enumerate(address):
        select &= design.q(register) if (ERRORS >> bit) & 1 else MASK ^ design.q(register)
    if not 0 < bin(select).count("1") < WIDTH:
        fail("the drawn states do not exercise the ERRORS decode")

    # decoded nets in the fan-in of the error flags and of the read data
    candidates = set()
    for register in errors + read_bits:
        candidates |= design.cone(design.instances[register][1]["D"])
    layers = route_layers(args.def_file)
    found = {}
    select_nets = [net for net in sorted(candidates) if design.value(net) == select]

    # register outputs of either polarity, through buffers and inverters
    def output(register, positive):
        return lowest([net for net, inverted in repeated(design, design.output_net(register)) if inverted == positive],
                      layers, design)

    found["errors_select"] = lowest(select_nets, layers, design)
    found["request"] = output(request, True)
    found["write"] = output(write, True)
    found["last_taken"] = output(last_taken, True)
    found["domain_bit0_n"] = output(domain[0], False)
    found["domain_bit1_n"] = output(domain[1], False)
    found["core_reset"] = output(core_reset, True)
    found["write_data"] = output(write_data, True)
    found["read_capture"] = design.instances[read_data][1]["D"]
    found["read_capture_load"] = "%s/D" % read_data

    wanted = ["errors_select", "request", "write", "last_taken", "domain_bit0_n", "domain_bit1_n",
              "core_reset", "write_data", "read_capture", "read_capture_load"]
    missing = [name for name in wanted if not found.get(name)]
    if missing:
        fail("not found: " + " ".join(missing))

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_taps.py from %s\n" % args.netlist)
        out.write("set eco_taps {\n")
        for name in wanted:
            out.write("  %s {%s}\n" % (name, found[name]))
        out.write("}\n")
    for name in wanted:
        net = found[name].split("/")[0] if name.endswith("_load") else found[name]
        print("eco tap %s %s, routed up to M%s" % (name, found[name], layers.get(net, "?")))
    print("ECO TAPS PASS: %d taps" % len(wanted))


if __name__ == "__main__":
    main()
