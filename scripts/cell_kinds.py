#!/usr/bin/env python3
"""Placed cells of a layout by kind, from its DEF and the LEFs of its cells."""

import argparse
import gzip
import re
import sys

KINDS = [
    ("fill", "fill cells"),
    ("tap", "taps and end caps"),
    ("macro", "macros and blocks"),
    ("register", "registers (scan flip-flops)"),
    ("gate", "clock gates"),
    ("logic", "other logic from synthesis"),
    ("tie", "tie cells"),
    ("spare", "spare cells (gates, flops, ties)"),
    ("clock", "clock trunk and tree buffers"),
    ("port", "port buffers (die ports and slice pins)"),
    ("repeater", "planned spine repeaters"),
    ("setup", "setup repair (buffers, rebuilt logic)"),
    ("slew", "slew, load and length repair"),
    ("hold", "hold repair"),
]

# instance names that the layout steps give, before any rule on the cell
NAMED = [
    (r"spare_\d+_", "spare"),
    (r"FILLER_", "fill"),
    (r"(TAP_|PHY_EDGE_|MARGIN_TAP_|ENTRY_TAP_)", "tap"),
    (r"(clkbuf_|clkload|clock_entry_|clock_trunk_|clock_spine_|clock_tap_)", "clock"),
    (r"(port_buffer_|engine_buffer_|slice_output_buffer_)", "port"),
    (r"spine_repeater_", "repeater"),
    (r"(rebuffer|remap|split|wire|gate_clone|clone)\d", "setup"),
    (r"(load_slew|max_length)\d", "slew"),
    (r"hold\d", "hold"),
    (r"hold_mend\d", "hold"),
]

# names that synthesis gives: numbered cells, registers named after the rtl, and cells within its hierarchy;
# repair copies a tie cell under its name with a number
SYNTHESIS = re.compile(r"(_\d+_(_\d+)?|u_\S*|[a-z]\S*\$\S*)$")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), words)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return {name: (width * height, line) for name, (width, height, line) in sizes.items()}


def kind_of(name, master, blocks):
    for pattern, kind in NAMED:
        if re.match(pattern, name):
            return kind
    if master in blocks:
        return "macro"
    if not SYNTHESIS.match(name):
        return None
    if master.startswith("SDF"):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell or block LEF, repeated")
    parser.add_argument("--block", action="append", default=[], help="master placed as a macro, repeated")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = {kind: 0 for kind, _ in KINDS}
    areas = {kind: 0.0 for kind, _ in KINDS}
    problems = []
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components or not line.lstrip().startswith("- "):
                continue
            words = line.split()
            name, master = words[1], words[2]
            kind = kind_of(name, master, args.block)
            if kind is None:
                problems.append(f"no kind for {name} ({master})")
                continue
            if master not in sizes:
                problems.append(f"no size for {master} ({name})")
                continue
            counts[kind] += 1
            areas[kind] += sizes[master][0]

    if problems:
        for problem in problems[:20]:
            print(problem, file=sys.stderr)
        print(f"CELL KINDS FAIL: {len(problems)} cells not counted", file=sys.stderr)
        return 1
    if sum(counts.values()) == 0:
        print("CELL KINDS FAIL: no components", file=sys.stderr)
        return 1

    placed = sum(counts[kind] for kind, _ in KINDS if kind not in ("fill", "tap", "macro"))
    print(f"{'kind':40s} {'cells':>8s} {'area um2':>11s}")
    for kind, label in KINDS:
        print(f"{label:40s} {counts[kind]:8d} {areas[kind]:11.1f}")
    print(f"{'placed cells without fill, taps, macros':40s} {placed:8d}")
    synthesis = sum(counts[kind] for kind in ("register", "gate", "logic", "tie"))
    repair = sum(counts[kind] for kind in ("setup", "slew", "hold"))
    print(f"{'repair against logic from synthesis':40s} {100.0 * repair / synthesis:7.1f}%")
    if counts["repeater"]:
        planned = repair + counts["repeater"]
        print(f"{'repair and planned repeaters against it':40s} {100.0 * planned / synthesis:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
