#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the routed slice netlist and checks each flop and scan output."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

CHAINS = 9


def read_chains(path):
    chains = {bit: [] for bit in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                raise ValueError(f"{path}:{number}: expected 'bit clock register', found '{line.strip()}'")
            chains[int(fields[0])].append(fields[2].replace("\\", ""))
    empty = [bit for bit, registers in chains.items() if not registers]
    if empty:
        raise ValueError(f"{path}: no register in chain {', '.join(map(str, empty))}")
    return chains


def write_taps(chains, path):
    longest = max(len(registers) for registers in chains.values())
    lengths = ", ".join(str(len(chains[bit])) for bit in range(CHAINS))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write("wire [LONGEST-1:0] tap [CHAINS];\n")
        for bit in range(CHAINS):
            for position, register in enumerate(chains[bit]):
                handle.write(f"assign tap[{bit}][{position}] = dut.\\{register} .QN;\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list: bit, clock root, register, from scan_in on")
    parser.add_argument("--sram-model", default="models/fakeram7_64x256.sv")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    name = f"scan shift of {arguments.netlist} by {arguments.chains}"
    try:
        os.makedirs(arguments.work, exist_ok=True)
        chains = read_chains(arguments.chains)
        write_taps(chains, os.path.join(arguments.work, "scan_taps.svh"))
        netlist = gate_sim.netlist_copy(arguments.netlist, arguments.work)
        returncode, log, log_path = gate_sim.simulate(
            [netlist, arguments.sram_model, arguments.bench], gate_sim.kit_model_files(), "scan_shift_tb",
            [f"+seed={arguments.seed}"], arguments.work, "scan_shift.log")
    except (OSError, ValueError, RuntimeError) as error:
        return gate_sim.fail_to_run(name, error)
    return gate_sim.verdict(name, returncode, log, log_path, "SCAN SHIFT PASS")


if __name__ == "__main__":
    sys.exit(main())
