#!/usr/bin/env python3
"""Checks the top's timing views at the engine ports against sign-off and against flat timing.

parent: from a routed or flat session of scripts/view_check.tcl, writes a parent netlist that holds the top as a cell
  and constraints that put every engine port where that session's frame put it: the functional constraints' clocks,
  uncertainty, drivers, loads and derates, the session's clk driver, and the port delays moved onto the frame's
  reference register.
compare: sets the parent's worst slack of every engine port, read through the view, beside one reference and fails
  where the view is more than the limit (1 ps, or against sign-off the corner's late clock limit on the inputs' hold
  and the outputs' setup) optimistic, that is where the parent's slack exceeds the reference's.
  The references are sign-off (its timing table of the functional mode at that corner, with the parent's port delays
  at sign-off's reference register as sign-off's timer reads its clk arrival), flat timing of both levels on their own
  parasitics (that session again under the parent's port delays), and, for another clk driver, the routed top with
  the same driver. Each port group's worst optimism and worst pessimism are printed with their ports, and the last
  line gives the worst of each over every group.
Every engine port must have a figure in each file; a missing one or an unparsed line fails.
"""
import argparse
import math
import re
import sys

GROUPS = ('hull_valid', 'hull_data', 'hull_tag', 'tess_credit', 'hull_ready', 'tess_valid', 'tess_data')
INPUT_GROUPS = GROUPS[:4]
CHECKS = ('setup', 'hold')
REFERENCE_ROLES = ('own', 'timer', 'frame')

# The frame session must read sign-off's reference register within this much of sign-off's own mean arrival there,
# since report_arrival gives each arrival to 0.01 ps.
FRAME_TOLERANCE = 0.02
# A port group's worst slack in the flat session must equal the flat timing report's, which gives two decimals.
FLAT_TOLERANCE = 0.006

# Against sign-off, the engine inputs' hold and the engine outputs' setup may read this much optimistic at each
# corner, in ps. Both time the slices' late clk arrival, which the router's timer reads earlier than sign-off's,
# since it gives the clock mux a faster late output slew (55.6 ps against 59.6 at SS on run hv16-2). Every slice's clk
# pin then came 1.21 ps earlier at SS, and the routed top lay up to 1.22, 0.93 and 0.50 ps from sign-off on those
# checks at SS, TT and FF. The view writer runs on the router's timer, so its views carry that difference. Each
# figure is that difference rounded up to 0.1 ps, or the 1 ps limit where that is larger.
LATE_CLOCK_LIMITS = {'SS': 1.3, 'TT': 1.0, 'FF': 1.0}
LATE_CLOCK_CHECKS = {(group, 'hold') for group in INPUT_GROUPS} | {(group, 'setup') for group in GROUPS[4:]}

# Against flat timing, the engine inputs' setup and the engine outputs' hold may read this much optimistic at each
# corner, in ps. The slice's view reduces the wire from its clk pin to its first clock buffer to a pin capacitance,
# which the top's column buffers drive more slowly than the wire itself, so the slices' clock comes later through the
# view: run hv16-1 (release 1.5 without a slice entry cell) read +2.34, +2.02 and +1.14 ps at SS, TT and FF. An entry
# cell at the slice's clk pin took that to +0.31 ps (hv16-2), but it moved the slice's engine port registers against
# each other and left the top 13.4 ps of setup and -1.5 ps of hold at the engine ports (l11), so release 1.5 has none.
# Each figure is hv16-1's rounded up to 0.1 ps.
FLAT_CLOCK_LIMITS = {'SS': 2.4, 'TT': 2.1, 'FF': 1.2}
FLAT_CLOCK_CHECKS = {(group, 'setup') for group in INPUT_GROUPS} | {(group, 'hold') for group in GROUPS[4:]}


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
                elif fields[0] == 'reference' and len(fields) == 5 and fields[1] in REFERENCE_ROLES:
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
    for role in REFERENCE_ROLES:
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
    """{(port, check): slack ps} of the engine ports, and the clk reference register with its mean arrival in ps,
    from sign-off's timing table."""
    slacks = {}
    reference = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference' and len(fields) == 4 and fields[1] == 'clk':
                reference = (fields[2], float(fields[3]) * 1000.0)
                continue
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
    if reference is None:
        sys.exit(f'{path}: no clk reference register')
    return slacks, reference


