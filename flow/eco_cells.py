# ============================================================================
# eco_cells.py : netlists and cell functions for the ECO scripts
# ============================================================================

import gzip
import os
import random
import re
import subprocess
import zlib

# ============================================================================
# Cell functions
# ============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")
PARSED = {}


def parse_function(expression):
    """A Liberty function as nested tuples, kept for the next call."""
    if expression in PARSED:
        return PARSED[expression]
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"cannot read function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = product()
        while peek() == "^":
            take()
            tree = ("xor", tree, product())
        return tree

    def product():
        tree = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, unary())
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            tree = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            tree = ("pin", token)
        else:
            raise ValueError(f"cannot read function '{expression}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{expression}'")
    PARSED[expression] = tree
    return tree


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values (0 or 1)."""
    def walk(tree):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - walk(tree[1])
        if kind == "and":
            return walk(tree[1]) & walk(tree[2])
        if kind == "or":
            return walk(tree[1]) | walk(tree[2])
        return walk(tree[1]) ^ walk(tree[2])
    return walk(parse_function(expression))


class Library:
    """Pins, functions and state of the cells in a set of Liberty files."""

    CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    PIN = re.compile(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    STATE = re.compile(r"\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
    DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
    FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")

    def __init__(self, paths):
        self.cells = {}
        self._classes = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        starts = [(match.start(), match.group(1)) for match in self.CELL.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            chunk = text[start:end]
            pins = {}
            headers = sorted([(m.start(), "pin", m.group(1)) for m in self.PIN.finditer(chunk)] +
                             [(m.start(), m.group(1), m.group(2)) for m in self.STATE.finditer(chunk)])
            state = None
            for position, (offset, kind, argument) in enumerate(headers):
                stop = headers[position + 1][0] if position + 1 < len(headers) else len(chunk)
                part = chunk[offset:stop]
                if kind == "pin":
                    direction = self.DIRECTION.search(part)
                    function = self.FUNCTION.search(part)
                    pins[argument] = {"direction": direction.group(1) if direction else None,
                                      "function": function.group(1) if function else None}
                elif kind == "ff":
                    variables = [item.strip().strip('"') for item in argument.split(",")]
                    next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", part)
                    clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", part)
                    state = ("ff", variables, next_state.group(1) if next_state else None,
                             clocked_on.group(1) if clocked_on else None)
                else:
                    state = (kind, None, None, None)
            self.cells[name] = {"pins": pins, "state": state}

    def function_class(self, cell):
        """Cells with the same pins and functions share a class: sizes and
        Vt flavours of one cell. Each class lists its inputs in groups of
        pins that the functions are symmetric in."""
        cached = self._classes.get(cell)
        if cached is not None:
            return cached
        data = self.cells.get(cell)
        if data is None:
            raise ValueError(f"{cell} is not in the libraries")
        if data["state"] is not None:
            found = (re.sub(r"x\d.*$", "", cell), tuple((pin,) for pin in sorted(self.inputs(cell))))
            self._classes[cell] = found
            return found
        inputs = sorted(self.inputs(cell))
        outputs = sorted(self.outputs(cell))

        def tables(order):
            result = []
            for pin in outputs:
                table = 0
                for row in range(1 << len(inputs)):
                    values = {name: (row >> order.index(name)) & 1 for name in inputs}
                    table |= evaluate(data["pins"][pin]["function"] or "0", values) << row
                result.append((pin, table))
            return tuple(result)

        own = tables(inputs)
        groups = []
        for pin in inputs:
            for group in groups:
                swapped = list(inputs)
                first, second = inputs.index(group[0]), inputs.index(pin)
                swapped[first], swapped[second] = swapped[second], swapped[first]
                if tables(swapped) == own:
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        found = (own, tuple(tuple(group) for group in groups))
        self._classes[cell] = found
        return found

    def outputs(self, cell):
        return [pin for pin, data in self.cells[cell]["pins"].items() if data["direction"] == "output"]

    def inputs(self, cell):
        return [pin for pin, data in self.cells[cell]["pins"].items() if data["direction"] == "input"]

    def kind(self, cell):
        """flop, gate (latch or clock gate), buffer, inverter, tie0, tie1 or logic; None if unknown."""
        data = self.cells.get(cell)
        if data is None:
            return None
        if data["state"] is not None:
            return "flop" if data["state"][0] == "ff" else "gate"
        outputs = self.outputs(cell)
        inputs = self.inputs(cell)
        if len(outputs) != 1:
            return "logic"
        function = (data["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if not inputs and function in ("0", "1"):
            return "tie" + function
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return "logic"

    def flop_polarity(self, cell, pin, held=None):
        """0 if the pin shows the D value captured at the last edge, 1 if its inverse.

        Scan flops are read in capture, with the held pins (SE) at their
        value and every other input but D at 0."""
        data = self.cells[cell]
        kind, variables, next_state, _ = data["state"]
        function = data["pins"][pin]["function"]
        if kind != "ff" or next_state is None or function is None:
            raise ValueError(f"{cell}/{pin} is not a flip-flop output with a function")
        shown = []
        for value in (0, 1):
            inputs = {name: 0 for name in self.inputs(cell)}
            inputs.update(held or {})
            inputs["D"] = value
            state = evaluate(next_state, inputs)
            states = {variables[0]: state, variables[1]: 1 - state}
            shown.append(evaluate(function, states))
        if shown == [0, 1]:
            return 0
        if shown == [1, 0]:
            return 1
        raise ValueError(f"{cell}/{pin} does not follow D")


# ============================================================================
# Netlists
# ============================================================================

REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def register_key(name):
    """A flop's name without the cell type that Yosys appends to it."""
    return REGISTER_SUFFIX.sub("", name)


