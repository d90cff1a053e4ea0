#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import sys

MANIFEST = "MANIFEST.tsv"
NAME = re.compile(r"^[A-Za-z0-9][A-Za-z0-9_.+-]*$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def found_files(root):
    files = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), root)
            if path != MANIFEST:
                files.append(path)
    return sorted(files)


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    parser.add_argument("--commit", required=True, help="commit of the tree, with -dirty if it had changes")
    parser.add_argument("--estimate", action="append", default=[],
                        help="pattern of files whose timing rests on the typical-only SRAM model")
    parser.add_argument("expected", nargs="+", help="files that the hand-off must hold, relative to the root")
    args = parser.parse_args()

    for label, value in (("run", args.run), ("commit", args.commit)):
        if not NAME.match(value):
            sys.exit(f"MANIFEST FAIL: {label} name '{value}' is empty or not a plain word")

    # every expected file present, every file non-empty
    files = found_files(args.root)
    faults = [f"missing {path}" for path in args.expected if path not in files]
    faults += [f"empty {path}" for path in files if os.path.getsize(os.path.join(args.root, path)) == 0]
    unmatched = [pattern for pattern in args.estimate if not fnmatch.filter(files, pattern)]
    faults += [f"estimate pattern {pattern} matches no file" for pattern in unmatched]
    if faults:
        for fault in faults:
            print(f"MANIFEST FAIL: {fault}", file=sys.stderr)
        sys.exit(1)

    total = 0
    estimates = 0
    lines = ["path\tbytes\tsha256\trun\tcommit\testimate"]
    for path in files:
        full = os.path.join(args.root, path)
        size = os.path.getsize(full)
        estimate = any(fnmatch.fnmatch(path, pattern) for pattern in args.estimate)
        lines.append(f"{path}\t{size}\t{sha256(full)}\t{args.run}\t{args.commit}\t{'yes' if estimate else 'no'}")
        total += size
        estimates += estimate

    with open(os.path.join(args.root, MANIFEST), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"MANIFEST PASS: {len(files)} files, {total} bytes, {estimates} estimates, run {args.run}, commit {args.commit}")


if __name__ == "__main__":
    main()
