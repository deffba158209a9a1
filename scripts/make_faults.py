# ============================================================================
# make_faults.py : bad copies of a flow folder's outputs for the checks
# ============================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Writes one faulty copy of a database or netlist.")
commands = parser.add_subparsers(dest="command", required=True)
for name, text in (("scan_cut", "cut the scan input of one flop in a chain"),
                   ("slvt", "swap cells to SLVT"),
                   ("slices", "move lane registers out of their bands"),
                   ("outline", "stretch the die and core to a wrong ratio")):
    command = commands.add_parser(name, help=text)
    command.add_argument("source")
    command.add_argument("target")
moved = commands.add_parser("pin_moved", help="move the first pin of a LEF one track up")
moved.add_argument("source")
moved.add_argument("target")
reset = commands.add_parser("no_reset", help="take the reset off one control flop of a netlist")
reset.add_argument("source")
reset.add_argument("target")
reset.add_argument("--flop", default="u_ctrl.enable$", help="start of the flop's instance name")
arguments = parser.parse_args()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


# ============================================================================
# Database faults
# ============================================================================

if arguments.command == "scan_cut":
    database, block = load(arguments.source)
    net = block.findBTerm("scan_in[3]").getNet()
    chain = []
    while net is not None and len(chain) < 800:
        following = None
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                following = iterm.getInst()
                chain.append(following)
                net = following.findITerm("QN").getNet()
                break
            if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
                net = iterm.getInst().findITerm("Y").getNet()
                break
        else:
            sys.exit("make_faults: chain 3 ends early")
    chain[-1].findITerm("SI").disconnect()
    print(f"cut SI of {chain[-1].getName()}, flop {len(chain)} of chain 3")

if arguments.command == "slvt":
    database, block = load(arguments.source)
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    swapped = 0
    for inst in cells[::2]:
        master = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
    print(f"swapped {swapped} of {len(cells)} cells to SLVT")

if arguments.command == "slices":
    database, block = load(arguments.source)
    moved = 0
    shift = round(20.0 * block.getDbUnitsPerMicron())
    for inst in block.getInsts():
        if inst.getName().startswith(("u_box.u_lane0.", "u_box.u_lane1.")) and \
                inst.getMaster().getName().startswith(("DFF", "SDF")):
            x, y = inst.getLocation()
            inst.setLocation(x, y - shift)
            moved += 1
    print(f"moved {moved} lane0 and lane1 registers 20 um south")

if arguments.command == "outline":
    database, block = load(arguments.source)
    die = block.getDieArea()
    core = block.getCoreArea()
    stretch = round(20.0 * block.getDbUnitsPerMicron())
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + stretch))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + stretch))
    print("die and core made 20 um taller")

if arguments.command in ("scan_cut", "slvt", "slices", "outline"):
    odb.write_db(database, arguments.target)
    sys.exit(0)

# ============================================================================
# LEF fault
# ============================================================================

# The first rectangle of the first pin moves up by one M6 track (0.216 um).
if arguments.command == "pin_moved":
    text = open(arguments.source).read()
    start = text.index("  PIN ")
    match = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;").search(text, start)
    if match is None:
        sys.exit("make_faults: no pin rectangle in " + arguments.source)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved_rect = "RECT  %g %g %g %g ;" % (x0, y0 + 0.216, x1, y1 + 0.216)
    with open(arguments.target, "w") as handle:
        handle.write(text[:match.start()] + moved_rect + text[match.end():])
    print("first pin rectangle moved from %g %g to %g %g" % (x0, y0, x0, y0 + 0.216))
    sys.exit(0)

# ============================================================================
# Netlist fault
# ============================================================================

# The first gate before the flop's D that takes the reset gets the reset's
# inactive level, so the flop keeps whatever it held.
text = open(arguments.source).read()
cells = {}
drivers = {}
for match in re.finditer(r"\n\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
    cells[name] = (master, pins, match.start(3), match.end(3))
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin]] = name

flop = next((name for name in cells if name.startswith(arguments.flop) and cells[name][0].startswith("DFF")), None)
if flop is None:
    sys.exit(f"make_faults: no flop {arguments.flop}*")


def from_reset(net, inversions=0):
    """Inversions between the reset net rst and this net, or None."""
    if net == "rst":
        return inversions
    name = drivers.get(net)
    if name is None or not cells[name][0].startswith(("BUF", "INV")):
        return None
    return from_reset(cells[name][1]["A"], inversions + cells[name][0].startswith("INV"))


net = cells[flop][1]["D"]
while True:
    name = drivers.get(net)
    if name is None:
        sys.exit(f"make_faults: no reset gate before {flop}")
    master, pins, start, end = cells[name]
    tied = [(pin, from_reset(value)) for pin, value in pins.items() if pin not in ("Y",)]
    tied = [(pin, inversions) for pin, inversions in tied if inversions is not None]
    if tied:
        pin, inversions = tied[0]
        level = "1'b1" if inversions % 2 else "1'b0"
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({level})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
        print(f"tied {name}/{pin} to {level}, the reset term of {flop}")
        break
    if master.startswith(("BUF", "INV")):
        net = pins["A"]
    else:
        sys.exit(f"make_faults: the reset of {flop} does not enter at {name}")

with open(arguments.target, "w") as output:
    output.write(text)
