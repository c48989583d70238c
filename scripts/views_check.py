"""Port timing of the Liberty models in a wrapper against the flat block, at one corner."""
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--model", required=True, help="max model; the min model is beside it with _min")
parser.add_argument("--libs", required=True, help="the corner's cell libraries, separated by spaces")
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--pins", required=True, help="pin order file of the views")
parser.add_argument("--build", required=True)
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--load", default="7.0", help="fF on every output, between the models' table points")
parser.add_argument("--flat-from", help="folder of an earlier run whose flat side is reused, where it has one")
parser.add_argument("--threads", default="2")
args = parser.parse_args()

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
for stale in ("flat.tsv", "model.tsv", "boundary.tsv"):
    (build / stale).unlink(missing_ok=True)
reused = args.flat_from and (Path(args.flat_from) / "flat.tsv").exists()
if reused:
    (build / "flat.tsv").write_text((Path(args.flat_from) / "flat.tsv").read_text())

# wrapper: the block as one instance, every port passed through
buses = {}
with open(args.pins) as stream:
    for row in csv.DictReader(stream):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", row["port"])
        name = match[1] if match else row["port"]
        entry = buses.setdefault(name, [row["direction"], []])
        if match:
            entry[1].append(int(match[2]))
lines = ["module waterton_dtm_wrapper (", ",\n".join(f"  {name}" for name in buses), ");"]
for name, (direction, bits) in buses.items():
    width = f"[{max(bits)}:{min(bits)}] " if bits else ""
    lines.append(f"  {direction} {width}{name};")
lines += ["  waterton_dtm u_block (", ",\n".join(f"    .{name}({name})" for name in buses), "  );", "endmodule"]
(build / "wrapper.v").write_text("\n".join(lines) + "\n")


# OpenROAD reads Verilog only into its database, which needs a LEF, so the
# wrapper is timed in OpenSTA's own shell.
def session(side, tool):
    environment = {"VIEWS_CHECK_SIDE": side, "VIEWS_CHECK_DIR": str(build), "VIEWS_CHECK_LIBS": args.libs,
                   "VIEWS_CHECK_DATABASE": args.database, "VIEWS_CHECK_SPEF": args.spef,
                   "VIEWS_CHECK_MODEL": re.sub(r"\.lib$", "", args.model), "VIEWS_CHECK_LOAD": args.load}
    log = build / f"{side}.log"
    command = [tool, "-no_init", "-no_splash", "-exit"] + (["-threads", args.threads] if tool == "openroad" else [])
    with open(log, "w") as stream:
        result = subprocess.run(command + ["scripts/views_check.tcl"], env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT)
    table = build / f"{side}.tsv"
    if result.returncode or not table.exists():
        tail = log.read_text().splitlines()[-5:]
        sys.exit("\n".join(tail + [f"views_check: the {side} session failed, see {log}"]))
    return read(table)


def read(table):
    slacks = {}
    for line in table.read_text().splitlines():
        port, late, early = line.split()
        slacks[port] = tuple(None if value == "INF" else float(value) for value in (late, early))
    return slacks


flat = read(build / "flat.tsv") if reused else session("flat", "openroad")
model = session("model", "sta")


def group(port):
    for pattern, name in ((r"in_", "ingress"), (r"eg\d_", "egress"), (r"rsp_", "responses"), (r"frame_tick", "frame tick"),
                          (r"align", "align"), (r"rst_", "resets"), (r"scan_", "test")):
        if re.match(pattern, port):
            return name
    return "clock"


# Ports that carry data must be timed on both sides. The clock pins are left
# out, because their flat slack is that of the paths inside, and so are the
# test controls, which are held by case analysis.
failures = []
rows = {}
for port in sorted((set(flat) | set(model)) - {"clk_800", "scan_clk", "scan_mode", "scan_en"}):
    for index, check in enumerate(("setup", "hold")):
        flat_slack = flat.get(port, (None, None))[index]
        model_slack = model.get(port, (None, None))[index]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            failures.append(f"{port} {check}: flat {flat_slack}, models {model_slack}")
            continue
        difference = model_slack - flat_slack
        rows.setdefault((group(port), check), []).append((abs(difference), difference, port, flat_slack, model_slack))
        if abs(difference) > args.tolerance:
            failures.append(f"{port} {check}: flat {flat_slack:.1f} ps, models {model_slack:.1f} ps, "
                            f"difference {difference:+.1f} ps")

print(f"views_check {args.corner}: port slacks, models against the flat block (ps), tolerance {args.tolerance:.1f} ps")
print(f"{'ports':12} {'check':6} {'count':>5} {'worst port':18} {'flat':>9} {'models':>9} {'difference':>10}")
for (name, check), entries in sorted(rows.items()):
    size, difference, port, flat_slack, model_slack = max(entries)
    print(f"{name:12} {check:6} {len(entries):5d} {port:18} {flat_slack:9.1f} {model_slack:9.1f} {difference:+10.1f}")
for failure in failures[:20]:
    print(f"MISMATCH {failure}")
if len(failures) > 20:
    print(f"... and {len(failures) - 20} more")

# The models' slack at the integration budgets, uncertainty included
boundary = read(build / "boundary.tsv")
worst = {}
for port, slacks in boundary.items():
    if port in ("clk_800", "scan_clk", "scan_mode", "scan_en"):
        continue
    for index, check in enumerate(("setup", "hold")):
        if slacks[index] is not None:
            key = (group(port), check)
            worst[key] = min(worst.get(key, (slacks[index], port)), (slacks[index], port))
print(f"views_check {args.corner}: worst slack of the models at the integration budgets (ps)")
for (name, check), (slack, port) in sorted(worst.items()):
    print(f"{name:12} {check:6} {port:18} {slack:9.1f}")

if not rows:
    sys.exit(f"views_check {args.corner}: FAIL, no port was compared")
if failures:
    sys.exit(f"views_check {args.corner}: FAIL, {len(failures)} port checks differ by more than {args.tolerance:.1f} ps")
print(f"views_check {args.corner}: PASS, {sum(len(entries) for entries in rows.values())} port checks within {args.tolerance:.1f} ps")
