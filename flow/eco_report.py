# ============================================================================
# eco_report.py : ECO database against its start, nets to route
# ============================================================================
#
# openroad -python -exit flow/eco_report.py START_DB ECO_DIR
#
# The arguments can instead come from ECO_START_DB and ECO_DIR. Reads
# ECO_DIR/eco.odb with the reports of eco_netlist.py and eco_place.tcl, and
# writes ECO_DIR/eco_nets.txt (every net whose pins changed, to be routed
# again), ECO_DIR/eco_scan_chains.txt (the chains in the format of the
# flow's scan_chains.txt) and ECO_DIR/eco_report.txt. Exits with an error
# if the database breaks a rule of the ECO.

import collections
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cells import scan_chains  # noqa: E402

started = time.time()
names = ("ECO_START_DB", "ECO_DIR")
arguments = sys.argv[1:3] if len(sys.argv) >= 3 else [os.environ.get(name, "") for name in names]
if not all(arguments):
    sys.exit("eco_report: give START_DB ECO_DIR, as arguments or as " + ", ".join(names))
start_db, eco_dir = arguments

start = odb.dbDatabase.create()
odb.read_db(start, start_db)
before = start.getChip().getBlock()

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(eco_dir, "eco.odb"))
design.evalTclString("source flow/settings.tcl")
after = design.getBlock()
dbu = after.getDbUnitsPerMicron()
fillers = set(design.evalTclString("set filler_cells").split())

# ============================================================================
# Cells
# ============================================================================


def cells(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    return found


old_cells = cells(before)
new_cells = cells(after)
fillers_removed = sum(1 for name, data in old_cells.items() if data[0] in fillers and name not in new_cells)
added = sorted(name for name in new_cells if name not in old_cells)
removed = sorted(name for name in old_cells if name not in new_cells and old_cells[name][0] not in fillers)
resized = sorted(name for name in new_cells if name in old_cells and new_cells[name][0] != old_cells[name][0])
moved = sorted(name for name in new_cells if name in old_cells and new_cells[name][1:] != old_cells[name][1:])

# ============================================================================
# Nets
# ============================================================================


def pins(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        terms = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        terms |= {("port", bterm.getName()) for bterm in net.getBTerms()}
        found[net.getName()] = terms
    return found


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count()))


old_pins = pins(before)
new_pins = pins(after)
shifted = set(resized) | set(moved)
changed_nets = []
for name, terms in new_pins.items():
    if name not in old_pins or old_pins[name] != terms or any(inst in shifted for inst, _ in terms):
        changed_nets.append(name)
changed_nets.sort()
destroyed_nets = sorted(name for name in old_pins if name not in new_pins)
changed_set = set(changed_nets)

problems = []
wired_changes = [name for name in changed_nets if after.findNet(name).getWire() is not None]
if wired_changes:
    problems.append(f"{len(wired_changes)} changed nets still have wires, e.g. {wired_changes[0]}")
altered = 0
lost = 0
for name in old_pins:
    if name in changed_set or name not in new_pins:
        continue
    first, second = wire_data(before.findNet(name)), wire_data(after.findNet(name))
    if first != second:
        altered += 1
        if second is None:
            lost += 1
kept = sum(1 for name in old_pins if name not in changed_set and name in new_pins) - altered
if altered:
    problems.append(f"{altered} unchanged nets have other wires than at the start ({lost} lost theirs)")

# ============================================================================
# Checks
# ============================================================================

