#!/usr/bin/env python3
"""Checks the top's timing views against sign-off at the engine ports.

parent: from the routed session of scripts/view_check.tcl, writes a parent netlist that holds the top as a cell and
  constraints that put every engine port where sign-off put it: the functional constraints' clocks, uncertainty,
  drivers, loads and derates, the session's clk driver, and the port delays that the session moved onto sign-off's
  reference register.
compare: sets the parent's worst slack of every engine port, read through the view, beside a reference and fails where
  the view is more than the limit (1 ps) optimistic, that is where the parent's slack exceeds the reference's. With
  the constraints' clk driver the reference is sign-off (its timing table of the functional mode at that corner), and
  the routed session under the parent's delays is set beside sign-off too. With another clk driver the reference is
  that routed session. Each port group's worst optimism and worst pessimism are printed with their ports.
Every engine port must have a figure in each file; a missing one or an unparsed line fails.
"""
import argparse
import math
import re
import sys

GROUPS = ('hull_valid', 'hull_data', 'hull_tag', 'tess_credit', 'hull_ready', 'tess_valid', 'tess_data')
INPUT_GROUPS = GROUPS[:4]
CHECKS = ('setup', 'hold')


def group_of(port):
    return port.split('[')[0]


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_routed(path):
    routed = {'driver': None, 'references': {}, 'inputs': {}, 'outputs': {}, 'slack': {}, 'moved': {}, 'sdc': []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] == 'driver' and len(fields) == 3 and fields[1] == 'clk' and fields[2]:
                    routed['driver'] = fields[2]
                elif fields[0] == 'reference' and len(fields) == 5:
                    routed['references'][fields[1]] = (fields[2], finite(fields[3]), finite(fields[4]))
                elif fields[0] == 'input' and len(fields) == 6:
                    routed['inputs'][fields[1]] = [finite(value) for value in fields[2:]]
                elif fields[0] == 'output' and len(fields) == 4:
                    routed['outputs'][fields[1]] = [finite(value) for value in fields[2:]]
                elif fields[0] in ('slack', 'moved') and len(fields) == 4 and fields[2] in CHECKS:
                    routed[fields[0]][(fields[1], fields[2])] = finite(fields[3])
                elif fields[0] == 'sdc' and len(fields) == 2 and re.match(r'set_(input|output)_delay\s', fields[1]):
                    routed['sdc'].append(fields[1])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
    if routed['driver'] is None:
        sys.exit(f'{path}: no clk driver')
    for role in ('own', 'signoff'):
        if role not in routed['references']:
            sys.exit(f'{path}: no {role} reference')
    if not routed['inputs'] or not routed['outputs']:
        sys.exit(f'{path}: no engine ports')
    ports = set(routed['inputs']) | set(routed['outputs'])
    expected = {(port, check) for port in ports for check in CHECKS}
    for record in ('slack', 'moved'):
        if set(routed[record]) != expected:
            sys.exit(f'{path}: the {record} lines do not cover exactly the engine ports, each for setup and hold')
    # four input delays and two output delays a port
    if len(routed['sdc']) != 4 * len(routed['inputs']) + 2 * len(routed['outputs']):
        sys.exit(f'{path}: {len(routed["sdc"])} port delay lines for {len(ports)} engine ports')
    return routed


def sdc_lines(path):
    """The functional constraints' clock, uncertainty, driver, load and derate lines, as written."""
    kept = []
    with open(path) as sdc:
        for line in sdc:
            text = line.strip()
            if re.match(r'create_clock\s.*-name\s+clk\s', text) or re.match(
                    r'(set_clock_uncertainty|set_driving_cell|set_load)\s', text):
                kept.append(text)
            elif text.startswith('set_timing_derate') and '[' not in text:
                kept.append(text)
    if not any(line.startswith('create_clock') for line in kept):
        sys.exit(f'{path}: no create_clock for clk')
    return kept


def write_parent(args):
    routed = read_routed(args.routed)
    lines = sdc_lines(args.sdc)

    # netlist: the top's ports, each tied to the same pin of one instance of its view
    with open(args.netlist) as netlist:
        text = netlist.read()
    header = text[text.index('module pcx_top'):]
    header = header[:header.index('endmodule')]
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([\w$]+)\s*;', header, re.M)
    if not declarations:
        sys.exit(f'{args.netlist}: no port declarations of pcx_top')
    names = [name for _, _, name in declarations]
    with open(args.out_netlist, 'w') as out:
        out.write('// generated by scripts/view_check.py: a parent that holds pcx_top as its timing view\n')
        out.write(f'module view_parent ({", ".join(names)});\n')
        for direction, width, name in declarations:
            out.write(f'  {direction} {width + " " if width else ""}{name};\n')
        pins = ', '.join(f'.{name}({name})' for name in names)
        out.write(f'  pcx_top u_top ({pins});\nendmodule\n')

    with open(args.out_sdc, 'w') as out:
        out.write('# generated by scripts/view_check.py from the functional constraints and the routed session\n')
        for line in lines:
            out.write(line + '\n')
        if routed['driver'] != 'constraints':
            out.write(f'set_driving_cell -lib_cell {routed["driver"]} -pin Y [get_ports clk]\n')
        out.write('set_propagated_clock [all_clocks]\n')
        for line in routed['sdc']:
            out.write(line + '\n')


