# ============================================================================
# eco_fillers.py : start fillers that an ECO's new cells leave free
# ============================================================================
#
# openroad -python -exit flow/eco_fillers.py START_DB ECO_DB OUT
#
# Writes one line for each filler cell of START_DB that overlaps no cell of
# ECO_DB missing from START_DB: name, master, x, y and orientation.

import sys
from collections import defaultdict

import odb

start_path, eco_path, out_path = sys.argv[1:4]


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


start_db, start = read(start_path)
eco_db, eco = read(eco_path)

old_names = {inst.getName() for inst in start.getInsts()}
new_boxes = defaultdict(list)
for inst in eco.getInsts():
    if inst.getName() in old_names or inst.getMaster().getName().startswith("FILLER"):
        continue
    box = inst.getBBox()
    new_boxes[box.yMin()].append((box.xMin(), box.xMax()))

kept = 0
dropped = 0
with open(out_path, "w") as out:
    for inst in start.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("FILLER"):
            continue
        box = inst.getBBox()
        if any(low < box.xMax() and box.xMin() < high for low, high in new_boxes[box.yMin()]):
            dropped += 1
            continue
        x, y = inst.getLocation()
        out.write(f"{inst.getName()} {master} {x} {y} {inst.getOrient()}\n")
        kept += 1

print(f"fillers kept {kept}, dropped under new cells {dropped}")
