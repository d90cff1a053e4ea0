#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a routed netlist and checks each flop and scan output."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

BENCHES = {"pcx_slice": "tests/scan_shift_tb.sv", "pcx_top": "tests/scan_shift_top_tb.sv"}
SLICE = "pcx_slice"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: expected 'bit clock register', found '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def tap_paths(chains, prefix="", offset=0):
    # escaped names end at a space, so the pin follows as ' .QN'
    return {offset + bit: [f"{prefix}\\{register} " for register in registers] for bit, registers in chains.items()}


def level_chains(arguments):
    chains = tap_paths(read_chains(arguments.chains))
    if arguments.top != SLICE:
        chains.update(slice_taps(arguments, chains))
    empty = [bit for bit in range(max(chains) + 1) if bit not in chains]
    if empty:
        raise ValueError(f"no register in chain {', '.join(map(str, empty))}")
    return chains


def slice_taps(arguments, own):
    if not arguments.slice_chains:
        raise ValueError("--slice-chains is needed at the top")
    slice_chains = read_chains(arguments.slice_chains)

    # slice s drives top bits from s times its chain count on
    taps = {}
    for instance in gate_sim.block_instances(arguments.netlist[0], SLICE):
        index = re.search(r"(\d+)$", instance)
        if not index:
            raise ValueError(f"slice instance {instance} carries no number")
        offset = int(index.group(1)) * (max(slice_chains) + 1)
        for bit, paths in tap_paths(slice_chains, f"{instance}.", offset).items():
            if bit in own or bit in taps:
                raise ValueError(f"scan bit {bit} is claimed by {instance} and by another chain")
            taps[bit] = paths
    return taps


def write_taps(chains, path):
    count = len(chains)
    longest = max(len(paths) for paths in chains.values())
    lengths = ", ".join(str(len(chains[bit])) for bit in range(count))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write("wire [LONGEST-1:0] tap [CHAINS];\n")
        for bit in range(count):
            for position, register in enumerate(chains[bit]):
                handle.write(f"assign tap[{bit}][{position}] = dut.{register}.QN;\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", choices=sorted(BENCHES), default=SLICE)
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist of the level; at the top, given again for the slice netlist")
    parser.add_argument("--chains", required=True,
                        help="the level's own chains: bit, clock root, register, from scan_in on")
    parser.add_argument("--slice-chains", help="the slice's chains, repeated on every slice instance of the top")
    parser.add_argument("--sram-model", default="models/fakeram7_64x256.sv")
    parser.add_argument("--bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=gate_sim.SIMULATION_TIMEOUT, help="seconds")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    bench = arguments.bench or BENCHES[arguments.top]
    modules = [arguments.top] + ([SLICE] if arguments.top != SLICE else [])

    name = f"scan shift of {arguments.netlist[0]} by {arguments.chains}"
    try:
        os.makedirs(arguments.work, exist_ok=True)
        chains = level_chains(arguments)
        ports = gate_sim.port_width(arguments.netlist[0], arguments.top, "scan_out")
        if len(chains) != ports:
            raise ValueError(f"{len(chains)} chains listed for {ports} scan ports")
        write_taps(chains, os.path.join(arguments.work, "scan_taps.svh"))
        netlists = gate_sim.netlist_copies(arguments.netlist, modules, arguments.work)
        returncode, log, log_path = gate_sim.simulate(
            netlists + [arguments.sram_model, bench], gate_sim.kit_model_files(),
            os.path.splitext(os.path.basename(bench))[0], [f"+seed={arguments.seed}"], arguments.work, "scan_shift.log",
            arguments.timeout)
    except gate_sim.RUN_ERRORS as error:
        return gate_sim.fail_to_run(name, error)
    return gate_sim.verdict(name, returncode, log, log_path, "SCAN SHIFT PASS")


if __name__ == "__main__":
    sys.exit(main())
