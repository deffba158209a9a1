# ============================================================================
# eco_netlist.py : functional netlist ECO on the signed-off database
# ============================================================================
#
# openroad -python -exit flow/eco_netlist.py START_DB OLD_NETLIST NEW_NETLIST ECO_DIR
#
# The arguments can instead come from ECO_START_DB, ECO_OLD_NETLIST,
# ECO_NEW_NETLIST and ECO_DIR. OLD_NETLIST is the synthesized netlist that
# START_DB was built from, NEW_NETLIST the one from the patched RTL. ECO_DIR
# receives eco_1_netlist.odb, eco_1_cells.txt (new cells), eco_1_pins.txt
# (old pins that were rewired), eco_1_nets.txt (nets whose pins changed),
# eco_netlist.txt (the report) and the proof's files under cones/.

import collections
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cells import Comparison, Library, Netlist, Signatures, register_key, scan_chains  # noqa: E402

started = time.time()
names = ("ECO_START_DB", "ECO_OLD_NETLIST", "ECO_NEW_NETLIST", "ECO_DIR")
arguments = sys.argv[1:5] if len(sys.argv) >= 5 else [os.environ.get(name, "") for name in names]
if not all(arguments):
    sys.exit("eco_netlist: give START_DB OLD_NETLIST NEW_NETLIST ECO_DIR, as arguments or as "
             + ", ".join(names))
start_db, old_path, new_path, eco_dir = arguments
os.makedirs(os.path.join(eco_dir, "cones"), exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(start_db)
design.evalTclString("source flow/settings.tcl")
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Scan flops as scan_swap.py makes them
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}
CLOCK_PREFIXES = ("clkbuf_", "delaybuf_", "clkload", "cts_")
report = []


def log(line=""):
    print(line)
    report.append(line)


# ============================================================================
# Libraries and netlists
# ============================================================================

libraries = design.evalTclString("corner_libs SS {LVT SLVT}").split()
library = Library(libraries)


def direction(master_name, pin):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"eco_netlist: cell {master_name} is not in the LEFs")
    mterm = master.findMTerm(pin)
    if mterm is None:
        sys.exit(f"eco_netlist: cell {master_name} has no pin {pin}")
    return mterm.getIoType()


def is_macro(master_name):
    return db.findMaster(master_name).isBlock()


old = Netlist(old_path, direction)
new = Netlist(new_path, direction)

# ============================================================================
# Comparison
# ============================================================================

# Synthesis of the patched RTL restructures logic well outside the changed
# module, so every point that differs in structure is compared by function.
signatures = Signatures(library, is_macro, held={"scan_en": 0})
comparison = Comparison(signatures, old, new, os.path.join(eco_dir, "cones"), libraries, is_macro,
                        yosys=os.environ.get("YOSYS", "yosys"))
old_registers, new_registers = comparison.first_registers, comparison.second_registers
added, changed, removed = comparison.added, comparison.changed, comparison.removed
changed_ends = comparison.ends_changed

log("# ECO netlist report")
log()
log(f"start database    {start_db}")
log(f"old netlist       {old_path}")
log(f"new netlist       {new_path}")
log()
log("The netlists compare as follows, registers matched by name.")
log()
log(f"{'item':44s} {'count':>8s}")
log(f"{'registers, old netlist':44s} {len(old_registers):8d}")
log(f"{'registers, new netlist':44s} {len(new_registers):8d}")
log(f"{'next states equal in structure':44s} {comparison.same_structure:8d}")
log(f"{'points restructured, proved equal':44s} {comparison.proved:8d}")
log(f"{'registers read as an equal register':44s} {comparison.merged:8d}")
log(f"{'registers new':44s} {len(added):8d}")
log(f"{'registers changed':44s} {len(changed):8d}")
log(f"{'registers removed':44s} {len(removed):8d}")
log(f"{'clocks changed':44s} {len(comparison.clock_changed):8d}")
log(f"{'outputs and macro inputs changed':44s} {len(changed_ends):8d}")
log()
log(f"{'register or pin':56s} {'change':12s} {'cell':24s}")
for key in added:
    log(f"{key:56s} {'new':12s} {new.cells[new_registers[key][0]][0]:24s}")
