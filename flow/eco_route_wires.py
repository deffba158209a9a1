# ============================================================================
# eco_route_wires.py : held wires, wire digests and checks for ECO routing
# ============================================================================

import hashlib
import sys

import odb

Decoder = odb.dbWireDecoder
PATH_KINDS = {Decoder.JUNCTION: "JUNCTION", Decoder.SHORT: "SHORT", Decoder.VWIRE: "VWIRE"}


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                names.extend(line.split())
    return names


def write_names(path, names):
    with open(path, "w") as handle:
        for name in names:
            handle.write(name + "\n")


def terminal_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


# ============================================================================
# Wire encoding
# ============================================================================

# A wire is read into a list of operations and written back with the same
# encoder calls, which gives the same opcode and data stream (all 61,727
# routed nets of 1.0 came back unchanged). RECT has no decoder accessor for
# its offsets, so they are read from the raw stream at the operation's index.
def decode(wire):
    ops = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return ops
        index = decoder.getJunctionId()
        if op == Decoder.PATH:
            ops.append(("PATH", index, decoder.getLayer(), decoder.getWireType()))
        elif op in PATH_KINDS:
            ops.append((PATH_KINDS[op], index, decoder.getLayer(), decoder.getWireType(),
                        decoder.getJunctionValue()))
        elif op == Decoder.RULE:
            ops.append(("RULE", index, decoder.getRule()))
        elif op == Decoder.POINT:
            ops.append(("POINT", index, *decoder.getPoint(), decoder.getProperty()))
        elif op == Decoder.POINT_EXT:
            ops.append(("POINT_EXT", index, *decoder.getPoint_ext(), decoder.getProperty()))
        elif op == Decoder.VIA:
            ops.append(("VIA", index, decoder.getVia()))
        elif op == Decoder.TECH_VIA:
            ops.append(("TECH_VIA", index, decoder.getTechVia()))
        elif op == Decoder.RECT:
            ops.append(("RECT", index, *[wire.getData(index + k) for k in range(4)]))
        elif op == Decoder.ITERM:
            ops.append(("ITERM", index, decoder.getITerm()))
        elif op == Decoder.BTERM:
            ops.append(("BTERM", index, decoder.getBTerm()))
        else:
            raise RuntimeError("%s: wire opcode %d is not handled" % (wire.getNet().getName(), op))


class SameBlock:
    def layer(self, layer):
        return layer

    def tech_via(self, via):
        return via

    def via(self, via):
        return via

    def rule(self, rule):
        return rule

    def iterm(self, iterm):
        return iterm

    def bterm(self, bterm):
        return bterm


def encode(net, ops, wire_type=None, mapping=SameBlock()):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    position = 0
    while position < len(ops):
        op = ops[position]
        kind = op[0]
        rule = None
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            kind_type = wire_type or op[3]
            if position + 1 < len(ops) and ops[position + 1][0] == "RULE":
                rule = mapping.rule(ops[position + 1][2])
                position += 1
            rule_args = (rule,) if rule is not None else ()
        if kind == "PATH":
            encoder.newPath(mapping.layer(op[2]), kind_type, *rule_args)
        elif kind == "JUNCTION":
            encoder.newPath(junctions[op[4]], kind_type, *rule_args)
        elif kind == "SHORT":
            encoder.newPathShort(junctions[op[4]], mapping.layer(op[2]), kind_type, *rule_args)
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(junctions[op[4]], mapping.layer(op[2]), kind_type, *rule_args)
        elif kind == "POINT":
            if op[4]:
                junctions[op[1]] = encoder.addPoint(op[2], op[3], op[4])
            else:
                junctions[op[1]] = encoder.addPoint(op[2], op[3])
        elif kind == "POINT_EXT":
            junctions[op[1]] = encoder.addPoint(op[2], op[3], op[4], op[5])
        elif kind == "VIA":
            junctions[op[1]] = encoder.addVia(mapping.via(op[2]))
        elif kind == "TECH_VIA":
            junctions[op[1]] = encoder.addTechVia(mapping.tech_via(op[2]))
        elif kind == "RECT":
            encoder.addRect(op[2], op[3], op[4], op[5])
        elif kind == "ITERM":
            encoder.addITerm(mapping.iterm(op[2]))
        elif kind == "BTERM":
            encoder.addBTerm(mapping.bterm(op[2]))
        position += 1
    encoder.end()
    return wire


