#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            keyword, _, value = line.partition(" ")
            if keyword == "case":
                cases.append({"name": value, "files": [], "expect": []})
            elif not cases:
                raise ValueError(f"{path}:{number}: '{keyword}' before the first case")
            elif keyword in ("def", "settings"):
                words = value.split()
                cases[-1]["files"].append({"kind": keyword, "path": words[0], "stage": words[1:], "edits": []})
            elif keyword in ("in", "sub", "by", "drop", "add") and cases[-1]["files"]:
                cases[-1]["files"][-1]["edits"].append((keyword, value))
            elif keyword == "expect":
                cases[-1]["expect"].append(value)
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return cases


def statement_lines(lines, start):
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return end + 1


def apply_edits(text, edits, name, whole_lines):
    lines = text.splitlines(keepends=True)
    start = end = None
    pattern = None
    for keyword, value in edits:
        if keyword == "in":
            start = next((index for index, line in enumerate(lines) if line.lstrip().startswith(value)), None)
            if start is None:
                raise ValueError(f"case {name}: nothing starts with '{value}'")
            end = start + 1 if whole_lines else statement_lines(lines, start)
        elif start is None:
            raise ValueError(f"case {name}: '{keyword}' before 'in'")
        elif keyword == "sub":
            pattern = value
        elif keyword == "by":
            statement = "".join(lines[start:end])
            changed, count = re.subn(pattern, value, statement, count=1)
            if count != 1:
                raise ValueError(f"case {name}: '{pattern}' is not in '{statement.strip()}'")
            lines[start:end] = changed.splitlines(keepends=True)
            end = start + len(changed.splitlines())
        elif keyword == "drop":
            del lines[start:end]
            start = end = None
        elif keyword == "add":
            lines.insert(end, value + "\n")
            end += 1
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on bad inputs made from good DEFs; each "
                                                 "must fail with its expected message.")
    parser.add_argument("cases")
    parser.add_argument("--out", default="build/floorplan_cases")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
    cases = read_cases(arguments.cases)
    missed = 0
    for case in cases:
        command = [sys.executable, checker]
        for item in case["files"]:
            with open(item["path"]) as handle:
                text = handle.read()
            if item["edits"]:
                suffix = ".def" if item["kind"] == "def" else ".tcl"
                path = os.path.join(arguments.out, f"{case['name']}_{item['kind']}{suffix}")
                with open(path, "w") as handle:
                    handle.write(apply_edits(text, item["edits"], case["name"], item["kind"] == "settings"))
            else:
                path = item["path"]
            if item["kind"] == "def":
                command.insert(2, path)
                command += [f"--stage={stage}" for stage in item["stage"]]
            else:
                command.append(f"--settings={path}")
        if not case["expect"] or len([item for item in case["files"] if item["kind"] == "def"]) != 1:
            raise ValueError(f"case {case['name']} needs one DEF and an expected message")
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(arguments.out, f"{case['name']}.log"), "w") as handle:
            handle.write(output)
        absent = [message for message in case["expect"] if message not in output]
        if result.returncode != 0 and not absent:
            print(f"PASS {case['name']}: {case['expect'][-1]}")
        else:
            missed += 1
            print(f"FAIL {case['name']}: exit {result.returncode}, without {absent}")
            print("     " + "\n     ".join(line for line in output.splitlines() if line.startswith("FAIL")))
    print(f"{len(cases) - missed} of {len(cases)} bad inputs failed the floorplan check as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the cases could not run: {error!r}")
        sys.exit(2)
