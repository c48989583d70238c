#!/usr/bin/env python3
"""Prints a digest of what one flow stage reads: its ORFS variables, the files they name, and given files."""
import argparse
import hashlib
import os
import pathlib
import re
import shlex
import sys

import yaml

parser = argparse.ArgumentParser()
parser.add_argument("--vars", required=True, help="vars.sh written by the ORFS 'vars' target")
parser.add_argument("--stage", action="append", default=[], help="ORFS stage whose variables count")
parser.add_argument("--name", action="append", default=[], help="further variable that counts")
parser.add_argument("--skip", action="append", default=[], help="variable that does not count")
parser.add_argument("--file", action="append", default=[], help="further file that counts")
parser.add_argument("--manifest", help="where to list what was hashed, one line per variable or file")
arguments = parser.parse_args()

flow_home = os.environ["FLOW_HOME"]
# Paths inside the checkout count relative to it, so that a clone elsewhere
# with the same content reuses the stages that a copied build folder holds.
project = os.getcwd()


def relative(text):
    return text.replace(project + "/", "")


known = yaml.safe_load(open(os.path.join(flow_home, "scripts", "variables.yaml")))

values = {}
for line in pathlib.Path(arguments.vars).read_text().splitlines():
    match = re.match(r'export (\w+)="(.*)"$', line)
    if match:
        values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", flow_home)


def counts(name):
    if name in arguments.skip:
        return False
    if name in arguments.name:
        return True
    if name not in known:
        return False
    stages = known[name].get("stages")
    if not stages:
        return True
    return "All stages" in stages or any(stage in stages for stage in arguments.stage)


digest = hashlib.sha256()
manifest = []


def add_file(path):
    digest.update(relative(path).encode())
    content = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
            content.update(block)
    manifest.append(f"file {relative(path)} {content.hexdigest()}")


missing = [name for name in arguments.name if name not in values]
if missing:
    sys.exit(f"stamp: variables not set: {' '.join(missing)}")

for name in sorted(values):
    if not counts(name):
        continue
    digest.update(f"{name}={relative(values[name])}\n".encode())
    manifest.append(f"{name}={relative(values[name])}")
    for word in shlex.split(values[name]):
        if os.path.isfile(word):
            add_file(word)

for path in arguments.file:
    add_file(path)

if arguments.manifest:
    pathlib.Path(arguments.manifest).write_text("\n".join(manifest) + "\n")
print(digest.hexdigest())
