#!/usr/bin/env python3
"""Plants mutants of the lines that the functional change adds, each in its own copy of the patched sources, and
fails unless the patched bench catches every one."""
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

# name, file in the patched copy, text of the change, text of the mutant
MUTANTS = [
    ("event_stuck_0", "rtl/pcx_ingress.sv",
     "assign patch_reserved = last_taken & (domain == RESERVED);",
     "assign patch_reserved = 1'b0;"),
    ("domain_isoline", "rtl/pcx_ingress.sv",
     "assign patch_reserved = last_taken & (domain == RESERVED);",
     "assign patch_reserved = last_taken & (domain == ISOLINE);"),
    ("event_unqualified", "rtl/pcx_ingress.sv",
     "assign patch_reserved = last_taken & (domain == RESERVED);",
     "assign patch_reserved = domain == RESERVED;"),
    ("event_at_first_beat", "rtl/pcx_ingress.sv",
     "assign patch_reserved = last_taken & (domain == RESERVED);",
     "assign patch_reserved = first_taken & (domain == RESERVED);"),
    ("event_from_cull", "rtl/pcx_slice.sv",
     ".patch_reserved   (patch_reserved),",
     ".patch_reserved   (push & push_cull),"),
    ("clear_ignored", "rtl/pcx_slice_regs.sv",
     "? reg_wdata[3:0] : 4'd0;",
     "? {1'b0, reg_wdata[2:0]} : 4'd0;"),
    ("clear_of_bit_2_stuck", "rtl/pcx_slice_regs.sv",
     "? reg_wdata[3:0] : 4'd0;",
     "? reg_wdata[3:0] | 4'd4 : 4'd0;"),
    ("reset_kept", "rtl/pcx_slice_regs.sv",
     "errors <= '0;",
     "errors <= {errors[3], 3'd0};"),
    ("clear_wins", "rtl/pcx_slice_regs.sv",
     "errors <= (errors & ~error_clear) | {patch_reserved, credit_error, overflow_error, tag_error};",
     "errors <= (errors & ~error_clear) | ({patch_reserved, credit_error, overflow_error, tag_error} & "
     "~{error_clear[3], 3'd0});"),
    ("not_sticky", "rtl/pcx_slice_regs.sv",
     "errors <= (errors & ~error_clear) | {patch_reserved, credit_error, overflow_error, tag_error};",
     "errors <= {patch_reserved, (errors[2:0] & ~error_clear[2:0]) | {credit_error, overflow_error, tag_error}};"),
    ("read_stuck_0", "rtl/pcx_slice_regs.sv",
     "ERRORS: reg_rdata = {28'd0, errors};",
     "ERRORS: reg_rdata = {28'd0, 1'b0, errors[2:0]};"),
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


class CannotRun(Exception):
    pass


def load_design(config_path, source):
    config = tomllib.load(open(config_path, "rb"))
    design_path = config.get("design")
    if not design_path or not os.path.exists(design_path):
        raise CannotRun(f"{config_path} names no design file that exists ({design_path})")
    design = json.load(open(design_path))
    bench = design["bench"]
    sources = design["files"] + bench["files"]
    outside = [path for path in sources if not path.startswith(source.rstrip("/") + "/")]
    if outside:
        raise CannotRun(f"{design_path} takes {outside[0]} from outside the patched copy {source}")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    return {
        "files": [os.path.relpath(path, source) for path in sources],
        "models": models,
        "top": bench["top"],
        "plusargs": bench["plusargs"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def plant(copy, mutant):
    if mutant is None:
        return
    _, path, original, replacement = mutant
    target = os.path.join(copy, path)
    text = open(target).read()
    if text.count(original) != 1:
        raise CannotRun(f"{path} holds the line of mutant {mutant[0]} {text.count(original)} times, not once")
    with open(target, "w") as handle:
        handle.write(text.replace(original, replacement))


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


def trial(mutant, design, source, root, make_jobs):
    name = mutant[0] if mutant else "none"
    work = os.path.join(root, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(source, os.path.join(work, "source"))
    plant(os.path.join(work, "source"), mutant)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/pcx_slice_eco.toml")
    parser.add_argument("--source", default="build/eco/source")
    parser.add_argument("--work", default="build/eco/mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", action="append", help="plusargs of a run to keep (default: every run)")
    parser.add_argument("--mutant", action="append", help="name of a mutant to plant (default: every one)")
    args = parser.parse_args()

    try:
        design = load_design(args.config, args.source)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"eco mutants: cannot run: {error}")
        return 1
    if args.run:
        missing = [run for run in args.run if run not in design["plusargs"]]
        if missing:
            print(f"eco mutants: the bench has no run {missing[0]}")
            return 1
        design["plusargs"] = args.run
    mutants = [mutant for mutant in MUTANTS if not args.mutant or mutant[0] in args.mutant]
    if args.mutant and len(mutants) != len(args.mutant):
        print(f"eco mutants: unknown mutant among {', '.join(args.mutant)}")
        return 1

    # a copy for each thread, since the long file of a build compiles alone for most of its time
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
                print(f"eco mutants: cannot run: {error}")
                return 1
            results[name] = (verdict, detail)
            print(f"{name:22s} {verdict:8s} {detail}", flush=True)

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
    if survivors or unbuilt:
        for name in survivors:
            print(f"FAIL: mutant {name} survives every run")
        for name in unbuilt:
            print(f"FAIL: mutant {name} does not build ({results[name][1]})")
        return 1
    print("PASS: every mutant of the change is caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
