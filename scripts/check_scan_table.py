#!/usr/bin/env python3
"""Checks the scan table of the integration notes against the chain file of the top."""

import argparse
import itertools
import re
import sys

COLUMNS = {"bit": "bits", "chain": "chain", "clock": "clock", "flops": "flops", "ports": "ports"}
SLICE_INSTANCE = "u_slice{}"


class TableError(Exception):
    pass


def section_lines(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    underline = re.compile(r"^([=\-~^\"'`#*+])\1+$")
    start = None
    for index in range(len(lines) - 1):
        is_title = lines[index].strip() and underline.match(lines[index + 1]) and \
            len(lines[index + 1]) >= len(lines[index].rstrip())
        if not is_title:
            continue
        if start is not None:
            return lines[start:index]
        if lines[index].strip() == title:
            start = index + 2
    if start is None:
        raise TableError(f"{path}: no section '{title}'")
    return lines[start:]


def list_table(lines):
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(starts) != 1:
        raise TableError(f"the section holds {len(starts)} list-tables, one is expected")
    header_rows = 0
    rows = []
    indent = None
    for number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        if not line.strip():
            continue
        if indent is None:
            indent = len(line) - len(line.lstrip())
            if indent == 0:
                raise TableError("the list-table has no body")
        if len(line) - len(line.lstrip()) < indent:
            break
        text = line.strip()
        option = re.match(r"^:([a-z-]+):\s*(.*)$", text)
        if option and not rows:
            if option.group(1) == "header-rows":
                header_rows = int(option.group(2))
            continue
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows and rows[-1]:
            rows[-1][-1] += " " + text
        else:
            raise TableError(f"unparsed table line {number}: '{text}'")
    if len(rows) <= header_rows:
        raise TableError("the list-table has no body rows")
    return rows[:header_rows], rows[header_rows:]


def plain(text):
    return re.sub(r"``([^`]*)``", r"\1", text).strip()


def column_map(header):
    if len(header) != 1:
        raise TableError(f"{len(header)} header rows, one is expected")
    columns = {}
    for index, text in enumerate(header[0]):
        words = plain(text).lower().split()
        for word, key in COLUMNS.items():
            if word in words and key not in columns:
                columns[key] = index
                break
    missing = [key for key in COLUMNS.values() if key not in columns]
    if missing:
        raise TableError(f"no header column for {', '.join(missing)}")
    return columns


def number_list(text):
    values = []
    for part in re.split(r",\s+", text.strip()):
        match = re.fullmatch(r"(\d[\d,]*)(?:\s+to\s+(\d[\d,]*))?", part.strip())
        if not match or not re.fullmatch(r"\d{1,3}(,\d{3})*|\d+", match.group(1)):
            raise TableError(f"unparsed number list '{text}'")
        first = int(match.group(1).replace(",", ""))
        last = int(match.group(2).replace(",", "")) if match.group(2) else first
        values.extend(range(first, last + 1))
    return values


# "9e + c, e = 0, 1, 4, 5, c = 0 to 7" gives a chain for every e and c, with the values of both
def bit_formula(text):
    text = plain(text)
    parts = re.split(r",\s*(?=[a-z]\s*=)", text)
    expression = parts[0].strip()
    variables = {}
    for part in parts[1:]:
        name, _, values = part.partition("=")
        variables[name.strip()] = number_list(values)
    if not re.search(r"[a-z]", expression):
        return [(bit, {}) for bit in number_list(expression)]
    terms = []
    for term in re.split(r"\s*\+\s*", expression):
        match = re.fullmatch(r"(\d*)\s*([a-z]?)", term)
        if not match or not term:
            raise TableError(f"unparsed bit formula '{text}'")
        coefficient = int(match.group(1)) if match.group(1) else 1
        if match.group(2) and match.group(2) not in variables:
            raise TableError(f"bit formula '{text}' leaves {match.group(2)} open")
        terms.append((coefficient, match.group(2)))
    unused = set(variables) - {name for _, name in terms}
    if unused:
        raise TableError(f"bit formula '{text}' defines {', '.join(sorted(unused))} without using it")
    names = list(variables)
    chains = []
    for values in itertools.product(*(variables[name] for name in names)):
        binding = dict(zip(names, values))
        bit = sum(coefficient * (binding[name] if name else 1) for coefficient, name in terms)
        chains.append((bit, dict(binding, terms=terms)))
    return chains


def edge_cell(text):
    match = re.fullmatch(r"(north|south|east|west) edge", plain(text).lower())
    if not match:
        raise TableError(f"unparsed port edge '{text}'")
    return match.group(1)


def clock_cell(text):
    match = re.fullmatch(r"``(\w+)``", text.strip())
    if not match:
        raise TableError(f"unparsed clock '{text}'")
    return match.group(1)


# what the chain column says runs between the ports: a slice's chain, or the top's own flops
def chain_owner(text, binding):
    words = plain(text)
    if re.search(r"\bof slice e\b", words):
        if "e" not in binding:
            raise TableError(f"chain '{text}' names slice e, which the bit formula lacks")
        block_chain = sum(coefficient * (binding[name] if name else 1)
                          for coefficient, name in binding["terms"] if name != "e")
        return SLICE_INSTANCE.format(binding["e"]), block_chain
    if re.match(r"^Top\b", words):
        return None
    raise TableError(f"unparsed chain '{text}'")


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 9:
                chains[int(words[1])] = {"scan_in": words[2], "in_edge": words[3], "scan_out": words[4],
                                         "out_edge": words[5], "clock": words[6], "length": int(words[7]),
                                         "parts": [], "flops": 0}
            elif words[0] == "part" and len(words) == 6 and int(words[1]) in chains:
                chains[int(words[1])]["parts"].append((words[3], int(words[4])))
                chains[int(words[1])]["flops"] += int(words[5])
            elif words[0] == "flop" and len(words) == 4 and int(words[1]) in chains:
                chains[int(words[1])]["flops"] += 1
            else:
                raise TableError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not chains:
        raise TableError(f"{path}: no chain")
    for bit, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise TableError(f"{path}: chain {bit} lists {chain['flops']} flops against its length {chain['length']}")
    return chains


def check(arguments):
    chains = read_chain_file(arguments.chains)
    header, rows = list_table(section_lines(arguments.doc, arguments.section))
    columns = column_map(header)
    faults = []
    covered = {}
    for row_number, row in enumerate(rows, 1):
        if len(row) != len(header[0]):
            raise TableError(f"row {row_number} has {len(row)} cells, the header {len(header[0])}")
        expanded = bit_formula(row[columns["bits"]])
        clock = clock_cell(row[columns["clock"]])
        edge = edge_cell(row[columns["ports"]])
        lengths = number_list(row[columns["flops"]])
        if len(lengths) == 1:
            lengths *= len(expanded)
        if len(lengths) != len(expanded):
            raise TableError(f"row {row_number} gives {len(lengths)} lengths for {len(expanded)} chains")
        for (bit, binding), length in zip(expanded, lengths):
            where = f"chain {bit} (row {row_number})"
            if bit in covered:
                faults.append(f"{where}: also in row {covered[bit]}")
                continue
            covered[bit] = row_number
            chain = chains.get(bit)
            if chain is None:
                faults.append(f"{where}: no such chain in {arguments.chains}")
                continue
            owner = chain_owner(row[columns["chain"]], binding)
            expected = {
                "scan_in": (chain["scan_in"], f"scan_in[{bit}]"),
                "scan_out": (chain["scan_out"], f"scan_out[{bit}]"),
                "clock": (chain["clock"], clock),
                "length": (chain["length"], length),
                "scan_in edge": (chain["in_edge"], edge),
                "scan_out edge": (chain["out_edge"], edge),
            }
            found_path = ", ".join(f"{instance} chain {part}" for instance, part in chain["parts"])
            expected["path"] = (found_path or "own flops", f"{owner[0]} chain {owner[1]}" if owner else "own flops")
            for item, (found, stated) in expected.items():
                if found != stated:
                    faults.append(f"{where}: {item} is {found}, the table says {stated}")
    for bit in sorted(set(chains) - set(covered)):
        faults.append(f"chain {bit}: in {arguments.chains} but in no row of the table")
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"{arguments.chains}: the chains are not numbered 0 to {len(chains) - 1}")
    return faults, len(rows), len(covered)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("doc", help="integration notes")
    parser.add_argument("chains", help="chain file of the top")
    parser.add_argument("--section", default="Scan")
    arguments = parser.parse_args()

    try:
        faults, rows, covered = check(arguments)
    except (TableError, OSError, ValueError) as error:
        print(f"scan table: ERROR {error}")
        print("SCAN TABLE FAIL")
        return 1
    for fault in faults:
        print(f"scan table: {fault}")
    print(f"scan table: {rows} rows, {covered} chains checked against {arguments.chains}")
    print("SCAN TABLE FAIL" if faults else "SCAN TABLE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
