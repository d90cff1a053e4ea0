#!/usr/bin/env python3
"""Resets the routed slice netlist from an unknown state and checks that no control output stays unknown."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402


def read_case(path):
    if not path:
        return []
    with open(path) as handle:
        return [word for line in handle for word in line.split("#")[0].split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", help="file of plusargs for the bench, such as a shorter reset")
    parser.add_argument("--sram-model", default="models/fakeram7_64x256.sv")
    parser.add_argument("--bench", default="tests/reset_tb.sv")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    name = f"reset of {arguments.netlist}" + (f" with {arguments.case}" if arguments.case else "")
    try:
        os.makedirs(arguments.work, exist_ok=True)
        netlist = gate_sim.netlist_copy(arguments.netlist, arguments.work)
        returncode, log, log_path = gate_sim.simulate(
            [netlist, arguments.sram_model, arguments.bench], gate_sim.kit_model_files(), "reset_tb",
            read_case(arguments.case), arguments.work, "reset.log")
    except (OSError, ValueError, RuntimeError) as error:
        return gate_sim.fail_to_run(name, error)
    return gate_sim.verdict(name, returncode, log, log_path, "RESET PASS")


if __name__ == "__main__":
    sys.exit(main())
