#!/usr/bin/env python3
"""Scan shift simulation of a gate-level waterton_dtm netlist in Icarus, all chains at once."""
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import time
import traceback

CHAINS = 16
EXTRA_BITS = 64
SEED = 20251

# Flops and latches switch 20 ps after their clock and every other cell at
# once, so an edge reaches every flop through the tree before a scan input moves.
CLOCK_TO_Q = "0.02"
TIME_LIMIT = 1800

root = pathlib.Path(__file__).resolve().parent.parent
started = time.monotonic()


class NoVerdict(Exception):
    pass


# netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        elif mark is not None:
            yield "mark", mark


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.stream = tokens(path.read_text())
        self.lookahead = None
        self.parse()

    def next(self):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        return next(self.stream, ("end", ""))

    def peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.stream, ("end", ""))
        return self.lookahead

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise NoVerdict(f"netlist: expected '{value}', found '{text}'")

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def net(self):
        kind, text = self.next()
        if kind == "constant":
            return text
        if kind != "name":
            raise NoVerdict(f"netlist: expected a net, found '{text}'")
        if self.peek() == ("mark", "["):
            self.next()
            index = self.next()[1]
            self.expect("]")
            text = f"{text}[{index}]"
        return text

    def expression(self):
        if self.peek() == ("mark", ")"):
            return []
        if self.peek() == ("mark", "{"):
            self.next()
            nets = [self.net()]
            while self.next()[1] == ",":
                nets.append(self.net())
            return nets
        return [self.net()]

    def parse(self):
        self.expect("module")
        self.top = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                break
            if kind == "end":
                raise NoVerdict("netlist: no endmodule")
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.next()[1]
                    if word != "wire":
                        self.ports[name] = (word, bits)
                    if self.next()[1] == ";":
                        break
            elif word == "assign":
                left = self.net()
                self.expect("=")
                right = self.net()
                self.expect(";")
                self.aliases.append((left, right))
            elif kind == "name":
                name = self.next()[1]
                self.expect("(")
                connections = {}
                while self.peek() != ("mark", ")"):
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    connections[pin] = self.expression()
                    self.expect(")")
                    if self.peek() == ("mark", ","):
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances.append((word, name, connections))
            else:
                raise NoVerdict(f"netlist: unexpected '{word}'")
        if self.peek()[0] != "end":
            raise NoVerdict("netlist: more than one module")


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|\\\n|(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*?)\s*(?:;|\n)|(\})|\s+|(.)',
    re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text):
    top = Group("", "")
    stack = [top]
    for match in LIBERTY_TOKEN.finditer(text):
        kind, name, opener, attribute, value, closer, stray = match.groups()
        if stray is not None:
            raise NoVerdict(f"Liberty: cannot read '{text[match.start():match.start() + 40]}'")
        if kind is not None and opener == "{":
            group = Group(kind, name.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif attribute is not None:
            stack[-1].attributes[attribute] = value.strip().strip('"')
        elif closer is not None:
            stack.pop()
    return top.groups[0]


def to_verilog(function, names):
    """Liberty function to a Verilog expression. Only ! * + & | and parentheses are accepted."""
    output = []
    previous = None
    for item in re.findall(r"\w+|\S", function):
        operand = item not in ("!", "*", "+", "&", "|", "(", ")")
        if (operand or item in ("!", "(")) and previous in ("operand", ")"):
            raise NoVerdict(f"Liberty: implicit operator in '{function}'")
        if operand and item not in names and item not in ("0", "1"):
            raise NoVerdict(f"Liberty: unknown name {item} in '{function}'")
        output.append({"!": "~", "*": "&", "+": "|"}.get(item, "1'b" + item if item in ("0", "1") else item))
        previous = "operand" if operand else item
    return " ".join(output)


def evaluate(function, values):
    expression = to_verilog(function, values)
    python = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ").replace("1'b", "")
    return int(bool(eval(python, {}, dict(values))))


class Cell:
    """Pins and behaviour of one kit cell, with its Verilog model."""

    def __init__(self, group, used_pins):
        self.name = group.name
        self.pins = {pin.name: pin for pin in group.find("pin")}
        self.inputs = [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "output"]
        supplies = [pin.name for pin in group.find("pg_pin")]
        unknown = sorted(set(used_pins) - set(self.pins) - set(supplies))
        if unknown:
            raise NoVerdict(f"{self.name}: the netlist uses pins {', '.join(unknown)} that Liberty lacks")
        self.supplies = [name for name in supplies if name in used_pins]
        self.storage = group.find("ff") + group.find("latch")
        self.gating = group.attributes.get("clock_gating_integrated_cell")
        if group.find("statetable") and not self.gating:
            raise NoVerdict(f"{self.name}: state table outside a clock gate")
        if len(self.storage) > 1:
            raise NoVerdict(f"{self.name}: more than one storage group")
        self.scan = bool(self.storage) and self.storage[0].kind == "ff" and {"SE", "SI"} <= set(self.inputs)
        self.through = None
        self.inverts = None

        # one-input cells that pass their input on: buffers, inverters and delay cells
        if not self.storage and not self.gating and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.pins[self.outputs[0]].attributes.get("function", "")
            source = self.inputs[0]
            if evaluate(function, {source: 0}) != evaluate(function, {source: 1}):
                self.through = (source, self.outputs[0])
                self.inverts = evaluate(function, {source: 0})

        # scan flops: the scan input reaches the output, D aside, on scan_en
        if self.scan:
            ff = self.storage[0]
            state_names = ff.name.replace(" ", "").split(",")
            output = self.outputs[0]
            if len(self.outputs) != 1:
                raise NoVerdict(f"{self.name}: scan flop with {len(self.outputs)} outputs")
            seen = set()
            for data in (0, 1):
                for scan_in in (0, 1):
                    values = {name: 0 for name in self.inputs}
                    values.update({"D": data, "SE": 1, "SI": scan_in})
                    state = evaluate(ff.attributes["next_state"], values)
                    states = {state_names[0]: state, state_names[1]: 1 - state}
                    seen.add((scan_in, evaluate(self.pins[output].attributes["function"], states)))
            if len(seen) != 2 or {bit for bit, _ in seen} != {0, 1}:
                raise NoVerdict(f"{self.name}: the scan input does not decide the next state on SE")
            self.through = ("SI", output)
            self.inverts = dict(seen)[0]

    def model(self):
        ports = self.inputs + self.outputs + self.supplies
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs + self.supplies]
        lines += [f"  output {name};" for name in self.outputs]
        names = set(self.inputs)
        if self.storage:
            storage = self.storage[0]
            state, inverse = storage.name.replace(" ", "").split(",")
            names |= {state, inverse}
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            if storage.kind == "ff":
                if "clear" in storage.attributes or "preset" in storage.attributes:
                    raise NoVerdict(f"{self.name}: asynchronous clear or preset has no model here")
                clock = storage.attributes["clocked_on"].replace(" ", "")
                edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
                if clock.lstrip("!") not in self.inputs:
                    raise NoVerdict(f"{self.name}: clocked on '{clock}'")
                next_state = to_verilog(storage.attributes["next_state"], names)
                lines.append(f"  always @({edge}) {state} <= #{CLOCK_TO_Q} {next_state};")
            else:
                enable = to_verilog(storage.attributes["enable"], names)
                data = to_verilog(storage.attributes["data_in"], names)
                lines.append(f"  always_latch if ({enable}) {state} <= #{CLOCK_TO_Q} {data};")
        elif self.gating:
            # The latch is transparent while the clock is low and passes it
            # high only when enabled. It has no delay, because it sits in the tree.
            if self.gating != "latch_posedge_precontrol":
                raise NoVerdict(f"{self.name}: clock gate type {self.gating}")
            clock = [name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true"]
            enables = [name for name, pin in self.pins.items()
                       if pin.attributes.get("clock_gate_enable_pin") == "true"
                       or pin.attributes.get("clock_gate_test_pin") == "true"]
            nodes = [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "internal"]
            if len(clock) != 1 or not enables or len(nodes) != 1:
                raise NoVerdict(f"{self.name}: clock gate pins not understood")
            names.add(nodes[0])
            lines.append(f"  reg {nodes[0]};")
            lines.append(f"  always_latch if (!{clock[0]}) {nodes[0]} = {' | '.join(enables)};")
        for name in self.outputs:
            attributes = self.pins[name].attributes
            function = attributes.get("function", attributes.get("state_function"))
            if function is None:
                raise NoVerdict(f"{self.name}: output {name} has no function")
            lines.append(f"  assign {name} = {to_verilog(function, names)};")
        lines.append("endmodule")
        return "\n".join(lines)


VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def kit_cells(masters):
    """Liberty groups of the masters that the kit's typical libraries define."""
    if "FLOW_HOME" not in os.environ:
        raise NoVerdict("FLOW_HOME is not set")
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    thresholds = {VT_NAMES.get(name.rsplit("_", 1)[-1]) for name in masters}
    found = {}
    for path in sorted(folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "FAKE" in path.name or path.name.split("_")[2] not in thresholds:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            if name in masters and name not in found:
                found[name] = parse_group(text[start:end])
    return found


# chain tracing

def trace(netlist, cells):
    parent = {}

    def canonical(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[canonical(left)] = canonical(right)

    loads = {}
    for master, name, connections in netlist.instances:
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell.inputs:
            for net in connections.get(pin, []):
                loads.setdefault(canonical(net), []).append((name, pin))
    instances = {name: (master, connections) for master, name, connections in netlist.instances}
    outputs = {canonical(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def output_net(name, pin):
        nets = instances[name][1].get(pin, [])
        return canonical(nets[0]) if nets else None

    def reached(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverts = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inverts))
            for name, pin in loads.get(net, []):
                cell = cells[instances[name][0]]
                if cell.scan and pin == "SI":
                    found.append(("flop", name, inverts))
                elif not cell.scan and cell.through and pin == cell.through[0]:
                    following = output_net(name, cell.through[1])
                    if following is not None:
                        pending.append((following, inverts ^ cell.inverts))
        return found

    chains = []
    owner = {}
    for index in range(CHAINS):
        net = canonical(f"scan_in[{index}]")
        flops = []
        inverts = 0
        problem = None
        while True:
            found = reached(net)
            last = flops[-1] if flops else f"scan_in[{index}]"
            if len(found) != 1:
                what = ", ".join(f"{kind} {target}" for kind, target, _ in found[:3]) or "nothing"
                problem = f"{last} reaches {len(found)} scan inputs or outputs ({what})"
                break
            kind, target, through = found[0]
            inverts ^= through
            if kind == "port":
                if target != index:
                    problem = f"{last} reaches scan_out[{target}]"
                elif not flops:
                    problem = "no flops"
                break
            if target in owner:
                problem = f"{last} reaches {target} of chain {owner[target]}"
                break
            owner[target] = index
            flops.append(target)
            inverts ^= cells[instances[target][0]].inverts
            net = output_net(target, cells[instances[target][0]].through[1])
            if net is None:
                problem = f"{target} has an open output"
                break
        chains.append({"flops": flops, "inverts": inverts, "problem": problem})
    unchained = [name for master, name, _ in netlist.instances
                 if master in cells and cells[master].scan and name not in owner]
    return chains, unchained


# bench

def write_bench(netlist, chains, build):
    lines = ["// generated by scripts/scan_shift.py", f"{netlist.top} dut ("]
    tied = []
    driven = {"scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"}
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in driven:
            tied.append(f"  .{name}({name})")
        elif direction == "input":
            width = 1 if bits is None else abs(bits[0] - bits[1]) + 1
            tied.append(f"  .{name}({width}'b0)")
    lines.append(",\n".join(tied))
    lines.append(");")
    (build / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")

    table = []
    for chain in chains:
        traced = chain["problem"] is None
        table.append(f"{(traced << 31) | (chain['inverts'] << 30) | len(chain['flops']):08x}")
    (build / "chains.hex").write_text("\n".join(table) + "\n")

    with open(build / "chains.txt", "w") as handle:
        handle.write("# generated by scripts/scan_shift.py: chain order from scan_in to scan_out\n")
        for index, chain in enumerate(chains):
            handle.write(f"chain {index}: {len(chain['flops'])} flops, "
                         f"{'inverting' if chain['inverts'] else 'not inverting'}, {chain['problem'] or 'traced'}\n")
            handle.writelines(f"  {name}\n" for name in chain["flops"])


def run(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root,
                                    timeout=TIME_LIMIT - (time.monotonic() - started))
    except subprocess.TimeoutExpired:
        raise NoVerdict(f"{command[0]} ran past {TIME_LIMIT} s, log in {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    # netlist and ports
    if not arguments.netlist.is_file():
        raise NoVerdict(f"no netlist at {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    for name in ("scan_clk", "scan_mode", "scan_en"):
        if netlist.ports.get(name, ("",))[0] != "input":
            failures.append(f"no input port {name}")
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        found = netlist.ports.get(name)
        if found != (direction, (CHAINS - 1, 0)):
            declared = "missing" if found is None else f"{found[0]} {list(found[1] or [])}".replace(", ", ":")
            failures.append(f"{name} is {declared}, expected {direction} [{CHAINS - 1}:0]")
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}")
        print("scan shift: FAIL")
        return 1

    # cell models
    used_pins = {}
    for master, _, connections in netlist.instances:
        used_pins.setdefault(master, set()).update(connections)
    groups = kit_cells(set(used_pins))
    macros = {path.stem: path for path in sorted((root / "macros").glob("*.v"))}
    cells = {}
    models = ["// generated by scripts/scan_shift.py from the kit's typical Liberty", "`timescale 1ns/1ps"]
    for master in sorted(used_pins):
        if master in groups:
            cells[master] = Cell(groups[master], used_pins[master])
            models.append(cells[master].model())
        elif master in macros:
            continue
        elif not used_pins[master]:
            models.append(f"module {master} ();\nendmodule")
        else:
            raise NoVerdict(f"no Liberty cell or macro model for {master}")
    (build / "cells.v").write_text("\n".join(models) + "\n")

    # chains
    chains, unchained = trace(netlist, cells)
    write_bench(netlist, chains, build)
    scan_flops = sum(1 for master, _, _ in netlist.instances if master in cells and cells[master].scan)
    plain_flops = sum(1 for master, _, _ in netlist.instances
                      if master in cells and cells[master].storage and not cells[master].scan)
    print(f"scan shift: {arguments.netlist}, {len(netlist.instances)} instances, {scan_flops} scan flops, "
          f"{plain_flops} other flops and latches, traced in {time.monotonic() - started:.0f} s")

    # build
    sources = ["tests/scan_shift_tb.sv", str(build / "cells.v"), str(arguments.netlist.resolve())]
    sources += [str(path) for name, path in macros.items() if name in used_pins]
    status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(build), "-o", str(build / "scan_shift.vvp")]
                 + sources, build / "build.log")
    # Any message from the compiler stops the check, warnings too.
    messages = (build / "build.log").read_text()
    if status != 0 or messages:
        print(messages[-3000:], end="")
        raise NoVerdict(f"iverilog status {status} with {len(messages.splitlines())} lines, log in {build / 'build.log'}")

    # simulate
    longest = max(len(chain["flops"]) for chain in chains)
    status = run(["vvp", "-n", str(build / "scan_shift.vvp"), f"+table={build / 'chains.hex'}",
                  f"+bits={longest + EXTRA_BITS}", f"+seed={SEED}"], build / "run.log")
    results = {}
    for line in (build / "run.log").read_text().splitlines():
        match = re.fullmatch(r"CHAIN (\d+) first (-?\d+) checked (\d+) wrong (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line != "END":
            raise NoVerdict(f"simulation: unexpected line '{line}', log in {build / 'run.log'}")
    if status != 0 or sorted(results) != list(range(CHAINS)):
        raise NoVerdict(f"simulation ended with status {status} and {len(results)} chain results, "
                        f"log in {build / 'run.log'}")

    # verdict
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        if chain["problem"]:
            print(f"chain {index:2}: {length} flops traced, then {chain['problem']}: FAIL")
            failures.append(f"chain {index}")
            continue
        first, checked, wrong, unknown = results[index]
        ok = first == length and checked == longest + EXTRA_BITS and wrong == 0 and unknown == 0
        arrival = f"first known bit after {first} clocks" if first >= 0 else "no known bit"
        print(f"chain {index:2}: {length} flops, {'inverting' if chain['inverts'] else 'not inverting'}, "
              f"{arrival}, {checked - wrong - unknown} of {checked} bits right, "
              f"{unknown} unknown: {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"chain {index}")
    if unchained:
        print(f"scan shift: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        failures.append("unchained flops")
    seconds = time.monotonic() - started
    if failures:
        print(f"scan shift: FAIL ({', '.join(failures)}), {seconds:.0f} s")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains, {scan_flops} scan flops, {seconds:.0f} s")
    return 0


# Exit status 1 is a failed chain or port, and 2 no verdict.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except NoVerdict as problem:
        print(f"scan shift: FAIL, no verdict: {problem}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("scan shift: FAIL, no verdict: the driver stopped")
        sys.exit(2)