def db_name(expression):
    """The database's name of a Verilog identifier or bit select.

    OpenROAD keeps an escaped identifier's brackets with a backslash each,
    and a bit of a declared bus as name[bit]."""
    expression = expression.strip()
    if expression.startswith("\\"):
        name = expression[1:].split()[0]
        return name.replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", expression)


class Netlist:
    """A flat gate-level Verilog module with its drivers and loads.

    Nets joined by assign statements are one net, named by its first alias
    in sorted order. direction(master, pin) gives INPUT, OUTPUT or INOUT."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    PIN = re.compile(r"\.(\\\S+\s|[\w$]+)\s*\(([^()]*)\)")
    DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)

    def __init__(self, path, direction):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        body = modules[0]
        body = body[body.index(";") + 1:body.rindex("endmodule")]

        self.ports = {}
        self.cells = {}
        parent = {}
        widths = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        def join(first, second):
            first, second = find(first), find(second)
            if first != second:
                keep, drop = sorted((first, second))
                parent[drop] = keep

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = self.DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = db_name(name)
                    if high is not None:
                        widths[name] = (int(high), int(low))
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            wire = re.match(r"^wire\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", statement, re.S)
            if wire:
                for name in wire.group(3).split(","):
                    widths[db_name(name)] = (int(wire.group(1)), int(wire.group(2)))
                continue
            if statement.startswith(("wire", "reg ", "supply")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for first, second in zip(self._bits(left, widths), self._bits(right, widths)):
                    join(first, second)
                continue
            match = self.INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in self.PIN.findall(pins):
                pin = pin.strip().lstrip("\\")
                net = net.strip()
                bits = self._bits(net, widths) if net else []
                if len(bits) > 1 or net.startswith("{"):
                    for number, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{number}]"] = bit
                elif bits:
                    connections[pin] = bits[0]
            self.cells[db_name(name)] = (master, connections)

        # Canonical nets
        self.aliases = {}
        canonical = {}
        names = set(self.ports)
        for _, connections in self.cells.values():
            names.update(connections.values())
        names.update(parent)
        for name in names:
            root = find(name)
            canonical[name] = root
            self.aliases.setdefault(root, []).append(name)
        for aliases in self.aliases.values():
            aliases.sort()
        self.canonical = canonical

        self.driver = {}
        self.loads = {}
        self.inputs = {}
        for name, kind in self.ports.items():
            net = canonical[name]
            if kind == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, (master, connections) in self.cells.items():
            for pin, net in list(connections.items()):
                net = canonical[net]
                connections[pin] = net
                way = direction(master, pin)
                if way == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif way == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                    self.inputs.setdefault(name, []).append(pin)

    @staticmethod
    def _bits(expression, widths):
        """The one-bit nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in expression[1:-1].split(","):
                if part.strip():
                    bits.extend(Netlist._bits(part, widths))
            return bits
        if expression.startswith("\\"):
            return [db_name(expression)]
        name = re.sub(r"\s+", "", expression)
        number = re.fullmatch(r"(\d+)'b([01]+)", name)
        if number:
            return [f"1'b{bit}" for bit in number.group(2).zfill(int(number.group(1)))[-int(number.group(1)):]]
        part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def constant(self, net):
        if re.fullmatch(r"\d*'[bh]?[01]|[01]", net):
            return int(net[-1])
        return None


