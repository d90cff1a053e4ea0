#!/usr/bin/env python3
"""Cuts the stubs that lead to pins a net has lost, and leaves the rest of its wiring as it is.

The wiring of each net named by a 'cut' line of the change list is read as a graph: points on a layer are nodes,
wire segments and vias are edges, and segments are split wherever another point of the net lies on them. Each pin
that the net still connects is a node joined to the points inside its shapes. Points with at most one neighbour that
are no pin are removed until none is left, which takes away exactly the branches that end at no pin. A patch stays
with the wiring it sits on. Both the net's pins before the cut and its remaining pins after it must be connected by
the graph, or the cut fails.
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"STUB CUT FAIL: {message}")


def read_lef(paths):
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.S | re.M):
            vias[match.group(1)] = re.findall(r'\bLAYER\s+(\S+)\s*;', match.group(2))
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', body, re.S | re.M):
                shapes = []
                for port in re.findall(r'\bPORT\b(.*?)\bEND\b', pin.group(2), re.S):
                    layer = None
                    for statement in port.split(";"):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] in ("RECT", "POLYGON"):
                            values = [float(word) for word in words[1:] if word not in ("MASK",)]
                            xs, ys = values[0::2], values[1::2]
                            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins
    return vias, macros


def def_vias(text):
    vias = {}
    section = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            name = re.match(r'\s*-\s*(\S+)', statement)
            if not name:
                continue
            layers = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', statement)
            if layers:
                vias[name.group(1)] = list(layers.groups())
            else:
                vias[name.group(1)] = sorted(set(re.findall(r'\+\s*RECT\s+(\S+)', statement)))
    return vias


def placements(text):
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    places = {}
    for statement in section.group(1).split(";"):
        match = re.match(r'\s*-\s*(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', statement, re.S)
        if match:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places


def pin_shapes(inst, pin, places, macros, dbu):
    if inst not in places:
        fail(f"instance {inst} is not placed")
    master, x, y, orient = places[inst]
    if master not in macros or pin not in macros[master][1]:
        fail(f"no LEF shape for {master}/{pin}")
    (width, height), pins = macros[master]
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            fail(f"{inst}: orientation {orient} is not handled")
        shapes.append((layer, x + round(box[0] * dbu), y + round(box[1] * dbu), x + round(box[2] * dbu),
                       y + round(box[3] * dbu)))
    return shapes


class Wiring:
    """The elements of one net's routing: segments, vias and patches, each with its DEF text."""

    def __init__(self, statement, vias):
        self.segments = []
        self.vias = []
        self.patches = []
        self.order = []
        routed = re.search(r'\+\s*ROUTED\s', statement)
        if not routed:
            self.head = statement.rstrip().rstrip(";").rstrip()
            return
        self.head = statement[:routed.start()].rstrip()
        body = statement[routed.end():].rstrip().rstrip(";")
        for element in re.split(r'\bNEW\s', body):
            element = element.strip()
            if not element:
                continue
            layer, rest = element.split(None, 1)
            points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+\d+)?\s*\)', rest)
            tail = re.sub(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+\d+)?\s*\)', ' ', rest, count=len(points)).split()
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else None
                coordinates.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            if tail and tail[0] == "RECT":
                if len(coordinates) != 1:
                    fail(f"unparsed patch {element}")
                self.order.append(("patch", len(self.patches)))
                self.patches.append((layer, coordinates[0], element))
            elif len(coordinates) == 2 and not tail:
                (x1, y1), (x2, y2) = coordinates
                if x1 != x2 and y1 != y2:
                    fail(f"diagonal segment {element}")
                self.order.append(("segment", len(self.segments)))
                self.segments.append((layer, coordinates[0], coordinates[1], element))
            elif len(coordinates) == 1 and len(tail) == 1:
                if tail[0] not in vias:
                    fail(f"unknown via {tail[0]}")
                metals = [name for name in vias[tail[0]] if name.startswith("M")]
                if layer not in metals or len(metals) != 2:
                    fail(f"via {tail[0]} does not join {layer} to one other metal")
                other = metals[1] if metals[0] == layer else metals[0]
                self.order.append(("via", len(self.vias)))
                self.vias.append((layer, other, coordinates[0], element))
            else:
                fail(f"unparsed wiring element {element}")


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    if x1 == x2 == x:
        return min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) <= x <= max(x1, x2)
    return False