unconnected = []
for name in added:
    inst = after.findInst(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is None and (iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND")):
            unconnected.append(f"{name}/{iterm.getMTerm().getName()}")
if unconnected:
    problems.append(f"{len(unconnected)} pins of new cells are unconnected, e.g. {unconnected[0]}")

status_changed = [inst.getName() for inst in before.getInsts()
                  if after.findInst(inst.getName()) is not None
                  and after.findInst(inst.getName()).getPlacementStatus() != inst.getPlacementStatus()]
if status_changed:
    problems.append(f"{len(status_changed)} cells changed their placement status, e.g. {status_changed[0]}")

unplaced = [name for name in added if after.findInst(name).getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM")]
if unplaced:
    problems.append(f"{len(unplaced)} new cells are not placed, e.g. {unplaced[0]}")
status = collections.Counter(after.findInst(name).getPlacementStatus() for name in new_cells)

placement = design.evalTclString(
    "if {[catch {check_placement -verbose} message]} { set message } else { set message ok }")
if placement.strip() != "ok":
    problems.append(f"check_placement: {placement.strip()}")

# ============================================================================
# Scan chains
# ============================================================================


chains = scan_chains(after)
lengths = [len(chain) for chain in chains]
scan_flops = sum(1 for inst in after.getInsts() if inst.getMaster().getName().startswith("SDFH"))
if sum(lengths) != scan_flops:
    problems.append(f"the chains hold {sum(lengths)} of {scan_flops} scan flops")

# ============================================================================
# Report
# ============================================================================

with open(os.path.join(eco_dir, "eco_nets.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in changed_nets))


# The chain report keeps the format of the flow's scan_chains.txt, which the
# scan shift check reads for the lengths.
def centre(name):
    box = after.findInst(name).getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


with open(os.path.join(eco_dir, "eco_scan_chains.txt"), "w") as handle:
    for index, chain in enumerate(chains):
        points = [centre(name) for name in chain]
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        handle.write(f"chain {index}  {'hclk' if index == 7 else 'clk':5s} {len(chain):6d} flops  {length:9.1f} um  "
                     f"{chain[0] if chain else '-'} ... {chain[-1] if chain else '-'}\n")


def run_time(file):
    text = open(os.path.join(eco_dir, file)).read() if os.path.exists(os.path.join(eco_dir, file)) else ""
    match = re.search(r"run time\s+([0-9.]+) s", text)
    return float(match.group(1)) if match else None


times = {"eco_netlist.py": run_time("eco_netlist.txt"), "eco_place.tcl": run_time("eco_place.txt"),
         "eco_report.py": time.time() - started}
lines = ["# ECO report", "", f"start database    {start_db}", f"ECO database      {os.path.join(eco_dir, 'eco.odb')}", ""]
lines.append("The ECO database compares with its start by cell name, cell and location as follows.")
lines.append("")
lines.append(f"{'item':28s} {'count':>8s}")
for label, value in (("cells added", len(added)), ("cells removed", len(removed)),
                     ("cells resized", len(resized)), ("cells moved", len(moved)),
                     ("fillers removed", fillers_removed), ("nets with changed pins", len(changed_nets)),
                     ("nets removed", len(destroyed_nets)), ("unchanged nets, wires kept", kept)):
    lines.append(f"{label:28s} {value:8d}")
lines.append("")
lines.append("Run time of each step follows.")
lines.append("")
lines.append(f"{'step':20s} {'seconds':>8s}")
for step, seconds in times.items():
    lines.append(f"{step:20s} {seconds:8.1f}" if seconds is not None else f"{step:20s} {'unknown':>8s}")
lines.append(f"{'total':20s} {sum(value for value in times.values() if value is not None):8.1f}")
lines.append("")
lines.append("Each scan chain now holds these flops.")
lines.append("")
lines.append(f"{'chain':6s} {'clock':6s} {'flops':>6s}")
for index, length in enumerate(lengths):
    lines.append(f"{index:<6d} {'hclk' if index == 7 else 'clk':6s} {length:6d}")
lines.append("")
for title, items in (("Cells added", [(name, new_cells[name]) for name in added]),
                     ("Cells removed", [(name, old_cells[name]) for name in removed]),
                     ("Cells resized", [(name, new_cells[name]) for name in resized]),
                     ("Cells moved", [(name, new_cells[name]) for name in moved])):
    lines.append(f"{title}, with cell and location (um)")
    lines.append("")
    for name, (master, x, y, orient) in items:
        lines.append(f"  {name:56s} {master:28s} {x / dbu:9.3f} {y / dbu:9.3f} {orient}")
    if not items:
        lines.append("  none")
    lines.append("")
lines.append("Nets whose pins changed (eco_nets.txt)")
lines.append("")
lines.extend(f"  {name}" for name in changed_nets)
lines.append("")
lines.append("Checks")
lines.append("")
lines.append(f"  placement status of all cells: {dict(status)}")
lines.append(f"  check_placement: {placement.strip()}")
lines.extend(f"  FAILED: {problem}" for problem in problems)
if not problems:
    lines.append("  every check passed")
with open(os.path.join(eco_dir, "eco_report.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:40]))
if problems:
    sys.exit("eco_report: " + "; ".join(problems))