for key in changed:
    verdict = comparison.verdicts[("register", key)]
    log(f"{key:56s} {'next state' if verdict == 'differs' else 'undecided':12s} "
        f"{new.cells[new_registers[key][0]][0]:24s}")
for key in comparison.clock_changed:
    log(f"{key:56s} {'clock':12s} {new.cells[new_registers[key][0]][0]:24s}")
for key in removed:
    log(f"{key:56s} {'removed':12s} {old.cells[old_registers[key][0]][0]:24s}")
for name in changed_ends:
    log(f"{name:56s} {'cone':12s}")
log()

# An undecided point is copied like a changed one, which is safe but larger.
if comparison.undecided:
    log(f"WARNING: {len(comparison.undecided)} points were neither proved equal nor shown to differ")
if comparison.ends_unmatched:
    sys.exit(f"eco_netlist: outputs or macro pins differ between the netlists, e.g. {comparison.ends_unmatched[0]}")
if removed:
    sys.exit("eco_netlist: removed registers are not handled, since their chains would need a bypass")
if comparison.clock_changed:
    sys.exit("eco_netlist: changed clocks are not handled, since they need an edit of the clock tree")

# ============================================================================
# Start database
# ============================================================================

filler_masters = set(design.evalTclString("set filler_cells").split())
fillers = [inst for inst in block.getInsts() if inst.getMaster().getName() in filler_masters]
for inst in fillers:
    odb.dbInst_destroy(inst)
log(f"fillers removed   {len(fillers)}")

start_cells = {inst.getName() for inst in block.getInsts()}


def driver_of_inst(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def driver_of(net):
    if net is None:
        return None
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


chains_before = scan_chains(block)

flops = {}
for inst in block.getInsts():
    if library.kind(inst.getMaster().getName()) == "flop":
        flops[register_key(inst.getName())] = inst


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def placed(inst):
    return inst.getPlacementStatus() not in ("NONE", "UNPLACED")


# ============================================================================
# Edits
# ============================================================================

touched = set()
old_pins = set()
new_cells = []
taken_names = set()


def unique(name, exists):
    candidate = name
    number = 1
    while exists(candidate) or candidate in taken_names:
        candidate = f"{name}_{number}"
        number += 1
    taken_names.add(candidate)
    return candidate


def eco_name(source, kind):
    """unit.eco_NUMBER for cell unit._NUMBER_ of the patched netlist."""
    prefix, _, local = source.rpartition(".")
    local = "".join(character for character in local if character.isalnum() or character == "_").strip("_")
    base = f"{prefix + '.' if prefix else ''}eco_{kind}{local}"
    if kind == "net_":
        return unique(base, lambda candidate: block.findNet(candidate) is not None)
    return unique(base, lambda candidate: block.findInst(candidate) is not None)


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
        return
    if inst.getName() in start_cells and iterm.isInputSignal():
        old_pins.add(f"{inst.getName()}/{pin}")
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def create_cell(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"eco_netlist: cell {master_name} is not in the LEFs")
    inst = odb.dbInst_create(block, master, name)
    new_cells.append(inst)
    return inst


def create_net(source):
    net = odb.dbNet_create(block, eco_name(source, "net_"))
    touched.add(net.getName())
    return net


def output_with_polarity(inst, polarity):
    """The output net of a flop that shows D (0) or its inverse (1)."""
    master = inst.getMaster().getName()
    other = None
    for mterm in inst.getMaster().getMTerms():
        if mterm.getIoType() != "OUTPUT":
            continue
        shown = library.flop_polarity(master, mterm.getName(), signatures.held_pins(master))
        iterm = inst.findITerm(mterm.getName())
        if iterm.getNet() is None:
            net = odb.dbNet_create(block, eco_name(register_key(inst.getName()) + "_" + mterm.getName(), "net_"))
            iterm.connect(net)
            touched.add(net.getName())
        if shown == polarity:
            return iterm.getNet()
        other = iterm.getNet()
    return None if other is None else ("invert", other)


# Old nets that the new netlist can use unchanged. Their signatures read
# every register by its own name, since a register merged with a changed
# one in the old netlist no longer stands for it.
plain = Signatures(library, is_macro, held={"scan_en": 0})
plain_old = plain.of_netlist(old)
plain_new = plain.of_netlist(new)
reusable = {}
for net, number in plain_old.items():
    if plain.leaf(number) is None:
        reusable.setdefault(number, net)


def old_net_in_db(net):
    """The database net of an old netlist's net, if it still has a driver."""
    if net is None:
        return None
    for alias in old.aliases[net]:
        found = block.findNet(alias)
        if found is not None and (driver_of(found) is not None or found.getBTerms()):
            return found
    return None


mapped = {}
inverters = {}
ties = {}
reused = set()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"eco_netlist: port {name} is missing from the database")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and library.kind(loads[0].getInst().getMaster().getName()) == "buffer":
        output = driver_of_inst(loads[0].getInst())
        if output is not None and output.getNet() is not None:
            return output.getNet()
    return net


