# ============================================================================
# eco_check.py : database logic against a synthesized netlist
# ============================================================================
#
# openroad -python -exit flow/eco_check.py DATABASE NETLIST FOLDER
#
# The arguments can instead come from ECO_CHECK_DB, ECO_CHECK_NETLIST and
# ECO_CHECK_DIR. Compares every register's next state and clock enables,
# every output port and every macro input of the database with the netlist,
# in capture (scan_en at 0), with registers matched by name. FOLDER receives
# the database's netlist, the proof's files and eco_check.txt. Exits with an
# error on any difference.

import os
import sys
import time

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cells import Comparison, Library, Netlist, Signatures  # noqa: E402

started = time.time()
names = ("ECO_CHECK_DB", "ECO_CHECK_NETLIST", "ECO_CHECK_DIR")
arguments = sys.argv[1:4] if len(sys.argv) >= 4 else [os.environ.get(name, "") for name in names]
if not all(arguments):
    sys.exit("eco_check: give DATABASE NETLIST FOLDER, as arguments or as " + ", ".join(names))
database, netlist_path, folder = arguments
os.makedirs(os.path.join(folder, "cones"), exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString("source flow/settings.tcl")
db = design.getDb()

# ============================================================================
# Netlists
# ============================================================================

physical = design.evalTclString("set filler_cells") + " TAPCELL_ASAP7_75t_L"
layout_path = os.path.join(folder, "layout.v")
design.evalTclString(f"write_verilog -remove_cells {{{physical}}} {layout_path}")

libraries = design.evalTclString("corner_libs SS {LVT SLVT}").split()
library = Library(libraries)


def direction(master_name, pin):
    return db.findMaster(master_name).findMTerm(pin).getIoType()


def is_macro(master_name):
    return db.findMaster(master_name).isBlock()


layout = Netlist(layout_path, direction)
reference = Netlist(netlist_path, direction)

# ============================================================================
# Comparison
# ============================================================================

# The chain ends drive scan_out, which the RTL ties low, so those outputs
# are left out as inserted by scan.
signatures = Signatures(library, is_macro, held={"scan_en": 0})
comparison = Comparison(signatures, layout, reference, os.path.join(folder, "cones"), libraries, is_macro,
                        leave_out=("scan_out[",), yosys=os.environ.get("YOSYS", "yosys"))

failures = [f"register {key} is only in the database" for key in comparison.removed]
failures += [f"register {key} is only in the netlist" for key in comparison.added]
failures += [f"{name} is in one netlist only" for name in comparison.ends_unmatched]
failures += [f"register {key} has another clock" for key in comparison.clock_unmatched]
for point, verdict in sorted(comparison.verdicts.items(), key=str):
    if verdict != "equal":
        failures.append(f"{' '.join(str(part) for part in point)} {verdict}")

# ============================================================================
# Report
# ============================================================================

lines = [
    "# ECO logic check",
    "",
    f"database          {database}",
    f"netlist           {netlist_path}",
    "",
    f"{'item':40s} {'count':>8s}",
    f"{'registers in the database':40s} {len(comparison.first_registers):8d}",
    f"{'registers in the netlist':40s} {len(comparison.second_registers):8d}",
    f"{'next states equal in structure':40s} {comparison.same_structure:8d}",
    f"{'points proved equal by function':40s} {comparison.proved:8d}",
    f"{'outputs and macro inputs compared':40s} {len(comparison.first_ends):8d}",
    f"{'failures':40s} {len(failures):8d}",
    "",
]
lines += [f"FAILED: {failure}" for failure in failures[:200]]
lines.append(f"run time           {time.time() - started:.1f} s")
with open(os.path.join(folder, "eco_check.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    sys.exit(f"eco_check: {len(failures)} differences")