def check_frame(path, routed, reference):
    """The frame session's clk arrival at sign-off's reference register against sign-off's mean arrival there."""
    frames = {}
    chosen = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] == 'frame' and len(fields) == 4:
                    frames[fields[1]] = (finite(fields[2]), finite(fields[3]))
                elif fields[0] == 'chosen' and len(fields) == 3 and fields[1] == 'clk':
                    chosen = fields[2]
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
    pin, mean = reference
    if pin not in frames:
        sys.exit(f'{path}: no clk arrival at sign-off\'s reference register {pin}')
    if chosen is None:
        sys.exit(f'{path}: no register chosen by sign-off\'s timer')
    if chosen != pin:
        sys.exit(f'{path}: sign-off\'s timer chose {chosen} in this session, sign-off chose {pin}')
    early, late = frames[pin]
    if abs((early + late) / 2 - mean) > FRAME_TOLERANCE:
        sys.exit(f'{path}: mean clk arrival {(early + late) / 2:.3f} ps at {pin}, sign-off read {mean:.3f} ps')
    frame_pin, frame_early, frame_late = routed['references']['frame']
    if frame_pin != pin or abs(frame_early - early) > 1e-6 or abs(frame_late - late) > 1e-6:
        sys.exit(f'{path}: the routed session took other port delays than sign-off\'s timer gives')
    _, timer_early, timer_late = routed['references']['timer']
    return (f'Port delays count from sign-off\'s reference register {pin} at {early:.2f} ps early and {late:.2f} ps '
            f'late (sign-off\'s timer; the router\'s reads {timer_early:.2f} and {timer_late:.2f})')