def tie_net(value, near):
    if value not in ties:
        master, pin = design.evalTclString(f"set {'tie_high' if value else 'tie_low'}").split()
        inst = create_cell(master, eco_name(near + ".tie", "high" if value else "low"))
        net = create_net(inst.getName())
        inst.findITerm(pin).connect(net)
        ties[value] = net
    return ties[value]


def map_net(net):
    """The database net that carries a net of the new netlist."""
    if net in mapped:
        return mapped[net]
    number = plain_new[net]
    item = plain.items[number]
    driver = new.driver.get(net)
    if item[0] == "const":
        found = tie_net(item[1], net.rpartition(".")[0] or "eco")
    elif item[0] == "port":
        found = port_net(item[1])
    elif item[0] == "macro":
        inst = block.findInst(item[1])
        if inst is None:
            sys.exit(f"eco_netlist: macro {item[1]} is missing from the database")
        iterm = inst.findITerm(item[2])
        if iterm.getNet() is None:
            iterm.connect(create_net(item[1]))
        found = iterm.getNet()
    elif item[0] == "reg":
        source = flops.get(item[1])
        if source is None:
            sys.exit(f"eco_netlist: register {item[1]} is missing from the database")
        polarity = item[2]
        found = output_with_polarity(source, polarity)
        if isinstance(found, tuple):
            if source.getName() not in inverters:
                inverter = create_cell("INVx2_ASAP7_75t_L", eco_name(source.getName(), "inv_"))
                output = create_net(inverter.getName())
                connect(inverter, "A", found[1])
                inverter.findITerm("Y").connect(output)
                inverters[source.getName()] = output
            found = inverters[source.getName()]
    elif item[0] == "cell" and old_net_in_db(reusable.get(number)) is not None:
        found = old_net_in_db(reusable[number])
        reused.add(found.getName())
    elif item[0] == "cell":
        cell, pin = driver
        master_name, connections = new.cells[cell]
        inst = create_cell(master_name, eco_name(cell, ""))
        found = None
        for output, other in connections.items():
            if new.driver.get(other) != (cell, output):
                continue
            created = create_net(other)
            inst.findITerm(output).connect(created)
            mapped[other] = created
            if other == net:
                found = created
        for name in new.inputs.get(cell, []):
            connect(inst, name, map_net(connections[name]))
    else:
        sys.exit(f"eco_netlist: net {net} of the new netlist has no driver ({item[0]})")
    mapped[net] = found
    return found


# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

for key in added:
    cell = new_registers[key][0]
    master_name, connections = new.cells[cell]
    twin = SCAN_TWIN.get(master_name)
    if twin is None:
        sys.exit(f"eco_netlist: new register {key} is a {master_name}, which has no scan twin")
    if block.findInst(cell) is not None:
        sys.exit(f"eco_netlist: new register {cell} clashes with a cell of the database")
    inst = create_cell(twin, cell)
    flops[key] = inst
    for pin, net in connections.items():
        if new.driver.get(net) == (cell, pin):
            polarity = library.flop_polarity(master_name, pin)
            found = output_with_polarity(inst, polarity)
            if isinstance(found, tuple) or found is None:
                sys.exit(f"eco_netlist: {twin} has no output like {master_name}/{pin}")
            mapped[net] = found

