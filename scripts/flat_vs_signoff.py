#!/usr/bin/env python3
"""Sets flat timing's worst slack at each group of die ports beside the top's sign-off, mode by mode at SS and FF.

Reads the PORT GROUP lines of the flat timing reports (build/pcx_top/flat/MODE_CORNER.rpt, from
scripts/flat_timing.tcl) and the slack lines of sign-off's timing tables of the top (SIGNOFF/timing/MODE/CORNER/
sta.tsv): an input group's slack is the least over paths that start at its ports, an output group's the least over
paths that end there. Prints every figure and marks each difference over 1 ps, which the record explains. A missing
report, table or group fails.

Port delays count from a reference register chosen at the mean clock arrival, which flat timing takes over the
registers of both levels and the top's sign-off over the top's own. Both sessions' reference arrivals (midway between
early and late) are printed, and for input groups the difference less that shift ("rest"): + shift for setup,
- shift for hold.
"""
import argparse
import os
import re
import sys

CORNERS = {'slow': 'SS', 'fast': 'FF'}


RING_GROUPS = {'ring_in', 'ring_rst_n', 'ring_out'}
INPUTS = {'hull_valid', 'hull_data', 'hull_tag', 'tess_credit', 'rst_n', 'ring_in', 'ring_rst_n'}


def flat_references(path):
    references = {}
    with open(path) as report:
        for line in report:
            match = re.match(r'REFERENCE (\S+) (\S+) (\S+)$', line.strip())
            if match:
                references[match.group(1)] = (match.group(2), float(match.group(3)))
    return references


def signoff_references(path):
    references = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference' and len(fields) == 4:
                references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
    return references


def flat_groups(path):
    groups = {}
    if not os.path.exists(path):
        sys.exit(f'{path}: no flat timing report')
    with open(path) as report:
        for line in report:
            match = re.match(r'PORT GROUP (\S+) setup (\S+) hold (\S+)$', line.strip())
            if match:
                groups[match.group(1)] = tuple(None if value == 'none' else float(value) for value in match.groups()[1:])
    if not groups:
        sys.exit(f'{path}: no PORT GROUP lines')
    return groups


def signoff_groups(path, names):
    slacks = {}
    if not os.path.exists(path):
        sys.exit(f'{path}: no sign-off timing table')
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                sys.exit(f'{path}: unparsed slack line: {line.strip()}')
            check, value, end, start = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            side = 'hold' if check.endswith('hold') else 'setup'
            port = end if check.startswith('output') else start
            group = port.split('[')[0]
            if group not in names:
                continue
            key = (group, side)
            slacks[key] = min(slacks.get(key, float('inf')), value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--flat', required=True, help='folder of the flat timing reports')
    parser.add_argument('--signoff', required=True, help="the top's sign-off run folder")
    parser.add_argument('--modes', default='func ring shift')
    args = parser.parse_args()
    print('Mode   Corner  Group        Check  Flat ps   Sign-off ps  Difference')
    for mode in args.modes.split():
        for corner, tag in CORNERS.items():
            flat_path = os.path.join(args.flat, f'{mode}_{corner}.rpt')
            table_path = os.path.join(args.signoff, 'timing', mode, tag, 'sta.tsv')
            flat = flat_groups(flat_path)
            signoff = signoff_groups(table_path, set(flat))
            shifts = {}
            for clock, (pin, value) in flat_references(flat_path).items():
                reference = signoff_references(table_path).get(clock)
                if reference is None:
                    continue
                shifts[clock] = value - reference[1]
                print(f'{mode:6s} {tag:6s}  reference {clock}: flat {pin} {value:.2f} ps, sign-off {reference[0]} '
                      f'{reference[1]:.2f} ps, shift {shifts[clock]:+.2f} ps')
            for group, (setup, hold) in flat.items():
                for side, value in (('setup', setup), ('hold', hold)):
                    reference = signoff.get((group, side))
                    if value is None and reference is None:
                        continue
                    if value is None or reference is None:
                        text = f'{value:9.2f}' if value is not None else '     none'
                        other = f'{reference:12.2f}' if reference is not None else '        none'
                        print(f'{mode:6s} {tag:6s}  {group:12s} {side:5s} {text} {other}  one side only')
                        continue
                    difference = value - reference
                    mark = '  over 1 ps' if abs(difference) > 1.0 else ''
                    clock = 'ring_clk' if group in RING_GROUPS else 'clk'
                    rest = ''
                    if group in INPUTS and clock in shifts:
                        rest = f'  rest {difference + (shifts[clock] if side == "setup" else -shifts[clock]):+.2f}'
                    print(f'{mode:6s} {tag:6s}  {group:12s} {side:5s} {value:9.2f} {reference:12.2f} {difference:+10.2f}'
                          f'{mark}{rest}')


if __name__ == '__main__':
    main()