class Signatures:
    """Structural signatures of nets, shared between netlists.

    A net's signature is an integer that stands for the function class,
    output pin and input signatures of its driver, down to register outputs,
    input ports, macro outputs and constants. Two nets with the same
    signature compute the same function of those leaves. Buffers are
    transparent, sizes and Vt flavours of a cell are one class, and inputs
    that a function is symmetric in are sorted, so that repair, Vt swaps and
    pin swaps keep a signature. Held ports read as constants."""

    def __init__(self, library, is_macro, held=None):
        self.library = library
        self.is_macro = is_macro
        self.held = held or {}
        self.table = {}
        self.items = []
        self.representative = {}

    def intern(self, item):
        number = self.table.get(item)
        if number is None:
            number = len(self.items)
            self.table[item] = number
            self.items.append(item)
        return number

    def leaf(self, number):
        item = self.items[number]
        return None if item[0] == "cell" else item

    def of_netlist(self, netlist):
        """Signatures of every net of a netlist, as a dictionary."""
        known = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in known:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in known:
                    stack.pop()
                    continue
                item, pending = self._item(netlist, net, known)
                if pending and net in visiting:
                    item, pending = ("loop", net), []
                if pending:
                    visiting.add(net)
                    stack.extend(pending)
                    continue
                known[net] = item if isinstance(item, int) else self.intern(item)
                stack.pop()
        return known

    def _item(self, netlist, net, known):
        value = netlist.constant(net)
        if value is not None:
            return ("const", value), []
        driver = netlist.driver.get(net)
        if driver is None:
            return ("open",), []
        cell, pin = driver
        if cell == "port":
            if pin in self.held:
                return ("const", self.held[pin]), []
            return ("port", pin), []
        master, connections = netlist.cells[cell]
        if self.is_macro(master):
            return ("macro", cell, pin), []
        kind = self.library.kind(master) or "logic"
        if kind in ("tie0", "tie1"):
            return ("const", int(kind[-1])), []
        if kind == "flop":
            key = register_key(cell)
            key = self.representative.get(id(netlist), {}).get(key, key)
            return ("reg", key, self.library.flop_polarity(master, pin, self.held_pins(master))), []
        inputs = netlist.inputs.get(cell, [])
        pending = [connections[name] for name in inputs if connections[name] not in known]
        if pending:
            return None, pending
        if kind == "buffer":
            return known[connections[inputs[0]]], []
        values = {name: known[connections[name]] for name in inputs}
        for name in inputs:
            if name in self.held_pins(master):
                values[name] = self.intern(("const", self.held_pins(master)[name]))
        tables, groups = self.library.function_class(master)
        ordered = tuple(tuple(sorted(values.get(name, -1) for name in group)) for group in groups)
        return ("cell", tables, pin, ordered), []

    def held_pins(self, master):
        """Scan enables of flops and clock gates, held in capture."""
        if self.library.kind(master) in ("flop", "gate") and "SE" in self.library.inputs(master):
            return {"SE": 0}
        return {}

    def registers(self, netlist, known):
        """Each flop's key with its cell name, next state and clock signatures."""
        found = {}
        for name, (master, connections) in netlist.cells.items():
            if self.library.kind(master) != "flop":
                continue
            key = register_key(name)
            if key in found:
                raise ValueError(f"two flops share the name {key}")
            found[key] = (name, known.get(connections.get("D"), self.intern(("open",))),
                          known.get(connections.get("CLK"), self.intern(("open",))))
        return found

    def merge_registers(self, netlist):
        """Signatures with equal registers taken as one.

        Registers whose next state and clock have equal signatures are
        merged, round by round, and each group is read as its first name."""
        representative = self.representative.setdefault(id(netlist), {})
        while True:
            known = self.of_netlist(netlist)
            groups = {}
            for key, (_, state, clock) in self.registers(netlist, known).items():
                groups.setdefault((state, clock), set()).add(representative.get(key, key))
            merged = 0
            for members in groups.values():
                members = sorted(members)
                for member in members[1:]:
                    for key, value in list(representative.items()):
                        if value == member:
                            representative[key] = members[0]
                    representative[member] = members[0]
                    merged += 1
            if not merged:
                return known


