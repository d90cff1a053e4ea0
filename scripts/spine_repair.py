#!/usr/bin/env python3
"""Repair cells of the top by the slice wire that they serve, and the length of each wire class."""

import argparse
import collections
import re
import sys

from cell_kinds import kind_of, read_sizes

REPAIR = ("setup", "slew", "hold")
THROUGH = ("setup", "slew", "hold", "port", "logic", "repeater")

# classes of slice pins and die ports, in the order in which a cell that reaches several is counted
CLASSES = [
    ("xbar_out", r"xbar_out_"),
    ("xbar_in", r"xbar_in_"),
    ("head", r"head_"),
    ("pop", r"pop_"),
    ("egress", r"egress_"),
    ("reset", r"(rst_n|ring_rst_n)$"),
    ("scan", r"(scan_|test_mode)"),
    ("engine", r"(hull_|tess_)"),
    ("ring", r"ring_"),
    ("tie", r"slice_id"),
]
SPINE = ("xbar_out", "xbar_in", "head", "pop", "egress")


def class_of(pin):
    for name, pattern in CLASSES:
        if re.match(pattern, pin):
            return name
    return "other"


def read_lef_pins(paths):
    """Direction and centre of every pin of every macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        boxes = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                    pins[macro][pin] = ["INOUT", None]
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "RECT":
                    boxes.append([float(word) for word in words[1:5]])
                elif pin and words[:2] == ["END", pin]:
                    if boxes:
                        x1, y1, x2, y2 = boxes[0]
                        pins[macro][pin][1] = ((x1 + x2) / 2, (y1 + y2) / 2)
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return pins


def read_def(path):
    units = 1000.0
    cells = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if re.match(r"(COMPONENTS|PINS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            words = line.split()
            if words and words[0] == "-":
                statement = words
            elif statement:
                statement += words
            if not statement or not statement[-1] == ";" and section != "NETS":
                continue
            if section == "NETS":
                # connections come before the first '+'
                if "+" in statement or statement[-1] == ";":
                    end = statement.index("+") if "+" in statement else len(statement) - 1
                    terms = statement[2:end]
                    nets[statement[1]] = [(terms[i + 1], terms[i + 2]) for i in range(0, len(terms) - 3, 4)]
                    statement = []
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
                if place:
                    cells[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
            elif section == "PINS":
                text = " ".join(statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                if place and direction:
                    ports[statement[1]] = (direction.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
            statement = []
    return cells, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell or block LEF, repeated")
    parser.add_argument("--block", action="append", default=[], help="master placed as a macro, repeated")
    parser.add_argument("--wires", help="write one line per slice wire to this file")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    sizes = read_sizes(args.lef)
    cells, ports, nets = read_def(args.def_file)
    if not cells or not nets:
        print("SPINE REPAIR FAIL: no components or nets", file=sys.stderr)
        return 1

    kinds = {name: kind_of(name, master, args.block) for name, (master, _, _, _) in cells.items()}
    unknown = [name for name in cells if cells[name][0] not in pins]
    if unknown:
        print(f"SPINE REPAIR FAIL: {len(unknown)} cells of unknown masters, such as {unknown[0]}", file=sys.stderr)
        return 1

    def direction(cell, pin):
        return pins[cells[cell][0]].get(pin, ["INOUT"])[0]

    def location(cell, pin=None):
        master, x, y, orient = cells[cell]
        width, height = sizes[master][1][1], sizes[master][1][3]
        if pin is None or pins[master][pin][1] is None:
            return x + float(width) / 2, y + float(height) / 2
        px, py = pins[master][pin][1]
        if orient in ("FS", "S"):
            py = float(height) - py
        if orient in ("FN", "S"):
            px = float(width) - px
        return x + px, y + py

    # driver and loads of each net, and the nets at each cell's pins
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, terms in nets.items():
        for cell, pin in terms:
            if cell == "PIN":
                if ports.get(pin, ("INPUT",))[0] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if cell not in cells:
                continue
            if direction(cell, pin) == "OUTPUT":
                driver[net] = (cell, pin)
                outputs[cell].append(net)
            elif direction(cell, pin) == "INPUT":
                loads[net].append((cell, pin))
                inputs[cell].append(net)

    # buffers and inverters of any kind but the clock pass a wire on; other cells end it
    def passes(cell):
        return cell != "PIN" and kinds[cell] in THROUGH and len(inputs[cell]) == 1 and len(outputs[cell]) == 1

    def sources(net, seen):
        term = driver.get(net)
        if term is None or net in seen:
            return []
        seen.add(net)
        if passes(term[0]):
            return sources(inputs[term[0]][0], seen)
        return [term]

    def sinks(net, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        for term in loads[net]:
            if passes(term[0]):
                found += sinks(outputs[term[0]][0], seen)
            else:
                found.append(term)
        return found

    blocks = {name for name in cells if kinds[name] == "macro"}

    def label(term, upstream):
        cell, pin = term
        if cell in blocks:
            return (class_of(pin), cell, pin)
        if cell == "PIN":
            return (class_of(pin), "die", pin)
        if not upstream and pin in ("SI", "SE"):
            return ("scan", "", "")
        return None

    order = [name for name, _ in CLASSES] + ["other"]

    def served(cell):
        upstream = [term for net in inputs[cell] for term in sources(net, set())]
        downstream = [term for net in outputs[cell] for term in sinks(net, set())]
        for group, is_up in ((upstream, True), (downstream, False)):
            labels = [found for found in (label(term, is_up) for term in group) if found and found[1] != "die"]
            if labels:
                labels.sort(key=lambda item: order.index(item[0]))
                wire_class = labels[0][0]
                slices = sorted({item[1] for item in labels if item[0] == wire_class})
                return wire_class, slices[0] if len(slices) == 1 else "several", labels[0][1] + "/" + labels[0][2]
        for group, is_up in ((upstream, True), (downstream, False)):
            labels = [found for found in (label(term, is_up) for term in group) if found]
            if labels:
                labels.sort(key=lambda item: order.index(item[0]))
                return labels[0][0], labels[0][1], labels[0][1] + "/" + labels[0][2]
        return "other", "", ""

    # repair cells by class, slice and wire
    by_class = collections.Counter()
    by_class_kind = collections.Counter()
    by_slice = collections.Counter()
    by_wire = collections.Counter()
    for cell in cells:
        if kinds[cell] not in REPAIR:
            continue
        wire_class, slice_name, wire = served(cell)
        by_class[wire_class] += 1
        by_class_kind[wire_class, kinds[cell]] += 1
        by_slice[wire_class, slice_name] += 1
        if wire_class in SPINE:
            by_wire[wire] += 1
    if sum(by_class.values()) == 0:
        print("SPINE REPAIR FAIL: no repair cells", file=sys.stderr)
        return 1

    # length of every spine wire, slice pin to the cells at its far end
    lengths = collections.defaultdict(list)
    bits = collections.Counter()
    wire_lines = []
    for block in sorted(blocks):
        for net in [net for net, terms in nets.items() if any(cell == block for cell, _ in terms)]:
            for cell, pin in nets[net]:
                if cell != block or class_of(pin) not in SPINE:
                    continue
                wire_class = class_of(pin)
                if direction(block, pin) == "OUTPUT":
                    far = sinks(net, set())
                else:
                    far = sources(net, set())
                far = [term for term in far if term[0] != "PIN" and term[0] not in blocks]
                if not far:
                    continue
                px, py = location(block, pin)
                distances = [abs(px - x) + abs(py - y) for x, y in (location(*term) for term in far)]
                bits[wire_class] += 1
                lengths[wire_class].append((min(distances), max(distances)))
                wire_lines.append(f"{block}/{pin} {wire_class} {max(distances):.1f} {by_wire[block + '/' + pin]}")

    repaired = sum(by_class[name] for name in SPINE)
    print(f"{'class':10s} {'cells':>6s} {'setup':>6s} {'slew':>6s} {'hold':>6s} {'bits':>5s} {'per bit':>8s} "
          f"{'near um':>8s} {'far um':>7s} {'max um':>7s}")
    for name in order:
        if not by_class[name]:
            continue
        kinds_line = " ".join(f"{by_class_kind[name, kind]:6d}" for kind in REPAIR)
        if bits[name]:
            near = sum(item[0] for item in lengths[name]) / bits[name]
            far = sum(item[1] for item in lengths[name]) / bits[name]
            longest = max(item[1] for item in lengths[name])
            print(f"{name:10s} {by_class[name]:6d} {kinds_line} {bits[name]:5d} {by_class[name] / bits[name]:8.2f} "
                  f"{near:8.1f} {far:7.1f} {longest:7.1f}")
        else:
            print(f"{name:10s} {by_class[name]:6d} {kinds_line}")
    print(f"{'total':10s} {sum(by_class.values()):6d}")
    print(f"spine wires: {repaired} repair cells on {sum(bits[name] for name in SPINE)} bits")
    print()
    print("by slice: class " + " ".join(f"{block:>9s}" for block in sorted(blocks)) + "   several")
    for name in order:
        if by_class[name] and name != "other":
            print(f"{name:16s} " + " ".join(f"{by_slice[name, block]:9d}" for block in sorted(blocks))
                  + f" {by_slice[name, 'several']:9d}")
    if args.wires:
        with open(args.wires, "w") as out:
            out.write("\n".join(wire_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