def raw_stream(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def wire_types(ops):
    return {op[3] for op in ops if op[0] in ("PATH", "JUNCTION", "SHORT", "VWIRE")}


# ============================================================================
# Shapes
# ============================================================================

def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


# Segments and vias come from the path iterator, patches (RECT) from the
# decoder, at the point that precedes them.
def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                shapes.append(("V", via.getName(), point.getX(), point.getY(),
                               via_boxes(via, point.getX(), point.getY())))
            else:
                shapes.append(("S", path_shape.layer.getName(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = Decoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.POINT:
            x, y = decoder.getPoint()
        elif op == Decoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif op == Decoder.RECT:
            index = decoder.getJunctionId()
            offsets = [wire.getData(index + k) for k in range(4)]
            shapes.append(("R", decoder.getLayer().getName(),
                           x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("SV", via.getName(), *box.getViaXY()))
            else:
                shapes.append(("SS", box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def shape_text(shape):
    return " ".join(str(field) for field in shape[:6] if not isinstance(field, list))


def guide_rows(net):
    rows = []
    for guide in net.getGuides():
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        rows.append((guide.getLayer().getName(), via_layer.getName() if via_layer else "-",
                     box.xMin(), box.yMin(), box.xMax(), box.yMax(), int(guide.isCongested()),
                     int(guide.isConnectedToTerm()), int(guide.isJumper())))
    return rows


def digest_block(block):
    rows = {}
    for net in block.getNets():
        wire = net.getWire()
        raw = "-"
        shapes = []
        if wire is not None:
            stream = hashlib.sha1()
            for opcode, data in raw_stream(wire):
                stream.update(b"%d,%d;" % (opcode, data))
            raw = stream.hexdigest()
            shapes = wire_shapes(wire)
        shapes += special_shapes(net)
        text = "\n".join(sorted(shape_text(shape) for shape in shapes))
        guides = hashlib.sha1(repr(guide_rows(net)).encode()).hexdigest()
        rows[net.getName()] = (raw, hashlib.sha1(text.encode()).hexdigest(), len(shapes),
                               int(net.isSpecial()), terminal_count(net), guides)
    return rows


def instance_rows(block):
    return {inst.getName(): "%s %d %d %s %s" % (inst.getMaster().getName(), *inst.getLocation(),
                                               inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


def write_instances(path, rows):
    with open(path, "w") as handle:
        for name in sorted(rows):
            handle.write("%s\t%s\n" % (name, rows[name]))


def read_instances(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t") for line in handle)


def write_digest(path, rows):
    with open(path, "w") as handle:
        for name in sorted(rows):
            handle.write("%s\t%s\t%s\t%d\t%d\t%d\t%s\n" % (name, *rows[name]))


def read_digest(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, raw, shapes, count, special, terminals = fields[:6]
            guides = fields[6] if len(fields) > 6 else "-"
            rows[name] = (raw, shapes, int(count), int(special), int(terminals), guides)
    return rows


# ============================================================================
# Connectivity
# ============================================================================

def touching(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


# A net is connected when its wire shapes and the shapes of all its pins form
# one group. Shapes join where they touch on a layer, and each via joins its
# own boxes.
def open_terminals(net):
    nodes = []
    owner = []
    terminals = []
    for iterm in net.getITerms():
        terminals.append(iterm.getName())
        for layer, rect in iterm.getGeometries():
            nodes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            owner.append(len(terminals) - 1)
    for bterm in net.getBTerms():
        terminals.append(bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                nodes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                owner.append(len(terminals) - 1)
    group = list(range(len(nodes) + len(terminals)))

    def find(item):
        while group[item] != item:
            group[item] = group[group[item]]
            item = group[item]
        return item

    def join(a, b):
        group[find(a)] = find(b)

    base = len(terminals)
    for index, terminal in enumerate(owner):
        join(base + index, terminal)
    wire = net.getWire()
    if wire is not None:
        for shape in wire_shapes(wire):
            boxes = shape[4] if shape[0] == "V" else [shape[1:6]]
            first = None
            for box in boxes:
                nodes.append(box)
                group.append(len(group))
                if first is None:
                    first = len(group) - 1
                else:
                    join(len(group) - 1, first)
    order = sorted(range(len(nodes)), key=lambda index: (nodes[index][0], nodes[index][1]))
    active = []
    for index in order:
        node = nodes[index]
        active = [other for other in active if nodes[other][0] == node[0] and nodes[other][3] >= node[1]]
        for other in active:
            if touching(nodes[other], node):
                join(base + other, base + index)
        active.append(index)
    roots = {find(index) for index in range(len(terminals))}
    if len(roots) <= 1:
        return []
    main = max(roots, key=lambda root: sum(1 for index in range(len(terminals)) if find(index) == root))
    return [terminals[index] for index in range(len(terminals)) if find(index) != main]


# ============================================================================
# Scratch block and splice
# ============================================================================

def read_guides(path):
    guides = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                guides.setdefault(fields[0], []).append(fields[1:])
    return guides


class Window:
    """Rectangles round the listed nets, binned for the overlap test."""

    def __init__(self, rects, bin_size):
        self.rects = rects
        self.size = bin_size
        self.bins = {}
        for index, rect in enumerate(rects):
            for key in self.keys(rect):
                self.bins.setdefault(key, []).append(index)

    def keys(self, rect):
        for x in range(rect[0] // self.size, rect[2] // self.size + 1):
            for y in range(rect[1] // self.size, rect[3] // self.size + 1):
                yield x, y

    def touches(self, box):
        for key in self.keys(box):
            for index in self.bins.get(key, ()):
                rect = self.rects[index]
                if box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]:
                    return True
        return False


# The scratch block is written as DEF. Held nets that come within the margin
# of a listed net's guides or pins stay regular nets with FIXED wires, so
# that the router checks every rule against them and never moves them. All
# other held nets become special nets with their shapes as special wires,
# which the router treats as fixed obstacles at a fraction of the cost, but
# without corner spacing. The listed nets lose any wire they still have.
def scratch(source, nets_path, guides_path, margin_um, target_def, digest_path, fixed_path, area_path):
    db, block = read_block(source)
    tech = db.getTech()
    write_digest(digest_path, digest_block(block))
    write_instances(digest_path + ".insts", instance_rows(block))
    listed = set(read_names(nets_path))
    missing = sorted(name for name in listed if block.findNet(name) is None)
    margin = int(float(margin_um) * block.getDbUnitsPerMicron())

    rects = []
    for name, guides in read_guides(guides_path).items():
        for guide in guides:
            rects.append(tuple(int(value) for value in guide[2:6]))
    for name in listed:
        net = block.findNet(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            box = iterm.getBBox()
            rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rects = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in rects]
    window = Window(rects, 10 * block.getDbUnitsPerMicron())
    with open(area_path, "w") as handle:
        handle.write("%d %d %d %d\n" % (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                                        max(rect[2] for rect in rects), max(rect[3] for rect in rects)))

    fixed = []
    special = 0
    cleared = 0
    open_nets = []
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if name in listed:
            if net.isSpecial():
                sys.exit("eco_route_wires: listed net %s is a supply net" % name)
            if wire is not None:
                odb.dbWire.destroy(wire)
                cleared += 1
            continue
        if net.isSpecial():
            continue
        if wire is None:
            if terminal_count(net) >= 2 and not net.isConnectedByAbutment():
                open_nets.append(name)
            continue
        shapes = wire_shapes(wire)
        near = any(window.touches(box)
                   for shape in shapes
                   for box in ([box[1:5] for box in shape[4]] if shape[0] == "V" else [shape[2:6]]))
        if near:
            ops = decode(wire)
            if wire_types(ops) != {"ROUTED"}:
                sys.exit("eco_route_wires: net %s has wire types %s" % (name, sorted(wire_types(ops))))
            odb.dbWire.destroy(wire)
            if sorted(wire_shapes(encode(net, ops, "FIXED"))) != sorted(shapes):
                sys.exit("eco_route_wires: net %s changed shape when made FIXED" % name)
            fixed.append(name)
            continue
        odb.dbWire.destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        swire = odb.dbSWire.create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "V":
                via = tech.findVia(shape[1]) or block.findVia(shape[1])
                odb.dbSBox.create(swire, via, shape[2], shape[3], "NONE")
            else:
                odb.dbSBox.create(swire, tech.findLayer(shape[1]), *shape[2:6], "NONE")
        special += 1
    write_names(fixed_path, fixed)
    odb.write_def(block, target_def)
    print("%d held nets FIXED near the listed nets, %d made special, %d listed wires cleared, "
          "%d listed nets missing, %d unlisted nets without wire"
          % (len(fixed), special, cleared, len(missing), len(open_nets)))
    for name in missing:
        print("listed net missing: %s" % name)
    for name in open_nets[:50]:
        print("unlisted net without wire: %s" % name)
    if open_nets:
        sys.exit("eco_route_wires: %d nets outside the list have pins and no wire" % len(open_nets))


class ByName:
    """Maps the scratch block's objects onto the target block by name."""

    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()

    def layer(self, layer):
        return self.tech.findLayer(layer.getName())

    def tech_via(self, via):
        return self.tech.findVia(via.getName())

    def via(self, via):
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for box in via.getBoxes())
        found = self.block.findVia(via.getName())
        if found is None:
            found = odb.dbVia.create(self.block, via.getName())
            for layer, x0, y0, x1, y1 in boxes:
                odb.dbBox.create(found, self.tech.findLayer(layer), x0, y0, x1, y1)
        elif boxes != sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                             for box in found.getBoxes()):
            sys.exit("eco_route_wires: via %s differs between the blocks" % via.getName())
        return found

    def rule(self, rule):
        name = rule.getNonDefaultRule().getName()
        ndr = self.block.findNonDefaultRule(name) or self.tech.findNonDefaultRule(name)
        return ndr.getLayerRule(self.layer(rule.getLayer()))

    def iterm(self, iterm):
        return self.block.findITerm(iterm.getName())

    def bterm(self, bterm):
        return self.block.findBTerm(bterm.getName())


# Only the listed nets' wires move from the routed scratch block into the
# input database, so every other net keeps its wire as it was read.
def splice(source, routed_path, nets_path, target_db, target_def):
    db, block = read_block(source)
    routed_db, routed_block = read_block(routed_path)
    mapping = ByName(block)
    count = 0
    for name in read_names(nets_path):
        net = block.findNet(name)
        routed = routed_block.findNet(name)
        if net is None or routed is None or routed.getWire() is None:
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encode(net, decode(routed.getWire()), mapping=mapping)
        count += 1
    odb.write_db(db, target_db)
    odb.write_def(block, target_def)
    print("spliced %d routed nets" % count)


# ============================================================================
# Comparison
# ============================================================================

# Compares every net of the routed database with the digest of the input and
# checks that each listed net connects all its pins. Exits non-zero on a
# change outside the list or an open listed net.
def check(digest_path, source, nets_path, after_path, report_path, area_path):
    before = read_digest(digest_path)
    db, block = read_block(source)
    after = digest_block(block)
    write_digest(after_path, after)
    listed = read_names(nets_path)
    listed_set = set(listed)
    shape_changed = sorted(name for name in after if name in before and before[name][1] != after[name][1])
    raw_changed = sorted(name for name in after if name in before and before[name][0] != after[name][0])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    guides_changed = sorted(name for name in after if name in before and before[name][5] != "-"
                            and before[name][5] != after[name][5])
    outside = [name for name in shape_changed + raw_changed + guides_changed + added + removed
               if name not in listed_set]
    outside = sorted(set(outside))
    instances_before = read_instances(digest_path + ".insts")
    instances_after = instance_rows(block)
    instances_changed = sorted(name for name in set(instances_before) | set(instances_after)
                               if instances_before.get(name) != instances_after.get(name))
    routed = []
    unrouted = []
    opens = {}
    single = []
    area = []
    for name in listed:
        net = block.findNet(name)
        if net is None:
            continue
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        boxes += [bterm.getBBox() for bterm in net.getBTerms()]
        for box in boxes:
            area.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if net.getWire() is not None:
            area += [shape[2:6] for shape in wire_shapes(net.getWire()) if shape[0] != "V"]
        if terminal_count(net) < 2:
            single.append(name)
            continue
        if net.getWire() is None:
            unrouted.append(name)
            continue
        left = open_terminals(net)
        if left:
            opens[name] = left
        else:
            routed.append(name)
    lines = []
    lines.append("%-40s %8s" % ("nets in the database", len(after)))
    lines.append("%-40s %8s" % ("nets listed", len(listed)))
    lines.append("%-40s %8s" % ("listed nets missing", sum(1 for n in listed if block.findNet(n) is None)))
    lines.append("%-40s %8s" % ("listed nets with one pin", len(single)))
    lines.append("%-40s %8s" % ("listed nets routed and connected", len(routed)))
    lines.append("%-40s %8s" % ("listed nets without wire", len(unrouted)))
    lines.append("%-40s %8s" % ("listed nets with open pins", len(opens)))
    lines.append("%-40s %8s" % ("nets whose wire shapes differ", len(shape_changed)))
    lines.append("%-40s %8s" % ("nets whose wire stream differs", len(raw_changed)))
    lines.append("%-40s %8s" % ("nets whose guides differ", len(guides_changed)))
    lines.append("%-40s %8s" % ("differing nets outside the list", len(outside)))
    lines.append("%-40s %8s" % ("instances moved, added or removed", len(instances_changed)))
    lines.append("")
    if len(shape_changed) < 50:
        lines.append("nets whose wire shapes differ:")
        for name in shape_changed:
            lines.append("  %-48s %6d -> %6d shapes%s" % (name, before[name][2], after[name][2],
                                                          "" if name in listed_set else "  NOT LISTED"))
    for name in outside[:50]:
        lines.append("changed outside the list: %s" % name)
    for name in instances_changed[:50]:
        lines.append("instance changed: %s" % name)
    for name in unrouted:
        lines.append("listed net without wire: %s" % name)
    for name, left in sorted(opens.items()):
        lines.append("listed net %s leaves open: %s" % (name, " ".join(left[:10])))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # DRC area, 2 um round the listed nets, in database units
    margin = 2 * block.getDbUnitsPerMicron()
    with open(area_path, "w") as handle:
        if area:
            handle.write("%d %d %d %d\n" % (min(box[0] for box in area) - margin,
                                            min(box[1] for box in area) - margin,
                                            max(box[2] for box in area) + margin,
                                            max(box[3] for box in area) + margin))
    print("\n".join(lines))
    if outside or unrouted or opens or instances_changed:
        sys.exit(1)


def digest(source, digest_path):
    db, block = read_block(source)
    write_digest(digest_path, digest_block(block))
    write_instances(digest_path + ".insts", instance_rows(block))


# A held net that the route cannot pass (its wire over a new cell's pins, or
# in the way of a listed net) is released: its wire is destroyed in a copy of
# the input, and the net is routed with the listed ones in the next round.
def release(source, names_path, target):
    db, block = read_block(source)
    count = 0
    for name in read_names(names_path):
        net = block.findNet(name)
        if net is None:
            sys.exit("release: no net %s" % name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            count += 1
    odb.write_db(db, target)
    print("released %d held nets" % count)


COMMANDS = {"scratch": scratch, "splice": splice, "check": check, "digest": digest, "release": release}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS:
        sys.exit("usage: eco_route_wires.py {%s} ..." % "|".join(COMMANDS))
    COMMANDS[sys.argv[1]](*sys.argv[2:])
