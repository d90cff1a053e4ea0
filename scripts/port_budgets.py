#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = [
    ("hull in", "input", ["hull_valid", "hull_data[*]", "hull_tag[*]"]),
    ("hull out", "output", ["hull_ready"]),
    ("tessellator out", "output", ["tess_valid", "tess_data[*]"]),
    ("tessellator in", "input", ["tess_credit"]),
    ("spine head", "output", ["head_valid", "head_tag[*]", "head_cull", "head_work[*]"]),
    ("spine pop", "input", ["pop_valid", "pop_cull", "pop_dest[*]"]),
    ("crossbar out", "output", ["xbar_out_valid", "xbar_out_dest[*]", "xbar_out_data[*]"]),
    ("crossbar in", "input", ["xbar_in_valid", "xbar_in_data[*]"]),
    ("egress", "output", ["egress_free", "egress_taken"]),
    ("ring in", "input", ["ring_in[*]"]),
    ("ring out", "output", ["ring_out[*]"]),
    ("scan core in", "input", [f"scan_in[{chain}]" for chain in range(8)]),
    ("scan core out", "output", [f"scan_out[{chain}]" for chain in range(8)]),
    ("scan ring in", "input", ["scan_in[8]"]),
    ("scan ring out", "output", ["scan_out[8]"]),
    ("core reset", "input", ["rst_n"]),
    ("ring reset", "input", ["ring_rst_n"]),
    ("slice_id", "input", ["slice_id[*]"]),
]

# clocks, and the static inputs that case analysis sets in every mode
UNBUDGETED = {"clk", "ring_clk", "scan_en", "test_mode"}

INSTANCES = 8
SIDES = {"max": "setup", "min": "hold"}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

