#!/usr/bin/env python3
"""Puts the routing of a list of nets from one DEF into another DEF of the same design.

The nets keep their connections from the target DEF, which must equal those in the routed DEF, and take their
wiring from the routed DEF. Every other statement of the target is kept byte for byte.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"DEF SPLICE FAIL: {message}")


def net_statements(text, path):
    match = re.search(r'^NETS\s+(\d+)\s*;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    statements = {}
    order = []
    for statement in re.findall(r'^\s*-\s.*?;\s*$\n?', match.group(2), re.S | re.M):
        name = re.match(r'\s*-\s+(\S+)', statement).group(1)
        statements[name] = statement
        order.append(name)
    if len(order) != int(match.group(1)):
        fail(f"{path}: {len(order)} net statements read, the section gives {match.group(1)}")
    return match, statements, order


def connections(statement):
    head = re.split(r'\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE)', statement)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")
    target_text = open(args.target).read()
    routed_text = open(args.routed).read()
    section, target, order = net_statements(target_text, args.target)
    _, routed, _ = net_statements(routed_text, args.routed)

    for name in names:
        if name not in target:
            fail(f"{name} is not a net of {args.target}")
        if name not in routed:
            fail(f"{name} is not a regular net of {args.routed}")
        if connections(target[name]) != connections(routed[name]):
            fail(f"{name} connects other pins in the two DEFs")
        if "ROUTED" not in routed[name]:
            fail(f"{name} has no wires in {args.routed}")
        target[name] = routed[name]

    body = "".join(target[name] for name in order)
    spliced = target_text[:section.start(2)] + body + target_text[section.end(2):]
    with open(args.out, "w") as out:
        out.write(spliced)
    print(f"DEF SPLICE PASS: {len(names)} nets from {args.routed}")


if __name__ == "__main__":
    main()
