#!/usr/bin/env python3
# Scan paths in the functional mode

import argparse
import bisect
import collections
import os
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"

# Output pins of the ASAP7 cells and of the SRAM models, from their LEF views
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
ASAP7_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO_NAME = re.compile(r"^(fakeram|fakeregfile)_")

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.connections = []
        self.pins = {}


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.items.append((kind, match.group(), match.start()))
        self.breaks = [match.start() for match in re.finditer("\n", text)]
        if position != len(text):
            raise CheckError("%s:%d: cannot read %r" % (path, self.line_of(position), text[position:position + 40]))
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_left(self.breaks, position) + 1

    def where(self):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return "%s:%d" % (self.path, self.line_of(position))

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError("%s: unexpected end of file" % self.path)
        kind, text, _ = self.items[self.index]
        if expected is not None and text != expected:
            raise CheckError("%s: expected %r, found %r" % (self.where(), expected, text))
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            name = text[1:]
            return name if SIMPLE_NAME.match(name) else "\\" + name
        self.index -= 1
        raise CheckError("%s: expected a name, found %r" % (self.where(), text))

    def integer(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            self.index -= 1
            raise CheckError("%s: expected an integer, found %r" % (self.where(), text))
        return int(text)


def constant_bits(tokens, text):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        raise CheckError("%s: unsupported constant %r" % (tokens.where(), text))
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = match.group(2).lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            value += digit * step if digit in "xz?" else format(int(digit, 16), "0%db" % step)
    value = value.rjust(width, "0")[-width:]
    return [("$const", bit) for bit in value]


def vector_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def read_expression(tokens, module):
    # Return the bits of a connection, most significant first
    if tokens.peek() == "{":
        tokens.take("{")
        kind, text = tokens.items[tokens.index][0], tokens.peek()
        following = tokens.items[tokens.index + 1][1] if tokens.index + 1 < len(tokens.items) else None
        if kind == "number" and text.isdigit() and following == "{":
            count = tokens.integer()
            inner = read_expression(tokens, module)
            tokens.take("}")
            return inner * count
        bits = read_expression(tokens, module)
        while tokens.peek() == ",":
            tokens.take(",")
            bits += read_expression(tokens, module)
        tokens.take("}")
        return bits
    if tokens.items[tokens.index][0] == "number":
        _, text = tokens.take()
        return constant_bits(tokens, text)
    name = tokens.identifier()
    if tokens.peek() == "[":
        tokens.take("[")
        msb = tokens.integer()
        lsb = msb
        if tokens.peek() == ":":
            tokens.take(":")
            lsb = tokens.integer()
        tokens.take("]")
        return vector_bits(name, msb, lsb)
    if name in module.ranges:
        return vector_bits(name, *module.ranges[name])
    return [(name, None)]


def read_names(tokens):
    names = [tokens.identifier()]
    while tokens.peek() == ",":
        tokens.take(",")
        names.append(tokens.identifier())
    tokens.take(";")
    return names


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    msb = tokens.integer()
    tokens.take(":")
    lsb = tokens.integer()
    tokens.take("]")
    return msb, lsb


def read_instance(tokens, module, master):
    instance = Instance(master, None, tokens.where())
    if tokens.peek() == "#":
        raise CheckError("%s: parameters on instance of %s" % (tokens.where(), master))
    instance.name = tokens.identifier()
    tokens.take("(")
    while tokens.peek() != ")":
        if tokens.peek() != ".":
            raise CheckError("%s: connection by position on %s" % (tokens.where(), instance.name))
        tokens.take(".")
        pin = tokens.identifier()
        tokens.take("(")
        bits = [] if tokens.peek() == ")" else read_expression(tokens, module)
        tokens.take(")")
        if bits:
            instance.connections.append((pin, bits))
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append(instance)


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    with open(path) as netlist:
        tokens = Tokens(path, netlist.read())
    count = 0
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(tokens.identifier())
        if module.name in modules:
            raise CheckError("%s: module %s is defined twice" % (tokens.where(), module.name))
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                module.ports.append(tokens.identifier())
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
        tokens.take(";")
        while True:
            word = tokens.peek()
            if word is None:
                raise CheckError("%s: module %s has no endmodule" % (path, module.name))
            if word == "endmodule":
                tokens.take()
                break
            if word in ("input", "output", "inout"):
                tokens.take()
                if tokens.peek() == "wire":
                    tokens.take()
                span = read_range(tokens)
                for name in read_names(tokens):
                    if name not in module.ports:
                        raise CheckError("%s: %s is not in the port list" % (tokens.where(), name))
                    module.directions[name] = word
                    if span:
                        module.ranges[name] = span
            elif word == "wire":
                tokens.take()
                span = read_range(tokens)
                for name in read_names(tokens):
                    if span:
                        module.ranges[name] = span
            elif word == "assign":
                tokens.take()
                target = read_expression(tokens, module)
                tokens.take("=")
                source = read_expression(tokens, module)
                tokens.take(";")
                if len(target) != len(source):
                    raise CheckError("%s: assign of %d bits from %d" % (tokens.where(), len(target), len(source)))
                module.assigns.append((target, source))
            elif tokens.items[tokens.index][0] in ("name", "escaped"):
                read_instance(tokens, module, tokens.identifier())
            else:
                raise CheckError("%s: cannot read statement at %r" % (tokens.where(), word))
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise CheckError("%s: ports without direction in %s: %s" % (path, module.name, " ".join(missing)))
        modules[module.name] = module
        count += 1
    if not count:
        raise CheckError("%s: no module" % path)


# Connectivity of one module

class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.parent = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def find(self, module, net):
        parent = self.parent[module.name]
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    def pin_bits(self, module, instance, pin, bits):
        # Name each bit of a pin as the master declares it
        child = self.modules.get(instance.master)
        if child is None:
            if len(bits) == 1:
                return [(pin, None)]
            return [(pin, len(bits) - 1 - position) for position in range(len(bits))]
        if pin not in child.directions:
            match = re.match(r"^\\?(.+)\[(\d+)\]$", pin)
            if match and match.group(1) in child.ranges and len(bits) == 1:
                return [(match.group(1), int(match.group(2)))]
            raise CheckError("%s: %s has no port %s" % (instance.line, child.name, pin))
        if pin in child.ranges:
            names = vector_bits(pin, *child.ranges[pin])
        else:
            names = [(pin, None)]
        if len(names) != len(bits):
            raise CheckError("%s: %s.%s has %d bits, connected to %d" % (instance.line, instance.name, pin, len(names), len(bits)))
        return names

    def index(self, module):
        self.parent[module.name] = {}
        parent = self.parent[module.name]
        for target, source in module.assigns:
            for left, right in zip(target, source):
                left_root = self.find(module, left)
                right_root = self.find(module, right)
                if left_root != right_root:
                    parent[left_root] = right_root
        connections = collections.defaultdict(list)
        for port in module.ports:
            bits = vector_bits(port, *module.ranges[port]) if port in module.ranges else [(port, None)]
            for bit in bits:
                connections[self.find(module, bit)].append(("port", bit))
        for number, instance in enumerate(module.instances):
            for pin, bits in instance.connections:
                for name, bit in zip(self.pin_bits(module, instance, pin, bits), bits):
                    if name in instance.pins:
                        raise CheckError("%s: pin %s of %s is connected twice" % (instance.line, name[0], instance.name))
                    root = self.find(module, bit)
                    instance.pins[name] = root
                    connections[root].append(("pin", number, name))
        for root in list(connections):
            if root[0] == "$const":
                connections[root].append(("const", root[1]))
        self.connections[module.name] = connections

    def kind(self, master):
        if master in self.modules:
            return "module"
        if MACRO_NAME.match(master):
            return "macro"
        match = ASAP7_NAME.match(master)
        if not match:
            return "unknown"
        base = match.group(1)
        if base.startswith("BUF") or base.startswith("HB"):
            return "buffer"
        if base.startswith("INV"):
            return "inverter"
        if base.startswith("SDF"):
            return "scanflop"
        if base.startswith("ICG"):
            return "clockgate"
        return "cell"

    def is_driver(self, module, connection):
        if connection[0] == "const":
            return True
        if connection[0] == "port":
            return module.directions[connection[1][0]] != "output"
        instance = module.instances[connection[1]]
        pin = connection[2][0]
        kind = self.kind(instance.master)
        if kind == "module":
            return self.modules[instance.master].directions[pin] != "input"
        if kind == "macro":
            return pin in MACRO_OUTPUTS
        return pin in CELL_OUTPUTS


def bit_name(bit):
    name, index = bit
    return name if index is None else "%s[%d]" % (name, index)


def describe(module, connection):
    if connection[0] == "const":
        return "constant %s" % connection[1]
    if connection[0] == "port":
        return "port %s" % bit_name(connection[1])
    instance = module.instances[connection[1]]
    return "%s (%s) pin %s" % (instance.name, instance.master, bit_name(connection[2]))


# Forward walk from a scan input

class ForwardWalk:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def run(self, module, start, arrival):
        # Return the SI pins reached, the buffers passed and the faults found
        key = (module.name, start, arrival)
        if key in self.memo:
            return self.memo[key]
        sinks = 0
        buffers = 0
        faults = []
        pending = [(start, arrival)]
        visited = set()
        connections = self.netlist.connections[module.name]
        while pending:
            net, source = pending.pop()
            if net in visited:
                faults.append("loop through net %s of %s" % (bit_name(net), module.name))
                continue
            visited.add(net)
            for connection in connections[net]:
                if connection == source:
                    continue
                if connection[0] != "pin":
                    faults.append("reaches %s of %s" % (describe(module, connection), module.name))
                    continue
                instance = module.instances[connection[1]]
                pin = connection[2]
                kind = self.netlist.kind(instance.master)
                if kind in ("buffer", "inverter") and pin == ("A", None):
                    output = instance.pins.get(("Y", None))
                    buffers += 1
                    if output is not None:
                        pending.append((output, ("pin", connection[1], ("Y", None))))
                elif kind == "scanflop" and pin == ("SI", None):
                    sinks += 1
                elif kind == "module" and pin[0] == SCAN_IN:
                    child = self.netlist.modules[instance.master]
                    inner = self.run(child, self.netlist.find(child, pin), ("port", pin))
                    sinks += inner[0]
                    buffers += inner[1]
                    faults += ["%s/%s" % (instance.name, fault) for fault in inner[2]]
                else:
                    faults.append("reaches %s" % describe(module, connection))
        result = (sinks, buffers, faults)
        self.memo[key] = result
        return result


# Backward walk to a driver

class BackwardWalk:
    def __init__(self, netlist, crossing):
        self.netlist = netlist
        self.crossing = crossing
        self.memo = {}

    def run(self, module, start):
        # Return ("port", bit, inversions), ("flop", name, inversions) or ("fault", text)
        key = (module.name, start)
        if key in self.memo:
            return self.memo[key]
        inversions = 0
        net = start
        visited = set()
        connections = self.netlist.connections[module.name]
        while True:
            if net in visited:
                result = ("fault", "loop through net %s of %s" % (bit_name(net), module.name))
                break
            visited.add(net)
            drivers = [connection for connection in connections[net] if self.netlist.is_driver(module, connection)]
            if len(drivers) != 1:
                found = ", ".join(describe(module, driver) for driver in drivers) or "nothing"
                result = ("fault", "net %s of %s is driven by %s" % (bit_name(net), module.name, found))
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = ("port", driver[1], inversions)
                break
            if driver[0] == "const":
                result = ("fault", "net %s of %s is tied to %s" % (bit_name(net), module.name, driver[1]))
                break
            instance = module.instances[driver[1]]
            pin = driver[2]
            kind = self.netlist.kind(instance.master)
            if kind in ("buffer", "inverter") and pin == ("Y", None):
                if kind == "inverter":
                    inversions += 1
                net = instance.pins.get(("A", None))
                if net is None:
                    result = ("fault", "%s (%s) has no input" % (instance.name, instance.master))
                    break
                continue
            if kind == "scanflop" and pin[0] in ("Q", "QN"):
                result = ("flop", "%s.%s" % (instance.name, pin[0]), inversions)
                break
            if kind == "module" and pin[0] in self.crossing:
                child = self.netlist.modules[instance.master]
                inner = self.run(child, self.netlist.find(child, pin))
                if inner[0] == "fault":
                    result = ("fault", "%s/%s" % (instance.name, inner[1]))
                elif inner[0] == "flop":
                    result = ("flop", "%s/%s" % (instance.name, inner[1]), inversions + inner[2])
                else:
                    result = ("fault", "%s/port %s reaches input port %s" % (instance.name, bit_name(pin), bit_name(inner[1])))
                break
            result = ("fault", "driven by %s" % describe(module, driver))
            break
        self.memo[key] = result
        return result


# Scan flop function from the Liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("%s: no such file" % path)
        with open(path) as liberty:
            text = re.sub(r"/\*.*?\*/", " ", liberty.read(), flags=re.S)
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                if stack[-1][0] == "cell":
                    cell = {"pins": {}, "ff": [], "path": path}
                    cells.setdefault(stack[-1][1], []).append(cell)
                elif stack[-1][0] == "ff" and len(stack) >= 2 and stack[-2][0] == "cell":
                    cell["ff"].append({"variables": [name.strip() for name in stack[-1][1].split(",")]})
            elif match.group(3):
                if not stack:
                    raise CheckError("%s: unbalanced braces" % path)
                stack.pop()
            elif len(stack) >= 2 and stack[-2][0] == "cell":
                group, argument = stack[-1]
                value = match.group(5).strip().strip('"')
                if group == "pin" and match.group(4) in ("direction", "function"):
                    cell["pins"].setdefault(argument, {})[match.group(4)] = value
                elif group == "ff" and match.group(4) in ("next_state", "clocked_on"):
                    cell["ff"][-1][match.group(4)] = value
        if stack:
            raise CheckError("%s: unbalanced braces" % path)
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError("unbalanced parenthesis in %r" % expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError("unknown term %r in %r" % (token, expression))
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if peek() is not None:
        raise CheckError("cannot read %r" % expression)
    return value


def check_scan_cell(cells, base):
    # Require next state SE ? SI : D, or its complement when the state is stored inverted
    found = [(name, cell) for name, entries in cells.items() for cell in entries
             if ASAP7_NAME.match(name) and ASAP7_NAME.match(name).group(1) == base]
    if not found:
        raise CheckError("no Liberty cell for %s" % base)
    polarities = set()
    for name, cell in found:
        for pin in ("CLK", "D", "SE", "SI"):
            if cell["pins"].get(pin, {}).get("direction") != "input":
                raise CheckError("%s: %s has no input pin %s" % (cell["path"], name, pin))
        if len(cell["ff"]) != 1 or "next_state" not in cell["ff"][0]:
            raise CheckError("%s: %s has no single ff group with next_state" % (cell["path"], name))
        function = cell["ff"][0]["next_state"]
        table = []
        for code in range(8):
            values = {"D": bool(code & 1), "SE": bool(code & 2), "SI": bool(code & 4)}
            mux = values["SI"] if values["SE"] else values["D"]
            table.append(evaluate(function, values) == mux)
        if all(table):
            polarities.add("SE ? SI : D")
        elif not any(table):
            polarities.add("!(SE ? SI : D)")
        else:
            raise CheckError("%s: next_state of %s is %r, not a mux of SI and D on SE" % (cell["path"], name, function))
    return function, sorted(polarities), len(found)


# Checks

def instances_of(netlist, module, kinds):
    return [instance for instance in module.instances if netlist.kind(instance.master) in kinds]


def port_bits(module, name):
    if name not in module.directions:
        raise CheckError("%s has no port %s" % (module.name, name))
    if name in module.ranges:
        return vector_bits(name, *module.ranges[name])
    return [(name, None)]


def count_instances(netlist, module):
    # Count each module's instances below the top, the top included
    counts = collections.Counter({module.name: 1})
    for instance in module.instances:
        if instance.master in netlist.modules:
            for name, number in count_instances(netlist, netlist.modules[instance.master]).items():
                counts[name] += number
    return counts


def check_scan_inputs(netlist, top, report):
    walk = ForwardWalk(netlist)
    ports = port_bits(top, SCAN_IN)
    total_sinks = 0
    total_buffers = 0
    faults = []
    for bit in ports:
        sinks, buffers, found = walk.run(top, netlist.find(top, bit), ("port", bit))
        total_sinks += sinks
        total_buffers += buffers
        faults += ["%s: %s" % (bit_name(bit), fault) for fault in found]
        if not sinks:
            faults.append("%s: reaches no SI pin" % bit_name(bit))
    report("item 1: %d %s ports reach %d SI pins through %d buffers and inverters, %d faults"
           % (len(ports), SCAN_IN, total_sinks, total_buffers, len(faults)), faults)
    return not faults


def check_scan_enables(netlist, top, report, test_mode_gates=()):
    walk = BackwardWalk(netlist, ())
    counts = count_instances(netlist, top)
    faults = []
    pins = collections.Counter()
    found_gates = set()

    def resolve(path, bit, inversions, enable):
        # Follow a port of a partition up to the top and return the total inversions
        if not path:
            if bit != enable:
                return None, "reaches port %s" % bit_name(bit)
            return inversions, None
        parent, instance = path[-1]
        if bit != enable:
            return None, "%s/port %s is not %s" % (instance.name, bit_name(bit), enable[0])
        net = instance.pins.get(bit)
        if net is None:
            return None, "%s/port %s is unconnected" % (instance.name, bit_name(bit))
        outer = walk.run(parent, net)
        if outer[0] != "port":
            return None, outer[1]
        return resolve(path[:-1], outer[1], inversions + outer[2], enable)

    def visit(path, module):
        prefix = "".join("%s/" % instance.name for _, instance in path)
        for instance in instances_of(netlist, module, ("scanflop", "clockgate")):
            kind = "SDF" if netlist.kind(instance.master) == "scanflop" else "ICG"
            pins[kind] += 1
            net = instance.pins.get(("SE", None))
            if net is None:
                faults.append("%s%s (%s) has no SE connection" % (prefix, instance.name, instance.master))
                continue
            # A gate named as a test-mode gate must follow test_mode instead
            name = prefix + instance.name
            enable = (SCAN_ENABLE, None)
            if kind == "ICG" and name in test_mode_gates:
                enable = (TEST_MODE, None)
                found_gates.add(name)
            result = walk.run(module, net)
            if result[0] != "port":
                faults.append("%s.SE: %s" % (name, result[1]))
                continue
            inversions, fault = resolve(path, result[1], result[2], enable)
            if fault:
                faults.append("%s.SE: %s" % (name, fault))
            elif inversions % 2:
                faults.append("%s.SE: %d inversions from %s" % (name, inversions, enable[0]))
        for instance in module.instances:
            if instance.master in netlist.modules:
                visit(path + [(module, instance)], netlist.modules[instance.master])

    visit([], top)
    for name in sorted(set(test_mode_gates) - found_gates):
        faults.append("%s: no such clock gate, so it cannot follow %s" % (name, TEST_MODE))
    report("item 2: %d SE pins (%d SDF, %d ICG) in %d module instances follow %s, %d of them %s, %d faults"
           % (pins["SDF"] + pins["ICG"], pins["SDF"], pins["ICG"], sum(counts.values()), SCAN_ENABLE,
              len(found_gates), TEST_MODE, len(faults)), faults)
    return not faults and pins["SDF"] > 0


def check_scan_outputs(netlist, top, report):
    walk = BackwardWalk(netlist, (SCAN_OUT,))
    ports = port_bits(top, SCAN_OUT)
    faults = []
    for bit in ports:
        result = walk.run(top, netlist.find(top, bit))
        if result[0] == "port":
            faults.append("%s: driven from input port %s" % (bit_name(bit), bit_name(result[1])))
        elif result[0] == "fault":
            faults.append("%s: %s" % (bit_name(bit), result[1]))
    report("item 3: %d %s ports driven by the last flop of a chain, %d faults"
           % (len(ports), SCAN_OUT, len(faults)), faults)
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan ports carry no functional path with scan_en at 0")
    parser.add_argument("--top-netlist")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="sequential cell Liberty, repeat for each threshold voltage")
    parser.add_argument("--top-module", default="ulc_top")
    parser.add_argument("--port-module", default="ulc_port")
    parser.add_argument("--max-lines", type=int, default=20, help="faults listed per item")
    parser.add_argument("--test-mode-gate", action="append", default=[],
                        help="clock gate, by its full instance name, whose SE must follow test_mode")
    arguments = parser.parse_args()

    def report(line, faults):
        print(line, flush=True)
        for fault in faults[:arguments.max_lines]:
            print("  FAIL %s" % fault)
        if len(faults) > arguments.max_lines:
            print("  ... %d more" % (len(faults) - arguments.max_lines))

    try:
        # Read the netlists
        modules = {}
        read_netlist(arguments.port_netlist, modules)
        print("read %s: %s" % (arguments.port_netlist, " ".join(sorted(modules))), flush=True)
        if arguments.port_module not in modules:
            raise CheckError("%s does not define %s" % (arguments.port_netlist, arguments.port_module))
        top_name = arguments.port_module
        if arguments.top_netlist:
            before = set(modules)
            read_netlist(arguments.top_netlist, modules)
            print("read %s: %s" % (arguments.top_netlist, " ".join(sorted(set(modules) - before))), flush=True)
            top_name = arguments.top_module
        if top_name not in modules:
            raise CheckError("no module %s" % top_name)
        netlist = Netlist(modules)
        top = modules[top_name]
        counts = count_instances(netlist, top)
        print("top %s with %s" % (top_name, ", ".join("%d %s" % (counts[name], name) for name in sorted(counts) if name != top_name) or "no partitions"), flush=True)

        # Reject masters that are neither cells, macros nor modules
        unknown = sorted({instance.master for name in counts for instance in modules[name].instances
                          if netlist.kind(instance.master) == "unknown"})
        if unknown:
            raise CheckError("unknown masters: %s" % " ".join(unknown))

        # Check the scan flop function
        cells = read_liberty(arguments.liberty)
        used = sorted({ASAP7_NAME.match(instance.master).group(1) for name in counts for instance in modules[name].instances
                       if netlist.kind(instance.master) == "scanflop"})
        if not used:
            raise CheckError("no scan flops in the netlists")
        for base in used:
            function, polarities, variants = check_scan_cell(cells, base)
            print("liberty: %s next state %s is %s (%d Liberty cells)" % (base, function, " and ".join(polarities), variants), flush=True)
        known = {}
        for entry, group in cells.items():
            match = ASAP7_NAME.match(entry)
            if match:
                known.setdefault(match.group(1), group[0]["pins"])
        for name in counts:
            for instance in instances_of(netlist, modules[name], ("scanflop",)):
                base = ASAP7_NAME.match(instance.master).group(1)
                extra = [pin for pin, _ in instance.pins if pin not in known[base]]
                if extra:
                    raise CheckError("%s: %s has pins %s that the Liberty does not list" % (instance.line, instance.name, " ".join(extra)))

        passed = check_scan_inputs(netlist, top, report)
        passed = check_scan_enables(netlist, top, report, arguments.test_mode_gate) and passed
        passed = check_scan_outputs(netlist, top, report) and passed
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
