#!/usr/bin/env python3
"""Adds the wiring of routed new and branched nets to the nets of a DEF of the same design.

A new net takes the routed net's wiring whole. A branched net keeps the wiring it has and gains the routed one, which
the router laid with the old wiring held. Either must connect the same pins in both DEFs. Every other statement is
kept byte for byte.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"BRANCH SPLICE FAIL: {message}")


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


def split(statement):
    routed = re.search(r'\+\s*ROUTED\s', statement)
    if not routed:
        return statement.rstrip().rstrip(";").rstrip(), []
    body = statement[routed.end():].rstrip().rstrip(";")
    return statement[:routed.start()].rstrip(), [part.strip() for part in re.split(r'\bNEW\s', body) if part.strip()]


def connections(head):
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', re.split(r'\+', head, maxsplit=1)[0]))


def join(head, elements, indent):
    text = head
    for index, element in enumerate(elements):
        text += ("\n%s  + ROUTED " if index == 0 else "\n%s  NEW ") % indent + element
    return text + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("--branches", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    target_text = open(args.target).read()
    section, target, order = net_statements(target_text, args.target)
    _, routed, _ = net_statements(open(args.routed).read(), args.routed)

    new_nets = []
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "new":
            new_nets.append(words[1])
    branches = [line.strip() for line in open(args.branches) if line.strip()]
    if not new_nets and not branches:
        fail("nothing to splice")

    for name in new_nets + branches:
        if name not in target or name not in routed:
            fail(f"{name} is missing from a DEF")
        head, elements = split(target[name])
        routed_head, routed_elements = split(routed[name])
        if connections(head) != connections(routed_head):
            fail(f"{name} connects other pins in the two DEFs")
        if not routed_elements:
            fail(f"{name} has no wires in {args.routed}")
        if name in new_nets and elements:
            fail(f"new net {name} already has wires in {args.target}")
        if name in branches and not elements:
            fail(f"branched net {name} has no wires in {args.target}")
        added = [element for element in routed_elements if element not in elements]
        target[name] = join(head, elements + added, re.match(r'\s*', target[name]).group(0))
        print(f"branch splice {name}: {len(elements)} elements kept, {len(added)} added")

    body = "".join(target[name] for name in order)
    with open(args.out, "w") as out:
        out.write(target_text[:section.start(2)] + body + target_text[section.end(2):])
    print(f"BRANCH SPLICE PASS: {len(new_nets)} new nets, {len(branches)} branched")


if __name__ == "__main__":
    main()