def cut(wiring, pins_kept, pins_lost):
    """Returns the elements to keep (and pieces of segments), and checks connectivity before and after."""
    nodes = set()
    for layer, start, end, _ in wiring.segments:
        nodes.add((layer, start))
        nodes.add((layer, end))
    for lower, upper, point, _ in wiring.vias:
        nodes.add((lower, point))
        nodes.add((upper, point))
    by_layer = defaultdict(list)
    for layer, point in nodes:
        by_layer[layer].append(point)

    edges = defaultdict(set)
    pieces = []
    for index, (layer, start, end, _) in enumerate(wiring.segments):
        if start == end:
            pieces.append((index, layer, start, end))
            continue
        inside = sorted({point for point in by_layer[layer] if on_segment(point, start, end)})
        for first, second in zip(inside, inside[1:]):
            pieces.append((index, layer, first, second))
            edges[(layer, first)].add((layer, second))
            edges[(layer, second)].add((layer, first))
    for lower, upper, point, _ in wiring.vias:
        edges[(lower, point)].add((upper, point))
        edges[(upper, point)].add((lower, point))

    def attach(pins):
        for name, shapes in pins.items():
            for layer, x1, y1, x2, y2 in shapes:
                for node in nodes:
                    if node[0] == layer and x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2:
                        edges[("pin", name)].add(node)
                        edges[node].add(("pin", name))

    def connected(pins):
        names = [("pin", name) for name in pins]
        if len(names) < 2:
            return True
        seen = {names[0]}
        stack = [names[0]]
        while stack:
            for neighbour in edges[stack.pop()]:
                if neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        return all(name in seen for name in names)

    attach(pins_kept)
    attach(pins_lost)
    if not connected({**pins_kept, **pins_lost}):
        fail("the wiring does not connect the net's pins before the cut")
    for name in pins_lost:
        for node in edges.pop(("pin", name), set()):
            edges[node].discard(("pin", name))

    removed = set()
    changed = True
    while changed:
        changed = False
        for node in list(edges):
            if node[0] == "pin" or node in removed:
                continue
            neighbours = {other for other in edges[node] if other not in removed}
            if len(neighbours) <= 1:
                removed.add(node)
                changed = True
    for node in removed:
        for other in edges.pop(node):
            if other in edges:
                edges[other].discard(node)
    if not connected(pins_kept):
        fail("the remaining pins are not connected after the cut")
    return removed, pieces


def merged(pieces):
    """Joins collinear pieces of one segment that touch into runs."""
    runs = []
    for first, second in sorted(pieces):
        if runs and runs[-1][1] == first:
            runs[-1] = (runs[-1][0], second)
        else:
            runs.append((first, second))
    return runs


