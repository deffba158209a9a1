# ============================================================================
# check_floorplan_fault.py : check_floorplan must fail on a moved pin
# ============================================================================

import argparse
import os
import subprocess
import sys

import odb

parser = argparse.ArgumentParser(description="Moves one west pin to the east edge and expects check_floorplan to fail.")
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--out", required=True, help="folder for the faulty database")
arguments = parser.parse_args()

for path in (arguments.floorplan, arguments.placed, arguments.settings):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan_fault: cannot read {path}")
os.makedirs(arguments.out, exist_ok=True)

# ============================================================================
# Fault
# ============================================================================

PORT = "ray_in_data[0]"
database = odb.dbDatabase.create()
odb.read_db(database, arguments.placed)
block = database.getChip().getBlock()
die = block.getDieArea()
pin = next(iter(block.findBTerm(PORT).getBPins()))
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
faulty = os.path.join(arguments.out, "moved_pin.odb")
odb.write_db(database, faulty)

# ============================================================================
# Check
# ============================================================================

result = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                         "--floorplan", arguments.floorplan, "--placed", faulty, "--settings", arguments.settings],
                        capture_output=True, text=True)
expected = f"MISS: port {PORT} is not on the west edge"
found = [line for line in result.stdout.splitlines() if line.startswith(("MISS", "check_floorplan"))]
print("\n".join(found))
if result.returncode == 0 or expected not in result.stdout:
    sys.exit(f"check_floorplan_fault: the check did not report the moved pin (exit {result.returncode})")
print(f"check_floorplan_fault: PASS, the moved pin failed the check (exit {result.returncode})")
