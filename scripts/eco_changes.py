#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the DEF before it and the DEF after it."""

import argparse
import collections
import sys

from cell_kinds import KINDS, kind_of

FILL_PREFIX = "FILLER_"


def read_def(path):
    """Components as name -> (master, place) and nets as name -> sorted routing statements."""
    cells = {}
    nets = {}
    supply = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and not statement:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        place = tuple(statement[at + 2:at + 4] + statement[at + 5:at + 6])
                cells[name] = (master, place)
            elif section == "NETS":
                nets[statement[1]] = routing(statement)
            else:
                supply.append(" ".join(statement))
            statement = []
    if statement:
        sys.exit(f"ECO CHANGES FAIL: {path} ends inside a statement")
    return cells, nets, supply


def routing(statement):
    """The wire of a net as a sorted list of its segments and vias, so that their order does not count."""
    words = statement[2:-1]
    for keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        if keyword in words:
            start = words.index(keyword)
            break
    else:
        return []
    segments = []
    current = []
    for word in words[start:]:
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "+"):
            if current:
                segments.append(" ".join(current))
            current = [] if word in ("NEW", "+") else [word]
            continue
        current.append(word)
    if current:
        segments.append(" ".join(current))
    return sorted(segment for segment in segments if segment not in ("USE SIGNAL", "USE CLOCK"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the routed start")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--list", required=True, help="file that gets the names of the rerouted nets")
    args = parser.parse_args()

    before_cells, before_nets, before_supply = read_def(args.before)
    after_cells, after_nets, after_supply = read_def(args.after)
    if not before_cells or not after_cells:
        print("ECO CHANGES FAIL: a DEF has no components", file=sys.stderr)
        return 1

    def fill(name):
        return name.startswith(FILL_PREFIX)

    added = [name for name in after_cells if name not in before_cells and not fill(name)]
    removed = [name for name in before_cells if name not in after_cells and not fill(name)]
    resized = []
    moved = []
    for name, (master, place) in after_cells.items():
        if name not in before_cells or fill(name):
            continue
        old_master, old_place = before_cells[name]
        if master != old_master:
            resized.append(name)
        elif place != old_place:
            moved.append(name)
    resized_moved = [name for name in resized if after_cells[name][1] != before_cells[name][1]]
    fill_added = sum(1 for name in after_cells if fill(name) and name not in before_cells)
    fill_removed = sum(1 for name in before_cells if fill(name) and name not in after_cells)
    fill_changed = sum(1 for name in after_cells if fill(name) and name in before_cells
                       and after_cells[name] != before_cells[name])

    rerouted = sorted(name for name, wire in after_nets.items() if before_nets.get(name) != wire)
    new_nets = sum(1 for name in after_nets if name not in before_nets)
    gone_nets = sorted(name for name in before_nets if name not in after_nets)
    with open(args.list, "w") as listing:
        for name in rerouted:
            listing.write(name + "\n")

    print(f"ECO changes from {args.before} to {args.after}")
    print()
    print(f"{'cells':44s} {'count':>7s}")
    print(f"{'added':44s} {len(added):7d}")
    print(f"{'removed':44s} {len(removed):7d}")
    print(f"{'resized':44s} {len(resized):7d}")
    print(f"{'resized and moved':44s} {len(resized_moved):7d}")
    print(f"{'moved, same master':44s} {len(moved):7d}")
    print(f"{'fill added, removed, changed':44s} {fill_added:7d} {fill_removed:7d} {fill_changed:7d}")
    print()
    labels = dict(KINDS)
    by_kind = collections.Counter(kind_of(name, after_cells[name][0], []) or "other" for name in added)
    print(f"{'cells added by kind':44s} {'count':>7s}")
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{labels.get(kind, kind):44s} {count:7d}")
    by_master = collections.Counter(after_cells[name][0] for name in added)
    print()
    print(f"{'cells added by master':44s} {'count':>7s}")
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        print(f"{master:44s} {count:7d}")
    if resized:
        print()
        print("resized cells")
        for name in sorted(resized):
            print(f"  {name} {before_cells[name][0]} -> {after_cells[name][0]}")
    if removed:
        print()
        print("removed cells")
        for name in sorted(removed):
            print(f"  {name} {before_cells[name][0]}")
    if moved:
        print()
        print("moved cells")
        for name in sorted(moved):
            print(f"  {name} {' '.join(before_cells[name][1])} -> {' '.join(after_cells[name][1])}")
    print()
    print(f"{'nets':44s} {'count':>7s}")
    print(f"{'rerouted':44s} {len(rerouted):7d}")
    print(f"{'of them new':44s} {new_nets:7d}")
    print(f"{'removed':44s} {len(gone_nets):7d}")
    print()
    print(f"The rerouted nets are listed in {args.list}.")
    print(f"The supply wiring is {'unchanged' if before_supply == after_supply else 'changed'}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
