#!/usr/bin/env python3
"""Prints the RTL file list of design.json, one path per line, or checks that every rtl/*.sv is listed."""
import argparse
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
files = design["files"]

parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail when a file of rtl/ is missing from the list or a listed file is absent")
arguments = parser.parse_args()

if arguments.check:
    listed = set(files)
    present = {str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv")}
    missing = sorted(present - listed)
    absent = sorted(name for name in listed if not (root / name).exists())
    for name in missing:
        print(f"not in design.json: {name}")
    for name in absent:
        print(f"listed but absent: {name}")
    sys.exit(1 if missing or absent else 0)

print("\n".join(files))
