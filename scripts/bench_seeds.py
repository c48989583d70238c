#!/usr/bin/env python3
"""Runs the bench binaries of make bench and make bench-depths at many seeds.

Each run is the sign-off command's own run of that test with another seed: the
command line comes from the .cmd file that the command wrote beside the run's
log. A run passes when its last line is BENCH PASS. Every failing run is listed
with its lost ready cycles, and a missing binary or command file, a crash or a
time-out fails the sweep.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                    help="a depth's label and the bench folder of its sign-off run, such as 2=build/signoff/bench/bench")
parser.add_argument("--test", action="append", required=True, metavar="TEST=FIRST-LAST",
                    help="a bench test and its seeds, such as workload=1-60")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
parser.add_argument("--report", required=True, help="file for the table of failing runs")
arguments = parser.parse_args()


def command_of(folder, test, seed):
    """The command of the committed run of this test, with the seed replaced."""
    files = sorted(pathlib.Path(folder).glob(f"run.test={test},seed=*.log.cmd"))
    if len(files) != 1:
        raise SystemExit(f"bench-seeds: {folder} has {len(files)} command files of test {test}, expected one")
    text = files[0].read_text().strip()
    line, count = re.subn(r"\+seed=\d+", f"+seed={seed}", text)
    if count != 1:
        raise SystemExit(f"bench-seeds: {files[0]} names a seed {count} times, expected once")
    return line


def run(label, test, seed, line):
    try:
        result = subprocess.run(["bash", "-c", line], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return label, test, seed, "time-out", ""
    lines = [text for text in result.stdout.splitlines() if text.strip()]
    lost = ""
    for text in lines:
        found = re.match(r"FIGURE lost_ready_cycles (\d+)", text)
        if found:
            lost = found.group(1)
    verdict = [text for text in lines if text.startswith("BENCH ")]
    if result.returncode != 0 and not verdict:
        return label, test, seed, f"exit {result.returncode}", lost
    if not verdict:
        return label, test, seed, "no BENCH line", lost
    return label, test, seed, verdict[-1], lost


jobs = []
for entry in arguments.run:
    label, _, folder = entry.partition("=")
    if not folder or not pathlib.Path(folder).is_dir():
        raise SystemExit(f"bench-seeds: no bench folder for {entry}")
    for spec in arguments.test:
        test, _, seeds = spec.partition("=")
        first, _, last = seeds.partition("-")
        for seed in range(int(first), int(last) + 1):
            jobs.append((label, test, seed, command_of(folder, test, seed)))

failures = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for label, test, seed, verdict, lost in pool.map(lambda job: run(*job), jobs):
        if verdict != "BENCH PASS":
            failures.append((label, test, seed, verdict, lost))

with open(arguments.report, "w") as report:
    report.write("depth\ttest\tseed\tverdict\tlost_ready_cycles\n")
    for failure in sorted(failures):
        report.write("\t".join(str(value) for value in failure) + "\n")
for failure in sorted(failures):
    print("bench-seeds: SKID_DEPTH {} {} seed {}: {}, lost ready cycles {}".format(*failure[:4], failure[4] or "not printed"))
print(f"bench-seeds: {len(jobs)} runs, {len(failures)} failed")
sys.exit(1 if failures else 0)
