"""Liberty models of waterton_dtm: the tool's model with every data pin's arcs replaced by measured ones.

Usage: views_liberty.py TOOL_MODEL PORTS_TSV AREA MAX_LIB MIN_LIB COMMENT
"""
import re
import sys

tool_path, ports_path, area, max_path, min_path, comment = sys.argv[1:7]

# measured ports
checks = {}
delays = {}
loads = []
with open(ports_path) as stream:
    for line in stream:
        fields = line.split()
        if fields[1] in ("setup", "hold"):
            name, kind, transition, value = fields
            checks.setdefault(name, {})[kind, transition] = float(value)
        else:
            name, side, transition, load, delay, slew = fields
            load = float(load)
            if load not in loads:
                loads.append(load)
            delays.setdefault(name, {}).setdefault(side, {})[transition, load] = (float(delay), float(slew))
loads.sort()
if not checks and not delays:
    sys.exit("views_liberty: no port was measured")


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def check_groups(name):
    lines = []
    if name not in checks:
        return lines
    for kind in ("hold", "setup"):
        found = {transition: checks[name][kind, transition]
                 for transition in ("rise", "fall") if (kind, transition) in checks[name]}
        if not found:
            continue
        lines += ["      timing() {", '        related_pin : "clk_800";', f"        timing_type : {kind}_rising;"]
        for transition, value in found.items():
            lines += [f"        {transition}_constraint(scalar) {{", f'          values("{value:.4f}");', "        }"]
        lines.append("      }")
    return lines


def delay_groups(name, side):
    table = delays.get(name, {}).get(side, {})
    lines = []
    for transition in ("rise", "fall"):
        if all((transition, load) in table for load in loads):
            break
    else:
        return lines
    lines += ["      timing() {", '        related_pin : "clk_800";', "        timing_type : rising_edge;"]
    for transition in ("rise", "fall"):
        if not all((transition, load) in table for load in loads):
            continue
        points = [table[transition, load] for load in loads]
        for group, column in ((f"cell_{transition}", 0), (f"{transition}_transition", 1)):
            lines += [f"        {group}(output_load) {{",
                      f'          index_1("{numbers(loads)}");',
                      f'          values("{numbers(point[column] for point in points)}");',
                      "        }"]
    lines.append("      }")
    return lines


def model(side, library_suffix):
    written = set()
    out = []
    stack = []
    skip_depth = None
    output = False
    with open(tool_path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if skip_depth is not None:
            skip_depth += opens - closes
            if skip_depth == 0:
                skip_depth = None
            continue
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header and header[1] == "timing" and stack and stack[-1][0] == "pin" and not stack[-1][2]:
            skip_depth = opens - closes
            continue
        if header and header[1] == "library":
            line = f"library ({header[2]}{library_suffix}) {{"
        elif header and header[1] == "lu_table_template":
            # the tool's own template is replaced by one on the measured loads
            skip_depth = opens - closes
            out += ["  lu_table_template(output_load) {",
                    "    variable_1 : total_output_net_capacitance;",
                    f'    index_1("{numbers(loads)}");',
                    "  }"]
            continue
        elif re.match(r"\s*comment\s*:", line):
            line = f'  comment : "{comment}";'
        elif re.match(r"\s*area\s*:", line):
            line = f"    area : {area};"
        elif re.match(r"\s*clock\s*:\s*true", line) and stack and stack[-1][0] == "pin":
            stack[-1][2] = True
        elif re.match(r"\s*direction\s*:\s*output", line) and stack and stack[-1][0] == "pin":
            output = True
        elif re.match(r"\s*capacitance\s*:", line) and output:
            # The tool gives an output the capacitance of the block's own
            # wire to the pin, which the measured delays already hold.
            line = re.sub(r":.*", ": 0.0000;", line)
        if header:
            stack.append([header[1], header[2], False])
            output = False
        if closes and not opens and stack:
            kind, name, clock = stack.pop()
            if kind == "pin" and not clock:
                out += check_groups(name) + delay_groups(name, side)
                written.add(name)
        out.append(line)
    missing = (set(checks) | set(delays)) - written
    if missing:
        sys.exit(f"views_liberty: measured ports missing from the tool's model: {', '.join(sorted(missing))}")
    return "\n".join(out) + "\n"


with open(max_path, "w") as stream:
    stream.write(model("max", ""))
with open(min_path, "w") as stream:
    stream.write(model("min", "_min"))
print(f"views_liberty: {len(checks)} inputs with checks, {len(delays)} outputs with delays at {len(loads)} loads")
