# ============================================================================
# scan_chains.py : stitch the scan flops into chains by location
# ============================================================================

import sys

import odb
from openroad import Design, Tech

source, target, report_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_counts = dict(zip(*[iter(design.evalTclString("set scan_chains").split())] * 2))


def driver_of(net):
    if net is None:
        return None
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_of(flop):
    """The clock port that reaches the flop, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "CKINV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# ============================================================================
# Domains
# ============================================================================

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for flop in flops:
    clock = clock_of(flop)
    if clock not in chain_counts:
        sys.exit(f"scan_chains: {flop.getName()} is clocked by {clock}, which has no chains")
    domains.setdefault(clock, []).append(flop)
domain_of = {flop.getName(): clock for clock, members in domains.items() for flop in members}


def first_stage(flop):
    """A synchronizer's first stage samples a port or a flop of another clock."""
    driver = driver_of(flop.findITerm("D").getNet())
    if driver is None:
        return bool(flop.findITerm("D").getNet() and flop.findITerm("D").getNet().getBTerms())
    source = driver.getInst()
    while source.getMaster().getName().startswith(("BUF", "INV")):
        upstream = driver_of(source.findITerm("A").getNet())
        if upstream is None:
            return True
        source = upstream.getInst()
    return source.getName() in domain_of and domain_of[source.getName()] != domain_of[flop.getName()]


def location(flop):
    box = flop.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def serpentine(flop):
    x, y = location(flop)
    row = int(y // 10)
    return row, x if row % 2 == 0 else -x


# ============================================================================
# Chains
# ============================================================================

# Flops are taken in rows of 10 um, west to east and back again, and the
# serpentine is cut into chains of equal length. Chains 0 to 6 are on clk and
# chain 7 on hclk, in the order of the scan ports.
chains = []
for clock in ("clk", "hclk"):
    members = domains.get(clock, [])
    count = int(chain_counts[clock])
    members.sort(key=serpentine)
    size = -(-len(members) // count)
    for index in range(count):
        chain = members[index * size:(index + 1) * size]
        if not chain:
            sys.exit(f"scan_chains: too few {clock} flops for {count} chains")
        if first_stage(chain[-1]):
            swap = next(position for position in range(len(chain) - 2, -1, -1) if not first_stage(chain[position]))
            chain[swap], chain[-1] = chain[-1], chain[swap]
        chains.append((clock, chain))

if len(chains) != 8:
    sys.exit(f"scan_chains: {len(chains)} chains, the ports have 8")


def port_source(name):
    """The net that scan_in drives, after its port buffer if it has one."""
    net = block.findBTerm(name).getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            return iterm.getInst().findITerm("Y").getNet()
    return net


def connect_output(name, net):
    """Drives scan_out from the chain end, through its port buffer if it has one."""
    port_net = block.findBTerm(name).getNet()
    driver = driver_of(port_net)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        driver.getInst().findITerm("A").disconnect()
        driver.getInst().findITerm("A").connect(net)
        return
    # A port that had no buffer gets one, so that the chain end does not
    # drive the port wire together with its own logic.
    bterm = block.findBTerm(name)
    bterm.disconnect()
    buffer = odb.dbInst_create(block, tech.getDB().findMaster("BUFx2_ASAP7_75t_L"), f"scan_out_buffer_{name[9:-1]}")
    output = odb.dbNet_create(block, f"scan_out_buffer_{name[9:-1]}_out")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    bterm.connect(output)
    box = bterm.getBBox()
    buffer.setLocation(min(max(box.xMin(), block.getCoreArea().xMin()), block.getCoreArea().xMax() - buffer.getMaster().getWidth()),
                       block.getCoreArea().yMin())
    buffer.setPlacementStatus("PLACED")


lines = []
for index, (clock, chain) in enumerate(chains):
    previous = port_source(f"scan_in[{index}]")
    length = 0.0
    last = location(chain[0])
    for flop in chain:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = flop.findITerm("QN").getNet()
        here = location(flop)
        length += abs(here[0] - last[0]) + abs(here[1] - last[1])
        last = here
    connect_output(f"scan_out[{index}]", previous)
    lines.append(f"chain {index}  {clock:5s} {len(chain):6d} flops  {length:9.1f} um  "
                 f"{chain[0].getName()} ... {chain[-1].getName()}")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(open(report_path).read())

design.writeDb(target)
