#!/usr/bin/env python3
"""Bench in the chip's capture order: writes a copy of the design whose divided clocks rise with clk_800, and compares beat digests."""
import argparse
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

# In the RTL the divided clocks come from the divider's flops, so in zero-delay
# simulation they rise one delta after the clk_800 edge that makes them, and a
# divided-clock register takes a clk_800 register's value of that same edge.
# The copy gates clk_800 with the divider's edge predictions, loaded at the
# falling edge, so that every clock rises in one evaluation as in the chip.
DIVIDER_OUTPUTS = {
    "u_div2_buf": ("div2", "mid_en", "mid_rise_next"),
    "u_div4_buf": ("div4", "slow_en", "slow_rise_next"),
}

ENABLES = """
  // divided clocks gated from clk_800, enables loaded at the falling edge
  logic mid_en;
  logic slow_en;

  initial begin
    mid_en = 1'b0;
    slow_en = 1'b0;
  end

  always_ff @(negedge clk) begin
    mid_en <= mid_rise_next;
    slow_en <= slow_rise_next;
  end
"""


def copy_design(depth, folder):
    subprocess.run([sys.executable, str(root / "scripts/skid_depth.py"), str(depth), str(folder)], check=True)
    folder = pathlib.Path(folder)
    if folder.is_absolute():
        folder = folder.relative_to(root)

    # divider with gated clock outputs
    divider_file = "rtl/dtm_divider.sv"
    text = (root / divider_file).read_text()
    for buffer, (state, enable, _) in DIVIDER_OUTPUTS.items():
        pattern = re.compile(rf"(\b{buffer} \(\s*\.A \(){state}(\))")
        text, count = pattern.subn(rf"\g<1>clk & {enable}\g<2>", text)
        if count != 1:
            sys.exit(f"{divider_file}: found {count} inputs of {buffer} driven by {state}, expected one")
    text, count = re.subn(r"\n(\s*// clock outputs)", ENABLES.rstrip("\n") + r"\n\n\1", text)
    if count != 1:
        sys.exit(f"{divider_file}: found {count} clock output comments, expected one")
    (root / folder / "dtm_divider.sv").write_text(text)

    # design JSON of the depth copy, now also naming the divider copy
    design_file = root / folder / "design.json"
    design = design_file.read_text()
    design, count = re.subn(rf'"{re.escape(divider_file)}"', f'"{folder / "dtm_divider.sv"}"', design)
    if count != 1:
        sys.exit(f"{design_file}: found {count} entries of {divider_file}, expected one")
    design_file.write_text(design)
    print(f"chip order, SKID_DEPTH {depth}: {folder / 'waterton_dtm.toml'}")


def digests(folder):
    found = {}
    for log in sorted(pathlib.Path(folder).glob("bench/run.*.log")):
        run = log.name[len("run."):-len(".log")]
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("DIGEST ")]
        found[run] = lines[-1] if lines else None
    return found


def compare(own_folder, chip_folder):
    own = digests(own_folder)
    chip = digests(chip_folder)
    if not own:
        sys.exit(f"no run logs in {own_folder}/bench")
    differ = []
    for run in sorted(set(own) | set(chip)):
        seen = (own.get(run), chip.get(run))
        if None in seen or seen[0] != seen[1]:
            differ.append(run)
            print(f"DIFFERS  {run}: own order {seen[0] or 'no digest'}, chip order {seen[1] or 'no digest'}")
        else:
            print(f"same     {run}: {seen[0]}")
    if differ:
        print(f"bench-order: {len(differ)} of {len(own)} runs differ: {', '.join(differ)}")
        return 1
    print(f"bench-order: all {len(own)} runs give the same beats on the same edges")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
copy_parser = commands.add_parser("copy", help="write the chip-order copy at one skid depth")
copy_parser.add_argument("depth", type=int, help="skid buffer entries, 2 to 8")
copy_parser.add_argument("folder", help="output folder under the project, such as build/bench_order/chip/2")
compare_parser = commands.add_parser("compare", help="compare the digests of two sign-off bench outputs")
compare_parser.add_argument("own", help="sign-off output folder of the RTL's own order")
compare_parser.add_argument("chip", help="sign-off output folder of the chip order")
arguments = parser.parse_args()

if arguments.command == "copy":
    copy_design(arguments.depth, arguments.folder)
else:
    sys.exit(compare(arguments.own, arguments.chip))
