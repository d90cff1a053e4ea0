#!/usr/bin/env python3
"""Compares the routing of two DEFs of one design layer by layer, and names the masks that differ.

Every wire segment, via and patch of the NETS and SPECIALNETS sections is read as a shape on its layer, with the
net it belongs to. A layer differs when the sets of shapes differ. With --held, the named layers must not differ.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"ECO MASKS FAIL: {message}")


def via_layers(text):
    layers = {}
    for match in re.finditer(r'^\s*VIA\s+(\S+).*?^\s*END\s+\1', text, re.S | re.M):
        layers[match.group(1)] = sorted(set(re.findall(r'\bLAYER\s+(\S+)', match.group(0))))
    return layers


def read_def(path, tech_vias):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    vias = dict(tech_vias)
    section = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            name = re.match(r'\s*-\s*(\S+)', statement)
            if name:
                layers = re.findall(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', statement)
                rects = re.findall(r'\+\s*RECT\s+(\S+)', statement)
                vias[name.group(1)] = sorted(set([layer for group in layers for layer in group] + rects))
    shapes = {}
    for kind in ("SPECIALNETS", "NETS"):
        block = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (kind, kind), text, re.S | re.M)
        if not block:
            fail(f"{path} has no {kind} section")
        for statement in block.group(1).split(";"):
            name = re.match(r'\s*-\s*(\S+)', statement)
            if not name:
                if statement.strip():
                    fail(f"{path}: unparsed {kind} statement {statement.strip()[:60]}")
                continue
            net = name.group(1)
            for part in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+', statement)[1:]:
                part = re.split(r'\+\s*(?:USE|WEIGHT|SOURCE|NONDEFAULTRULE|SHAPE\s+\w+\s*$)', part)[0]
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                body = " ".join(tokens[1:])
                shapes.setdefault(layer, set()).add((net, body))
                for word in re.findall(r'\)\s*(\w+)\s*$|\)\s*(\w+)\s+\(', body):
                    via = word[0] or word[1]
                    if via in vias:
                        for via_layer in vias[via]:
                            shapes.setdefault(via_layer, set()).add((net, body))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    args = parser.parse_args()

    tech_vias = via_layers(open(args.tech_lef).read())
    start = read_def(args.start, tech_vias)
    changed = read_def(args.changed, tech_vias)
    failed = False
    print("layer  start shapes  changed shapes  only in start  only in change")
    for layer in sorted(set(start) | set(changed)):
        before = start.get(layer, set())
        after = changed.get(layer, set())
        removed = len(before - after)
        added = len(after - before)
        mark = "changed" if removed or added else "same"
        print(f"{layer:6} {len(before):12} {len(after):15} {removed:14} {added:15}  {mark}")
        if mark == "changed" and layer in args.held:
            failed = True
            nets = sorted({net for net, _ in (before ^ after)})
            print(f"  held layer {layer} changed on {len(nets)} nets: {' '.join(nets[:10])}")
    masks = [layer for layer in sorted(set(start) | set(changed)) if start.get(layer, set()) != changed.get(layer, set())]
    print("masks changed: " + (" ".join(masks) if masks else "none"))
    missing = [layer for layer in args.held if layer not in start and layer not in changed]
    if missing:
        print("held layers with no shape in either layout: " + " ".join(missing))
    if failed:
        print("ECO MASKS FAIL: a held layer changed")
        sys.exit(1)
    print("ECO MASKS PASS")


if __name__ == "__main__":
    main()
