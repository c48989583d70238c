#!/usr/bin/env python3
"""Fails on the problems that check_design.tcl and the tools print into its log."""
import re
import sys

PROBLEMS = [
    (r"^FAIL ", "own check"),
    (r"\[ERROR ", "tool error"),
    (r"\[WARNING STA-", "constraint warning"),
    (r"unconstrained endpoint", "unconstrained endpoint"),
    (r"no clock", "register without a clock"),
    (r"combinational loop", "combinational loop"),
    (r"not found", "name that matches nothing"),
    (r"\[WARNING PSM-", "supply warning"),
    (r"^Warning: There (is|are) ", "constraint check"),
]

# Liberty warnings come before the first mode and are the kit's.
log = open(sys.argv[1]).read().splitlines()
first = next((i for i, line in enumerate(log) if line.startswith("mode ")), 0)
log = log[first:]
found = 0
for line in log:
    for pattern, kind in PROBLEMS:
        if re.search(pattern, line, re.IGNORECASE):
            print(f"{kind}: {line.strip()}")
            found += 1
            break
if not any(line.startswith("macros checked:") for line in log):
    print("the checks did not finish")
    found += 1
print(f"design checks: {found} problems")
sys.exit(1 if found else 0)
