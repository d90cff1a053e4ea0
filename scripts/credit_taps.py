#!/usr/bin/env python3
"""Finds what release 1.4.2's change rewires in release 1.4.1's changed slice.

The returned-beat counter and egress_taken must take the accepted credit (credit_returned and not credits_full) in
place of credit_returned. Registers are found by name. The gates that only those three registers' next states use
are found by tracing their fan-in, and each of their input pins that sits on a net equal to credit_returned, or to
its inverse, is moved: to the accepted-credit net, found by simulation among the nets of the credit counter's fan-in,
or to that net's inverse, which a spare inverter makes. The moves are simulated before they are written: each next
state must equal the old one with the accepted credit in place of the returned one.
"""
import argparse
import copy
import glob
import sys

from eco_taps import MASK, WIDTH, Netlist, lowest, read_liberty, read_netlist, route_layers

NEW_NET = "eco2_credit_accepted_n"


def fail(message):
    sys.exit(f"CREDIT TAPS FAIL: {message}")


def private_nets(design, loads_of_interest):
    """Nets whose every load is one of the given pins or a gate that drives such a net."""
    private = {design.instances[name][1][pin] for name, pin in loads_of_interest}
    wanted = set(loads_of_interest)
    changed = True
    while changed:
        changed = False
        gates = {design.driver[net][0] for net in private if net in design.driver
                 and not design.is_leaf_cell(design.instances[design.driver[net][0]][0])}
        for gate in gates:
            cell, pins = design.instances[gate]
            for pin, net in pins.items():
                if design.cells[cell].get(pin, (None,))[0] != "input" or net in private:
                    continue
                if all(name in gates or (name, load_pin) in wanted for name, load_pin in design.loads.get(net, [])):
                    private.add(net)
                    changed = True
    return private


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not liberty:
        fail("no Liberty file")
    cells = read_liberty(liberty)
    instances = read_netlist(args.netlist)
    design = Netlist(instances, cells)

    returned = design.register(r"u_egress\.credit_returned\$.*")
    credits = [design.register(r"u_egress\.credits\[%d\]\$.*" % bit) for bit in range(4)]
    targets = [design.register(r"u_egress\.returned_beat\[%d\]\$.*" % bit) for bit in range(2)]
    targets.append(design.register(r"u_egress\.egress_taken\$.*"))
    others = credits + [design.register(r"u_egress\.credit_error\$.*")]

    # a quarter of the states hold the count at 8
    count_bits = [0, 0, 0, 1]
    full_states = 0
    for index in range(0, WIDTH, 4):
        full_states |= 1 << index
    for bit, register in enumerate(credits):
        value = design.random.getrandbits(WIDTH) & (MASK ^ full_states)
        if count_bits[bit]:
            value |= full_states
        design.leaves[design.output_net(register)] = MASK ^ value
    full = MASK
    for bit, register in enumerate(credits):
        full &= design.q(register) if count_bits[bit] else MASK ^ design.q(register)
    returned_value = design.q(returned)
    accepted_value = returned_value & ~full & MASK
    if not (0 < bin(full).count("1") < WIDTH and 0 < bin(returned_value & full).count("1")):
        fail("the drawn states do not exercise a dropped credit")

    # the accepted credit, among the nets of the credit counter's fan-in
    layers = route_layers(args.def_file)
    candidates = set()
    for register in credits:
        candidates |= design.cone(design.instances[register][1]["D"])
    accepted = lowest([net for net in sorted(candidates) if design.value(net) == accepted_value], layers, design)
    if accepted is None:
        fail("no net carries the accepted credit")

    # pins of the three registers' own gates that read the returned credit
    target_pins = [(register, "D") for register in targets]
    private = private_nets(design, target_pins)
    moves = []
    for net in sorted(private):
        source = design.driver.get(net)
        if source is None or design.is_leaf_cell(design.instances[source[0]][0]):
            continue
        gate = source[0]
        cell, pins = design.instances[gate]
        for pin, pin_net in sorted(pins.items()):
            if cells[cell].get(pin, (None,))[0] != "input":
                continue
            value = design.value(pin_net)
            if value not in (returned_value, MASK ^ returned_value):
                continue
            if pin_net in private:
                fail(f"{pin_net} carries the returned credit inside the registers' own logic")
            moves.append((gate, pin, pin_net, "accepted" if value == returned_value else "accepted_n"))
    if not moves:
        fail("no pin reads the returned credit in the returned-beat and egress_taken logic")

    # the moves simulated against the wanted next states
    moved = copy.deepcopy(instances)
    for gate, pin, _, polarity in moves:
        moved[gate][1][pin] = accepted if polarity == "accepted" else NEW_NET
    moved["eco2_inverter_model"] = ("INVx1_ASAP7_75t_R", {"A": accepted, "Y": NEW_NET})
    changed = Netlist(moved, cells)
    changed.leaves = dict(design.leaves)
    wanted = Netlist(instances, cells)
    wanted.leaves = dict(design.leaves)
    wanted.leaves[design.output_net(returned)] = MASK ^ accepted_value
    for register in targets:
        net = instances[register][1]["D"]
        if changed.value(net) != wanted.value(net):
            fail(f"{register}: the rewired next state is not the old one with the accepted credit")
        if changed.value(net) == design.value(net):
            fail(f"{register}: the rewiring does not change the next state")
    for register in others:
        net = instances[register][1]["D"]
        if changed.value(net) != design.value(net):
            fail(f"{register}: the rewiring changes a register outside the change")

    with open(args.out, "w") as out:
        out.write("# generated by scripts/credit_taps.py from %s\n" % args.netlist)
        out.write("set credit_taps {\n  accepted {%s}\n  accepted_n {%s}\n}\n" % (accepted, NEW_NET))
        out.write("set credit_moves {\n")
        for gate, pin, pin_net, polarity in moves:
            out.write("  {%s} %s %s %s\n" % (gate, pin, pin_net, polarity))
        out.write("}\n")
    print(f"credit tap accepted {accepted}, routed up to M{layers.get(accepted, '?')}")
    for gate, pin, pin_net, polarity in moves:
        print(f"credit move {gate}/{pin} from {pin_net} (up to M{layers.get(pin_net, '?')}) to {polarity}")
    print(f"CREDIT TAPS PASS: {len(moves)} pins move, next states of {len(targets)} registers as wanted")


if __name__ == "__main__":
    main()