# ----------------------------------------------------------------------------
# Next-state cones
# ----------------------------------------------------------------------------

sys.setrecursionlimit(100000)
lost_loads = []
for key in added + changed:
    inst = flops[key]
    net = new.cells[new_registers[key][0]][1]["D"]
    old_net = inst.findITerm("D").getNet()
    if old_net is not None:
        lost_loads.append(old_net)
    connect(inst, "D", map_net(net))

for name in changed_ends:
    if "/" in name:
        cell, pin = name.rsplit("/", 1)
        inst = block.findInst(cell)
        lost_loads.append(inst.findITerm(pin).getNet())
        connect(inst, pin, map_net(comparison.second_ends[name]))
        continue
    port = block.findBTerm(name).getNet()
    buffer = driver_of(port)
    if buffer is None or library.kind(buffer.getInst().getMaster().getName()) != "buffer":
        sys.exit(f"eco_netlist: output {name} changed and has no port buffer to move")
    lost_loads.append(buffer.getInst().findITerm("A").getNet())
    connect(buffer.getInst(), "A", map_net(comparison.second_ends[name]))

# ----------------------------------------------------------------------------
# Where the new cells will go
# ----------------------------------------------------------------------------

# Each new cell is put at the mean of its placed neighbours, a few rounds so
# that cells between new cells follow them. Nets of more than 40 pins are
# left out, so that no shared net pulls a cell across the block.
estimates = {}
for _ in range(20):
    for inst in new_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                if placed(neighbour) and neighbour.getName() in start_cells:
                    points.append(location(neighbour))
                elif neighbour.getName() in estimates:
                    points.append(estimates[neighbour.getName()])
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        if points:
            estimates[inst.getName()] = (sum(x for x, _ in points) / len(points),
                                         sum(y for _, y in points) / len(points))

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of each new flop
# ----------------------------------------------------------------------------

# A new flop takes the clock leaf, the scan enable net and the chain place
# of the nearest existing flop with the same clock, in its own unit if it
# can. It goes into the chain just ahead of that flop, so that the chain's
# last flop, chosen at placement, stays last.
neighbours = {}
for key in added:
    inst = flops[key]
    clock = new_registers[key][2]
    unit = key.split(".")[0]
    candidates = [flops[other] for other, (_, _, other_clock) in old_registers.items()
                  if other_clock == clock and other in flops and placed(flops[other])]
    if not candidates:
        sys.exit(f"eco_netlist: no flop of the database has the clock of {key}")
    same_unit = [flop for flop in candidates if flop.getName().split(".")[0] == unit]
    here = estimates.get(inst.getName())
    if here is None:
        sys.exit(f"eco_netlist: {key} has no placed neighbour to be put near")
    neighbour = min(same_unit or candidates,
                    key=lambda flop: abs(location(flop)[0] - here[0]) + abs(location(flop)[1] - here[1]))
    neighbours[key] = neighbour
    connect(inst, "CLK", neighbour.findITerm("CLK").getNet())
    connect(inst, "SE", neighbour.findITerm("SE").getNet())
    shift = neighbour.findITerm("SI").getNet()
    connect(inst, "SI", shift)
    connect(neighbour, "SI", inst.findITerm("QN").getNet())

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates that drive nothing any more go, and then the gates that fed only
# them. Registers, macros, clock tree cells and port buffers stay, and so do
# tie cells that still drive a pin.
def loaded(net):
    return net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms())


