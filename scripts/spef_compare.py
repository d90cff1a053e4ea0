#!/usr/bin/env python3
"""Compares two extractions of one routed layout net by net, grouped by net class.

Reads two SPEF files of the same layout (the first is the reference) and its DEF, and prints, for each class of net,
the totals of resistance and of capacitance (grounded, coupling, both) in each file, their ratio, and the spread of
the per-net ratio of total capacitance. With --stages, it also sets the clock stage delays and worst slacks that
scripts/extraction_stages.tcl wrote for each file side by side.

Classes: clock trunk (nets driven by a clock_trunk_* cell), clock tree (other clock nets), spine (nets at a planned
spine repeater), slice port nets (other nets at a slice instance), SRAM pin nets (nets at an SRAM), short local nets
(under 1 fF in the reference) and the remaining signal nets.
"""
import argparse
import gzip
import re
import statistics
import sys

SHORT_FF = 1.0


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_spef(path):
    """{net: [total C pF, grounded C pF, coupling C pF, R ohm]} from a SPEF file."""
    names = {}
    nets = {}
    section = None
    current = None
    c_unit = r_unit = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit.upper()]
                continue
            if line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if re.match(r'^\*\d+\s', line):
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace('\\', '')
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                if c_unit is None or r_unit is None:
                    sys.exit(f'{path}: no *C_UNIT or *R_UNIT ahead of the nets')
                current = [float(fields[2]) * c_unit, 0.0, 0.0, 0.0]
                nets[names.get(fields[1], fields[1])] = current
                section = None
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
                current = None
            elif current is not None and section in ('cap', 'res') and line.strip():
                fields = line.split()
                if section == 'cap' and len(fields) == 3:
                    current[1] += float(fields[2]) * c_unit
                elif section == 'cap' and len(fields) == 4:
                    current[2] += float(fields[3]) * c_unit
                elif section == 'res' and len(fields) == 4:
                    current[3] += float(fields[3]) * r_unit
                else:
                    sys.exit(f'{path}: unparsed line in *{section.upper()}: {line.strip()}')
    if not nets:
        sys.exit(f'{path}: no nets')
    return nets


def read_def(path):
    """{net: (use, [(instance, pin)])} and {instance: master} from a DEF file."""
    masters = {}
    nets = {}
    section = None
    statement = ''
    with open_text(path) as def_file:
        for line in def_file:
            word = line.split()[0] if line.split() else ''
            if word in ('COMPONENTS', 'NETS') and section is None:
                section = word
                statement = ''
                continue
            if word == 'END' and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement += ' ' + line.strip()
            if not statement.rstrip().endswith(';'):
                continue
            text = statement.strip()
            statement = ''
            if not text.startswith('-'):
                continue
            fields = text.split()
            if section == 'COMPONENTS':
                masters[fields[1].replace('\\', '')] = fields[2]
            else:
                head = text.split('+')[0]
                pins = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
                use = re.search(r'\+\s*USE\s+(\w+)', text)
                nets[fields[1].replace('\\', '')] = (use.group(1) if use else 'SIGNAL', pins)
    if not nets:
        sys.exit(f'{path}: no NETS section')
    return nets, masters


def net_class(name, use, pins, masters, reference_c):
    insts = [inst for inst, _ in pins if inst != 'PIN']
    if use == 'CLOCK':
        if any(inst.startswith('clock_trunk_') and pin == 'Y' for inst, pin in pins):
            return 'clock trunk'
        return 'clock tree'
    if any(inst.startswith('spine_repeater_') for inst in insts):
        return 'spine and its repeater segments'
    if any(masters.get(inst, '').startswith('pcx_slice') for inst in insts):
        return 'slice port nets'
    if any(masters.get(inst, '').startswith('fakeram') for inst in insts):
        return 'SRAM pin nets'
    if reference_c * 1e3 < SHORT_FF:
        return f'short local nets (< {SHORT_FF:g} fF)'
    return 'other signal nets'


