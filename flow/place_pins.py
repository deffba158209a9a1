# ============================================================================
# place_pins.py : ports on their edges in interface order
# ============================================================================

import fnmatch
import re
import sys

from openroad import Design, Tech

source, target, report_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
macro_region = max(((inst.getBBox().xMax() - die.xMin()) / dbu
                    for inst in block.getInsts() if inst.getMaster().isBlock()), default=0.0)

# ============================================================================
# Edges
# ============================================================================

# South pins stay east of the macro region, next to the scheduler and control.
SPANS = {
    "west":  (die_height - 4.0, 4.0),
    "east":  (die_height - 4.0, 4.0),
    "south": (macro_region + 12.0, die_width - 8.0),
}
layers = dict(zip(*[iter(design.evalTclString("set pin_layers").split())] * 2))
edge_patterns = {}
for edge in design.evalTclString("dict keys $pin_edges").split():
    edge_patterns[edge] = design.evalTclString(f"dict get $pin_edges {edge}").split()


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


ports = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=bit_key)
assigned = {}
for edge, patterns in edge_patterns.items():
    ordered = []
    for pattern in patterns:
        for name in ports:
            if fnmatch.fnmatchcase(name, pattern) and name not in assigned:
                assigned[name] = edge
                ordered.append(name)
    edge_patterns[edge] = ordered

missing = [name for name in ports if name not in assigned]
if missing:
    sys.exit(f"place_pins: {len(missing)} ports have no edge, e.g. {missing[0]}")

# ============================================================================
# Placement
# ============================================================================

lines = []
for edge, names in edge_patterns.items():
    layer = layers[edge]
    width = tech.getDB().getTech().findLayer(layer).getWidth() / dbu
    start, end = SPANS[edge]
    step = (end - start) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        offset = start + index * step
        if edge == "west":
            location, size = (0.0, offset), (0.2, width)
        elif edge == "east":
            location, size = (die_width, offset), (0.2, width)
        else:
            location, size = (offset, 0.0), (width, 0.2)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
            f"-pin_size {{{size[0]:.4f} {size[1]:.4f}}} -force_to_die_boundary")
    lines.append(f"{edge:6s} {layer:3s} {len(names):4d} pins, {names[0]} to {names[-1]}, "
                 f"pitch {abs(step):.3f} um")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(open(report_path).read())

design.writeDb(target)
