#!/usr/bin/env python3
# Changed cones of a functional ECO

import argparse
import glob
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
FAMILY = re.compile(r"^(.*?)x(p?\d+)(p\d+)?[a-z]*_ASAP7_75t_[A-Z]+$")
THRESHOLD = re.compile(r"_ASAP7_75t_[A-Z]+$")
SCAN_OUTPUTS = re.compile(r"^scan_out\[")
SIMULATION_BITS = 4096
MASK = (1 << SIMULATION_BITS) - 1

# Candidates tried for each new signal, beyond an identical structure
CANDIDATES = 3


class NetlistError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del masters[name]["pins"][pin]
                    pin = None
    return masters


def read_functions(paths):
    # Output functions of the combinational cells, by master without its threshold
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = THRESHOLD.sub("", match.group(1))
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    # Liberty expression to a tree of ("and", a, b), ("or", a, b), ("xor", a, b), ("not", a), pins and 0/1
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError("unbalanced function: " + text)
        elif token in ("0", "1"):
            node = int(token)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise NetlistError("unparsed function: " + text)
    return tree


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    # Synthesis appends the flop's kind ($_DFF_P_, $_DFFE_PP_), which an enable changes
    return name.split("$", 1)[0]


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path, masters, functions):
        self.path = path
        self.masters = masters
        self.functions = functions
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.drivers = {}
        self.loads = {"1'b0": [], "1'b1": []}
        self.link()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise NetlistError("no module in " + path)
        for statement in self.statements(body.group(3)):
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = [part.strip() for part in words[1].split("=", 1)]
                self.aliases[self.bit(left)] = self.bit(right)
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # Split at semicolons, keeping escaped names whole
        statement = []
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[position:end])
                position = end
                continue
            if character == ";":
                text = "".join(statement).strip()
                if text:
                    yield text
                statement = []
            else:
                statement.append(character)
            position += 1
        if "".join(statement).strip():
            raise NetlistError("statement without a semicolon at the end of the module")

    def declare(self, direction, text):
        match = re.match(r"^(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
        for name in [unescape(name.strip()) for name in match.group(4).split(",")]:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, index)] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def bit(text):
        text = text.strip()
        if re.match(r"^\d*'[bB][01]$", text):
            return "1'b" + text[-1]
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError("unparsed statement in %s: %s" % (self.path, statement[:120]))
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in self.masters:
            raise NetlistError("no LEF for %s (%s)" % (master, name))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = self.split_concatenation(expression[1:-1])
                for index, part in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = self.bit(part)
            else:
                pins[pin] = self.bit(expression)
        for pin in pins:
            if pin not in self.masters[master]["pins"]:
                raise NetlistError("%s has no pin %s (%s)" % (master, pin, name))
        self.instances[name] = (master, pins)

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        escaped = False
        for character in text:
            if escaped:
                current += character
                escaped = not character.isspace()
                continue
            if character == "\\":
                escaped = True
                current += character
            elif character == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += character
        parts.append(current.strip())
        return parts

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def link(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name, None)
        for name, (master, pins) in self.instances.items():
            directions = self.masters[master]["pins"]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if directions[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise NetlistError("%s has two drivers in %s" % (net, self.path))
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if self.kind(name) == "logic":
                function_key = THRESHOLD.sub("", master)
                for pin, direction in directions.items():
                    if direction == "OUTPUT" and pin not in self.functions.get(function_key, {}):
                        raise NetlistError("no function for %s/%s" % (master, pin))

    def kind(self, name):
        master = self.instances[name][0]
        if self.masters[master]["class"].startswith("BLOCK"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def inputs(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master]["pins"]
        return sorted((pin, net) for pin, net in pins.items() if directions[pin] != "OUTPUT")

    def function(self, name, pin):
        return self.functions[THRESHOLD.sub("", self.instances[name][0])][pin]

    def leaf(self, net):
        # The key of a net that starts a cone, or None for a gate's output
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net not in self.drivers:
            return ("constant", 0)
        kind, name, pin = self.drivers[net]
        if kind == "port":
            return ("port", name)
        cell_kind = self.kind(name)
        if cell_kind == "register":
            return ("register", base_name(name), pin)
        if cell_kind == "macro":
            return ("macro", name, pin)
        return None

    def order(self, starts, known=()):
        # Nets of the cones behind the given nets, inputs before outputs,
        # without those already known
        done = set()
        result = []
        for start in starts:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done or net in known:
                    continue
                if expanded or self.leaf(net) is not None:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                name = self.drivers[net][1]
                for _, input_net in self.inputs(name):
                    if input_net not in done and input_net not in known:
                        stack.append((input_net, False))
        return result


def evaluate(tree, values, mask):
    if isinstance(tree, str):
        return values[tree]
    if isinstance(tree, int):
        return mask if tree else 0
    if tree[0] == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


def simulate(netlist):
    # Random words at every cone start, the same for both netlists by key
    values = {}
    for net in netlist.order(list(netlist.drivers) + list(netlist.loads)):
        key = netlist.leaf(net)
        if key is not None:
            if key[0] == "constant":
                values[net] = MASK if key[1] else 0
            else:
                seed = hashlib.sha256(repr(key).encode()).digest()
                words = hashlib.shake_256(seed).digest(SIMULATION_BITS // 8)
                values[net] = int.from_bytes(words, "little")
            continue
        _, name, pin = netlist.drivers[net]
        inputs = {input_pin: values[input_net] for input_pin, input_net in netlist.inputs(name)}
        values[net] = evaluate(netlist.function(name, pin), inputs, MASK)
    return values


class Structure:
    # Nets share a number where their cones have the same structure of cell
    # functions down to registers, ports, macros and constants; buffers pass
    # their input's number on

    def __init__(self):
        self.keys = {}

    def of_netlist(self, netlist):
        numbers = {}
        for net in netlist.order(list(netlist.drivers) + list(netlist.loads)):
            key = netlist.leaf(net)
            if key is None:
                _, name, pin = netlist.drivers[net]
                master = netlist.instances[name][0]
                inputs = netlist.inputs(name)
                if BUFFER.match(master) and len(inputs) == 1:
                    numbers[net] = numbers[inputs[0][1]]
                    continue
                key = ("logic", repr(netlist.function(name, pin)), tuple((input_pin, numbers[input_net])
                                                                      for input_pin, input_net in inputs))
            numbers[net] = self.keys.setdefault(key, len(self.keys))
        return numbers


class Graph:
    # And-inverter graph of both netlists, on shared cone starts

    def __init__(self):
        self.inputs = {}
        self.nodes = [None]
        self.table = {}
        self.literals = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(("input", key))
            self.inputs[key] = 2 * (len(self.nodes) - 1)
        return self.inputs[key]

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == (right ^ 1):
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            self.nodes.append(("and", left, right))
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def disjoin(self, left, right):
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjoin(self.conjoin(left, right ^ 1), self.conjoin(left ^ 1, right))

    def build(self, tree, values):
        if isinstance(tree, str):
            return values[tree]
        if isinstance(tree, int):
            return tree
        if tree[0] == "not":
            return self.build(tree[1], values) ^ 1
        left = self.build(tree[1], values)
        right = self.build(tree[2], values)
        return {"and": self.conjoin, "or": self.disjoin, "xor": self.exclusive}[tree[0]](left, right)

    def literal(self, netlist, net):
        cache = self.literals.setdefault(id(netlist), {})
        for current in netlist.order([net], cache):
            if current in cache:
                continue
            key = netlist.leaf(current)
            if key is not None:
                cache[current] = key[1] if key[0] == "constant" else self.input(key)
                continue
            _, name, pin = netlist.drivers[current]
            values = {input_pin: cache[input_net] for input_pin, input_net in netlist.inputs(name)}
            cache[current] = self.build(netlist.function(name, pin), values)
        return cache[net]

    def write(self, path, outputs):
        # Binary AIGER of the cones of the outputs, inputs first
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable == 0 or variable in needed:
                continue
            needed.add(variable)
            if self.nodes[variable][0] == "and":
                stack.extend((self.nodes[variable][1] >> 1, self.nodes[variable][2] >> 1))
        inputs = sorted(variable for variable in needed if self.nodes[variable][0] == "input")
        gates = sorted(variable for variable in needed if self.nodes[variable][0] == "and")
        number = {0: 0}
        for variable in inputs + gates:
            number[variable] = len(number)

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        with open(path, "wb") as out:
            out.write(("aig %d %d 0 %d %d\n" % (len(inputs) + len(gates), len(inputs), len(outputs), len(gates))).encode())
            for literal in outputs:
                out.write(("%d\n" % renumber(literal)).encode())
            for variable in gates:
                left = renumber(self.nodes[variable][2])
                right = renumber(self.nodes[variable][1])
                if left < right:
                    left, right = right, left
                for delta in (2 * number[variable] - left, left - right):
                    while delta >= 0x80:
                        out.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    out.write(bytes([delta]))


def prove(graph, pairs, abc, work):
    # Which pairs of literals are equal: by structure, else by SAT sweeping of their miters
    proven = [False] * len(pairs)
    outputs = []
    indexes = []
    for index, (left, right) in enumerate(pairs):
        miter = graph.exclusive(left, right)
        if miter == 0:
            proven[index] = True
        elif miter != 1:
            outputs.append(miter)
            indexes.append(index)
    if not outputs:
        return proven
    miter_path = os.path.join(work, "miter.aig")
    swept_path = os.path.join(work, "swept.aig")
    graph.write(miter_path, outputs)
    result = subprocess.run([abc, "-c", "&r %s; &fraig; &w %s" % (miter_path, swept_path)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(swept_path):
        raise NetlistError("the SAT sweep failed:\n" + result.stdout[-2000:])
    with open(swept_path, "rb") as swept:
        header = swept.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(outputs):
            raise NetlistError("unexpected output of the SAT sweep: %r" % header)
        for _ in range(int(header[3])):
            swept.readline()
        for index in indexes:
            proven[index] = int(swept.readline()) == 0
    return proven


class Plan:
    def __init__(self, old, new, routed, prefix):
        self.new = new
        self.routed = routed
        self.prefix = prefix
        self.lines = []
        self.cells = {}
        self.nets = {}
        self.counts = {"cell": 0, "net": 0}
        self.reused = set()
        self.added_area = 0.0
        self.new_registers = {}
        self.choices = {}
        self.routed_registers = {base_name(name): name for name in routed.instances if routed.kind(name) == "register"}
        self.old_registers = {base_name(name): name for name in old.instances if old.kind(name) == "register"}
        self.new_register_names = {base_name(name): name for name in new.instances if new.kind(name) == "register"}
        self.ties = {}
        for name, (master, pins) in routed.instances.items():
            for tie, (pin, value) in (("TIEHI", ("H", 1)), ("TIELO", ("L", 0))):
                if family(master) == tie and pin in pins:
                    self.ties.setdefault(value, ("pin", name, pin))

    def routed_reference(self, net):
        # A net of the routed netlist, with its rank: cone starts first, buffer outputs last
        kind, name, pin = self.routed.drivers[net]
        if kind == "port":
            return (0, ("port", name))
        cell_kind = self.routed.kind(name)
        if cell_kind != "logic":
            return (0, ("pin", name, pin))
        return (2 if BUFFER.match(self.routed.instances[name][0]) else 1, ("pin", name, pin))

    def reference(self, net):
        # A reference for a net of the patched netlist, copying its cone where needed
        key = self.new.leaf(net)
        if key is not None and key[0] == "register" and key[1] in self.new_registers:
            return ("pin", self.new_registers[key[1]], key[2])
        if net in self.choices:
            self.reused.add(self.choices[net])
            return self.choices[net]
        if key is not None:
            if key[0] == "port":
                return ("port", key[1])
            if key[0] == "register":
                if key[1] not in self.routed_registers:
                    raise NetlistError("register %s is not in the layout" % key[1])
                return ("pin", self.routed_registers[key[1]], key[2])
            if key[0] == "macro":
                return ("pin", key[1], key[2])
            if key[1] in self.ties:
                return self.ties[key[1]]
            if net in self.nets:
                return ("net", self.nets[net])
            cell = self.add_cell("TIEHIx1_ASAP7_75t_R" if key[1] else "TIELOx1_ASAP7_75t_R")
            self.nets[net] = self.add_net()
            self.lines.append("connect %s %s net %s" % (cell, "H" if key[1] else "L", self.nets[net]))
            return ("net", self.nets[net])
        _, name, pin = self.new.drivers[net]
        master = self.new.instances[name][0]
        if BUFFER.match(master):
            return self.reference(self.new.inputs(name)[0][1])
        if name not in self.cells:
            self.cells[name] = self.add_cell(master)
            for input_pin, input_net in self.new.inputs(name):
                source = self.reference(input_net)
                self.lines.append("connect %s %s %s" % (self.cells[name], input_pin, " ".join(source)))
        if net not in self.nets:
            self.nets[net] = self.add_net()
            self.lines.append("connect %s %s net %s" % (self.cells[name], pin, self.nets[net]))
        return ("net", self.nets[net])

    def add_cell(self, master):
        self.counts["cell"] += 1
        name = "%sg%d" % (self.prefix, self.counts["cell"])
        while name in self.routed.instances:
            name += "_"
        self.lines.append("cell %s %s" % (name, master))
        width, height = self.new.masters[master]["size"]
        self.added_area += width * height
        return name

    def add_net(self):
        self.counts["net"] += 1
        name = "%sn%d" % (self.prefix, self.counts["net"])
        self.lines.append("net %s" % name)
        return name


def clock_source(netlist, net):
    # The port or clock gate behind a clock pin, through buffers
    for _ in range(64):
        kind, name, _ = netlist.drivers.get(net, (None, None, None))
        if kind == "port":
            return "port:" + name
        if kind is None:
            return None
        master = netlist.instances[name][0]
        if master.startswith("ICG"):
            return "gate:" + name
        if not BUFFER.match(master):
            return None
        net = netlist.inputs(name)[0][1]
    return None


def endpoints(netlist):
    # Register and macro inputs by pin, output ports by name, with their nets
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        owner = base_name(name) if kind == "register" else name
        for pin, direction in netlist.masters[master]["pins"].items():
            if direction != "OUTPUT":
                result[(kind, owner, pin)] = netlist.resolve(pins.get(pin, "1'b0"))
    for name, direction in netlist.ports.items():
        if direction == "output" and not SCAN_OUTPUTS.match(name):
            result[("port", name, None)] = netlist.resolve(name)
    return result


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="List the cones that a patched netlist changes, for the routed ECO")
    parser.add_argument("--release", required=True, help="release synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--routed", required=True, help="release routed netlist, written from the start database")
    parser.add_argument("--platform", required=True, help="platform folder, for the cells' LEF and Liberty")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--abc", default="yosys-abc", help="ABC binary for the SAT sweeps")
    parser.add_argument("--out", required=True, help="change list for the layout session")
    parser.add_argument("--report", required=True, help="readable list of the changed endpoints")
    args = parser.parse_args()
    work = tempfile.mkdtemp(prefix="patch_cones_", dir=os.path.dirname(os.path.abspath(args.out)))
    try:
        return compare(args, work)
    finally:
        shutil.rmtree(work)


def compare(args, work):
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    libraries = [path for path in sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
                 if re.search(r"_(AO|OA|SIMPLE|INVBUF)_RVT_SS_nldm_2\d+\.lib", path)]
    try:
        masters = read_lef(lefs)
        functions = read_functions(libraries)
        print("Reading the release netlist %s" % args.release)
        old = Netlist(args.release, masters, functions)
        print("Reading the patched netlist %s" % args.patched)
        new = Netlist(args.patched, masters, functions)
        print("Reading the routed netlist %s" % args.routed)
        routed = Netlist(args.routed, masters, functions)
    except (OSError, NetlistError) as error:
        print("FAIL: %s" % error)
        return 1
    if set(old.ports.items()) != set(new.ports.items()):
        print("FAIL: the patch changes the partition's ports")
        return 1

    # Compare every endpoint by structure, then by simulation
    print("Simulating %d random patterns" % SIMULATION_BITS)
    structure = Structure()
    old_numbers = structure.of_netlist(old)
    new_numbers = structure.of_netlist(new)
    old_values = simulate(old)
    new_values = simulate(new)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    differ = []
    unsure = []
    for key, net in sorted(new_endpoints.items(), key=lambda item: repr(item[0])):
        if key not in old_endpoints:
            differ.append(key)
        elif old_numbers[old_endpoints[key]] == new_numbers[net]:
            continue
        elif old_values[old_endpoints[key]] != new_values[net]:
            differ.append(key)
        else:
            unsure.append(key)
    removed = sorted({owner for kind, owner, _ in old_endpoints if kind == "register"} -
                     {owner for kind, owner, _ in new_endpoints if kind == "register"})
    print("Endpoints: %d patched, %d differ in simulation, %d differ in structure alone; %d registers removed" % (
        len(new_endpoints), len(differ), len(unsure), len(removed)))

    # Prove the endpoints that differ in structure alone
    graph = Graph()
    try:
        pairs = [(graph.literal(old, old_endpoints[key]), graph.literal(new, new_endpoints[key])) for key in unsure]
        proven = prove(graph, pairs, args.abc, work)
    except NetlistError as error:
        print("FAIL: %s" % error)
        return 1
    unproven = [key for key, equal in zip(unsure, proven) if not equal]
    changed = sorted(differ + unproven, key=repr)
    print("Proved %d of them equal; %d endpoints change" % (len(unsure) - len(unproven), len(changed)))
    for kind, owner, pin in changed:
        if kind == "macro" and (kind, owner, pin) not in old_endpoints:
            print("FAIL: macro pin %s/%s is new" % (owner, pin))
            return 1

    plan = Plan(old, new, routed, args.prefix)

    # Signals of the routed netlist equal to those of the new cones: by
    # structure, else by simulation and proof. The routed netlist is taken
    # as it stands, because repair may have rebuilt the release's gates.
    # A signal that reads a removed register is left out, even where it
    # does not depend on it.
    print("Simulating the routed netlist")
    routed_numbers = structure.of_netlist(routed)
    routed_values = simulate(routed)
    tainted = set()
    stack = [net for net in routed.drivers if routed.leaf(net) is not None and routed.leaf(net)[0] == "register"
             and routed.leaf(net)[1] in removed]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, _ in routed.loads.get(net, []):
            if routed.kind(name) == "logic":
                stack.extend(output for output in routed.instances[name][1].values()
                             if routed.drivers.get(output, (None, name))[1] == name)
    by_structure = {}
    by_value = {}
    for net in routed_values:
        if net not in routed.drivers or net in tainted:
            continue
        rank, reference = plan.routed_reference(net)
        by_structure.setdefault(routed_numbers[net], []).append(((rank, net), net, reference))
        by_value.setdefault(routed_values[net], []).append(((rank, net), net, reference))
    cone_nets = new.order([new_endpoints[key] for key in changed])
    trials = []
    for net in cone_nets:
        if new.leaf(net) is not None:
            continue
        same = sorted(by_structure.get(new_numbers[net], []))
        if same:
            plan.choices[net] = same[0][2]
            continue
        value = new_values[net]
        if value in (0, MASK):
            continue
        for _, routed_net, reference in sorted(by_value.get(value, []))[:CANDIDATES]:
            trials.append((net, routed_net, reference))
    try:
        pairs = [(graph.literal(new, net), graph.literal(routed, routed_net)) for net, routed_net, _ in trials]
        proven = prove(graph, pairs, args.abc, work)
    except NetlistError as error:
        print("FAIL: %s" % error)
        return 1
    for (net, _, reference), equal in zip(trials, proven):
        if equal and net not in plan.choices:
            plan.choices[net] = reference
    print("Cones: %d signals, %d found in the layout" % (len(cone_nets), len(plan.choices)))

    # New registers first, so that cones can read them
    added_registers = sorted({owner for kind, owner, _ in changed if kind == "register"} - set(plan.old_registers))
    for base in added_registers:
        name = plan.new_register_names[base]
        master, pins = new.instances[name]
        if not re.match(r"^DFF[HL]QNx\d_ASAP7_75t_[A-Z]+$", master):
            print("FAIL: new register %s is a %s, which has no scan twin" % (name, master))
            return 1
        source = clock_source(new, pins.get("CLK", ""))
        if source is None:
            print("FAIL: no clock port or clock gate behind %s" % name)
            return 1
        if source.startswith("gate:") and source[5:] not in routed.instances:
            print("FAIL: clock gate %s of new register %s is not in the layout" % (source[5:], name))
            return 1
        plan.new_registers[base] = name
        plan.lines.append("register %s %s %s" % (name, master, source))
        plan.added_area += masters[master]["size"][0] * masters[master]["size"][1]

    # Copy the cones and name the endpoints to move
    report = []
    try:
        for kind, owner, pin in changed:
            net = new_endpoints[(kind, owner, pin)]
            if kind == "register" and pin == "CLK":
                if owner in plan.new_registers:
                    continue
                print("FAIL: the patch moves register %s to another clock, which the ECO does not do" % owner)
                return 1
            source = " ".join(plan.reference(net))
            if kind == "register" and owner in plan.new_registers:
                plan.lines.append("connect %s %s %s" % (plan.new_registers[owner], pin, source))
                report.append("added    %s/%s" % (plan.new_registers[owner], pin))
            elif kind == "register":
                plan.lines.append("endpoint pin %s %s %s" % (plan.routed_registers[owner], pin, source))
                report.append("changed  %s/%s" % (plan.routed_registers[owner], pin))
            elif kind == "macro":
                plan.lines.append("endpoint pin %s %s %s" % (owner, pin, source))
                report.append("changed  %s/%s" % (owner, pin))
            else:
                # Keep the layout's own port buffer, and move its input
                kind, driver, _ = routed.drivers.get(owner, (None, None, None))
                if kind == "cell" and BUFFER.match(routed.instances[driver][0]) and driver not in old.instances \
                        and not routed.loads.get(owner):
                    plan.lines.append("endpoint pin %s A %s" % (driver, source))
                else:
                    plan.lines.append("endpoint port %s %s" % (owner, source))
                report.append("changed  port %s" % owner)
    except NetlistError as error:
        print("FAIL: %s" % error)
        return 1
    for base in removed:
        if base not in plan.routed_registers:
            print("FAIL: removed register %s is not in the layout" % base)
            return 1
        plan.lines.append("remove %s" % plan.routed_registers[base])
        report.append("removed  %s" % plan.routed_registers[base])

    # Write the change list and the report
    with open(args.out, "w") as out:
        out.write("# Changes of the patched netlist, for the routed partition\n")
        out.write("\n".join(plan.lines) + "\n")
    summary = [
        "endpoints_changed %d" % len(changed),
        "endpoints_proved_equal %d" % (len(unsure) - len(unproven)),
        "registers_added %d" % len(added_registers),
        "registers_removed %d" % len(removed),
        "cells_copied %d" % plan.counts["cell"],
        "signals_reused %d" % len(plan.reused),
        "area_copied_um2 %.3f" % plan.added_area,
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(summary + report) + "\n")
    for line in summary:
        print(line)
    if not changed and not removed:
        print("The patched netlist changes no endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
