# ============================================================================
# scan_restitch.py : scan chains reordered by clock leaf
# ============================================================================

import sys

import odb
from openroad import Design, Tech

source, target, report_path, leaves_path = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def driver_of(net):
    if net is None:
        return None
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def port_source(name):
    net = block.findBTerm(name).getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            return iterm.getInst().findITerm("Y").getNet()
    return net


# Repair may have buffered a long shift net, so the walk passes through
# buffers to the next scan input. The buffers passed are kept in a list.
def next_flop(net, passed):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or not inst.getMaster().getName().startswith(("BUF", "HB")):
            continue
        found = next_flop(inst.findITerm("Y").getNet(), passed)
        if found is not None:
            passed.append(inst)
            return found
    return None


# ============================================================================
# Chains as stitched at placement
# ============================================================================

chains = []
passed = []
limit = len(block.getInsts())
for index in range(8):
    chain = []
    flop = next_flop(port_source(f"scan_in[{index}]"), passed)
    while flop is not None:
        chain.append(flop)
        if len(chain) > limit:
            sys.exit(f"scan_restitch: chain {index} loops")
        flop = next_flop(flop.findITerm("QN").getNet(), passed)
    chains.append(chain)

# A buffer that repair put inside a chain would end the walk early.
flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
if sum(len(chain) for chain in chains) != flops:
    sys.exit(f"scan_restitch: the chains hold {sum(len(chain) for chain in chains)} of {flops} scan flops")

# ============================================================================
# Leaf arrivals
# ============================================================================

# The tree stage writes each leaf net's mean register arrival at FF. An hclk
# leaf has none, and its chain is ordered by distance alone.
arrivals = {}
with open(leaves_path) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            sys.exit(f"scan_restitch: cannot read '{line.strip()}' in {leaves_path}")
        arrivals[fields[0]] = float(fields[2])
if not arrivals:
    sys.exit(f"scan_restitch: {leaves_path} lists no leaf")

# A shift hop misses hold when its capturing leaf is clocked later than its
# launching one by more than the hop's own delay. The next leaf is the
# nearest one clocked at most this much after the current leaf, and the
# nearest of all only when no such leaf is left.
HOP_LATER_PS = 5.0

# ============================================================================
# New order
# ============================================================================

# A shift path between two flops of one clock leaf has almost no skew, and
# one between leaves can have the whole skew of the tree against it. Each
# chain therefore takes the flops of a leaf one after another, and goes on to
# the nearest leaf not yet taken. The last flop stays last, since it was
# chosen at placement so that no chain ends on a synchronizer's first stage.
lines = []
for index, chain in enumerate(chains):
    last = chain[-1]
    groups = {}
    for flop in chain[:-1]:
        groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
    centres = {}
    for name, members in groups.items():
        points = [location(flop) for flop in members]
        centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    order = []
    here = location(chain[0])
    clocked = None
    later_hops = 0
    while groups:
        allowed = [key for key in groups
                   if clocked is None or key not in arrivals or arrivals[key] <= clocked + HOP_LATER_PS]
        if not allowed:
            allowed = list(groups)
            later_hops += 1
        name = min(allowed, key=lambda key: distance(centres[key], here))
        clocked = arrivals.get(name)
        members = groups.pop(name)
        while members:
            flop = min(members, key=lambda member: distance(location(member), here))
            members.remove(flop)
            order.append(flop)
            here = location(flop)
    order.append(last)

    before = sum(distance(location(a), location(b)) for a, b in zip(chain, chain[1:]))
    previous = port_source(f"scan_in[{index}]")
    crossings = 0
    for position, flop in enumerate(order):
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        if position > 0 and order[position - 1].findITerm("CLK").getNet().getName() != \
                flop.findITerm("CLK").getNet().getName():
            crossings += 1
        previous = flop.findITerm("QN").getNet()
    after = sum(distance(location(a), location(b)) for a, b in zip(order, order[1:]))
    clock = "hclk" if index == 7 else "clk"
    lines.append(f"chain {index}  {clock:5s} {len(order):6d} flops  {after:9.1f} um  "
                 f"{order[0].getName()} ... {order[-1].getName()}  "
                 f"leaf changes {crossings}, {later_hops} to a leaf clocked later, {before:.1f} um before")

# A buffer on a shift net that drives nothing after the new stitching goes,
# with its output net. Repair after the tree buffers the new shift nets.
removed = 0
for buffer in passed:
    output = buffer.findITerm("Y").getNet()
    if output is not None and any(iterm.isInputSignal() for iterm in output.getITerms()):
        continue
    if output is not None and len(output.getBTerms()):
        continue
    for iterm in buffer.getITerms():
        iterm.disconnect()
    odb.dbInst_destroy(buffer)
    if output is not None:
        odb.dbNet_destroy(output)
    removed += 1
lines.append(f"{len(passed)} buffers found on shift nets, {removed} removed")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(open(report_path).read())

design.writeDb(target)
