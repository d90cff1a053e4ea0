#!/usr/bin/env python3
"""Writes a design description whose sources are those of the patched copy."""
import argparse
import json
import os
import sys


def moved(path, root):
    copied = os.path.join(root, path)
    if not os.path.exists(copied):
        sys.exit(f"eco design: {copied} is missing from the patched copy")
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["data"] = [moved(path, args.root) for path in bench["data"]]
    design["model"] = moved(design["model"], args.root)

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
