#!/usr/bin/env python3
"""Sets the flow's worst setup and hold of a routed level beside sign-off's, mode by mode at SS and FF.

Reads the TSV that the make target build/LEVEL/final_timing.tsv writes (level, mode, corner, setup ps, hold ps) and
the report.json of a sign-off run of the same layout, whose figures setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns it takes. Prints a row for each mode and corner and ends with AGREEMENT PASS when every
difference is within the limit (2 ps by default), else AGREEMENT FAIL and exit 1. A missing figure or an unparsed
line fails.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('flow', help='final_timing.tsv of the level')
    parser.add_argument('report', help='report.json of a sign-off run of the same layout')
    parser.add_argument('--limit', type=float, default=2.0, help='largest difference in ps (2)')
    args = parser.parse_args()

    with open(args.report) as report:
        figures = json.load(report).get('figures')
    if not figures:
        sys.exit(f'{args.report}: no figures')
    rows = []
    with open(args.flow) as flow:
        for number, line in enumerate(flow, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f'{args.flow}:{number}: unparsed line: {line.strip()}')
            rows.append(fields)
    if not rows:
        sys.exit(f'{args.flow}: no rows')

    failed = []
    print('Level      Mode   Corner  Check  Flow ps  Sign-off ps  Difference')
    for level, mode, corner, setup, hold in rows:
        for check, value in (('setup', setup), ('hold', hold)):
            key = f'{check}_slack_{mode}_{corner}_ns'
            if key not in figures:
                sys.exit(f'{args.report}: no figure {key}')
            flow_ps = float(value)
            signoff_ps = figures[key] * 1000.0
            difference = flow_ps - signoff_ps
            mark = '' if abs(difference) <= args.limit else '  over'
            if mark:
                failed.append(f'{mode} {corner} {check}')
            print(f'{level:10s} {mode:6s} {corner:6s}  {check:5s} {flow_ps:8.2f} {signoff_ps:12.2f} {difference:+10.2f}{mark}')
    if failed:
        print(f'AGREEMENT FAIL: over {args.limit:g} ps at {", ".join(failed)}')
        sys.exit(1)
    print(f'AGREEMENT PASS: every difference within {args.limit:g} ps')


if __name__ == '__main__':
    main()