# ============================================================================
# Functional comparison
# ============================================================================

class Cones:
    """Fan-in cones of named points of two netlists, as two Verilog modules
    with the same ports, for a proof in Yosys."""

    def __init__(self, signatures):
        self.signatures = signatures
        self.leaves = {}
        self.points = []
        self.modules = {}

    def add(self, name, module, netlist, known, net):
        self.modules.setdefault(module, (netlist, known, {}))[2][name] = net
        if name not in self.points:
            self.points.append(name)

    def _leaf_name(self, item):
        if item not in self.leaves:
            self.leaves[item] = f"leaf{len(self.leaves)}"
        return self.leaves[item]

    def _module(self, module, netlist, known, targets):
        wires = {}
        lines = []
        emitted = set()

        def wire(net):
            if net not in wires:
                wires[net] = f"{module}_w{len(wires)}"
                stack.append(net)
            return wires[net]

        stack = []
        outputs = []
        for number, name in enumerate(self.points):
            if name in targets:
                outputs.append(f"  assign point{number} = {wire(targets[name])};")
            else:
                outputs.append(f"  assign point{number} = 1'b0;")
        while stack:
            net = stack.pop()
            item = self.signatures.items[known[net]]
            if item[0] != "cell":
                if item[0] == "const":
                    source = f"1'b{item[1]}"
                elif item[0] == "open":
                    source = "1'b0"
                elif item[0] == "reg":
                    source = ("~" if item[2] else "") + self._leaf_name(("reg", item[1]))
                else:
                    source = self._leaf_name(item)
                lines.append(f"  assign {wires[net]} = {source};")
                continue
            cell, _ = netlist.driver[net]
            if cell in emitted:
                continue
            emitted.add(cell)
            master, connections = netlist.cells[cell]
            held = self.signatures.held_pins(master)
            pins = []
            for pin, other in sorted(connections.items()):
                if pin in held:
                    pins.append(f".{pin}(1'b{held[pin]})")
                elif pin in netlist.inputs.get(cell, []) or netlist.driver.get(other) == (cell, pin):
                    pins.append(f".{pin}({wire(other)})")
            lines.append(f"  {master} c{len(emitted)} ({', '.join(pins)});")
        return wires, lines, outputs

    def write(self, path):
        bodies = {}
        for module, (netlist, known, targets) in self.modules.items():
            bodies[module] = self._module(module, netlist, known, targets)
        inputs = sorted(self.leaves.values(), key=lambda name: int(name[4:]))
        with open(path, "w") as handle:
            for module, (wires, lines, outputs) in bodies.items():
                ports = inputs + [f"point{number}" for number in range(len(self.points))]
                handle.write(f"module {module} ({', '.join(ports)});\n")
                for name in inputs:
                    handle.write(f"  input {name};\n")
                for number in range(len(self.points)):
                    handle.write(f"  output point{number};\n")
                for name in wires.values():
                    handle.write(f"  wire {name};\n")
                handle.write("\n".join(lines + outputs) + "\nendmodule\n\n")

    def simulate(self, module, width=1024, seed=1):
        """Bit-parallel values of the module's points under random leaves."""
        netlist, known, targets = self.modules[module]
        library = self.signatures.library
        mask = (1 << width) - 1
        values = {}

        def leaf_value(item):
            if item[0] == "const":
                return mask if item[1] else 0
            if item[0] == "open":
                return 0
            if item[0] == "reg":
                base = random.Random(zlib.crc32(repr(("reg", item[1])).encode()) + seed).getrandbits(width)
                return base ^ mask if item[2] else base
            return random.Random(zlib.crc32(repr(item).encode()) + seed).getrandbits(width)

        def walk(tree, pins):
            kind = tree[0]
            if kind == "pin":
                return pins[tree[1]]
            if kind == "const":
                return mask if tree[1] else 0
            if kind == "not":
                return walk(tree[1], pins) ^ mask
            if kind == "and":
                return walk(tree[1], pins) & walk(tree[2], pins)
            if kind == "or":
                return walk(tree[1], pins) | walk(tree[2], pins)
            return walk(tree[1], pins) ^ walk(tree[2], pins)

        for target in targets.values():
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                item = self.signatures.items[known[net]]
                if item[0] != "cell":
                    values[net] = leaf_value(item)
                    stack.pop()
                    continue
                cell, pin = netlist.driver[net]
                master, connections = netlist.cells[cell]
                held = self.signatures.held_pins(master)
                inputs = [name for name in netlist.inputs.get(cell, []) if name not in held]
                pending = [connections[name] for name in inputs if connections[name] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {name: values[connections[name]] for name in inputs}
                pins.update({name: mask if value else 0 for name, value in held.items()})
                function = library.cells[master]["pins"][pin]["function"]
                values[net] = walk(parse_function(function), pins)
                stack.pop()
        return {name: values[net] for name, net in targets.items()}

    def check(self, folder, libraries, yosys="yosys", abc="yosys-abc"):
        """Each point as equal, differs or undecided.

        Random simulation finds most differences. Yosys maps the remaining
        cones to logic and ABC's cec proves them, dropping each output that
        it shows to differ and trying again."""
        if not self.points:
            return {}
        if len(self.modules) != 2:
            raise ValueError("a check needs the cones of two netlists")
        gold, gate = list(self.modules)
        first, second = self.simulate(gold), self.simulate(gate)
        result = {name: "differs" for name in self.points
                  if name not in first or name not in second or first[name] != second[name]}
        remaining = [name for name in self.points if name not in result]
        open(os.path.join(folder, "cec.log"), "w").close()
        rounds = 0
        while remaining:
            rounds += 1
            points, self.points = self.points, remaining
            cones = os.path.join(folder, "cones.v")
            self.write(cones)
            self.points = points
            script = os.path.join(folder, "cones.ys")
            with open(script, "w") as handle:
                for library in libraries:
                    handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
                handle.write(f"read_verilog {cones}\nhierarchy -check\ndesign -save cones\n")
                for module in (gold, gate):
                    handle.write(f"design -load cones\nhierarchy -top {module}\nflatten\ntechmap\nopt_clean\n")
                    handle.write(f"write_blif {os.path.join(folder, module)}.blif\n")
            log = os.path.join(folder, "cones.log")
            with open(log, "w") as handle:
                status = subprocess.run([yosys, "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
            if status.returncode != 0:
                raise RuntimeError(f"Yosys failed on the cones, see {log}")
            command = f"cec -T 600 {os.path.join(folder, gold)}.blif {os.path.join(folder, gate)}.blif"
            run = subprocess.run([abc, "-c", command], capture_output=True, text=True)
            with open(os.path.join(folder, "cec.log"), "a") as handle:
                handle.write(run.stdout + run.stderr)
            text = run.stdout
            if "Networks are equivalent" in text:
                for name in remaining:
                    result[name] = "equal"
                break
            failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
            numbers = [int(word[5:]) for word in failed.group(1).split() if word.startswith("point")] if failed else []
            if not numbers or rounds >= 20:
                for name in remaining:
                    result[name] = "undecided"
                break
            for number in numbers:
                result[remaining[number]] = "differs"
            remaining = [name for name in remaining if name not in result]
        return result


# ============================================================================
# Comparison of two netlists
# ============================================================================

def clock_chain(netlist, library, net):
    """The clock port of a clock pin and the enable nets of the gates on the way."""
    enables = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, enables
        cell, pin = driver
        if cell == "port":
            return pin, enables
        master, connections = netlist.cells[cell]
        kind = library.kind(master)
        if kind == "buffer":
            net = connections[netlist.inputs[cell][0]]
        elif kind == "gate" and "ENA" in connections:
            enables.append(connections["ENA"])
            net = connections["CLK"]
        else:
            return None, enables
    return None, enables


def endpoints(netlist, is_macro, leave_out=()):
    """Output ports and macro inputs, each with its net."""
    found = {name: netlist.canonical[name] for name, kind in netlist.ports.items()
             if kind == "output" and not name.startswith(tuple(leave_out))}
    for name, (master, connections) in netlist.cells.items():
        if is_macro(master):
            for pin in netlist.inputs.get(name, []):
                found[f"{name}/{pin}"] = connections[pin]
    return found


class Comparison:
    """Registers, clock enables, outputs and macro inputs of two netlists.

    Points that differ in structure are compared by function. Registers are
    matched by name, ports and macro pins by theirs."""

    def __init__(self, signatures, first, second, folder, libraries, is_macro, leave_out=(), yosys="yosys"):
        library = signatures.library
        self.first_known = signatures.merge_registers(first)
        self.second_known = signatures.merge_registers(second)
        self.first_registers = signatures.registers(first, self.first_known)
        self.second_registers = signatures.registers(second, self.second_known)
        self.added = sorted(set(self.second_registers) - set(self.first_registers))
        self.removed = sorted(set(self.first_registers) - set(self.second_registers))
        self.merged = sum(1 for key, value in signatures.representative[id(second)].items() if key != value)

        cones = Cones(signatures)
        self.same_structure = 0
        self.clock_unmatched = []
        for key in sorted(set(self.first_registers) & set(self.second_registers)):
            first_cell, first_state, first_clock = self.first_registers[key]
            second_cell, second_state, second_clock = self.second_registers[key]
            if first_state == second_state:
                self.same_structure += 1
            else:
                cones.add(("register", key), "gold", first, self.first_known, first.cells[first_cell][1]["D"])
                cones.add(("register", key), "gate", second, self.second_known, second.cells[second_cell][1]["D"])
            if first_clock == second_clock:
                continue
            first_port, first_enables = clock_chain(first, library, first.cells[first_cell][1]["CLK"])
            second_port, second_enables = clock_chain(second, library, second.cells[second_cell][1]["CLK"])
            if first_port is None or first_port != second_port or len(first_enables) != len(second_enables):
                self.clock_unmatched.append(key)
                continue
            for level, (one, other) in enumerate(zip(first_enables, second_enables)):
                cones.add(("enable", key, level), "gold", first, self.first_known, one)
                cones.add(("enable", key, level), "gate", second, self.second_known, other)

        self.first_ends = endpoints(first, is_macro, leave_out)
        self.second_ends = endpoints(second, is_macro, leave_out)
        self.ends_unmatched = sorted(set(self.first_ends) ^ set(self.second_ends))
        for name in sorted(set(self.first_ends) & set(self.second_ends)):
            if self.first_known[self.first_ends[name]] != self.second_known[self.second_ends[name]]:
                cones.add(("output", name), "gold", first, self.first_known, self.first_ends[name])
                cones.add(("output", name), "gate", second, self.second_known, self.second_ends[name])

        combinational = [path for path in libraries if "_SEQ_" not in path]
        self.verdicts = cones.check(folder, combinational, yosys=yosys)
        differing = [point for point, verdict in self.verdicts.items() if verdict != "equal"]
        self.changed = sorted(point[1] for point in differing if point[0] == "register")
        self.clock_changed = sorted(set(self.clock_unmatched) | {point[1] for point in differing
                                                                 if point[0] == "enable"})
        self.ends_changed = sorted(point[1] for point in differing if point[0] == "output")
        self.undecided = sorted((point for point, verdict in self.verdicts.items() if verdict == "undecided"),
                                key=str)
        self.proved = sum(1 for verdict in self.verdicts.values() if verdict == "equal")


# ============================================================================
# Scan chains of a database
# ============================================================================

def scan_chains(block, count=8):
    """The flop names of each chain, from scan_in[i] through the buffers that
    repair put on shift nets, as scan_restitch.py walks them."""

    def port_source(name):
        net = block.findBTerm(name).getNet()
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                return iterm.getInst().findITerm("Y").getNet()
        return net

    def next_flop(net):
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                found = next_flop(inst.findITerm("Y").getNet())
                if found is not None:
                    return found
        return None

    chains = []
    limit = len(block.getInsts())
    for index in range(count):
        chain = []
        flop = next_flop(port_source(f"scan_in[{index}]"))
        while flop is not None and len(chain) <= limit:
            chain.append(flop.getName())
            flop = next_flop(flop.findITerm("QN").getNet())
        chains.append(chain)
    return chains
