#!/usr/bin/env python3
"""Writes a margin into the top's timing view at the engine ports, from the view that the router wrote."""
import argparse
import re
import sys

INPUT_GROUPS = ('hull_valid', 'hull_data', 'hull_tag', 'tess_credit')
OUTPUT_GROUPS = ('hull_ready', 'tess_valid', 'tess_data')

# Margins in ps by corner: added to the engine inputs' setup constraints, and taken off the engine outputs' early
# clock-to-output delays. Flat timing reads the slices' clock arrival 1 to 2 ps earlier than the slice's timing view
# does, so on release 1.4.1 (run a6) the view read the engine inputs' setup up to 1.91, 1.61 and 1.01 ps optimistic
# at SS, TT and FF, and the engine outputs' hold up to 2.00, 1.74 and 0.79 ps. Each margin covers that figure, and
# the one on the outputs is taken 5% larger, because the parent's early derate takes 5% off a clock-to-output delay.
MARGINS = {
    'slow': (2.0, 2.1),
    'typical': (1.7, 1.9),
    'fast': (1.1, 0.9),
}

PIN = re.compile(r'^\s*pin\("((\w+)\[\d+\])"\)\s*\{')
VALUES = re.compile(r'^(\s*(?:values\()?)("[^"]*")(.*)$')


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0:
            return index
    sys.exit(f'line {start + 1}: group not closed')


def shifted(text, amount):
    numbers = text.strip('"').split(',')
    try:
        return '"' + ','.join(f'{float(number) + amount:.2f}' for number in numbers) + '"'
    except ValueError:
        sys.exit(f'unparsed table row: {text}')


def shift_tables(lines, start, end, names, amount):
    """Adds amount to every value of the tables called names within lines[start:end]; returns their count."""
    count = 0
    index = start
    while index < end:
        match = re.match(r'^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{', lines[index])
        if match and match.group(1) in names:
            close = block_end(lines, index)
            rows = 0
            for row in range(index + 1, close):
                found = VALUES.match(lines[row].rstrip('\n'))
                if found:
                    lines[row] = found.group(1) + shifted(found.group(2), amount) + found.group(3) + '\n'
                    rows += 1
            if rows == 0:
                sys.exit(f'line {index + 1}: {match.group(1)} has no values')
            count += 1
            index = close
        index += 1
    return count


def timing_groups(lines, start, end):
    index = start
    while index < end:
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', lines[index]):
            close = block_end(lines, index)
            text = ''.join(lines[index:close])
            kind = re.search(r'timing_type\s*:\s*(\w+)', text)
            yield index, close, kind.group(1) if kind else None, 'sdf_cond' in text
            index = close
        index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view', help="the router's timing view of the top")
    parser.add_argument('--corner', required=True, choices=sorted(MARGINS))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    setup, hold = MARGINS[args.corner]

    with open(args.view) as view:
        lines = view.readlines()
    name = f'pcx_top_{args.corner}'
    if not any(re.match(rf'^library\s*\(\s*{name}\s*\)', line) for line in lines[:5]):
        sys.exit(f'{args.view}: no library {name} at the top')
    if any('of margin against flat timing' in line for line in lines[:10]):
        sys.exit(f'{args.view}: the view already holds a margin')

    inputs = outputs = 0
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match or match.group(2) not in INPUT_GROUPS + OUTPUT_GROUPS:
            index += 1
            continue
        close = block_end(lines, index)
        name, group = match.group(1), match.group(2)
        changed = 0
        for start, end, kind, early in timing_groups(lines, index + 1, close):
            # the early clock-to-output times stand in the group with an sdf_cond
            if group in INPUT_GROUPS and kind == 'setup_rising':
                changed += shift_tables(lines, start, end, ('rise_constraint', 'fall_constraint'), setup)
            elif group in OUTPUT_GROUPS and kind == 'rising_edge' and early:
                changed += shift_tables(lines, start, end, ('cell_rise', 'cell_fall'), -hold)
        if changed != 2:
            sys.exit(f'{args.view}: {name} has {changed} tables for the margin, not 2')
        if group in INPUT_GROUPS:
            inputs += 1
        else:
            outputs += 1
        index = close + 1
    if not inputs or not outputs:
        sys.exit(f'{args.view}: {inputs} engine inputs and {outputs} engine outputs')

    note = (f'  /* Engine inputs\' setup constraints hold {setup:g} ps and engine outputs\' early clock-to-output '
            f'delays {hold:g} ps of margin against flat timing. */\n')
    library = next(number for number, line in enumerate(lines) if line.startswith('library'))
    lines.insert(library + 1, note)
    with open(args.out, 'w') as out:
        out.writelines(lines)
    print(f'{args.out}: {setup:g} ps on the setup of {inputs} engine inputs, {hold:g} ps off the early clock-to-output '
          f'of {outputs} engine outputs')


if __name__ == '__main__':
    main()