TIMED = re.compile(r"^(\S+)\s+(input|output)\s+(max|min)\s+(\d+)\s+(u_slice\d/\S+)\s+"
                   r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
TIED = re.compile(r"^(\S+)\s+(input|output)\s+(max|min)\s+(\d+)\s+tied at the top$")
TABLE_TITLE = "port budgets, worst pin of each"
TABLE_HEADER = re.compile(r"^budget\s+dir\s+side\s+pins\s+worst pin\s+share\s+limit\s+margin$")
UNBUDGETED_LINE = re.compile(r"^slice ports without a budget: (.*)$")
VERDICT = re.compile(r"^FLAT (PASS|FAIL) (\S+) (\S+?):?(?: (.*))?$")
# failures of a flat session that leave every pin judged
JUDGED = re.compile(r"^(setup|hold) -?\d+\.\d ps$|^\d+ pins over their budget$")


class ReportError(Exception):
    pass


def group_of(pattern):
    for name, direction, patterns in GROUPS:
        if pattern in patterns:
            return name, direction
    return None, None


def read_report(path, mode, corner):
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        raise ReportError(f"{path}: {error}")

    unbudgeted = [UNBUDGETED_LINE.match(line) for line in lines]
    unbudgeted = [match.group(1).split() for match in unbudgeted if match]
    if len(unbudgeted) != 1:
        raise ReportError(f"{path}: {len(unbudgeted)} lines of slice ports without a budget, not one")
    stray = sorted(set(unbudgeted[0]) - UNBUDGETED)
    if stray:
        raise ReportError(f"{path}: slice ports in no group and without a budget: {' '.join(stray)}")

    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1 or verdicts[0].group(2, 3) != (mode, corner):
        raise ReportError(f"{path}: no single verdict for {mode} {corner}")
    if verdicts[0].group(1) == "FAIL":
        unjudged = [reason for reason in (verdicts[0].group(4) or "").split("; ") if not JUDGED.match(reason)]
        if unjudged:
            raise ReportError(f"{path}: the session left pins unjudged: {'; '.join(unjudged)}")

    try:
        start = lines.index(next(line for line in lines if line.startswith(TABLE_TITLE)))
    except StopIteration:
        raise ReportError(f"{path}: no table of port budgets")
    if start + 1 >= len(lines) or not TABLE_HEADER.match(lines[start + 1]):
        raise ReportError(f"{path}:{start + 2}: not the header of the port budget table")

    rows = []
    number = start + 2
    while number < len(lines) and lines[number].strip() and not VERDICT.match(lines[number]):
        line = lines[number].strip()
        timed = TIMED.match(line)
        tied = TIED.match(line)
        if timed:
            pattern, direction, side, pins, pin, share, limit, margin = timed.groups()
            margin = float(margin)
        elif tied:
            pattern, direction, side, pins = tied.groups()
            pin, share, limit, margin = "tied at the top", None, None, None
        else:
            raise ReportError(f"{path}:{number + 1}: unparsed line: {line}")
        group, expected = group_of(pattern)
        if group is None:
            raise ReportError(f"{path}:{number + 1}: port {pattern} falls into no group")
        if direction != expected:
            raise ReportError(f"{path}:{number + 1}: {pattern} is an {direction}, group {group} holds {expected}s")
        if int(pins) % INSTANCES:
            raise ReportError(f"{path}:{number + 1}: {pattern} has {pins} pins, not the same number in each of "
                              f"{INSTANCES} instances")
        rows.append((group, SIDES[side], pattern, pin, margin))
        number += 1
    if not rows:
        raise ReportError(f"{path}: the port budget table is empty")
    return rows, verdicts[0].group(1)


def worst(rows):
    timed = [row for row in rows if row[4] is not None]
    if not timed:
        return None
    return min(timed, key=lambda row: row[4])


def figure(entry):
    if entry is None:
        return "tied"
    return f"{entry[4]:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="worst margin of each slice port group against its budget, "
                                                 "over the eight instances, from the flat timing reports")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports, MODE_CORNER.rpt")
    parser.add_argument("--modes", default="func ring shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    if os.path.exists(args.out):
        os.remove(args.out)

    results = {}
    verdicts = {}
    try:
        for mode in modes:
            for corner in corners:
                path = os.path.join(args.flat, f"{mode}_{corner}.rpt")
                rows, verdicts[mode, corner] = read_report(path, mode, corner)
                for group, side, pattern, pin, margin in rows:
                    results.setdefault((mode, group, side, corner), []).append((group, side, pattern, pin, margin))
                found = {(row[0], row[1]) for row in rows}
                missing = [f"{name} {side}" for name, _, _ in GROUPS for side in SIDES.values()
                           if (name, side) not in found]
                if missing:
                    raise ReportError(f"{path}: no budget for {', '.join(missing)}")
    except ReportError as error:
        print(f"PORT BUDGETS FAIL: {error}")
        return 2

    columns = [(side, corner) for side in ("setup", "hold") for corner in corners]
    heads = [f"{side} {CORNER_NAMES.get(corner, corner)}" for side, corner in columns]
    lines = [f"slice port budgets in flat timing: worst margin of each group over the {INSTANCES} instances, ps",
             f"reports: {os.path.join(args.flat, 'MODE_CORNER.rpt')}, modes {' '.join(modes)}, "
             f"corners {' '.join(corners)}",
             "a margin below zero is a miss; tied: every pin is tied at the top and none is timed",
             ""]
    lines.append(f"{'mode':<6} {'group':<16} {'dir':<4} " + " ".join(f"{head:>9}" for head in heads))
    misses = []
    for mode in modes:
        for name, direction, _ in GROUPS:
            cells = []
            for side, corner in columns:
                entry = worst(results[mode, name, side, corner])
                cells.append(f"{figure(entry):>9}")
                if entry is not None and entry[4] < 0:
                    misses.append(f"{mode} {corner} {side} {name}: {entry[3]} over by {-entry[4]:.1f} ps")
            lines.append(f"{mode:<6} {name:<16} {direction[:-3]:<4} " + " ".join(cells))
        lines.append("")

    lines.append("worst pin of each figure")
    for mode in modes:
        for name, _, _ in GROUPS:
            for side, corner in columns:
                entry = worst(results[mode, name, side, corner])
                pin = "tied at the top" if entry is None else f"{entry[3]} ({entry[2]})"
                lines.append(f"{mode:<6} {name:<16} {side:<5} {CORNER_NAMES.get(corner, corner):<3} {pin}")
    lines.append("")

    failed_sessions = [f"{mode} {corner}" for (mode, corner), verdict in verdicts.items() if verdict == "FAIL"]
    if failed_sessions:
        lines.append(f"flat sessions that failed: {', '.join(failed_sessions)}")
    if misses:
        lines.append(f"{len(misses)} group figures over their budget:")
        lines.extend(f"  {miss}" for miss in misses)
        lines.append(f"PORT BUDGETS FAIL: {len(misses)} misses")
    else:
        lines.append(f"PORT BUDGETS PASS: {len(GROUPS)} groups in {len(modes)} modes at {len(corners)} corners, "
                     "every group within its budget")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
