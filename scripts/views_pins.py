"""Pin order of the routed block: one row a port, along each edge in turn.

Run inside OpenROAD: openroad -python -exit scripts/views_pins.py DATABASE CSV
"""
import csv
import sys

import odb

database_path, csv_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" and pin.getBoxes()]
    if not pins:
        sys.exit(f"views_pins: port {name} has no placed pin")
    box = pins[0].getBoxes()[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.xMin() <= die.xMin():
        side, order = "west", -y
    elif box.xMax() >= die.xMax():
        side, order = "east", -y
    elif box.yMax() >= die.yMax():
        side, order = "north", x
    elif box.yMin() <= die.yMin():
        side, order = "south", x
    else:
        sys.exit(f"views_pins: port {name} is not on the die boundary")
    rows.append((side, order, name, bterm.getIoType().lower(), box.getTechLayer().getName(), x / dbu, y / dbu))

# West and east run north to south, north and south west to east, as the
# pins were placed.
sides = ["west", "north", "east", "south"]
rows.sort(key=lambda row: (sides.index(row[0]), row[1]))
with open(csv_path, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["port", "direction", "side", "layer", "x_um", "y_um"])
    for side, order, name, direction, layer, x, y in rows:
        writer.writerow([name, direction, side, layer, f"{x:.3f}", f"{y:.3f}"])
print(f"views_pins: {len(rows)} ports written to {csv_path}")
