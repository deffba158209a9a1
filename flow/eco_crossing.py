# ============================================================================
# eco_crossing.py : held wires that cross an ECO's new cells
# ============================================================================
#
# openroad -python -exit flow/eco_crossing.py ECO_DIR [DB]
#
# Reads ECO_DIR/eco.odb (or DB), ECO_DIR/eco_1_cells.txt and
# ECO_DIR/eco_nets.txt. A wire that was routed over a filler can cross a new
# cell's pins, and the router takes both as fixed and reports no short. Every such net's wire is destroyed and the net added to
# eco_nets.txt, so that it is routed again with the others. Writes the
# database back and ECO_DIR/eco_crossing.txt.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_wires import wire_shapes  # noqa: E402

eco_dir = sys.argv[1]
db_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(eco_dir, "eco.odb")
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()


def read_names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


# The cells' pins lie on M1 and are reached through M2, where the router's
# pin access does not see a held wire. An M1 or M2 wire or via enclosure of a
# held net within 108 nm (two M2 pitches) of a new cell's signal pin is taken as
# crossing it.
margin = 108 * block.getDbUnitsPerMicron() // 1000
pin_boxes = []
for name in read_names(os.path.join(eco_dir, "eco_1_cells.txt")):
    inst = block.findInst(name)
    if inst is None:
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        pin_boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

listed = set(read_names(os.path.join(eco_dir, "eco_nets.txt")))
crossing = []
for net in block.getNets():
    if net.getName() in listed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = []
    for shape in wire_shapes(wire):
        if shape[0] == "V":
            boxes.extend(shape[4])
        else:
            boxes.append(shape[1:])
    if any(layer in ("M1", "M2") and x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1
           for layer, x0, y0, x1, y1 in boxes for cx0, cy0, cx1, cy1 in pin_boxes):
        crossing.append(net)

for net in crossing:
    odb.dbWire.destroy(net.getWire())
with open(os.path.join(eco_dir, "eco_nets.txt"), "a") as out:
    for net in crossing:
        out.write(net.getName() + "\n")
with open(os.path.join(eco_dir, "eco_crossing.txt"), "w") as out:
    out.write("held nets whose wires come near a new cell's pins\n\n")
    for net in crossing:
        out.write(net.getName() + "\n")
odb.write_db(db, db_path)
print(f"eco_crossing: {len(crossing)} nets cross new cells, wires destroyed and listed")
