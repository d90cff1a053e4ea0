#!/usr/bin/env python3
"""Plants mutants of the lines that release 1.4.2's change rewrites, each in its own copy of the patched sources, and
fails unless the patched bench catches every one."""
import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_mutants import CannotRun, load_design, trial

RETURNED = "returned_beat <= returned_beat + {1'b0, credit_accepted};"
TAKEN = "egress_taken <= credit_accepted & (returned_beat == 2'd3);"

# name, file in the patched copy, text of the change, text of the mutant
# egress_taken taken from credit_returned again is not planted. With returned_beat counting accepted credits, a credit
# dropped at the count of 8 always finds returned_beat at 0, because records arrive whole and the count reaches 8 only
# between them, so that mutant is equal to the change at every port while the egress buffer never overflows.
MUTANTS = [
    ("returned_every_credit", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat + {1'b0, credit_returned};"),
    ("returned_full_inverted", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat + {1'b0, credit_returned & credits_full};"),
    ("returned_stuck", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat;"),
    ("returned_by_two", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat + {credit_accepted, 1'b0};"),
    ("returned_down", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat - {1'b0, credit_accepted};"),
    ("returned_from_beats", "rtl/pcx_egress.sv", RETURNED,
     "returned_beat <= returned_beat + {1'b0, tess_valid};"),
    ("taken_full_inverted", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= credit_returned & credits_full & (returned_beat == 2'd3);"),
    ("taken_at_count_2", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= credit_accepted & (returned_beat == 2'd2);"),
    ("taken_at_count_0", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= credit_accepted & (returned_beat == 2'd0);"),
    ("taken_without_credit", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= returned_beat == 2'd3;"),
    ("taken_each_credit", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= credit_accepted;"),
    ("taken_stuck_0", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= 1'b0;"),
    ("taken_at_last_beat", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= tess_valid & (delivered_beat == 2'd3);"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/pcx_slice_eco2.toml")
    parser.add_argument("--source", default="build/eco2/source")
    parser.add_argument("--work", default="build/eco2/mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", action="append", help="plusargs of a run to keep (default: every run)")
    parser.add_argument("--mutant", action="append", help="name of a mutant to plant (default: every one)")
    args = parser.parse_args()

    try:
        design = load_design(args.config, args.source)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"credit mutants: cannot run: {error}")
        return 1
    if args.run:
        missing = [run for run in args.run if run not in design["plusargs"]]
        if missing:
            print(f"credit mutants: the bench has no run {missing[0]}")
            return 1
        design["plusargs"] = args.run
    mutants = [mutant for mutant in MUTANTS if not args.mutant or mutant[0] in args.mutant]
    if args.mutant and len(mutants) != len(args.mutant):
        print(f"credit mutants: unknown mutant among {', '.join(args.mutant)}")
        return 1

    # every mutant's text is looked up before any build, so that a stale line stops the run at once
    for name, path, original, _ in mutants:
        try:
            count = open(os.path.join(args.source, path)).read().count(original)
        except OSError as error:
            print(f"credit mutants: cannot run: {error}")
            return 1
        if count != 1:
            print(f"credit mutants: cannot run: {path} holds the line of mutant {name} {count} times, not once")
            return 1

    workers = max(1, min(4, args.threads))
    make_jobs = max(1, args.threads // workers)
    os.makedirs(args.work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(trial, mutant, design, args.source, args.work, make_jobs) for mutant in [None] + mutants]
        for future in futures:
            try:
                name, verdict, detail = future.result()
            except (CannotRun, OSError, subprocess.SubprocessError) as error:
                print(f"credit mutants: cannot run: {error}")
                return 1
            results[name] = (verdict, detail)
            print(f"{name:24s} {verdict:8s} {detail}", flush=True)

    with open(os.path.join(args.work, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "verdict", "detail"])
        for name, (verdict, detail) in results.items():
            writer.writerow([name, verdict, detail])

    baseline, baseline_detail = results.pop("none")
    caught = [name for name, (verdict, _) in results.items() if verdict == "failed"]
    survivors = [name for name, (verdict, _) in results.items() if verdict == "passed"]
    unbuilt = [name for name, (verdict, _) in results.items() if verdict == "unbuilt"]
    print(f"caught {len(caught)} of {len(results)} mutants of the change")
    if baseline != "passed":
        print(f"FAIL: the bench fails without a mutant ({baseline_detail})")
        return 1
    if survivors or unbuilt or len(caught) != len(results):
        for name in survivors:
            print(f"FAIL: mutant {name} survives every run")
        for name in unbuilt:
            print(f"FAIL: mutant {name} does not build ({results[name][1]})")
        return 1
    print("PASS: every mutant of the change is caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
