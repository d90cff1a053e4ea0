#!/usr/bin/env python3
"""Plants mutants of the RTL lines that release 1.5 changed, each in its own copy of the sources, and fails unless
the bench catches every one or a proof shows it equal to the change."""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

RESERVED_EVENT = "assign patch_reserved = last_taken & (domain == RESERVED);"
ERRORS_UPDATE = "errors <= (errors & ~error_clear) | {patch_reserved, credit_error, overflow_error, tag_error};"
ERRORS_CLEAR = "? reg_wdata[3:0] : 4'd0;"
RETURNED = "returned_beat <= returned_beat + {1'b0, credit_accepted};"
TAKEN = "egress_taken <= credit_accepted & (returned_beat == 2'd3);"

# name, file, text of the change, text of the mutant
MUTANTS = [
    # ERRORS bit 3
    ("event_stuck_0", "rtl/pcx_ingress.sv", RESERVED_EVENT,
     "assign patch_reserved = 1'b0;"),
    ("domain_isoline", "rtl/pcx_ingress.sv", RESERVED_EVENT,
     "assign patch_reserved = last_taken & (domain == ISOLINE);"),
    ("event_unqualified", "rtl/pcx_ingress.sv", RESERVED_EVENT,
     "assign patch_reserved = domain == RESERVED;"),
    ("event_at_first_beat", "rtl/pcx_ingress.sv", RESERVED_EVENT,
     "assign patch_reserved = first_taken & (domain == RESERVED);"),
    ("event_unconnected", "rtl/pcx_slice.sv",
     ".patch_reserved (patch_reserved),",
     ".patch_reserved (),"),
    ("event_from_cull", "rtl/pcx_slice.sv",
     ".patch_reserved   (patch_reserved),",
     ".patch_reserved   (push & push_cull),"),
    ("errors_three_bits", "rtl/pcx_slice_regs.sv",
     "logic [3:0]  errors;",
     "logic [2:0]  errors;"),
    ("clear_three_bits", "rtl/pcx_slice_regs.sv",
     "logic [3:0]  error_clear;",
     "logic [2:0]  error_clear;"),
    ("clear_ignored", "rtl/pcx_slice_regs.sv", ERRORS_CLEAR,
     "? {1'b0, reg_wdata[2:0]} : 4'd0;"),
    ("clear_of_bit_2_stuck", "rtl/pcx_slice_regs.sv", ERRORS_CLEAR,
     "? reg_wdata[3:0] | 4'd4 : 4'd0;"),
    ("reset_kept", "rtl/pcx_slice_regs.sv",
     "errors <= '0;",
     "errors <= {errors[3], 3'd0};"),
    ("clear_wins", "rtl/pcx_slice_regs.sv", ERRORS_UPDATE,
     "errors <= (errors & ~error_clear) | ({patch_reserved, credit_error, overflow_error, tag_error} & "
     "~{error_clear[3], 3'd0});"),
    ("not_sticky", "rtl/pcx_slice_regs.sv", ERRORS_UPDATE,
     "errors <= {patch_reserved, (errors[2:0] & ~error_clear[2:0]) | {credit_error, overflow_error, tag_error}};"),
    ("events_swapped", "rtl/pcx_slice_regs.sv", ERRORS_UPDATE,
     "errors <= (errors & ~error_clear) | {credit_error, patch_reserved, overflow_error, tag_error};"),
    ("read_stuck_0", "rtl/pcx_slice_regs.sv",
     "ERRORS: reg_rdata = {28'd0, errors};",
     "ERRORS: reg_rdata = {28'd0, 1'b0, errors[2:0]};"),

    # accepted credits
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

# name, file, text of the change, text of the mutant, proof
# egress_taken from every returned credit is equal to the change while records arrive whole and never into a full
# buffer. The count of 8 is then reached only between records, where returned_beat is 0.
EQUIVALENT = [
    ("taken_every_credit", "rtl/pcx_egress.sv", TAKEN,
     "egress_taken <= credit_returned & (returned_beat == 2'd3);", "formal/egress_taken.sby"),
]

# the two kit cells that the rtl instantiates, as sign-off's bench models them from the cells' function
CELL_MODELS = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
    "--output-split-cfuncs", "1000",
]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
LONG_FUNCTION_LINES = 40000
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 300
PROOF_TIMEOUT = 600


class CannotRun(Exception):
    pass