def read_signoff(path):
    """{(port, check): slack ps} of the engine ports from sign-off's timing table."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                sys.exit(f'{path}: unparsed slack line: {line.strip()}')
            _, _, check, _, value, end, start = fields
            if check in CHECKS and group_of(start) in INPUT_GROUPS:
                port = start
            elif check in ('output setup', 'output hold') and group_of(end) in GROUPS[4:]:
                port = end
                check = check.split()[1]
            else:
                continue
            key = (port, check)
            slacks[key] = min(slacks.get(key, float('inf')), float(value) * 1000.0)
    return slacks


def compare(args):
    routed = read_routed(args.routed)
    parent = {}
    with open(args.parent) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] != 'slack' or len(fields) != 4 or fields[2] not in CHECKS:
                    raise ValueError
                parent[(fields[1], fields[2])] = finite(fields[3])
            except ValueError:
                sys.exit(f'{args.parent}:{number}: unparsed line: {line.strip()}')
    if set(parent) != set(routed['slack']):
        sys.exit(f'{args.parent}: the parent and the routed session time different engine port checks')

    # Sign-off only ever times the constraints' clk driver.
    driver = routed['driver']
    if driver == 'constraints' and not args.signoff:
        sys.exit(f'{args.routed}: the constraints\' clk driver is checked against sign-off, which needs --signoff')
    if driver != 'constraints' and args.signoff:
        sys.exit(f'{args.routed}: sign-off never timed clk driven by {driver}, so it is checked without --signoff')
    if args.signoff:
        reference = read_signoff(args.signoff)
        missing = sorted(set(parent) - set(reference))
        if missing:
            sys.exit(f'{args.signoff}: no sign-off slack for {len(missing)} engine port checks, first {missing[0]}')
        name = 'sign-off'
        title = f'{args.corner}, clk driven as the constraints drive it: view less sign-off'
    else:
        reference = routed['moved']
        name = 'routed'
        title = f'{args.corner}, clk driven by {driver}: view less the routed top with the same driver'

    failed = []
    print(f'{title}, ps (positive is optimistic, negative pessimistic)')
    heading = 'Group        Check  Ports  Most optimistic (port)              Most pessimistic (port)'
    if args.signoff:
        heading += '          Routed: largest |difference|'
    print(heading)
    for group in GROUPS:
        for check in CHECKS:
            keys = sorted(key for key in parent if group_of(key[0]) == group and key[1] == check)
            if not keys:
                sys.exit(f'no {group} {check} figure')
            view = {key: parent[key] - reference[key] for key in keys}
            high = max(keys, key=lambda key: view[key])
            low = min(keys, key=lambda key: view[key])
            row = (f'{group:12s} {check:5s} {len(keys):6d}  {view[high]:+7.2f} ({high[0]:24s})  '
                   f'{view[low]:+7.2f} ({low[0]:24s})')
            if args.signoff:
                gap = max(abs(routed['moved'][key] - reference[key]) for key in keys)
                row += f'  {gap:7.2f}'
            if view[high] > args.limit:
                failed.append(f'{group} {check} ({high[0]} {view[high]:+.2f} ps)')
                row += '  over'
            print(row)

    label = args.corner if driver == 'constraints' else f'{args.corner} clk {driver}'
    if failed:
        print(f'VIEW CHECK FAIL {label}: more than {args.limit:g} ps optimistic against {name} at '
              f'{"; ".join(failed)}')
        sys.exit(1)
    print(f'VIEW CHECK PASS {label}: no engine port more than {args.limit:g} ps optimistic against {name}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    parent = commands.add_parser('parent')
    parent.add_argument('--routed', required=True)
    parent.add_argument('--sdc', required=True)
    parent.add_argument('--netlist', required=True)
    parent.add_argument('--out-netlist', required=True)
    parent.add_argument('--out-sdc', required=True)
    check = commands.add_parser('compare')
    check.add_argument('--routed', required=True)
    check.add_argument('--parent', required=True)
    check.add_argument('--signoff', help="sign-off's timing table of the functional mode (sta.tsv), the reference for "
                       "the constraints' clk driver")
    check.add_argument('--corner', required=True)
    check.add_argument('--limit', type=float, default=1.0)
    args = parser.parse_args()
    if args.command == 'parent':
        write_parent(args)
    else:
        compare(args)


if __name__ == '__main__':
    main()
