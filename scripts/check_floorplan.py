"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --odb DATABASE
"""
import argparse
import re
import sys

import odb

TARGETS = {
    "CORE_TARGET_UTILIZATION": 53.0,
    "CORE_WIDTH_TO_HEIGHT": 1.3,
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "SCAN_CHAINS": 16,
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DOMAIN_ROOTS = {"u_mux_fast": "clk_800", "u_mux_mid": "clk_400", "u_mux_slow": "clk_200"}

# The routed block holds 53% within 1 point. The outline is sized ahead for
# the cells that the tree and repair add, so a placed database reads up to 4
# points below that.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 1.0
UTILIZATION_BELOW_PLACED = 4.0
ASPECT_TOLERANCE = 0.01
SLVT_SHARE_MAX = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--routed", action="store_true", help="hold utilization to the routed band")
arguments = parser.parse_args()

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def bus(name, msb, lsb):
    return [f"{name}[{i}]" for i in range(msb, lsb - 1, -1)]


# settings
settings = {}
for line in open(arguments.config):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
for name, target in TARGETS.items():
    value = settings.get(name)
    if isinstance(target, str):
        ok = value == target
    else:
        try:
            ok = abs(float(value) - target) < 1e-9
        except (TypeError, ValueError):
            ok = False
    report(f"setting {name}", ok, f"{value} (target {target})")

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# utilization: cells, taps and macros over the core
# Fill and decap cells from the routing stage count as empty space.
cell_area = 0
macros = []
logic_cells = 0
slvt_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getName().startswith(("FILLER", "DECAP")):
        continue
    elif not master.getName().startswith("TAPCELL"):
        logic_cells += 1
        slvt_cells += master.getName().endswith("_SL")
    cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / (core.dx() * core.dy())
target = TARGETS["CORE_TARGET_UTILIZATION"]
below = UTILIZATION_BELOW if arguments.routed else UTILIZATION_BELOW_PLACED
report("utilization", target - below <= utilization <= target + UTILIZATION_ABOVE,
       f"{utilization:.2f}% (target {target}%, -{below}/+{UTILIZATION_ABOVE})")

# SLVT share of the standard cells, taps, fill and decap aside
slvt_share = 100.0 * slvt_cells / max(logic_cells, 1)
report("SLVT share", logic_cells > 0 and slvt_share <= SLVT_SHARE_MAX,
       f"{slvt_cells} of {logic_cells} cells, {slvt_share:.1f}% (at most {SLVT_SHARE_MAX}%)")

# aspect of the core
aspect = core.dx() / core.dy()
report("aspect", abs(aspect / TARGETS["CORE_WIDTH_TO_HEIGHT"] - 1) <= ASPECT_TOLERANCE,
       f"{core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.3f} to 1")

# macros: 24, unrotated or mirrored about the vertical axis
report("macro count", len(macros) == 24, f"{len(macros)} macros")
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
report("macro orientation", not turned, "all R0 or MY" if not turned else ", ".join(turned))

# keep-outs: no row within the halo of a macro, and channel blockages in place
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
crowded = []
for inst in macros:
    box = inst.getBBox()
    for row in block.getRows():
        rbox = row.getBBox()
        if (rbox.xMin() < box.xMax() + halo_x - 1 and box.xMin() - halo_x + 1 < rbox.xMax()
                and rbox.yMin() < box.yMax() + halo_y - 1 and box.yMin() - halo_y + 1 < rbox.yMax()):
            crowded.append(inst.getName())
            break
report("macro keep-outs", halo_x > 0 and halo_y > 0 and not crowded,
       f"halo {halo_x / dbu} x {halo_y / dbu} um, rows inside: {', '.join(crowded) or 'none'}")
# channels: the pins of one height times the M5 pitch, twice that where the
# channel also holds the registers at the pins (queue columns)
m5_pitch = block.getTech().findLayer("M5").getPitch()


def signal_pins(inst):
    return sum(1 for iterm in inst.getITerms()
               if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))


def gaps(masters):
    rows = {}
    for inst in macros:
        if inst.getMaster().getName() in masters:
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for row in rows.values():
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            yield west, east, east.getBBox().xMin() - west.getBBox().xMax()


narrow = []
for west, east, gap in gaps({"fakeregfile_64x64"}):
    need = 2 * signal_pins(west) * m5_pitch
    if gap < need:
        narrow.append(f"{west.getName()} {gap / dbu:.1f} < {need / dbu:.1f} um")
for west, east, gap in gaps({"fakeram7_256x32"}):
    if west.getOrient() == "MY" and east.getOrient() == "R0":
        need = max(8 * dbu, (signal_pins(west) + signal_pins(east)) * m5_pitch)
        if gap < need:
            narrow.append(f"{west.getName()} {gap / dbu:.1f} < {need / dbu:.1f} um")
report("macro channels", not narrow, ", ".join(narrow[:4]) or "queue and pair channels at their pin-derived widths")

blockages = [blockage for blockage in block.getBlockages() if blockage.isSoft() or blockage.getMaxDensity() > 0]
report("channel blockages", len(blockages) > 0, f"{len(blockages)} soft or partial blockages")

# pins: sides and order
west = ["in_tvalid", "in_tready", "in_tlast"] + bus("in_tuser", 21, 0) + bus("in_tdata", 255, 0)
west += ["rsp_tvalid", "rsp_tready", "rsp_tlast"] + bus("rsp_tdata", 31, 0)
east = ["frame_tick"]
for w in range(8):
    east += [f"eg{w}_tvalid", f"eg{w}_tready", f"eg{w}_tlast"] + bus(f"eg{w}_tuser", 10, 0)
    east += bus(f"eg{w}_tkeep", 7, 0) + bus(f"eg{w}_tdata", 63, 0)
north = ["clk_800", "rst_800_n", "rst_400_n", "rst_200_n", "align", "scan_clk", "scan_mode", "scan_en"]
north += bus("scan_in", 15, 0) + bus("scan_out", 15, 0)
found = {"west": [], "east": [], "north": [], "south": [], "inside": []}
pin_layers = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_layers[bterm.getName()] = box.getTechLayer().getName()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            if box.xMin() <= die.xMin():
                found["west"].append((-y, bterm.getName()))
            elif box.xMax() >= die.xMax():
                found["east"].append((-y, bterm.getName()))
            elif box.yMax() >= die.yMax():
                found["north"].append((x, bterm.getName()))
            elif box.yMin() <= die.yMin():
                found["south"].append((x, bterm.getName()))
            else:
                found["inside"].append((x, bterm.getName()))
for side, expected in (("west", west), ("east", east), ("north", north), ("south", []), ("inside", [])):
    placed = [name for _, name in sorted(found[side])]
    if placed == expected:
        report(f"pins {side}", True, f"{len(placed)} pins in order")
        continue
    first = next((i for i, (a, b) in enumerate(zip(placed, expected)) if a != b), min(len(placed), len(expected)))
    report(f"pins {side}", False, f"{len(placed)} pins, expected {len(expected)}; first difference at {first}: "
           f"{placed[first] if first < len(placed) else '-'} for {expected[first] if first < len(expected) else '-'}")

# routing layers: signal pins and wires on M2 to M7, supplies up to M7
top = LAYERS.index(TARGETS["MAX_ROUTING_LAYER"])
high_pins = [f"{name} {layer}" for name, layer in pin_layers.items() if LAYERS.index(layer) > top]
report("pin layers", not high_pins, ", ".join(high_pins[:5]) or f"all on or below {LAYERS[top]}")
high_wires = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None:
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer()
            if LAYERS.index(layer.getName()) > top:
                high_wires.add(net.getName())
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top:
            high_wires.add(net.getName())
report("wire layers", not high_wires, ", ".join(sorted(high_wires)[:5]) or f"nothing above {LAYERS[top]}")


# scan chains
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Before the clock tree one clock net reaches thousands of flops, so each
# net's domain is found once and kept by name.
net_domains = {}


def domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return "open"
    if net.getName() not in net_domains:
        net_domains[net.getName()] = net_domain(net)
    return net_domains[net.getName()]


def net_domain(net):
    for _ in range(64):
        if net is None:
            return "open"
        if net.getBTerms():
            return "port " + net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return "undriven"
        name = source.getInst().getName()
        for root, clock in DOMAIN_ROOTS.items():
            if re.search(root + r"\W+u_mux$", name):
                return clock
        following = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        if following is None:
            return "unknown"
        net = following.getNet()
    return "unknown"


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def scan_loads(net):
    """Scan inputs that a net reaches directly or through buffers that repair inserted."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(iterm.getInst()) and iterm.getInst().findITerm("Y").getNet() is not None:
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return found