def load_design(config_path):
    config = tomllib.load(open(config_path, "rb"))
    design_path = config.get("design")
    if not design_path or not os.path.exists(design_path):
        raise CannotRun(f"{config_path} names no design file that exists ({design_path})")
    design = json.load(open(design_path))
    bench = design["bench"]
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    return {
        "files": design["files"] + bench["files"],
        "models": models,
        "top": bench["top"],
        "plusargs": bench["plusargs"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def read_extra(path):
    mutants = []
    equivalent = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4:
            mutants.append(tuple(fields))
        elif len(fields) == 5:
            equivalent.append(tuple(fields))
        else:
            raise CannotRun(f"{path}:{number} has {len(fields)} fields, not 4 or 5")
    return mutants, equivalent


def mutated_text(mutant):
    name, path, original, replacement = mutant[:4]
    text = open(path).read()
    if text.count(original) != 1:
        raise CannotRun(f"{path} holds the line of mutant {name} {text.count(original)} times, not once")
    return text.replace(original, replacement)


def plant(copy, design, mutant):
    for path in design["files"]:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    if mutant is not None:
        with open(os.path.join(copy, mutant[1]), "w") as handle:
            handle.write(mutated_text(mutant))


# The bench's sequence of tests is one coroutine of about 100,000 lines, which the compiler takes minutes to
# optimize. Its file is built as slow code, as sign-off's bench build does with its long functions.
def build_long_files_slow(objects):
    classes_path = os.path.join(objects, "Vbench_classes.mk")
    text = open(classes_path).read()
    moved = []
    for name in re.findall(r"^\s+(Vbench___024root__\d+) \\$", text, re.MULTILINE):
        with open(os.path.join(objects, name + ".cpp")) as handle:
            if sum(1 for _ in handle) > LONG_FUNCTION_LINES:
                moved.append(name)
    for name in moved:
        text = re.sub(rf"^\s+{name} \\\n", "", text, flags=re.MULTILINE)
        text += f"VM_CLASSES_SLOW += {name}\n"
    with open(classes_path, "w") as handle:
        handle.write(text)


def build(work, design, make_jobs):
    copy = os.path.join(work, "source")
    objects = os.path.join(work, "obj")
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    files = [os.path.join(copy, path) for path in design["files"]]
    folders = sorted({os.path.dirname(path) for path in files})
    command = (["verilator"] + VERILATOR_OPTIONS + ["--Mdir", objects, "--top-module", design["top"]]
               + [f"-I{folder}" for folder in folders] + [f"-I{os.getcwd()}"]
               + [cells] + [os.path.abspath(path) for path in design["models"]] + files)
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        return f"verilator exit {result.returncode}, see {work}/build.log"

    build_long_files_slow(objects)
    command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(make_jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
               "OBJCACHE="]
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        return f"compile exit {result.returncode}, see {work}/compile.log"
    return None


def last_bench_line(log):
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# a run passes as sign-off's bench judges it: BENCH PASS last, no BENCH FAIL, no error or assertion, exit 0
def run_one(work, design, plusargs):
    name = run_name(plusargs)
    log_path = os.path.join(work, f"run.{name}.log")
    command = (RUN_LIMITS + [os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + plusargs.split()
               + [f"+period_ns={design['period_ns']}"])
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, f"{name}: no end in {RUN_TIMEOUT} s"
    log = open(log_path, errors="replace").read()
    problems = [line for line in log.splitlines()
                if line.startswith(("ERROR", "%Error", "%Fatal")) or "BENCH FAIL" in line or "Assertion failed" in line]
    if result.returncode == 0 and not problems and last_bench_line(log) == "BENCH PASS":
        return True, name
    return False, f"{name}: {problems[0] if problems else last_bench_line(log) or f'exit {result.returncode}'}"


def trial(mutant, design, root, make_jobs):
    name = mutant[0] if mutant else "none"
    work = os.path.join(root, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    plant(os.path.join(work, "source"), design, mutant)
    failure = build(work, design, make_jobs)
    if failure:
        return name, "unbuilt", failure
    verdict = ("passed", f"{len(design['plusargs'])} runs passed")
    for plusargs in design["plusargs"]:
        passed, detail = run_one(work, design, plusargs)
        if not passed:
            verdict = ("failed", detail)
            break

    # each build takes about 180 MB, and the logs and the planted copy are enough to repeat it
    shutil.rmtree(os.path.join(work, "obj"))
    return (name,) + verdict


# The proof folder holds the changed module as <module>_change and the mutant as <module>_mutant, beside the proof's
# own files. Only a run that ends in PASS counts, so an undecided proof fails like a refuted one.
def prove(mutant, root):
    name, path, _, _, proof = mutant
    work = os.path.join(root, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    module = os.path.splitext(os.path.basename(path))[0]
    declaration = re.compile(rf"^module {module}\b", re.MULTILINE)
    change = open(path).read()
    mutated = mutated_text(mutant)
    if len(declaration.findall(change)) != 1:
        raise CannotRun(f"{path} does not declare module {module} once")
    with open(os.path.join(work, f"{module}_change.sv"), "w") as handle:
        handle.write(declaration.sub(f"module {module}_change", change))
    with open(os.path.join(work, f"{module}_mutant.sv"), "w") as handle:
        handle.write(declaration.sub(f"module {module}_mutant", mutated))
    proof_folder = os.path.dirname(proof)
    for entry in os.listdir(proof_folder):
        if entry.endswith((".sv", ".sby")):
            shutil.copy(os.path.join(proof_folder, entry), work)
    shutil.copy("rtl/pcx_pkg.sv", work)
    command = ["sby", "-f", os.path.basename(proof)]
    try:
        with open(os.path.join(work, "proof.log"), "w") as log:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=PROOF_TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, "unproved", f"{proof}: no end in {PROOF_TIMEOUT} s"
    log = open(os.path.join(work, "proof.log"), errors="replace").read()
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if result.returncode == 0 and status and status[-1][0] == "PASS":
        return name, "proved", f"{proof}: PASS"
    ending = status[-1][0] if status else f"exit {result.returncode}"
    return name, "unproved", f"{proof}: {ending}, see {work}/proof.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/pcx_slice.toml")
    parser.add_argument("--work", default="build/change_mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", action="append", help="plusargs of a run to keep (default: every run)")
    parser.add_argument("--mutant", action="append", help="name of a mutant to plant (default: every one)")
    parser.add_argument("--extra", help="more mutants, one a line: name, file, line, mutant and optional proof, "
                                        "with tabs between them")
    args = parser.parse_args()

    try:
        design = load_design(args.config)
        mutants, equivalent = list(MUTANTS), list(EQUIVALENT)
        if args.extra:
            more_mutants, more_equivalent = read_extra(args.extra)
            mutants += more_mutants
            equivalent += more_equivalent
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"change mutants: cannot run: {error}")
        return 1
    if args.run:
        missing = [run for run in args.run if run not in design["plusargs"]]
        if missing:
            print(f"change mutants: the bench has no run {missing[0]}")
            return 1
        design["plusargs"] = args.run
    if args.mutant:
        known = {mutant[0] for mutant in mutants + equivalent}
        unknown = [name for name in args.mutant if name not in known]
        if unknown:
            print(f"change mutants: unknown mutant {unknown[0]}")
            return 1
        mutants = [mutant for mutant in mutants if mutant[0] in args.mutant]
        equivalent = [mutant for mutant in equivalent if mutant[0] in args.mutant]

    # every mutant's line is looked up before any build, so that a stale line stops the run at once
    names = [mutant[0] for mutant in mutants + equivalent]
    if len(set(names)) != len(names):
        print("change mutants: cannot run: two mutants share a name")
        return 1
    for mutant in mutants + equivalent:
        try:
            mutated_text(mutant)
        except (CannotRun, OSError) as error:
            print(f"change mutants: cannot run: {error}")
            return 1

    workers = max(1, min(4, args.threads))
    make_jobs = max(1, args.threads // workers)
    os.makedirs(args.work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(prove, mutant, os.path.join(args.work, "proofs")) for mutant in equivalent]
        futures += [pool.submit(trial, mutant, design, args.work, make_jobs) for mutant in [None] + mutants]
        for future in futures:
            try:
                name, verdict, detail = future.result()
            except (CannotRun, OSError, subprocess.SubprocessError) as error:
                print(f"change mutants: cannot run: {error}")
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
    proved = [name for name, (verdict, _) in results.items() if verdict == "proved"]
    open_items = [(name, verdict, detail) for name, (verdict, detail) in results.items()
                  if verdict not in ("failed", "proved")]
    print(f"caught {len(caught)} of {len(mutants)} mutants of the change, {len(proved)} of {len(equivalent)} "
          f"proved equal to it")
    if baseline != "passed":
        print(f"FAIL: the bench fails without a mutant ({baseline_detail})")
        return 1
    if open_items:
        for name, verdict, detail in open_items:
            reason = {"passed": "survives every run", "unbuilt": "does not build",
                      "unproved": "is not proved equal"}[verdict]
            print(f"FAIL: mutant {name} {reason} ({detail})")
        return 1
    print("PASS: every mutant of the change is caught or proved equal to it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