def rewrite(wiring, removed, pieces):
    """The kept elements in their order, with shortened segments in place of the cut ones."""
    counts = defaultdict(int)
    kept_pieces = []
    cut_pieces = []
    by_segment = defaultdict(list)
    for index, layer, first, second in pieces:
        by_segment[index].append((first, second))
    segment_lines = {}
    for index, (layer, start, end, text) in enumerate(wiring.segments):
        kept = []
        for first, second in by_segment[index]:
            if (layer, first) in removed or (layer, second) in removed:
                cut_pieces.append((layer, first, second))
            else:
                kept.append((first, second))
                kept_pieces.append((layer, first, second))
        if kept and len(kept) == len(by_segment[index]):
            segment_lines[index] = [text]
            continue
        counts[layer] += 1
        segment_lines[index] = []
        for first, second in merged(kept):
            if first[0] == second[0]:
                segment_lines[index].append(f"{layer} ( {first[0]} {first[1]} ) ( * {second[1]} )")
            else:
                segment_lines[index].append(f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} * )")
    kept_points = set()
    via_kept = {}
    for index, (lower, upper, point, text) in enumerate(wiring.vias):
        via_kept[index] = (lower, point) not in removed and (upper, point) not in removed
        if via_kept[index]:
            kept_points.add((lower, point))
            kept_points.add((upper, point))
        else:
            counts[text.split()[-1]] += 1
    patch_kept = {}
    for index, (layer, point, text) in enumerate(wiring.patches):
        if (layer, point) in kept_points or any(on_segment(point, a, b) for l, a, b in kept_pieces if l == layer):
            patch_kept[index] = True
        elif (layer, point) in removed or any(on_segment(point, a, b) for l, a, b in cut_pieces if l == layer):
            patch_kept[index] = False
            counts[layer + " patch"] += 1
        else:
            fail(f"patch {text} sits on no wire of the net")
    lines = []
    for kind, index in wiring.order:
        if kind == "segment":
            lines += segment_lines[index]
        elif kind == "via" and via_kept[index]:
            lines.append(wiring.vias[index][3])
        elif kind == "patch" and patch_kept[index]:
            lines.append(wiring.patches[index][2])
    return lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    vias, macros = read_lef(args.lef)
    vias.update(def_vias(text))
    places = placements(text)

    lost = defaultdict(list)
    for line in open(args.changes):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("cut", "branch", "new") or len(words) != 4:
            fail(f"unparsed change: {line.strip()}")
        if words[0] == "cut":
            lost[words[1]].append((words[2], words[3]))
    if not lost:
        fail(f"{args.changes} names no cut")

    section = re.search(r'^NETS\s+(\d+)\s*;\n(.*?)^END NETS', text, re.S | re.M)
    if not section:
        fail("no NETS section")
    statements = re.findall(r'^\s*-\s.*?;\s*$\n?', section.group(2), re.S | re.M)
    if len(statements) != int(section.group(1)):
        fail(f"{len(statements)} net statements read, the section gives {section.group(1)}")
    found = set()
    output = []
    for statement in statements:
        name = re.match(r'\s*-\s+(\S+)', statement).group(1)
        if name not in lost:
            output.append(statement)
            continue
        found.add(name)
        wiring = Wiring(statement, vias)
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', wiring.head)
        pins_kept = {f"{inst}/{pin}": pin_shapes(inst, pin, places, macros, dbu) for inst, pin in connections
                     if inst != "PIN"}
        pins_lost = {f"{inst}/{pin}": pin_shapes(inst, pin, places, macros, dbu) for inst, pin in lost[name]}
        for pin in pins_lost:
            if pin in pins_kept:
                fail(f"{name} still connects {pin}")
        removed, pieces = cut(wiring, pins_kept, pins_lost)
        lines, counts = rewrite(wiring, removed, pieces)
        indent = re.match(r'\s*', statement).group(0)
        new = wiring.head
        for index, line in enumerate(lines):
            new += ("\n%s  + ROUTED " if index == 0 else "\n%s  NEW ") % indent + line
        output.append(new + " ;\n")
        summary = " ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "nothing"
        print(f"stub cut {name}: {len(lost[name])} pins lost, {len(pins_kept)} kept; removed or shortened: {summary}")
    missing = sorted(set(lost) - found)
    if missing:
        fail("no such net: " + " ".join(missing))
    with open(args.out, "w") as out:
        out.write(text[:section.start(2)] + "".join(output) + text[section.end(2):])
    print(f"STUB CUT PASS: {len(found)} nets")


if __name__ == "__main__":
    main()
