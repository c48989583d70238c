"""Writes a copy of a placed database with every RVT and LVT cell swapped to its SLVT twin.

Run inside OpenROAD: openroad -python -exit tests/cases/floorplan_all_slvt.py INPUT.odb OUTPUT.odb
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    for suffix in ("_R", "_L"):
        if name.endswith("_ASAP7_75t" + suffix) and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            twin = database.findMaster(name[: -len(suffix)] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
print(f"{swapped} cells swapped to SLVT")
odb.write_db(database, sys.argv[2])
