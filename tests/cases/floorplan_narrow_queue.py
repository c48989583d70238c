"""Writes a copy of a placed database with the east queue column moved 6 um west, into its neighbour's channel.

Run inside OpenROAD: openroad -python -exit tests/cases/floorplan_narrow_queue.py INPUT.odb OUTPUT.odb
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
shift = 6 * block.getDbUnitsPerMicron()
queues = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
east = max(inst.getBBox().xMin() for inst in queues)
moved = 0
for inst in queues:
    if inst.getBBox().xMin() == east:
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - shift, y)
        inst.setPlacementStatus("FIRM")
        moved += 1
print(f"{moved} queue macros moved 6 um west")
odb.write_db(database, sys.argv[2])