def ratio(a, b):
    return a / b if b else float('nan')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reference', help='SPEF taken as reference (sign-off\'s extraction)')
    parser.add_argument('other', help='SPEF to compare (the flow\'s extraction)')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the layout')
    parser.add_argument('--stages', nargs='*', default=[], help='TSV files of scripts/extraction_stages.tcl')
    parser.add_argument('--names', default='sign-off,flow', help='names of the two extractions in the stage files')
    args = parser.parse_args()

    reference = read_spef(args.reference)
    other = read_spef(args.other)
    def_nets, masters = read_def(args.def_file)
    missing = sorted(set(reference) ^ set(other))
    if missing:
        print(f'nets in one extraction only: {len(missing)} (first: {", ".join(missing[:5])})')
    classes = {}
    unknown = 0
    for name in sorted(set(reference) & set(other)):
        if name not in def_nets:
            unknown += 1
            continue
        use, pins = def_nets[name]
        classes.setdefault(net_class(name, use, pins, masters, reference[name][0]), []).append(name)
    if unknown:
        sys.exit(f'{unknown} extracted nets are not in {args.def_file}')

    print('Class                              Nets    R ref   R cmp   ratio  C ref pF  C cmp pF  ratio  '
          'grounded  coupling  net C ratio p5 / p50 / p95')
    order = ['clock trunk', 'clock tree', 'spine and its repeater segments', 'slice port nets', 'SRAM pin nets',
             'other signal nets', f'short local nets (< {SHORT_FF:g} fF)']
    everything = []
    for cls in order + ['all nets']:
        names = everything if cls == 'all nets' else classes.get(cls, [])
        if cls != 'all nets':
            everything.extend(names)
        if not names:
            continue
        r_ref = sum(reference[n][3] for n in names)
        r_cmp = sum(other[n][3] for n in names)
        c_ref = sum(reference[n][0] for n in names)
        c_cmp = sum(other[n][0] for n in names)
        g = ratio(sum(other[n][1] for n in names), sum(reference[n][1] for n in names))
        cc = ratio(sum(other[n][2] for n in names), sum(reference[n][2] for n in names))
        per_net = sorted(ratio(other[n][0], reference[n][0]) for n in names if reference[n][0] > 0)
        quantile = lambda q: per_net[min(len(per_net) - 1, int(q * len(per_net)))]
        print(f'{cls:34s} {len(names):6d} {r_ref / 1e3:7.0f}k {r_cmp / 1e3:6.0f}k {ratio(r_cmp, r_ref):6.3f} '
              f'{c_ref:9.3f} {c_cmp:9.3f} {ratio(c_cmp, c_ref):6.3f} {g:9.3f} {cc:9.3f}  '
              f'{quantile(0.05):.3f} / {statistics.median(per_net):.3f} / {quantile(0.95):.3f}')
    print('(R in ohms over all resistors of the class, C in pF; ratios are the compared file over the reference)')

    if args.stages:
        ref_tag, cmp_tag = args.names.split(',')
        rows = {}
        for path in args.stages:
            with open(path) as stages:
                for line in stages:
                    fields = line.rstrip('\n').split('\t')
                    if fields[2] == 'stage' and len(fields) == 7:
                        rows.setdefault((fields[1], fields[3], fields[4]), {})[fields[0]] = float(fields[6])
                    elif fields[2] == 'slack' and len(fields) == 5:
                        rows.setdefault((fields[1], 'worst ' + fields[3], ''), {})[fields[0]] = float(fields[4])
                    else:
                        sys.exit(f'{path}: unparsed line: {line.strip()}')
        print()
        print(f'Corner  Stage or slack                          To                      {ref_tag:>9s} {cmp_tag:>9s}  '
              'difference')
        for (corner, stage, to), values in sorted(rows.items()):
            if ref_tag not in values or cmp_tag not in values:
                sys.exit(f'{corner} {stage} {to}: missing in one extraction')
            a, b = values[ref_tag], values[cmp_tag]
            share = f'{100 * (b - a) / a:+6.1f}%' if stage.startswith('clock') or '/' in to else ''
            print(f'{corner:6s}  {stage:38s}  {to:22s} {a:9.2f} {b:9.2f}  {b - a:+7.2f} ps {share}')
        print('(stage delays are the late rise arrival from the cell\'s input to the next input, in ps)')


if __name__ == '__main__':
    main()