def port_source(name):
    """The flop that drives an output port, through the port and repair buffers."""
    net = block.findBTerm(name).getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        inst = source.getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def input_net(name):
    """The net that an input port feeds, past its port buffer."""
    net = block.findBTerm(name).getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) == 1 and is_buffer(sinks[0].getInst()):
        return sinks[0].getInst().findITerm("Y").getNet()
    return net


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
report("scan flops", len(scan_flops) > 0, f"{len(scan_flops)} scan flops, {len(plain)} plain flops kept")
chained = {}
chain_count = 0
for index in range(TARGETS["SCAN_CHAINS"]):
    name = f"scan_in[{index}]"
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        report(f"chain {index}", False, f"no net on {name}")
        continue
    net = input_net(name)
    order = []
    while net is not None:
        following = scan_loads(net)
        if len(following) != 1:
            break
        flop = following[0].getInst()
        if flop.getName() in chained or flop in order:
            break
        order.append(flop)
        net = flop.findITerm("QN").getNet()
    source = port_source(f"scan_out[{index}]")
    reaches = bool(order) and source is not None and source.getName() == order[-1].getName()
    domains = sorted({domain(flop) for flop in order})
    last = order[-1].getName() if order else "-"
    ends_on_first_stage = bool(re.search(r"sync[^.]*\.stage", last))
    ok = bool(order) and reaches and len(domains) == 1 and domains[0] in DOMAIN_ROOTS.values() and not ends_on_first_stage
    report(f"chain {index}", ok, f"{len(order)} flops, domains {','.join(domains) or '-'}, "
           f"ends at scan_out[{index}]: {'yes' if reaches else 'no'}, last {last}")
    for flop in order:
        chained[flop.getName()] = index
    chain_count += 1
missing = [name for name in scan_flops if name not in chained]
report("chain coverage", not missing and chain_count == TARGETS["SCAN_CHAINS"],
       f"{len(chained)} of {len(scan_flops)} scan flops on {chain_count} chains"
       + (f", first missing {missing[0]}" if missing else ""))

print(f"floorplan check: {len(failures)} failed")
sys.exit(1 if failures else 0)
