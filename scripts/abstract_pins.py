#!/usr/bin/env python3
"""Moves the obstruction pieces that overlap a pin on its own layer into that pin's port, in place.

Near the edge the abstract keeps the slice's wires as drawn, so the wire that leaves a pin stands beside it as an
obstruction with no net. A parent's wire that ends on the pin then meets that piece's end as another net's, although
it is the pin's own metal. Such a piece touches no other shape of the layer, so it joins the pin.
"""
import re
import sys


def fail(message):
    sys.exit(f"ABSTRACT PINS FAIL: {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_track(box, pin):
    """The piece runs in the pin's own track: within the pin's extent across the pin's long side."""
    if pin[2] - pin[0] >= pin[3] - pin[1]:
        return pin[1] <= box[1] and box[3] <= pin[3]
    return pin[0] <= box[0] and box[2] <= pin[2]


def main():
    if len(sys.argv) != 2:
        fail("usage: abstract_pins.py LEF")
    path = sys.argv[1]
    lines = open(path).read().split("\n")

    # pin rectangles by layer, and where each port's layer block ends
    pins = []
    current = None
    layer = None
    for index, line in enumerate(lines):
        start = re.match(r"\s*PIN (\S+)\s*$", line)
        if start:
            current = start.group(1)
            continue
        if current and re.match(r"\s*END %s\s*$" % re.escape(current), line):
            current = None
            continue
        if current:
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                pins.append((current, layer, tuple(float(value) for value in rect.groups()), index))
    if not pins:
        fail(f"{path} has no pin rectangle")

    try:
        obs_start = next(i for i, line in enumerate(lines) if re.match(r"\s*OBS\s*$", line))
    except StopIteration:
        fail(f"{path} has no OBS section")

    moved = {}
    keep = []
    layer = None
    for index in range(obs_start + 1, len(lines)):
        line = lines[index]
        if re.match(r"\s*END\s*$", line):
            keep.extend(lines[index:])
            break
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
            keep.append(line)
            continue
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            box = tuple(float(value) for value in rect.groups())
            owners = {name for name, pin_layer, pin_box, _ in pins
                      if pin_layer == layer and overlaps(box, pin_box) and on_track(box, pin_box)}
            if len(owners) > 1:
                fail(f"an obstruction on {layer} at {box} overlaps pins {sorted(owners)}")
            if owners:
                moved.setdefault((owners.pop(), layer), []).append(line.strip())
                continue
        keep.append(line)
    else:
        fail(f"{path}: the OBS section does not end")

    # each moved piece goes after the last rectangle of its pin on that layer
    last_rect = {}
    for name, pin_layer, _, index in pins:
        last_rect[(name, pin_layer)] = index
    inserts = {}
    for key, rects in moved.items():
        inserts[last_rect[key]] = rects
    out = []
    for index, line in enumerate(lines[:obs_start + 1]):
        out.append(line)
        indent = re.match(r"(\s*)", line).group(1)
        for rect in inserts.get(index, []):
            out.append(indent + rect)
    out.extend(keep)
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"ABSTRACT PINS PASS: {sum(len(rects) for rects in moved.values())} obstruction pieces joined "
          f"{len(moved)} pins in {path}")


if __name__ == "__main__":
    main()