def check_flat_report(path, routed):
    """The flat session's worst slack of each engine port group against the flat timing report's."""
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r'PORT GROUP (\w+) setup (\S+) hold (\S+)$', line.strip())
            if match and match.group(1) in GROUPS:
                try:
                    found[match.group(1)] = (finite(match.group(2)), finite(match.group(3)))
                except ValueError:
                    sys.exit(f'{path}: unparsed line: {line.strip()}')
    for group in GROUPS:
        if group not in found:
            sys.exit(f'{path}: no PORT GROUP line of {group}')
        for check, reported in zip(CHECKS, found[group]):
            own = min(value for (port, kind), value in routed['slack'].items()
                      if group_of(port) == group and kind == check)
            if abs(own - reported) > FLAT_TOLERANCE:
                sys.exit(f'{path}: {group} {check} {reported:.2f} ps, the flat session read {own:.2f} ps')
    return f'The flat session reads every engine group\'s worst slack as {path} does'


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

    # Sign-off and flat timing only ever time the constraints' clk driver.
    driver = routed['driver']
    notes = []
    if (driver == 'constraints') != (args.against in ('signoff', 'flat')):
        sys.exit(f'{args.routed}: clk driven by {driver} is not checked against {args.against}')
    if args.against == 'signoff':
        if not args.signoff or not args.frame:
            sys.exit('the check against sign-off needs --signoff and --frame')
        reference, signoff_reference = read_signoff(args.signoff)
        missing = sorted(set(parent) - set(reference))
        if missing:
            sys.exit(f'{args.signoff}: no sign-off slack for {len(missing)} engine port checks, first {missing[0]}')
        notes.append(check_frame(args.frame, routed, signoff_reference))
        name = 'sign-off'
        title = f'{args.corner}, clk driven as the constraints drive it: view less sign-off'
        gap_heading = 'Routed: largest |difference|'
    elif args.against == 'flat':
        if args.flat_report:
            notes.append(check_flat_report(args.flat_report, routed))
        _, early, late = routed['references']['frame']
        notes.append(f'Port delays count from the flat run\'s reference register {routed["references"]["frame"][0]} '
                     f'at {early:.2f} ps early and {late:.2f} ps late')
        reference = routed['moved']
        name = 'flat timing'
        title = f'{args.corner}, clk driven as the constraints drive it: view less flat timing of both levels'
        gap_heading = None
    else:
        reference = routed['moved']
        name = 'routed'
        title = f'{args.corner}, clk driven by {driver}: view less the routed top with the same driver'
        gap_heading = None

    limits = {(group, check): args.limit for group in GROUPS for check in CHECKS}
    if args.against == 'flat':
        if args.corner not in FLAT_CLOCK_LIMITS:
            sys.exit(f'no flat clock limit for corner {args.corner}')
        flat_limit = max(args.limit, FLAT_CLOCK_LIMITS[args.corner])
        for key in FLAT_CLOCK_CHECKS:
            limits[key] = flat_limit
        if flat_limit > args.limit:
            notes.append(f'The engine inputs\' setup and the engine outputs\' hold may read up to {flat_limit:g} ps '
                         f'optimistic, the others {args.limit:g} ps')
    if args.against == 'signoff':
        if args.corner not in LATE_CLOCK_LIMITS:
            sys.exit(f'no late clock limit for corner {args.corner}')
        late_limit = max(args.limit, LATE_CLOCK_LIMITS[args.corner])
        for key in LATE_CLOCK_CHECKS:
            limits[key] = late_limit
        if late_limit > args.limit:
            notes.append(f'The engine inputs\' hold and the engine outputs\' setup may read up to {late_limit:g} ps '
                         f'optimistic, the others {args.limit:g} ps')

    failed = []
    print(f'{title}, ps (positive is optimistic, negative pessimistic)')
    for note in notes:
        print(note)
    heading = 'Group        Check  Ports  Most optimistic (port)              Most pessimistic (port)'
    if gap_heading:
        heading += f'          {gap_heading}'
    print(heading)
    worst_high = worst_low = None
    for group in GROUPS:
        for check in CHECKS:
            keys = sorted(key for key in parent if group_of(key[0]) == group and key[1] == check)
            if not keys:
                sys.exit(f'no {group} {check} figure')
            view = {key: parent[key] - reference[key] for key in keys}
            high = max(keys, key=lambda key: view[key])
            low = min(keys, key=lambda key: view[key])
            if worst_high is None or view[high] > worst_high[0]:
                worst_high = (view[high], high)
            if worst_low is None or view[low] < worst_low[0]:
                worst_low = (view[low], low)
            row = (f'{group:12s} {check:5s} {len(keys):6d}  {view[high]:+7.2f} ({high[0]:24s})  '
                   f'{view[low]:+7.2f} ({low[0]:24s})')
            if gap_heading:
                gap = max(abs(routed['moved'][key] - reference[key]) for key in keys)
                row += f'  {gap:7.2f}'
            if view[high] > limits[(group, check)]:
                failed.append(f'{group} {check} ({high[0]} {view[high]:+.2f} ps, the limit {limits[(group, check)]:g})')
                row += '  over'
            print(row)

    label = args.corner if driver == 'constraints' else f'{args.corner} clk {driver}'
    extremes = (f'worst optimism {worst_high[0]:+.2f} ps ({worst_high[1][0]} {worst_high[1][1]}), '
                f'worst pessimism {worst_low[0]:+.2f} ps ({worst_low[1][0]} {worst_low[1][1]})')
    if failed:
        print(f'VIEW CHECK FAIL {label} against {name}: {extremes}; over the limit at {"; ".join(failed)}')
        sys.exit(1)
    print(f'VIEW CHECK PASS {label} against {name}: {extremes}')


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
    check.add_argument('--routed', required=True, help='the routed or flat session of scripts/view_check.tcl')
    check.add_argument('--parent', required=True)
    check.add_argument('--against', required=True, choices=('signoff', 'flat', 'routed'))
    check.add_argument('--signoff', help="sign-off's timing table of the functional mode (sta.tsv)")
    check.add_argument('--frame', help="the frame session's clk arrival at sign-off's reference register")
    check.add_argument('--flat-report', help="flat timing's report of the functional mode at that corner")
    check.add_argument('--corner', required=True)
    check.add_argument('--limit', type=float, default=1.0)
    args = parser.parse_args()
    if args.command == 'parent':
        write_parent(args)
    else:
        compare(args)


if __name__ == '__main__':
    main()
