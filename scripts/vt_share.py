#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    flavours = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            if match.group(1).startswith(PHYSICAL):
                physical += 1
                continue
            flavours[match.group(2)] += 1
    return flavours, physical


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in gate-level netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        try:
            flavours, physical = count(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            return 2
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {path}: no kit cell found, so the share cannot be judged")
            return 2
        share = 100.0 * flavours["SL"] / cells
        verdict = "PASS" if share <= args.max_percent else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {cells} cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}), "
              f"SLVT {share:.1f}% (at most {args.max_percent:g}%), {physical} tap, fill and decap cells not counted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
