#!/usr/bin/env python3
"""Resets a routed netlist from an unknown state and checks that no control output stays unknown."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

BENCHES = {"pcx_slice": "tests/reset_tb.sv", "pcx_top": "tests/reset_top_tb.sv"}
SLICE = "pcx_slice"


def read_case(path):
    if not path:
        return []
    with open(path) as handle:
        return [word for line in handle for word in line.split("#")[0].split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", choices=sorted(BENCHES), default=SLICE)
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist of the level; at the top, given again for the slice netlist")
    parser.add_argument("--case", help="file of plusargs for the bench, such as a shorter reset")
    parser.add_argument("--sram-model", default="models/fakeram7_64x256.sv")
    parser.add_argument("--bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=gate_sim.SIMULATION_TIMEOUT, help="seconds")
    arguments = parser.parse_args()
    bench = arguments.bench or BENCHES[arguments.top]
    modules = [arguments.top] + ([SLICE] if arguments.top != SLICE else [])

    name = f"reset of {arguments.netlist[0]}" + (f" with {arguments.case}" if arguments.case else "")
    try:
        os.makedirs(arguments.work, exist_ok=True)
        netlists = gate_sim.netlist_copies(arguments.netlist, modules, arguments.work)
        returncode, log, log_path = gate_sim.simulate(
            netlists + [arguments.sram_model, bench], gate_sim.kit_model_files(),
            os.path.splitext(os.path.basename(bench))[0], read_case(arguments.case), arguments.work, "reset.log",
            arguments.timeout)
    except gate_sim.RUN_ERRORS as error:
        return gate_sim.fail_to_run(name, error)
    return gate_sim.verdict(name, returncode, log, log_path, "RESET PASS")


if __name__ == "__main__":
    sys.exit(main())