def removable(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential() or library.kind(master.getName()) in ("flop", "gate"):
        return False
    if inst.getName().startswith(CLOCK_PREFIXES):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        if net.getBTerms() or net.getSigType() == "CLOCK":
            return False
        if iterm.isOutputSignal() and loaded(net):
            return False
    return True


swept = []
destroyed_nets = set()
queue = list(lost_loads)
while queue:
    net = queue.pop()
    if net is None or net.getName() in destroyed_nets or loaded(net):
        continue
    driver = driver_of(net)
    if driver is None or not removable(driver.getInst()):
        continue
    inst = driver.getInst()
    x, y = inst.getLocation()
    swept.append((inst.getName(), inst.getMaster().getName(), x / dbu, y / dbu))
    outputs = []
    for iterm in inst.getITerms():
        other = iterm.getNet()
        if other is None or other.isSpecial():
            continue
        touched.add(other.getName())
        if iterm.isOutputSignal():
            outputs.append(other)
        else:
            queue.append(other)
        iterm.disconnect()
    odb.dbInst_destroy(inst)
    for other in outputs:
        if not other.getITerms() and not other.getBTerms():
            destroyed_nets.add(other.getName())
            odb.dbNet_destroy(other)

# ============================================================================
# Checks
# ============================================================================

unconnected = []
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is None:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
if unconnected:
    sys.exit(f"eco_netlist: {len(unconnected)} inputs of new cells are unconnected, e.g. {unconnected[0]}")

chains_after = scan_chains(block)
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
if sum(len(chain) for chain in chains_after) != scan_flops:
    sys.exit(f"eco_netlist: the chains hold {sum(len(chain) for chain in chains_after)} of {scan_flops} scan flops")
for key in added:
    index = next(number for number, chain in enumerate(chains_after) if flops[key].getName() in chain)
    clock_port = "hclk" if index == 7 else "clk"
    if signatures.items[new_registers[key][2]] != ("port", clock_port):
        log(f"NOTE: {key} is in chain {index}, whose flops shift on {clock_port}")

# ============================================================================
# Nets to route again
# ============================================================================

design.evalTclString("global_connect")
changed_nets = []
for name in sorted(touched - destroyed_nets):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    changed_nets.append(name)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# ============================================================================
# Output
# ============================================================================

design.writeDb(os.path.join(eco_dir, "eco_1_netlist.odb"))
with open(os.path.join(eco_dir, "eco_1_nets.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in changed_nets))
with open(os.path.join(eco_dir, "eco_1_cells.txt"), "w") as handle:
    handle.write("".join(inst.getName() + "\n" for inst in new_cells))
with open(os.path.join(eco_dir, "eco_1_pins.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(old_pins) if block.findInst(name.rsplit("/", 1)[0])))

log()
log("New registers, with the flop whose clock leaf and chain place they take")
log()
log(f"{'register':40s} {'cell':20s} {'clock net':28s} {'next in chain':40s}")
for key in added:
    inst = flops[key]
    log(f"{key:40s} {inst.getMaster().getName():20s} {inst.findITerm('CLK').getNet().getName():28s} "
        f"{neighbours[key].getName():40s}")
log()
log("Cells added, by cell")
log()
for master_name, count in sorted(collections.Counter(inst.getMaster().getName() for inst in new_cells).items()):
    log(f"  {master_name:32s} {count:5d}")
log(f"  {'total':32s} {len(new_cells):5d}")
log()
log(f"nets reused        {len(reused)} nets of the old logic feed the new cones")
log(f"cells swept        {len(swept)}")
for name, master_name, x, y in swept:
    log(f"  {name:48s} {master_name:28s} ({x:.3f}, {y:.3f})")
log(f"nets destroyed     {len(destroyed_nets)}")
log(f"nets changed       {len(changed_nets)}, their wires destroyed")
log()
log("Scan chains")
log()
log(f"{'chain':6s} {'clock':6s} {'before':>7s} {'after':>7s}")
for index, (before, after) in enumerate(zip(chains_before, chains_after)):
    log(f"{index:<6d} {'hclk' if index == 7 else 'clk':6s} {len(before):7d} {len(after):7d}")
log()
log(f"run time           {time.time() - started:.1f} s")
with open(os.path.join(eco_dir, "eco_netlist.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
