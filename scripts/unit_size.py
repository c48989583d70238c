"""Flops, cells and area per unit of a synthesized or placed database, as an RST table.

Run inside OpenROAD: openroad -python -exit scripts/unit_size.py DATABASE
"""
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def unit_of(name):
    """The first level of an instance name, with the wavelength index dropped."""
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_wl["):
        return "g_wl[*]." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def counted(inst):
    master = inst.getMaster()
    return not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# Flat synthesis keeps names only on registers and instantiated cells. Every
# other gate goes to the unit whose register or macro input cone reaches it
# first, walking back from the inputs breadth first, all units together.
owner = {}
frontier = []
for inst in block.getInsts():
    unit = unit_of(inst.getName())
    if unit is not None and counted(inst):
        owner[inst.getName()] = unit
        if inst.getMaster().isSequential() or inst.getMaster().isBlock():
            frontier.append((inst, unit))
while frontier:
    following = []
    for inst, unit in frontier:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            for driver in iterm.getNet().getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                if source.getName() in owner or source.getMaster().isSequential() or not counted(source):
                    continue
                owner[source.getName()] = unit
                following.append((source, unit))
    frontier = following

units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not counted(inst):
        continue
    unit = owner.get(inst.getName(), "outside every register cone")
    entry = units.setdefault(unit, [0, 0, 0.0])
    entry[0] += master.isSequential()
    entry[1] += 1
    entry[2] += master.getWidth() * master.getHeight() / dbu / dbu

total = [sum(entry[i] for entry in units.values()) for i in range(3)]
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - unit")
print("     - flops")
print("     - cells")
print("     - area (um2)")
for unit, (flops, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"   * - ``{unit}``")
    print(f"     - {flops:,}")
    print(f"     - {cells:,}")
    print(f"     - {area:,.0f}")
print("   * - total")
print(f"     - {total[0]:,}")
print(f"     - {total[1]:,}")
print(f"     - {total[2]:,.0f}")
