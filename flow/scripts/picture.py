#!/usr/bin/env python3
"""Small layout picture of a database for the run records: macros, cells, blockages, pins, and on a routed database the M7 straps and clock wires."""
import argparse
import json
import pathlib
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--pixels", type=int, default=900)
arguments = parser.parse_args()

# boxes from the database, in database units
DUMP = """
import json, sys, odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
def box(b):
    return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]
found = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "macro": [], "cell": [],
         "tap": [], "blockage": [], "pin": [], "strap": [], "clock": [], "dbu": block.getDbUnitsPerMicron()}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        found["macro"].append(box(inst.getBBox()) + [inst.getOrient()])
    elif master.getType() == "CORE_WELLTAP" or master.isEndCap():
        found["tap"].append(box(inst.getBBox()))
    elif inst.isPlaced():
        found["cell"].append(box(inst.getBBox()))
for blockage in block.getBlockages():
    found["blockage"].append(box(blockage.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for b in bpin.getBoxes():
            found["pin"].append(box(b))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName() == "M7":
                    found["strap"].append(box(sbox))
    elif net.getSigType() == "CLOCK" and net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if not segment.shape.isVia():
                    found["clock"].append(box(segment.shape))
json.dump(found, open(sys.argv[2], "w"))
"""

with tempfile.TemporaryDirectory() as scratch:
    script = pathlib.Path(scratch) / "dump.py"
    result = pathlib.Path(scratch) / "boxes.json"
    script.write_text(DUMP)
    subprocess.run(["openroad", "-python", "-exit", str(script), arguments.odb, str(result)],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    found = json.loads(result.read_text())

layout = db.Layout()
layout.dbu = 1.0 / found["dbu"]
top = layout.create_cell("picture")
styles = {
    "die": (0x808080, 1, 1),
    "core": (0xa0a0a0, 8, 1),
    "blockage": (0xe0a000, 4, 5),
    "tap": (0x40a040, 3, 0),
    "cell": (0x3060c0, 2, 3),
    "macro": (0xc04040, 5, 0),
    "strap": (0x909090, 9, 2),
    "clock": (0xffa000, 10, 0),
    "pin": (0xffff00, 6, 0),
}
view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
layout = cellview.layout()
top = layout.top_cell()
for name, (colour, number, pattern) in styles.items():
    layer = layout.layer(number, 0)
    boxes = [found[name]] if name in ("die", "core") else found[name]
    for b in boxes:
        shape = db.Box(*b[:4])
        if name == "pin":
            shape = shape.enlarged(found["dbu"] // 2, found["dbu"] // 2)
        elif name == "clock":
            shape = shape.enlarged(found["dbu"] // 12, found["dbu"] // 12)
        top.shapes(layer).insert(shape)
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# the pin edge of each macro, R0 pins on the west edge, MY on the east
edge = layout.layer(7, 0)
for x0, y0, x1, y1, orientation in found["macro"]:
    x = x0 if orientation == "R0" else x1
    top.shapes(edge).insert(db.Box(x - 300, y0, x + 300, y1))
properties = lay.LayerProperties()
properties.source = "7/0"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.select_cell(top.cell_index(), index)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
x0, y0, x1, y1 = found["die"]
view.save_image(arguments.png, arguments.pixels, int(arguments.pixels * (y1 - y0) / (x1 - x0)))
