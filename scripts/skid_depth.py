#!/usr/bin/env python3
"""Writes a copy of the top with another SKID_DEPTH default, with its own design JSON and sign-off configuration."""
import argparse
import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("depth", type=int, help="skid buffer entries, 2 to 8")
parser.add_argument("folder", help="output folder under the project, such as build/bench_depths/8")
arguments = parser.parse_args()

if not 2 <= arguments.depth <= 8:
    sys.exit(f"SKID_DEPTH {arguments.depth} is outside the accepted range of 2 to 8")

folder = pathlib.Path(arguments.folder)
if folder.is_absolute():
    folder = folder.relative_to(root)
(root / folder).mkdir(parents=True, exist_ok=True)

# top with the new default
top_file = "rtl/waterton_dtm.sv"
top_text = (root / top_file).read_text()
default = re.compile(r"^(\s*parameter int SKID_DEPTH = )\d+$", re.MULTILINE)
top_copy, count = default.subn(rf"\g<1>{arguments.depth}", top_text)
if count != 1:
    sys.exit(f"{top_file}: found {count} SKID_DEPTH defaults, expected one")
(root / folder / "waterton_dtm.sv").write_text(top_copy)

# design JSON naming the copy
design = json.loads((root / "design.json").read_text())
if design["files"].count(top_file) != 1:
    sys.exit(f"design.json does not list {top_file} once")
design["files"] = [str(folder / "waterton_dtm.sv") if name == top_file else name for name in design["files"]]
(root / folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# sign-off configuration reading that JSON
config_file = "signoff/waterton_dtm.toml"
config_text = (root / config_file).read_text()
config_copy, count = re.subn(r'^design = "design\.json"$', f'design = "{folder / "design.json"}"',
                             config_text, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{config_file}: found {count} design lines, expected one")
(root / folder / "waterton_dtm.toml").write_text(config_copy)

print(f"SKID_DEPTH {arguments.depth}: {folder / 'waterton_dtm.toml'}")
