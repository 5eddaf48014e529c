#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py : metal-only functional ECO onto placed spare cells
# ---------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

import numpy as np

DEFAULT_KINDS = ("INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 "
                 "AOI22x1 XOR2x1 XNOR2x1").split()
SEGMENT_BITS = 4096
BUS_BITS = 8192
RARE_BITS = 4096
WIDTH = 3 * SEGMENT_BITS + 2 * BUS_BITS + 2 * RARE_BITS
MASK = (1 << WIDTH) - 1
CONST0 = "1'b0"
CONST1 = "1'b1"
MIN_CARE = 256
MIN_ONES = 16
REWIRE_DEPTH = 4
REWIRE_CONE = 1000
REPLACE_DEPTH = 4
REPLACE_CONE = 2000
BUFFER_SPAN_UM = 40.0
BUFFER_KINDS = ("BUFx4", "BUFx2")


class Refused(Exception):
    pass


# ----- Liberty --------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.state = None
        self.sequential = False
        self.gate = False
        self.area = 1.0


def parse_expression(text):
    """Liberty boolean expression to a tree of tuples."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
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
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return either()


def expression_pins(node, found=None):
    found = [] if found is None else found
    if node[0] == "pin":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            expression_pins(child, found)
    return found


def python_code(node):
    kind = node[0]
    if kind == "pin":
        return "p_" + re.sub(r"\W", "_", node[1])
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return "(M ^ %s)" % python_code(node[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_code(node[1]), operator, python_code(node[2]))


def verilog_code(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~%s" % verilog_code(node[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_code(node[1], names), operator, verilog_code(node[2], names))


def genlib_code(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return "CONST%d" % node[1]
    if kind == "not":
        return "!(%s)" % genlib_code(node[1])
    if kind == "xor":
        left, right = genlib_code(node[1]), genlib_code(node[2])
        return "((%s)*!(%s)+!(%s)*(%s))" % (left, right, left, right)
    operator = {"and": "*", "or": "+"}[kind]
    return "(%s%s%s)" % (genlib_code(node[1]), operator, genlib_code(node[2]))


def compile_function(node):
    pins = expression_pins(node)
    arguments = ", ".join("p_" + re.sub(r"\W", "_", pin) for pin in pins)
    code = "lambda %s: %s" % (arguments, python_code(node))
    return pins, eval(code, {"M": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        cell = None
        depth = 0
        group = []
        with opener(path, "rt") as channel:
            for line in channel:
                stripped = line.strip()
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = Cell(argument)
                        cells.setdefault(argument, cell)
                    group.append((kind, argument, depth))
                    if cell is not None and kind in ("ff", "latch"):
                        cell.sequential = True
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = [names[0], names[1] if len(names) > 1 else None, None]
                    elif cell is not None and kind == "statetable":
                        cell.sequential = True
                elif cell is not None or (group and group[-1][0] == "type"):
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute and group:
                        name, value = attribute.group(1), attribute.group(2).strip()
                        kind, argument, _ = group[-1]
                        if kind == "type" and name in ("bit_from", "bit_to"):
                            types.setdefault(argument, {})[name] = int(value)
                        elif kind == "cell" and name == "area":
                            cell.area = float(value)
                        elif kind == "cell" and name == "clock_gating_integrated_cell":
                            cell.gate = True
                            cell.sequential = True
                        elif kind in ("pin", "bus") and group[-2][0] == "cell":
                            if name == "direction":
                                cell.pins[argument] = value
                            elif name == "function":
                                cell.functions[argument] = value
                            elif name == "clock" and value == "true":
                                cell.clocks.add(argument)
                            elif name == "bus_type" and value in types:
                                cell.buses[argument] = (types[value]["bit_from"], types[value]["bit_to"])
                        elif kind in ("ff", "latch") and name in ("next_state", "data_in"):
                            cell.state[2] = value
                depth += stripped.count("{") - stripped.count("}")
                while group and group[-1][2] >= depth:
                    if group[-1][0] == "cell":
                        cell = None
                    group.pop()
    for cell in cells.values():
        cell.compiled = {pin: compile_function(parse_expression(text))
                         for pin, text in cell.functions.items()
                         if not (cell.state and text.strip() in cell.state[:2])}
    return cells


def liberty_paths(flow_home):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_%s_TT_*.lib*" % vt)))
    paths = [path for path in paths if "FAKE" not in path]
    return paths + sorted(glob.glob(os.path.join(folder, "fake*.lib")))


# ----- Verilog --------------------------------------------------------------
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


class Instance:
    __slots__ = ("name", "master", "pins", "start", "end", "x", "y")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.start = self.end = 0
        self.x = self.y = None


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.text = open(path).read()
        self.inputs, self.outputs = [], []
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.token_text = {}
        self.last_wire = 0
        self.parse(cells)

    def parse(self, cells):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        index = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def bits(position):
            token = tokens[position][0]
            if token == "{":
                found = []
                position += 1
                while tokens[position][0] != "}":
                    more, position = bits(position)
                    found += more
                    if tokens[position][0] == ",":
                        position += 1
                return found, position + 1
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                size = int(size) if size else 1
                return [CONST1 if (number >> bit) & 1 else CONST0 for bit in range(size - 1, -1, -1)], position + 1
            name = name_of(token)
            position += 1
            if position < len(tokens) and tokens[position][0] == "[":
                high = int(tokens[position + 1][0])
                if tokens[position + 2][0] == ":":
                    low = int(tokens[position + 3][0])
                    position += 5
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
                key = "%s[%d]" % (name, high)
                self.token_text.setdefault(key, self.vector_text(name, high))
                return [key], position + 3
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                keys = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                for bit, key in zip(range(high, low + step, step), keys):
                    self.token_text.setdefault(key, self.vector_text(name, bit))
                return keys, position
            self.token_text.setdefault(name, token + " " if token.startswith("\\") else token)
            return [name], position

        while tokens[index][0] != "module":
            index += 1
        while tokens[index][0] != ";":
            index += 1
        index += 1
        while tokens[index][0] != "endmodule":
            token, start, _ = tokens[index]
            if token in ("input", "output", "wire", "inout"):
                index += 1
                span = None
                if tokens[index][0] == "[":
                    span = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                    index += 5
                while tokens[index][0] != ";":
                    if tokens[index][0] != ",":
                        name = name_of(tokens[index][0])
                        if span:
                            self.vectors[name] = span
                        keys = [name]
                        if span:
                            step = -1 if span[0] >= span[1] else 1
                            keys = ["%s[%d]" % (name, bit) for bit in range(span[0], span[1] + step, step)]
                        if token == "input":
                            self.inputs += keys
                        elif token == "output":
                            self.outputs += keys
                    index += 1
                if token == "wire":
                    self.last_wire = tokens[index][2]
                index += 1
            elif token == "assign":
                left, index = bits(index + 1)
                right, index = bits(index + 1)
                self.assigns += list(zip(left, right))
                index += 1
            else:
                instance_start = start
                master = token
                index += 1
                if tokens[index][0] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index][0], 0)
                        index += 1
                        if depth == 0:
                            break
                instance = Instance(name_of(tokens[index][0]), master)
                index += 2
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1][0]
                    index += 3
                    if tokens[index][0] == ")":
                        connected = []
                    else:
                        connected, index = bits(index)
                    index += 1
                    cell = cells.get(master)
                    if cell is not None and pin in cell.buses:
                        high, low = cell.buses[pin]
                        step = -1 if high >= low else 1
                        for bit, net in zip(range(high, low + step, step), connected):
                            instance.pins["%s[%d]" % (pin, bit)] = net
                    elif connected:
                        instance.pins[pin] = connected[0]
                    else:
                        instance.pins[pin] = None
                index += 1
                instance.start = instance_start
                instance.end = tokens[index][2]
                self.instances[instance.name] = instance
                index += 1
        for port in self.inputs + self.outputs:
            base = port.split("[")[0]
            if base in self.vectors:
                self.token_text.setdefault(port, self.vector_text(base, int(port.split("[")[1][:-1])))
            else:
                self.token_text.setdefault(port, port)

    def vector_text(self, name, bit):
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
        return ("%s[%d]" % (name, bit)) if plain else ("\\%s [%d]" % (name, bit))


def net_text(netlist, net):
    if net in (CONST0, CONST1):
        return net
    if net in netlist.token_text:
        return netlist.token_text[net]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


# ----- logic model ----------------------------------------------------------
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$[^\[\]/]*)?$")
WORD_BITS = 64


def bus_bit(key):
    match = BUS_BIT.match(key)
    if not match:
        return None
    return match.group(1), int(match.group(2))


def pack(bits):
    return int.from_bytes(np.packbits(bits.astype(np.uint8), bitorder="little").tobytes(), "little")


class Vectors:
    """Source signatures of one seed, shared by every netlist compared under it.

    Segments 0 to 2 are uniform, sparse and dense random bits, drawn for each
    source on its own. In segments 3 and 4 the bits of a bus (sources that
    differ only in their last index) form one word, so that equal and nearly
    equal buses, which independent bits almost never give, are common: every
    bus takes one common word in segment 3, and in segment 4 each bus keeps
    it, or flips one bit of it, or adds or subtracts one. Most common words
    are small or near all ones, so that compares with small constants and
    long carries also hit.

    Segments 5 and 6 reach the rare conditions of a register file. In
    segment 5 every bus takes one common small integer (a word index or a
    byte address of the first registers) and every single-bit source is 1
    with probability 7/8, so that address decodes meet asserted valids and
    enables. In segment 6 every bus takes one common word with a single bit
    set, which tells a zero test from the OR of some of its bits."""

    def __init__(self, seed, keys):
        self.seed = seed
        self.widths = {}
        for key in keys:
            found = bus_bit(key)
            if found:
                self.widths[found[0]] = max(self.widths.get(found[0], 0), found[1] + 1)
        generator = np.random.default_rng(random.Random("common/%s" % seed).getrandbits(64))
        words = generator.integers(0, 1 << 63, BUS_BITS, dtype=np.uint64) * np.uint64(2) \
            + generator.integers(0, 2, BUS_BITS, dtype=np.uint64)
        lengths = generator.integers(0, 13, BUS_BITS).astype(np.uint64)
        small = words & (np.left_shift(np.uint64(1), lengths) - np.uint64(1))
        kind = generator.choice(3, BUS_BITS, p=[0.2, 0.5, 0.3])
        self.common = np.where(kind == 0, words, np.where(kind == 1, small, ~small))

        # register file segments
        lengths = generator.choice(np.array([4, 6, 8], dtype=np.uint64), RARE_BITS)
        self.small = generator.integers(0, 1 << 8, RARE_BITS, dtype=np.uint64) \
            & (np.left_shift(np.uint64(1), lengths) - np.uint64(1))
        self.single = np.left_shift(np.uint64(1), generator.integers(0, WORD_BITS, RARE_BITS).astype(np.uint64))
        self.nearby = {}

    def near_words(self, bus):
        if bus not in self.nearby:
            draw = random.Random("near/%s/%s" % (self.seed, bus)).getrandbits(64)
            generator = np.random.default_rng(draw)
            choice = generator.choice(4, BUS_BITS, p=[0.4, 0.2, 0.2, 0.2])
            width = min(self.widths.get(bus, 1), WORD_BITS)
            flip = np.left_shift(np.uint64(1), generator.integers(0, width, BUS_BITS).astype(np.uint64))
            words = self.common.copy()
            words = np.where(choice == 1, words ^ flip, words)
            words = np.where(choice == 2, words + np.uint64(1), words)
            words = np.where(choice == 3, words - np.uint64(1), words)
            self.nearby[bus] = words
        return self.nearby[bus]

    def signature(self, key):
        generator = random.Random("%s/%s" % (self.seed, key))
        draw = generator.getrandbits
        half = draw(SEGMENT_BITS)
        low = draw(SEGMENT_BITS) & draw(SEGMENT_BITS) & draw(SEGMENT_BITS)
        high = draw(SEGMENT_BITS) | draw(SEGMENT_BITS) | draw(SEGMENT_BITS)
        found = bus_bit(key)
        if found and found[1] < WORD_BITS:
            bus, bit = found
            shift = np.uint64(bit)
            equal = pack((self.common >> shift) & np.uint64(1))
            near = pack((self.near_words(bus) >> shift) & np.uint64(1))
            small = pack((self.small >> shift) & np.uint64(1))
            single = pack((self.single >> shift) & np.uint64(1))
        else:
            equal = draw(BUS_BITS)
            near = draw(BUS_BITS)
            small = draw(RARE_BITS) | draw(RARE_BITS) | draw(RARE_BITS)
            single = draw(RARE_BITS)
        rare = 3 * SEGMENT_BITS + 2 * BUS_BITS
        return half | (low << SEGMENT_BITS) | (high << (2 * SEGMENT_BITS)) \
            | (equal << (3 * SEGMENT_BITS)) | (near << (3 * SEGMENT_BITS + BUS_BITS)) \
            | (small << rare) | (single << (rare + RARE_BITS))


class Model:
    """Bit-parallel signatures of one netlist between register boundaries."""

    def __init__(self, netlist, cells, held, ignored_ports, aliases=None, extra=None):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.aliases = aliases or {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        instances = {name: instance for name, instance in netlist.instances.items()
                     if instance.master in cells or any(instance.pins.values())}
        if extra:
            instances.update(extra)
        self.instances = instances
        for instance in instances.values():
            cell = cells.get(instance.master)
            if cell is None and not any(instance.pins.values()):
                continue
            if cell is None:
                raise Refused("no Liberty function for %s (%s)" % (instance.master, instance.name))
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                direction = cell.pins.get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
            if cell.gate:
                self.clock_gates[instance.name] = instance
            elif cell.sequential:
                self.registers[instance.name] = instance
            elif cell.buses or (cell.name.startswith("fake")):
                self.macros[instance.name] = instance
            else:
                self.gates[instance.name] = instance
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        self.ignored_ports = ignored_ports
        self.order = self.sort_gates()

    def sort_gates(self):
        pending = {}
        ready = deque()
        users = defaultdict(list)
        for name, instance in self.gates.items():
            cell = self.cells[instance.master]
            count = 0
            for pin, net in instance.pins.items():
                if net is not None and cell.pins.get(pin) != "output":
                    source = self.driver.get(net)
                    if source and source[0] in self.gates:
                        users[source[0]].append(name)
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            raise Refused("combinational loop in %s" % self.netlist.path)
        self.rank = {name: position for position, name in enumerate(order)}
        return order

    def register_key(self, name):
        return self.aliases.get(name, name)

    def source_keys(self):
        keys = ["port:" + port for port in self.netlist.inputs]
        keys += ["reg:" + self.register_key(name) for name in self.registers]
        keys += ["out:%s/%s" % (name, pin) for name, instance in list(self.clock_gates.items())
                 + list(self.macros.items()) for pin in instance.pins]
        return keys

    def simulate(self, vectors):
        cells = self.cells
        value = {CONST0: 0, CONST1: MASK}
        for port in self.netlist.inputs:
            base = port.split("[")[0]
            value[port] = 0 if base in self.held else vectors.signature("port:" + port)
        self.state = {}
        for name, instance in self.registers.items():
            cell = cells[instance.master]
            state = vectors.signature("reg:" + self.register_key(name))
            self.state[name] = state
            variables = {}
            if cell.state and cell.state[2]:
                pins, function = compile_function(parse_expression(cell.state[2]))
                arguments = [state if pin == "D" else 0 for pin in pins]
                first = function(*arguments)
                variables[cell.state[0]] = first
                if cell.state[1]:
                    variables[cell.state[1]] = first ^ MASK
            for pin, net in instance.pins.items():
                if net is None or cell.pins.get(pin) != "output":
                    continue
                text = cell.functions.get(pin, "").strip()
                if text in variables:
                    value[net] = variables[text]
                else:
                    value[net] = vectors.signature("seq:%s/%s" % (name, pin))
        for name, instance in list(self.clock_gates.items()) + list(self.macros.items()):
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if net is not None and cell.pins.get(pin.split("[")[0]) == "output":
                    value[net] = vectors.signature("out:%s/%s" % (name, pin))
        pending = [(left, right) for left, right in self.netlist.assigns]
        self.value = value
        self.resolve_assigns()
        for name in self.order:
            self.evaluate(name, value)
        self.resolve_assigns()

    def resolve_assigns(self):
        for left, right in self.netlist.assigns:
            if right in self.value:
                self.value[left] = self.value[right]

    def evaluate(self, name, value, override=None):
        instance = self.instances[name]
        cell = self.cells[instance.master]
        for pin, (inputs, function) in cell.compiled.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            arguments = []
            for input_pin in inputs:
                source = instance.pins.get(input_pin)
                if override and input_pin in override:
                    arguments.append(override[input_pin])
                else:
                    arguments.append(value.get(source, 0) if source else 0)
            value[net] = function(*arguments)

    def points(self):
        """Compare points: (instance, pin) of each register D, gate enable and macro input, and output ports."""
        found = {}
        for name, instance in self.registers.items():
            if "D" in instance.pins:
                found["D:" + self.register_key(name)] = (name, "D")
        for name, instance in self.clock_gates.items():
            found["EN:" + name] = (name, "ENA")
        for name, instance in self.macros.items():
            cell = self.cells[instance.master]
            for pin in instance.pins:
                if cell.pins.get(pin.split("[")[0]) == "input" and pin.split("[")[0] not in cell.clocks:
                    found["M:%s/%s" % (name, pin)] = (name, pin)
        for port in self.netlist.outputs:
            if port.split("[")[0] not in self.ignored_ports:
                found["O:" + port] = ("port", port)
        return found

    def point_net(self, where):
        name, pin = where
        if name == "port":
            return pin
        return self.instances[name].pins.get(pin)


# ----- DEF ------------------------------------------------------------------
def read_def(path):
    places = {}
    text = open(path).read()
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise Refused("no COMPONENTS in %s" % path)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        places[name] = (match.group(2), (int(where.group(1)), int(where.group(2))) if where else None)
    return places


# ----- patch engine ---------------------------------------------------------
class Engine:
    def __init__(self, options, blocked=()):
        self.options = options
        self.blocked = set(blocked)
        self.reasons = []
        self.log = []
        self.cells = read_liberty(liberty_paths(options.flow_home))
        self.add_helper_cells()
        self.held = set(options.hold)
        self.ignored = set(options.ignore_port)
        self.base = Netlist(options.hand_base or options.base, self.cells)
        self.new = Netlist(options.new, self.cells)
        self.places = read_def(options.base_def)
        with open(options.base_def) as channel:
            units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", channel.read(8192))
        self.dbu = float(units.group(1)) if units else 1000.0
        for name, (master, where) in self.places.items():
            instance = self.base.instances.get(name)
            if instance is not None and where:
                instance.x, instance.y = where
        self.slack = {}
        if options.slack:
            for line in open(options.slack):
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 2 and not line.startswith("#"):
                    try:
                        self.slack[fields[0].replace("\\", "")] = float(fields[1])
                    except ValueError:
                        pass

    def add_helper_cells(self):
        for name, pins, text in (("ECO_MUX2", "S A B", "(S * A) + (!S * B)"),
                                 ("ECO_AND2", "A B", "(A * B)"),
                                 ("ECO_INV", "A", "(!A)")):
            cell = Cell(name)
            for pin in pins.split():
                cell.pins[pin] = "input"
            cell.pins["Y"] = "output"
            cell.functions["Y"] = text
            cell.compiled = {"Y": compile_function(parse_expression(text))}
            self.cells[name] = cell

    # ----- spares
    def find_spares(self):
        kinds = self.options.kinds.split() if self.options.kinds else None
        tie_masters = {name for name, cell in self.cells.items()
                       if not cell.pins.get("A") and any(text.strip() in ("0", "1") for text in cell.functions.values())}
        model = Model(self.base, self.cells, self.held, self.ignored)
        self.spares = defaultdict(list)
        self.spare_kinds = set()
        self.tie_nets = set()
        for name, (master, where) in self.places.items():
            if not name.startswith("spare_") or master in tie_masters:
                continue
            kind = master.split("_ASAP7")[0]
            if kinds and kind not in kinds:
                continue
            instance = self.base.instances.get(name)
            if instance is None:
                raise Refused("spare %s is in the DEF but not in the netlist" % name)
            cell = self.cells[master]
            self.spare_kinds.add(master)
            inputs = [pin for pin, direction in cell.pins.items() if direction == "input" and pin not in cell.clocks]
            if cell.sequential:
                tied = instance.pins.get("D")
                free = tied is not None and model.driver.get(tied, ("",))[0] in self.base.instances and \
                    self.base.instances[model.driver[tied][0]].master in tie_masters
            else:
                outputs = [instance.pins.get(pin) for pin, direction in cell.pins.items() if direction == "output"]
                free = all(net is None or not model.loads.get(net) for net in outputs)
                for pin in inputs:
                    net = instance.pins.get(pin)
                    driver = model.driver.get(net)
                    if driver is None or self.base.instances[driver[0]].master not in tie_masters:
                        free = False
            if free:
                self.spares[master].append(name)
        for name, instance in self.base.instances.items():
            if instance.master in tie_masters:
                for net in instance.pins.values():
                    if net:
                        self.tie_nets.add(net)
        self.tie_masters = tie_masters
        if not self.spares:
            raise Refused("no free spare cells (instances named spare_*) in %s" % self.options.base_def)

    def is_spare(self, name):
        instance = self.base.instances.get(name)
        return name.startswith("spare_") and instance is not None and instance.master in self.spare_kinds

    # ----- new registers and their clock enables
    def new_registers(self, model):
        extra = {}
        added = []
        count = 0
        for name in sorted(model.registers):
            if name in self.base.instances:
                continue
            instance = model.registers[name]
            enables = []
            net = instance.pins.get("CLK")
            seen = 0
            while net is not None and seen < 64:
                seen += 1
                source = model.driver.get(net)
                if source is None:
                    break
                if source[0] == "=":
                    net = source[1]
                    continue
                driver = model.instances[source[0]]
                cell = self.cells[driver.master]
                if cell.gate:
                    enables.append(driver.pins.get("ENA"))
                    net = driver.pins.get("CLK")
                elif driver.name in model.gates and len([p for p, d in cell.pins.items() if d == "input"]) == 1:
                    net = next(driver.pins[p] for p, d in cell.pins.items() if d == "input")
                else:
                    break
            state_inverse = instance.pins.get("QN")
            if state_inverse is None:
                state_inverse = "eco_new_qn_%d" % count
                instance.pins["QN"] = state_inverse
            if not enables:
                added.append((name, instance.pins["D"]))
                continue
            enable = enables[0]
            for index, other in enumerate(enables[1:]):
                helper = Instance("eco_enable_%d_%d" % (count, index), "ECO_AND2")
                helper.pins = {"A": enable, "B": other, "Y": "eco_enable_net_%d_%d" % (count, index)}
                extra[helper.name] = helper
                enable = helper.pins["Y"]
            inverse = Instance("eco_state_%d" % count, "ECO_INV")
            inverse.pins = {"A": state_inverse, "Y": "eco_state_net_%d" % count}
            hold = Instance("eco_hold_%d" % count, "ECO_MUX2")
            hold.pins = {"S": enable, "A": instance.pins["D"], "B": inverse.pins["Y"], "Y": "eco_hold_net_%d" % count}
            extra[inverse.name] = inverse
            extra[hold.name] = hold
            added.append((name, hold.pins["Y"]))
            count += 1
        return extra, added

    # ----- run
    def run(self):
        self.prepare()
        self.patch()

    def prepare(self):
        options = self.options
        self.find_spares()
        plain_new = Model(self.new, self.cells, self.held, self.ignored)
        extra, self.added = self.new_registers(plain_new)
        flops = [master for master in self.spare_kinds if self.cells[master].sequential]
        free_flops = sorted(name for master in flops for name in self.spares[master])
        needed = sum(1 for name, _ in self.added if name not in options.hand_registers)
        if needed > len(free_flops):
            raise Refused("%d new registers need spare flops, but only %d are free" % (needed, len(free_flops)))
        self.flop_of = {}
        self.hand_flops = set()
        pending = []
        for name, net in self.added:
            if name in options.hand_registers:
                self.flop_of[name] = options.hand_registers[name]
                self.hand_flops.add(name)
            else:
                pending.append((name, net))
        for (name, _), spare in zip(pending, free_flops):
            self.flop_of[name] = spare
        aliases = {spare: name for name, spare in self.flop_of.items()}
        self.new_model = Model(self.new, self.cells, self.held, self.ignored, extra=extra)
        self.base_model = Model(self.base, self.cells, self.held, self.ignored, aliases=aliases)
        self.source_keys = set(self.new_model.source_keys()) | set(self.base_model.source_keys())
        first = Vectors(options.seed, self.source_keys)
        self.new_model.simulate(first)
        self.base_model.simulate(first)

        # A second, independent set of vectors confirms every choice made on the first
        self.new_second = Model(self.new, self.cells, self.held, self.ignored, extra=extra)
        self.base_second = Model(self.base, self.cells, self.held, self.ignored, aliases=aliases)
        second = Vectors(options.seed + 500, self.source_keys)
        self.new_second.simulate(second)
        self.base_second.simulate(second)
        new_points = self.new_model.points()
        for name, net in self.added:
            new_points["D:" + name] = ("virtual", net)
        base_points = self.base_model.points()
        self.new_points = new_points
        self.base_points = base_points

        missing = [key for key in new_points if key not in base_points and not key.startswith("D:")]
        if missing:
            raise Refused("the new netlist has %d compare points with no base cell, e.g. %s "
                          "(only registers can come from spares)" % (len(missing), missing[0]))
        self.target = {}
        self.target_second = {}
        for key, where in new_points.items():
            net = where[1] if where[0] == "virtual" else self.new_model.point_net(where)
            self.target[key] = self.new_model.value.get(net, 0)
            self.target_second[key] = self.new_second.value.get(net, 0)
        self.removed = sorted(key for key in base_points if key not in new_points)
        self.patched_pins = {}
        changed = self.changed_points()
        self.first_changed = list(changed)
        self.log.append("compare points: %d base, %d new, %d changed, %d only in the base"
                        % (len(base_points), len(new_points), len(changed), len(self.removed)))

    def patch(self):
        self.actions = []
        self.rewires = []
        self.roots = {}
        self.new_net_count = 0
        self.build_index()
        self.helpers = 0
        self.base_leaves = {}
        self.base_of = {}
        if self.options.rewire:
            self.replace_nets()
        for base_only in (True, False):
            for key in self.by_slack(self.first_changed):
                if key in self.changed_points(only=[key]):
                    self.fix(key, base_only)
        self.drop_redundant()
        left = self.changed_points()
        if left:
            raise Refused("%d points still differ after the patch, e.g. %s" % (len(left), left[0]))
        self.map_logic()
        self.assign_spares()
        return 0

    # ----- whole-net replacement
    def replace_nets(self):
        """Give base nets near the changed points a new function on every load, best move first."""
        cache = {}
        first = True
        while True:
            changed = set(self.changed_points())
            moves = []
            wanted = defaultdict(int)
            wanted_name = {}
            for net in self.replacement_nets(changed):
                if net not in cache:
                    cache[net] = self.replacements(net, changed)
                for move in cache[net]:
                    if not move["mended"] & changed:
                        continue
                    moves.append(move)
                    wanted[move["signature"]] += len(move["mended"] & changed)
                    wanted_name.setdefault(move["signature"], move["function"])
            if first:
                ranking = sorted(wanted, key=lambda signature: (-wanted[signature], wanted_name[signature]))
                for signature in ranking[:5]:
                    self.log.append("wanted: %s by %d changed points" % (wanted_name[signature], wanted[signature]))
                first = False
            if not moves:
                return

            def rank(move):
                return (-len(move["mended"] & changed), move["gates"], move["rewires"],
                        -wanted[move["signature"]], move["net"], move["how"])
            moves.sort(key=rank)
            fresh = [move for move in self.replacements(moves[0]["net"], changed)
                     if move["how"] == moves[0]["how"] and move["mended"] & changed]
            if not fresh:
                del cache[moves[0]["net"]]
                continue
            move = min(fresh, key=rank)
            self.commit_replacement(move)
            for net in list(cache):
                if cache[net] and any(entry["keys"] & move["keys"] for entry in cache[net]) or net == move["net"]:
                    del cache[net]

    def replacement_nets(self, changed):
        model = self.base_model
        found = []
        seen = set()
        for key in sorted(changed):
            where = self.base_points.get(key)
            if where is None or where[0] == "virtual" or self.is_spare(where[0]):
                continue
            frontier = [self.patched_pins.get(where, model.point_net(where))]
            for _ in range(REPLACE_DEPTH):
                following = []
                for net in frontier:
                    if net in seen or net is None:
                        continue
                    seen.add(net)
                    source = model.driver.get(net)
                    if source is None or source[0] not in model.gates or net in self.clock_set:
                        continue
                    instance = model.instances[source[0]]
                    if instance.master in self.tie_masters or self.is_spare(source[0]):
                        continue
                    found.append(net)
                    cell = self.cells[instance.master]
                    following += [other for pin, other in instance.pins.items()
                                  if other and cell.pins.get(pin) == "input"]
                frontier = following
        return found

    def forced_net(self, model, name, net, cone, value):
        local = {net: value}
        overlay = _Overlay(model.value, local)
        for gate in sorted(cone, key=lambda gate: self.base_model.rank[gate]):
            if gate != name:
                model.evaluate(gate, overlay)
        return local

    def replacements(self, net, changed):
        """Moves that give net a function of the new netlist on all its loads."""
        model = self.base_model
        name, _ = model.driver[net]
        instance = model.instances[name]
        cell = self.cells[instance.master]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output" and instance.pins.get(pin)]
        if len(outputs) != 1:
            return []
        cone, points = self.fanout(name, limit=REPLACE_CONE)
        if cone is None:
            return []
        keys = [(key, where) for key, where in self.keys_at(points) if key in self.target]
        if not any(key in changed for key, _ in keys):
            return []
        results = [self.forced_net(model, name, net, cone, forced) for forced in (0, MASK)]
        care = need = 0
        for key, where in keys:
            point = self.patched_pins.get(where, model.point_net(where))
            low = results[0].get(point, model.value.get(point, 0))
            high = results[1].get(point, model.value.get(point, 0))
            wrong_low = self.target[key] ^ low
            wrong_high = self.target[key] ^ high
            if wrong_low & wrong_high:
                return []
            care |= (wrong_low ^ wrong_high) & MASK
            need |= wrong_low & ~wrong_high & MASK
        ones = bin(need).count("1")
        if bin(care).count("1") < MIN_CARE or ones < MIN_ONES or bin(care).count("1") - ones < MIN_ONES:
            return []
        loop = None
        moves = []
        key_set = {key for key, _ in keys}
        functions = [(function, False) for function, _ in self.new_candidates(need, care)]
        functions += [(function, True) for function, _ in self.new_candidates(~need & care & MASK, care)]
        for function, inverted in functions[:12]:
            flip = MASK if inverted else 0
            first, second = self.new_model.value[function] ^ flip, self.new_second.value[function] ^ flip
            check = self.forced_net(self.base_second, name, net, cone, second)
            if any(check.get(self.patched_pins.get(where, model.point_net(where)),
                             self.base_second.value.get(self.patched_pins.get(where, model.point_net(where)), 0))
                   != self.target_second[key] for key, where in keys):
                continue
            if loop is None:
                loop = self.fanout(name, limit=None)[0]
            size, leaves = self.cone(function)
            if size >= 10 ** 9:
                continue
            reads_loop = any(model.driver.get(match, ("",))[0] in loop
                             for leaf in leaves for match in (self.leaf_match(leaf), self.inverse_match(leaf)) if match)
            common = {"net": net, "function": function, "signature": first, "mended": key_set & changed,
                      "keys": key_set}

            # every load moves to the new net
            loads = model.loads.get(net, [])
            if not reads_loop and loads and all(user != "=" for user, _ in loads):
                extra = 1 if inverted and self.new_complement(function) is None else 0
                moves.append(dict(common, how="loads", gates=size + extra, rewires=len(loads),
                                  source=(function, inverted)))

            # one input pin of the driver reads a small new cone
            for pin in sorted(pin for pin, direction in cell.pins.items() if direction == "input"):
                if instance.pins.get(pin) is None or pin in cell.clocks:
                    continue
                found = self.pin_function(name, pin, first, care, keys, loop, function)
                if found is not None:
                    gates, source = found
                    moves.append(dict(common, how="pin %s" % pin, gates=gates, rewires=1, pin=pin, source=source))
        return moves

    def pin_function(self, name, pin, output, care, keys, loop, function):
        """Cheapest net for pin that makes the driver give output on care: (gates, source)."""
        model = self.base_model
        values = []
        for forced in (0, MASK):
            local = {}
            model.evaluate(name, _Overlay(model.value, local), {pin: forced})
            values.append(local)
        net = next(iter(values[0]))
        low, high = values[0][net], values[1][net]
        if care & ~(low ^ high) & (low ^ output) & MASK:
            return None
        pin_care = care & (low ^ high)
        pin_need = pin_care & ~(high ^ output) & MASK
        ones = bin(pin_need).count("1")
        if bin(pin_care).count("1") < MIN_CARE or ones < MIN_ONES or bin(pin_care).count("1") - ones < MIN_ONES:
            return None
        current = model.instances[name].pins[pin]
        for match in self.masked_matches(pin_need, pin_care):
            if match == current or match in self.clock_set or model.driver.get(match, ("",))[0] in loop:
                continue
            if self.holds_on_second((name, pin), keys, self.base_second.value.get(match, 0)):
                return 0, ("base", match)
        best = None

        # one spare gate over the nets that the new function reads
        size, leaves = self.cone(function)
        inputs = sorted(leaves)
        inputs += [other for other in (self.new_complement(leaf) for leaf in sorted(leaves)) if other]
        usable = [leaf for leaf in inputs if self.readable(leaf, loop)]
        for master, compiled in self.two_input_kinds():
            for choice in [(left, right) for index, left in enumerate(usable) for right in usable[index + 1:]]:
                signature = compiled(*[self.new_model.value.get(leaf, 0) for leaf in choice])
                if (signature ^ pin_need) & pin_care:
                    continue
                second = compiled(*[self.new_second.value.get(leaf, 0) for leaf in choice])
                if self.holds_on_second((name, pin), keys, second):
                    return 1, ("gate", master, choice)

        # the present net, or its complement, with one more term
        present = [current] + [other for other in self.by_value.get(model.value.get(current, 0) ^ MASK, [])[:4]
                               if model.driver.get(other, ("",))[0] not in loop and other not in self.clock_set]
        for master, compiled in self.two_input_kinds():
            for net in present:
                value = model.value.get(net, 0)
                low, high = compiled(value, 0), compiled(value, MASK)
                if pin_care & ~(low ^ high) & (low ^ pin_need) & MASK:
                    continue
                term_care = pin_care & (low ^ high)
                term_need = term_care & ~(high ^ pin_need) & MASK
                ones = bin(term_need).count("1")
                if bin(term_care).count("1") < MIN_CARE or ones < MIN_ONES \
                        or bin(term_care).count("1") - ones < MIN_ONES:
                    continue
                terms = [("base", match) for match in self.masked_matches(term_need, term_care)
                         if match not in self.clock_set and model.driver.get(match, ("",))[0] not in loop]
                terms += [("new", candidate) for candidate, _ in self.new_candidates(term_need, term_care)]
                for kind, term in terms:
                    if kind == "base":
                        size, leaves = 0, ()
                        term_second = self.base_second.value.get(term, 0)
                    else:
                        size, leaves = self.cone(term)
                        term_second = self.new_second.value.get(term, 0)
                    if best is not None and 1 + size >= best[0]:
                        continue
                    if not all(self.readable(leaf, loop) for leaf in leaves):
                        continue
                    second = compiled(self.base_second.value.get(net, 0), term_second)
                    if self.holds_on_second((name, pin), keys, second):
                        best = (1 + size, ("term", master, net, kind, term))

        for candidate, _ in self.new_candidates(pin_need, pin_care):
            size, leaves = self.cone(candidate)
            if best is not None and size >= best[0]:
                continue
            if not all(self.readable(leaf, loop) for leaf in leaves):
                continue
            if self.holds_on_second((name, pin), keys, self.new_second.value.get(candidate, 0)):
                best = (size, ("new", candidate))
        return best

    def two_input_kinds(self):
        found = []
        for master in sorted(self.spare_kinds):
            cell = self.cells[master]
            if cell.sequential or len(cell.compiled) != 1:
                continue
            pins, compiled = next(iter(cell.compiled.values()))
            if len(pins) == 2:
                found.append((master, compiled))
        return found

    def base_leaf(self, net):
        """A net of the new netlist's model that stands for a base net as it is."""
        if net not in self.base_leaves:
            pseudo = "eco_base_%d" % len(self.base_leaves)
            self.base_leaves[net] = pseudo
            self.base_of[pseudo] = net
            self.new_model.value[pseudo] = self.base_model.value.get(net, 0)
            self.new_second.value[pseudo] = self.base_second.value.get(net, 0)
        return self.base_leaves[net]

    def readable(self, leaf, loop):
        """True when a leaf of new logic has a base counterpart outside the fanout of the edit."""
        if leaf in self.base_of:
            return self.base_model.driver.get(self.base_of[leaf], ("",))[0] not in loop
        register = self.new_model.driver.get(leaf, ("",))[0]
        if register in self.flop_of:
            return True
        for match in (self.leaf_match(leaf), self.inverse_match(leaf)):
            if match is not None:
                return self.base_model.driver.get(match, ("",))[0] not in loop
        return False

    def helper_net(self, master, inputs):
        """A gate added to the new netlist's model, so that its output can be a root of new logic."""
        cell = self.cells[master]
        name = "eco_function_%d" % self.helpers
        self.helpers += 1
        net = name + "_y"
        instance = Instance(name, master)
        input_pins = [pin for pin, direction in cell.pins.items() if direction == "input"]
        instance.pins = dict(zip(input_pins, inputs))
        output = next(pin for pin, direction in cell.pins.items() if direction == "output")
        instance.pins[output] = net
        for model in (self.new_model, self.new_second):
            model.instances[name] = instance
            model.gates[name] = instance
            model.driver[net] = (name, output)
            for pin, other in zip(input_pins, inputs):
                model.loads[other].append((name, pin))
            model.evaluate(name, model.value)
        return net

    def commit_replacement(self, move):
        net = move["net"]
        name, _ = self.base_model.driver[net]
        tag = "net %s takes %s%s" % (net, "~" if move["source"][-1] is True else "", move["function"])
        self.log.append("replace %s by %s: %d points, %d new gates, %d rewires"
                        % (net, move["how"], len(move["mended"]), move["gates"], move["rewires"]))
        if move["how"] == "loads":
            function, inverted = move["source"]
            if inverted:
                function = self.new_complement(function) or self.helper_net("ECO_INV", [function])
            for pin_of in sorted(self.base_model.loads.get(net, [])):
                self.reasons.append((pin_of, move["mended"]))
                self.rewire(pin_of, self.root_net(function), tag, self.new_model.value[function],
                            self.new_second.value[function])
            return
        pin_of = (name, move["pin"])
        self.reasons.append((pin_of, move["mended"]))
        kind = move["source"][0]
        if kind == "base":
            self.rewire(pin_of, move["source"][1], tag)
            return
        if kind == "gate":
            function = self.helper_net(move["source"][1], list(move["source"][2]))
        elif kind == "term":
            _, master, net, term_kind, term = move["source"]
            term = self.base_leaf(term) if term_kind == "base" else term
            function = self.helper_net(master, [self.base_leaf(net), term])
        else:
            function = move["source"][1]
        self.rewire(pin_of, self.root_net(function), tag, self.new_model.value[function],
                    self.new_second.value[function])

    def by_slack(self, keys):
        def slack_of(key):
            where = self.base_points.get(key)
            if where is None:
                return float("inf")
            name, pin = where
            return self.slack.get("%s/%s" % (name, pin), self.slack.get(pin if name == "port" else "", float("inf")))
        return sorted(keys, key=lambda key: (slack_of(key), key))

    def changed_points(self, only=None):
        changed = []
        for key in (only or self.new_points):
            where = self.base_points.get(key)
            if where is None:
                changed.append(key)
                continue
            net = self.patched_pins.get(where, self.base_model.point_net(where))
            if self.base_model.value.get(net, 0) != self.target[key]:
                changed.append(key)
        return changed

    # ----- signature index of the base
    def build_index(self):
        value = self.base_model.value
        clock_nets = self.clock_nets()
        self.index_nets = [net for net in value if net not in clock_nets and net not in (CONST0, CONST1)
                           and (net in self.base_model.driver or net in self.base.inputs)]
        self.by_value = {}
        for net in self.index_nets:
            nets = self.by_value.setdefault(value[net], [])
            if len(nets) < 16:
                nets.append(net)
        self.matrix = np.array([to_words(value[net]) for net in self.index_nets], dtype=np.uint64)

    def clock_nets(self):
        model = self.base_model
        found = set()
        work = deque()
        for instance in list(model.registers.values()) + list(model.clock_gates.values()) + list(model.macros.values()):
            cell = self.cells[instance.master]
            for pin in cell.clocks:
                net = instance.pins.get(pin)
                if net:
                    work.append(net)
        while work:
            net = work.popleft()
            if net in found:
                continue
            found.add(net)
            source = model.driver.get(net)
            if source and source[0] in model.gates:
                driver = model.instances[source[0]]
                for pin, other in driver.pins.items():
                    if other and self.cells[driver.master].pins.get(pin) == "input":
                        work.append(other)
            elif source and source[0] in model.clock_gates:
                work.append(model.clock_gates[source[0]].pins.get("CLK"))
        self.clock_set = found
        return found

    def usable(self, signature):
        ones = bin(signature).count("1")
        return signature in (0, MASK) or MIN_ONES <= ones <= WIDTH - MIN_ONES

    # ----- one changed point
    def choose(self, key, base_only=False):
        """Cheapest fix of one point, as (gates, pin, (kind, net), keys), not yet applied."""
        where = self.base_points.get(key)
        target = self.target[key]
        if where is None:
            where = (self.flop_of[key[2:]], "D")
            self.base_points[key] = where
        point_pin = self.point_pin(where)
        if point_pin is None:
            raise Refused("point %s has no pin that a rewire can move" % key)

        found = self.base_match(target)
        if found is not None and self.base_second.value.get(found) != self.target_second[key]:
            found = None
        if found is not None and target in (0, MASK):
            source_net = self.new_model.point_net(self.new_points[key]) if self.new_points[key][0] != "virtual" \
                else self.new_points[key][1]
            if not self.structural_constant(source_net):
                self.log.append("point %s reads constant on every vector; built from its cone" % key)
                found = None
        if found is not None and self.options.rewire and not self.in_fanout(found, point_pin[0]):
            return (0, point_pin, ("base", found), [(key, where)])

        # Fewest new gates first, then the rewire that mends the most points
        best = None
        changed = set(self.changed_points())
        for candidate in self.rewire_candidates(where) if self.options.rewire else ():
            if candidate in self.blocked:
                continue
            result = self.try_rewire(candidate, base_only)
            if result is None:
                continue
            mended = sum(1 for other, _ in result[3] if other in changed)
            rank = (result[0], -mended)
            if best is None or rank < best_rank:
                best, best_rank = result, rank
        if base_only:
            return best
        source_net = self.new_model.point_net(self.new_points[key]) if self.new_points[key][0] != "virtual" \
            else self.new_points[key][1]
        own_size, _ = self.cone(source_net)
        if best is not None and best[0] <= own_size:
            return best
        return (own_size, point_pin, ("new", source_net), [(key, where)])

    def fix(self, key, base_only=False):
        decision = self.choose(key, base_only)
        if decision is None:
            return
        size, candidate, (kind, net), fixed = decision
        if candidate != self.point_pin(self.base_points[key]):
            self.reasons.append((candidate, {other for other, _ in fixed}))
        if kind == "base":
            self.rewire(candidate, net, key)
            return
        old = self.patched_pins.get(candidate, self.base_model.instances[candidate[0]].pins.get(candidate[1]))
        self.rewire(candidate, self.root_net(net), key, self.new_model.value[net], self.new_second.value[net])
        self.share(old, net, key)

    # ----- one new net for many pins
    def share(self, old, net, key):
        """Move other pins to the new net, or to its complement, wherever that
        mends points and breaks none. The pins tried are the loads of the net
        that the first rewire replaced, of the base nets that the new logic
        reads, and of every base net equal to one of these or to its complement."""
        complement = self.new_complement(net)
        _, leaves = self.cone(net)
        sources = [old] + [match for leaf in leaves for match in (self.leaf_match(leaf), self.inverse_match(leaf))
                           if match is not None]
        nets = []
        for source in sources:
            signature = self.base_model.value.get(source)
            if signature is None or signature in (0, MASK) or not self.usable(signature):
                continue
            for other in [source] + self.by_value.get(signature, []) + self.by_value.get(signature ^ MASK, []):
                if other not in nets:
                    nets.append(other)
        uses = [net] + ([complement] if complement is not None else [])
        pins = []
        for other in nets:
            for user, user_pin in self.base_model.loads.get(other, ()):
                if user == "=" or self.base_model.instances[user].master in self.tie_masters or self.is_spare(user):
                    continue
                pins += [((user, user_pin), use) for use in uses]

        # The rewire that mends the most points goes first, because two pins
        # on one path can each look right alone and be wrong together
        while pins:
            best = None
            for pin_of, use in pins:
                if pin_of in self.patched_pins or pin_of in self.blocked:
                    continue
                result = self.trial(pin_of, self.new_model.value[use], self.new_second.value[use])
                if result is None or not result[0] or result[1]:
                    continue
                if best is None or len(result[0]) > len(best[2][0]):
                    best = (pin_of, use, result)
            if best is None or self.makes_loop(best[0][0], best[1]):
                return
            pin_of, use, result = best
            pins.remove((pin_of, use))
            self.reasons.append((pin_of, result[0]))
            self.rewire(pin_of, self.root_net(use), key + ", shared", self.new_model.value[use],
                        self.new_second.value[use])

    def new_complement(self, net):
        if not hasattr(self, "new_by_value"):
            self.new_by_value = {}
            for other, signature in self.new_model.value.items():
                if other in self.new_model.driver and self.new_model.driver[other][0] in self.new_model.gates:
                    self.new_by_value.setdefault(signature, other)
        found = self.new_by_value.get(self.new_model.value.get(net, 0) ^ MASK)
        if found is None or self.new_second.value.get(found) != self.new_second.value.get(net, 0) ^ MASK:
            return None
        return found

    def makes_loop(self, name, net):
        """True when the new logic of net reads a base net in the fanout of instance name."""
        if name not in self.base_model.gates:
            return False
        _, leaves = self.cone(net)
        fanout = self.fanout(name, limit=None)[0]
        for leaf in leaves:
            for match in (self.leaf_match(leaf), self.inverse_match(leaf)):
                source = self.base_model.driver.get(match) if match else None
                if source and source[0] in fanout:
                    return True
        return False

    def trial(self, pin_of, first, second):
        """Points mended and points broken if pin_of read the signatures first and second."""
        name, pin = pin_of
        after = {}
        keys = None
        for model, value in ((self.base_model, first), (self.base_second, second)):
            if name in model.gates:
                cone, points = self.fanout(name)
                if cone is None:
                    return None
                local = {}
                overlay = _Overlay(model.value, local)
                for gate in sorted(cone, key=lambda gate: self.base_model.rank[gate]):
                    model.evaluate(gate, overlay, {pin: value} if gate == name else None)
                keys = self.keys_at(points)
            else:
                local = {}
                keys = self.keys_at({pin_of})
            for key, where in keys:
                net = self.patched_pins.get(where, self.base_model.point_net(where))
                now = value if where == pin_of else local.get(net, model.value.get(net, 0))
                after.setdefault(key, []).append(now)
        mended, broken = set(), set()
        for key, where in keys:
            if key not in self.target:
                continue
            net = self.patched_pins.get(where, self.base_model.point_net(where))
            right_before = self.base_model.value.get(net, 0) == self.target[key]
            right_after = after[key][0] == self.target[key] and after[key][1] == self.target_second[key]
            if right_before and not right_after:
                broken.add(key)
            elif right_after and not right_before:
                mended.add(key)
        return mended, broken

    # ----- rewires that later ones made redundant
    def drop_redundant(self):
        counts = defaultdict(int)
        for name, pin, old, net in self.rewires:
            counts[(name, pin)] += 1
        for index in range(len(self.rewires) - 1, -1, -1):
            name, pin, old, net = self.rewires[index]
            if counts[(name, pin)] != 1 or old is None or old not in self.base_model.value:
                continue
            result = self.trial((name, pin), self.base_model.value[old], self.base_second.value[old])
            if result is None or result[1]:
                continue
            del self.rewires[index]
            self.unwire((name, pin), old, net)

    def unwire(self, pin_of, old, net):
        name, pin = pin_of
        model = self.base_model
        del self.patched_pins[pin_of]
        model.instances[name].pins[pin] = old
        if pin_of in model.loads.get(net, []):
            model.loads[net].remove(pin_of)
        model.loads[old].append(pin_of)
        if name in model.gates:
            cone, _ = self.fanout(name, limit=None)
            for gate in sorted(cone, key=lambda gate: model.rank[gate]):
                model.evaluate(gate, model.value)
                self.base_second.evaluate(gate, self.base_second.value)
            model.resolve_assigns()
            self.base_second.resolve_assigns()
        self.log.append("rewire %s/%s %s dropped, later rewires cover it" % (name, pin, net))
        used = {entry[3] for entry in self.rewires}
        for source, root in list(self.roots.items()):
            if root not in used:
                del self.roots[source]

    def point_pin(self, where):
        name, pin = where
        if name != "port":
            return (name, pin)
        source = self.base_model.driver.get(pin)
        if source is None or source[0] not in self.base_model.gates:
            return None
        driver = self.base_model.instances[source[0]]
        cell = self.cells[driver.master]
        inputs = [p for p, d in cell.pins.items() if d == "input"]
        if len(inputs) == 1 and cell.functions.get(source[1], "").strip() in (inputs[0], "(%s)" % inputs[0]):
            return (driver.name, inputs[0])
        return None

    def base_match(self, signature, near=None):
        if not self.usable(signature):
            return None
        if signature == 0 or signature == MASK:
            nets = sorted(net for net in self.tie_nets if self.base_model.value.get(net) == signature)
        else:
            nets = self.by_value.get(signature)
        if not nets:
            return None
        if near is None:
            return nets[0]
        return min(nets, key=lambda net: distance(near, self.net_locations(net)[:1]))

    def in_fanout(self, net, name):
        """True when net is in the combinational fanout of instance name (a loop)."""
        model = self.base_model
        if name not in model.gates:
            return False
        source = model.driver.get(net)
        if source is None or source[0] not in model.gates:
            return False
        return source[0] in self.fanout(name, limit=None)[0]

    def fanout(self, name, limit=REWIRE_CONE):
        model = self.base_model
        seen = set()
        points = set()
        work = deque([name])
        while work:
            current = work.popleft()
            if current in seen:
                continue
            seen.add(current)
            if limit and len(seen) > limit:
                return None, None
            instance = model.instances[current]
            cell = self.cells[instance.master]
            for pin, net in instance.pins.items():
                if net is None or cell.pins.get(pin) != "output":
                    continue
                if net in self.point_nets:
                    points |= self.point_nets[net]
                for user, user_pin in model.loads.get(net, ()):
                    if user in model.gates:
                        work.append(user)
                    elif user != "=":
                        points.add((user, user_pin))
                    else:
                        points.add(("port", user_pin))
        return seen, points

    @property
    def point_nets(self):
        if not hasattr(self, "_point_nets"):
            found = defaultdict(set)
            for key, where in self.base_points.items():
                if where[0] == "port":
                    found[where[1]].add(where)
            self._point_nets = found
        return self._point_nets

    def rewire_candidates(self, where):
        model = self.base_model
        net = model.point_net(where)
        found = []
        frontier = [net]
        seen = set()
        for _ in range(REWIRE_DEPTH):
            following = []
            for current in frontier:
                source = model.driver.get(current)
                if source is None or source[0] not in model.gates or source[0] in seen:
                    continue
                seen.add(source[0])
                instance = model.instances[source[0]]
                cell = self.cells[instance.master]
                if instance.master in self.tie_masters or any(n in self.clock_set for n in instance.pins.values() if n):
                    continue
                for pin, other in instance.pins.items():
                    if other and cell.pins.get(pin) == "input":
                        found.append((instance.name, pin))
                        following.append(other)
            frontier = following
        return found

    def try_rewire(self, candidate, base_only=False):
        """Care set and value that one input pin needs; a base or new net that has them."""
        name, pin = candidate
        model = self.base_model
        cone, points = self.fanout(name)
        if cone is None:
            return None
        keys = self.keys_at(points)
        if not keys:
            return None
        ordered = sorted(cone, key=lambda gate: model.rank[gate])
        results = []
        for forced in (0, MASK):
            value = {}
            for gate in ordered:
                instance = model.instances[gate]
                override = {pin: forced} if gate == name else None
                local = _Overlay(model.value, value)
                model.evaluate(gate, local, override)
            results.append(value)
        care = 0
        need = 0
        for key, where in keys:
            if key not in self.target:
                continue
            target = self.target[key]
            net = self.patched_pins.get(where, model.point_net(where))
            low = results[0].get(net, model.value.get(net, 0))
            high = results[1].get(net, model.value.get(net, 0))
            wrong_low = target ^ low
            wrong_high = target ^ high
            if wrong_low & wrong_high:
                return None
            ones = wrong_low & ~wrong_high & MASK
            zeros = wrong_high & ~wrong_low & MASK
            if (ones & care & ~need) or (zeros & need):
                return None
            care |= ones | zeros
            need |= ones
        if bin(care).count("1") < MIN_CARE:
            return None
        ones = bin(need & care).count("1")
        if ones < MIN_ONES or bin(care).count("1") - ones < MIN_ONES:
            return None
        current = model.instances[name].pins[pin]
        matches = self.masked_matches(need, care)
        loop = None
        for net in matches:
            if net == current or net in self.clock_set:
                continue
            if loop is None:
                loop = self.fanout(name, limit=None)[0]
            source = model.driver.get(net)
            if source and source[0] in loop:
                continue
            if not self.holds_on_second(candidate, keys, self.base_second.value.get(net, 0)):
                continue
            return (0, candidate, ("base", net), keys)
        best = None
        for net, signature in () if base_only else self.new_candidates(need, care):
            size, leaves = self.cone(net)
            if loop is None:
                loop = self.fanout(name, limit=None)[0]
            if any(model.driver.get(leaf, ("",))[0] in loop for leaf in leaves):
                continue
            if best is not None and size >= best[0]:
                continue
            if not self.holds_on_second(candidate, keys, self.new_second.value.get(net, 0)):
                continue
            best = (size, candidate, ("new", net), keys)
        return best

    def holds_on_second(self, candidate, keys, replacement):
        name, pin = candidate
        model = self.base_second
        cone, _ = self.fanout(name, limit=REPLACE_CONE)
        if cone is None:
            return False
        local = {}
        overlay = _Overlay(model.value, local)
        for gate in sorted(cone, key=lambda gate: self.base_model.rank[gate]):
            model.evaluate(gate, overlay, {pin: replacement} if gate == name else None)
        for key, where in keys:
            if key not in self.target_second:
                continue
            net = self.patched_pins.get(where, self.base_model.point_net(where))
            if local.get(net, model.value.get(net, 0)) != self.target_second[key]:
                return False
        return True

    def structural_constant(self, net):
        """True when the new netlist ties net to a constant, not when the vectors only say so."""
        model = self.new_model
        for _ in range(64):
            if net in (CONST0, CONST1):
                return True
            source = model.driver.get(net)
            if source is None:
                return False
            if source[0] == "=":
                net = source[1]
                continue
            return model.instances[source[0]].master in self.tie_masters
        return False

    def leaf_match(self, net, near=None):
        """Base net equal to a net of the new netlist on both sets of vectors."""
        if self.new_model.value.get(net, 0) in (0, MASK) and not self.structural_constant(net):
            return None
        found = self.base_match(self.new_model.value.get(net, 0), near)
        if found is None:
            return None
        if self.base_second.value.get(found) != self.new_second.value.get(net, 0):
            return None
        return found

    def inverse_match(self, net, near=None):
        """Base net equal to the complement of a net of the new netlist."""
        signature = self.new_model.value.get(net, 0) ^ MASK
        if signature in (0, MASK):
            return None
        found = self.base_match(signature, near)
        if found is None or self.base_second.value.get(found) != self.new_second.value.get(net, 0) ^ MASK:
            return None
        return found

    def keys_at(self, points):
        if not hasattr(self, "_key_of"):
            self._key_of = {where: key for key, where in self.base_points.items()}
        return [(self._key_of[where], where) for where in points if where in self._key_of]

    def masked_matches(self, need, care):
        care_words = np.array(to_words(care), dtype=np.uint64)
        need_words = np.array(to_words(need), dtype=np.uint64)
        rows = np.nonzero(~((self.matrix ^ need_words) & care_words).any(axis=1))[0]
        return [self.index_nets[row] for row in rows[:50]]

    def new_candidates(self, need, care):
        if not hasattr(self, "new_matrix"):
            value = self.new_model.value
            self.new_nets = [net for net in value if net in self.new_model.driver and value[net] not in (0, MASK)]
            self.new_matrix = np.array([to_words(value[net]) for net in self.new_nets], dtype=np.uint64)
        care_words = np.array(to_words(care), dtype=np.uint64)
        need_words = np.array(to_words(need), dtype=np.uint64)
        rows = np.nonzero(~((self.new_matrix ^ need_words) & care_words).any(axis=1))[0]
        return [(self.new_nets[row], self.new_model.value[self.new_nets[row]]) for row in rows[:20]]

    # ----- cones of new logic
    def cone(self, net):
        """Gates of the new netlist above net down to nets that the base already has."""
        model = self.new_model
        gates = []
        leaves = set()
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            signature = model.value.get(current, 0)
            if current in self.roots or current in self.base_of:
                leaves.add(current)
                continue
            match = self.leaf_match(current) if current != net else None
            if match is not None:
                leaves.add(current)
                continue
            if current != net and self.inverse_match(current) is not None:
                leaves.add(current)
                gates.append(current)
                continue
            source = model.driver.get(current)
            if source is not None and source[0] == "=":
                work.append(source[1])
                continue
            if source is None or source[0] not in model.gates:
                register = source[0] if source else None
                if register in self.flop_of and source[1] == "QN":
                    leaves.add(current)
                    continue
                if current == net and self.base_match(signature) is not None:
                    leaves.add(current)
                    continue
                return 10 ** 9, leaves
            gates.append(source[0])
            instance = model.instances[source[0]]
            cell = self.cells[instance.master]
            for pin, other in instance.pins.items():
                if other and cell.pins.get(pin) == "input":
                    work.append(other)
        return len(gates), leaves

    def suspects(self, wrong):
        """Rewires of base cells that fed points which failed the fresh check."""
        wrong = set(wrong)
        return {candidate for candidate, keys in self.reasons if keys & wrong}

    def root_net(self, net):
        if net not in self.roots:
            for other, root in self.roots.items():
                if self.new_model.value.get(other) == self.new_model.value.get(net) \
                        and self.new_second.value.get(other) == self.new_second.value.get(net):
                    return root
            self.roots[net] = self.fresh_net()
        return self.roots[net]

    def fresh_net(self):
        self.new_net_count += 1
        return "eco_net_%d" % (self.new_net_count - 1)

    def rewire(self, pin_of, net, key, signature=None, second=None):
        name, pin = pin_of
        instance = self.base_model.instances[name]
        old = self.patched_pins.get(pin_of, instance.pins.get(pin))
        self.rewires.append((name, pin, old, net))
        self.patched_pins[pin_of] = net
        instance.pins[pin] = net
        model = self.base_model
        if (name, pin) in model.loads.get(old, []):
            model.loads[old].remove((name, pin))
        model.loads[net].append((name, pin))
        if signature is not None:
            model.value[net] = signature
            self.base_second.value[net] = second
        if name in model.gates:
            cone, _ = self.fanout(name, limit=None)
            for gate in sorted(cone, key=lambda gate: model.rank[gate]):
                model.evaluate(gate, model.value)
                self.base_second.evaluate(gate, self.base_second.value)
            model.resolve_assigns()
            self.base_second.resolve_assigns()
        self.log.append("rewire %s/%s %s -> %s (%s)" % (name, pin, old, net, key))

    # ----- mapping onto the spare kinds
    def map_logic(self):
        self.mapped = []
        if not self.roots:
            return
        model = self.new_model
        gates = []
        leaves = set()
        for net in self.roots:
            work = [net]
            seen = set()
            while work:
                current = work.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in self.base_of:
                    leaves.add(current)
                    continue
                if current != net and (self.leaf_match(current) is not None
                                       or self.inverse_match(current) is not None):
                    leaves.add(current)
                    continue
                source = model.driver.get(current)
                if source is not None and source[0] == "=":
                    work.append(source[1])
                    continue
                if source is None or source[0] not in model.gates:
                    leaves.add(current)
                    continue
                if source[0] not in gates:
                    gates.append(source[0])
                instance = model.instances[source[0]]
                cell = self.cells[instance.master]
                for pin, other in instance.pins.items():
                    if other and cell.pins.get(pin) == "input":
                        work.append(other)
        near = {}
        for root, net in self.roots.items():
            for name, pin, old, new in self.rewires:
                if new == net and self.location(name):
                    near[root] = self.location(name)
        leaf_net = {}
        self.inverted = set()
        for leaf in leaves:
            if leaf in self.roots:
                leaf_net[leaf] = self.roots[leaf]
                continue
            if leaf in self.base_of:
                leaf_net[leaf] = self.base_of[leaf]
                continue
            register = model.driver.get(leaf, ("",))[0]
            if register in self.flop_of:
                leaf_net[leaf] = ("flop", register)
                continue
            spot = self.leaf_spot(leaf, near)
            match = self.leaf_match(leaf, spot)
            if match is None:
                match = self.inverse_match(leaf, spot)
                if match is not None:
                    self.inverted.add(leaf)
            if match is None:
                raise Refused("net %s of the new netlist has no counterpart in the base" % leaf)
            leaf_net[leaf] = match
        self.write_cone(gates, leaves, leaf_net)

    def leaf_spot(self, leaf, near):
        """Location of the rewired pin whose new logic reads this leaf."""
        for root, where in near.items():
            work = [root]
            seen = set()
            while work and len(seen) < 2000:
                current = work.pop()
                if current == leaf:
                    return where
                if current in seen:
                    continue
                seen.add(current)
                source = self.new_model.driver.get(current)
                if source is None or source[0] not in self.new_model.gates:
                    continue
                instance = self.new_model.instances[source[0]]
                cell = self.cells[instance.master]
                work += [net for pin, net in instance.pins.items() if net and cell.pins.get(pin) == "input"]
        return None

    def write_cone(self, gates, leaves, leaf_net):
        model = self.new_model
        work = self.options.work
        os.makedirs(work, exist_ok=True)
        symbol = {}

        def name_of(net):
            if net not in symbol:
                symbol[net] = "n%d" % len(symbol)
            return symbol[net]

        leaf_list = sorted(leaves)
        root_list = list(self.roots)
        internal_roots = [net for net in root_list if net in leaves]
        lines = ["module eco_cone (%s);" % ", ".join(
            ["i%d" % index for index in range(len(leaf_list))] + ["o%d" % index for index in range(len(root_list))])]
        for index, leaf in enumerate(leaf_list):
            lines.append("  input i%d;" % index)
            lines.append("  wire %s = %si%d;" % (name_of(leaf), "~" if leaf in self.inverted else "", index))
        for index in range(len(root_list)):
            lines.append("  output o%d;" % index)
        for gate in gates:
            instance = model.instances[gate]
            cell = self.cells[instance.master]
            for pin, text in cell.functions.items():
                net = instance.pins.get(pin)
                if net is None or net in leaves:
                    continue
                names = {p: name_of(instance.pins[p]) if instance.pins.get(p) else "1'b0" for p in cell.pins}
                lines.append("  wire %s = %s;" % (name_of(net), verilog_code(parse_expression(text), names)))
        for left, right in self.new.assigns:
            if left in symbol and right in symbol and left not in leaves:
                lines.append("  assign %s = %s;" % (name_of(left), name_of(right)))
        for index, net in enumerate(root_list):
            lines.append("  assign o%d = %s;" % (index, name_of(net)))
        lines.append("endmodule")
        source = os.path.join(work, "eco_cone.v")
        open(source, "w").write("\n".join(lines) + "\n")

        genlib = os.path.join(work, "eco_spares.genlib")
        with open(genlib, "w") as channel:
            for master in sorted(self.spare_kinds):
                cell = self.cells[master]
                if cell.sequential:
                    continue
                for pin, text in cell.functions.items():
                    channel.write("GATE %s %.4f %s=%s;\n" % (master, cell.area * 1000, pin,
                                                              genlib_code(parse_expression(text))))
                    channel.write("  PIN * UNKNOWN 1 999 1 0 1 0\n")
        mapped = os.path.join(work, "eco_cone.mapped.v")

        # The synthesis tool maps first. Yosys and ABC stand in only when it
        # fails on the cone, which it does on a constant output.
        if self.options.mapper:
            kinds = sorted(master for master in self.spare_kinds
                           if not self.cells[master].sequential and not master.startswith("HB"))
            run = subprocess.run(self.options.mapper.split() + ["eco_cone", source, mapped] + kinds,
                                 capture_output=True, text=True)
            if run.returncode == 0:
                self.log.append("cone of %d gates mapped by the synthesis tool" % len(gates))
                self.read_mapped(mapped, leaf_list, root_list, leaf_net)
                return
            self.log.append("the synthesis tool failed on the cone (%s), Yosys and ABC mapped it"
                            % (run.stderr.strip().splitlines() or ["no message"])[-1])
        script = ("read_verilog %s; hierarchy -top eco_cone; proc; flatten; opt; techmap; opt -fast; "
                  "abc -genlib %s -script +strash;dc2;map,-a; opt_clean; write_verilog -noattr %s"
                  % (source, genlib, mapped))
        environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm"))
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment)
        if run.returncode != 0:
            raise Refused("mapping the new logic failed: %s" % run.stderr.strip()[-400:])
        self.read_mapped(mapped, leaf_list, root_list, leaf_net)

    def read_mapped(self, path, leaf_list, root_list, leaf_net):
        netlist = Netlist(path, self.cells)
        outside = {}
        for index, leaf in enumerate(leaf_list):
            outside["i%d" % index] = leaf_net[leaf]
        for index, net in enumerate(root_list):
            outside["o%d" % index] = self.roots[net]
        local = {}

        def resolve(net):
            if net in (CONST0, CONST1):
                return net
            if net in outside:
                return outside[net]
            if net not in local:
                local[net] = self.fresh_net()
            return local[net]

        aliases = {}
        for left, right in netlist.assigns:
            aliases[left] = right
        self.gate_list = []
        for instance in netlist.instances.values():
            if instance.master not in self.spare_kinds:
                raise Refused("the new logic needs %s, which is not a spare kind" % instance.master)
            pins = {}
            for pin, net in instance.pins.items():
                while net in aliases and net not in outside:
                    net = aliases[net]
                pins[pin] = resolve(net)
            self.gate_list.append((instance.master, pins))
        for left, right in netlist.assigns:
            if left in outside and outside[left] != resolve(right):
                replacement = resolve(right)
                if replacement in (CONST0, CONST1):
                    signature = 0 if replacement == CONST0 else MASK
                    replacement = self.base_match(signature)
                    if replacement is None:
                        raise Refused("no tie net for a constant output of the new logic")
                self.alias_root(outside[left], replacement)

    def alias_root(self, net, replacement):
        for index, (name, pin, old, new) in enumerate(self.rewires):
            if new == net:
                self.rewires[index] = (name, pin, old, replacement)
                self.base_model.instances[name].pins[pin] = replacement
        for index, (master, pins) in enumerate(self.gate_list):
            for pin, other in pins.items():
                if other == net:
                    pins[pin] = replacement

    # ----- placement of the new logic
    def location(self, name):
        instance = self.base.instances.get(name)
        if instance is None or instance.x is None:
            return None
        return (instance.x, instance.y)

    def net_locations(self, net):
        model = self.base_model
        found = []
        source = model.driver.get(net)
        if source and source[0] in model.instances:
            found.append(self.location(source[0]))
        for user, _ in model.loads.get(net, ())[:8]:
            if user in model.instances:
                found.append(self.location(user))
        return [where for where in found if where]

    def assign_spares(self):
        free = {master: list(names) for master, names in self.spares.items()}
        flop_masters = [master for master in self.spare_kinds if self.cells[master].sequential]
        self.used = defaultdict(list)
        self.state_rows = []
        placed = {}

        flop_nets = {}
        for register, spare in self.flop_of.items():
            instance = self.base.instances[spare]
            flop_nets[register] = instance.pins.get("QN")

        self.gate_list = getattr(self, "gate_list", [])
        gates = self.gate_list
        driver_of = {}
        for index, (master, pins) in enumerate(gates):
            for pin, net in pins.items():
                if self.cells[master].pins.get(pin) == "output":
                    driver_of[net] = index
        users_of = defaultdict(list)
        for name, pin, old, net in self.rewires:
            users_of[net].append((name, pin))

        # A new net is as critical as the worst endpoint that it reaches
        slack_rank = {}
        for name, pin, old, net in self.rewires:
            slack_rank[net] = min(slack_rank.get(net, float("inf")), self.pin_slack(name, pin))
        for _ in range(len(gates)):
            moved = False
            for master, pins in gates:
                cell = self.cells[master]
                worst = min([slack_rank.get(net, float("inf")) for pin, net in pins.items()
                             if cell.pins.get(pin) == "output"] + [float("inf")])
                for pin, net in pins.items():
                    if cell.pins.get(pin) == "input" and worst < slack_rank.get(net, float("inf")):
                        slack_rank[net] = worst
                        moved = True
            if not moved:
                break
        self.net_slack = slack_rank

        # A new flop's output is left out, since the flop is placed after the
        # gates, and a base net counts at its driver only
        flop_outputs = {net for net in flop_nets.values() if net}

        def spot(net, exclude=None):
            found = []
            if isinstance(net, tuple) or net in flop_outputs:
                return found
            if net in driver_of and driver_of[net] in placed:
                found.append(self.location(placed[driver_of[net]]))
            for name, _ in users_of.get(net, ()):
                found.append(self.location(name))
            for index, (master, pins) in enumerate(gates):
                if index in placed and index != exclude and net in pins.values():
                    found.append(self.location(placed[index]))
            if not net.startswith("eco_net_"):
                found += self.net_locations(net)[:1]
            return [where for where in found if where]

        order = sorted(range(len(gates)), key=lambda index: (min(
            [slack_rank.get(net, float("inf")) for net in gates[index][1].values()] + [float("inf")]), index))
        queue = deque(order)
        tries = 0
        while queue:
            index = queue.popleft()
            master, pins = gates[index]
            spots = [where for net in pins.values() if isinstance(net, str) and net not in (CONST0, CONST1)
                     for where in spot(net, index)]
            if not spots and tries < len(gates):
                queue.append(index)
                tries += 1
                continue
            if not free.get(master):
                raise Refused("no free spare %s is left (the patch needs %d of them)"
                              % (master, sum(1 for entry in gates if entry[0] == master)))
            choice = min(free[master], key=lambda name: (distance(self.location(name), spots), name))
            free[master].remove(choice)
            placed[index] = choice
            self.used[master].append(choice)
        self.placed = placed

        # new registers take the nearest free spare flop
        for register in list(self.flop_of):
            if register in self.hand_flops:
                continue
            provisional = self.flop_of[register]
            spots = []
            for name, pin, old, net in self.rewires:
                if name == provisional:
                    spots += spot(net)
            candidates = [name for master in flop_masters for name in free.get(master, [])]
            choice = min(candidates, key=lambda name: (distance(self.location(name), spots), name))
            for master in flop_masters:
                if choice in free.get(master, []):
                    free[master].remove(choice)
            self.used[self.base.instances[choice].master].append(choice)
            if choice != provisional:
                self.swap_flop(provisional, choice)
                self.flop_of[register] = choice

        # resolve flop state nets and write the rows
        def outside(net):
            if isinstance(net, tuple):
                return self.base.instances[self.flop_of[net[1]]].pins.get("QN") or self.flop_qn_of(self.flop_of[net[1]])
            return net

        rows = list(self.state_rows)
        declared = [row[4] for row in self.state_rows]
        for index, (master, pins) in enumerate(gates):
            spare = placed[index]
            instance = self.base.instances[spare]
            cell = self.cells[master]
            for pin in sorted(pins):
                net = outside(pins[pin])
                if net.startswith("eco_net_") and net not in declared:
                    declared.append(net)
                if cell.pins.get(pin) == "input" and instance.pins.get(pin):
                    rows.append(("untie", spare, pin, instance.pins[pin]))
                rows.append(("connect", spare, master, pin, net))
        for name, pin, old, net in self.rewires:
            net = outside(net) if isinstance(net, tuple) else net
            if net.startswith("eco_net_") and net not in declared:
                declared.append(net)
            if self.is_spare(name) and self.cells[self.base.instances[name].master].sequential:
                rows.append(("untie", name, pin, old))
                rows.append(("connect", name, self.base.instances[name].master, pin, net))
            else:
                rows.append(("rewire", name, pin, old, net))
        rows = self.insert_buffers(rows, free, declared)
        rows = [("new_net", net) for net in declared] + rows
        self.rows = rows
        self.check_rows(rows)
        self.report_gates(rows)

    def pin_slack(self, name, pin):
        """Worst endpoint slack in the fanout of a pin, in ps."""
        found = self.slack.get(("%s/%s" % (name, pin)).replace("\\", ""))
        if found is not None:
            return found
        if name not in self.base_model.gates:
            return float("inf")
        cone, points = self.fanout(name, limit=None)
        worst = float("inf")
        for where in points:
            text = where[1] if where[0] == "port" else "%s/%s" % where
            worst = min(worst, self.slack.get(text.replace("\\", ""), float("inf")))
        return worst

    # ----- long new nets
    def net_ends(self, rows):
        """Driver spot and new loads of every net that the patch connects."""
        drivers, loads = {}, defaultdict(list)
        for row in rows:
            if row[0] == "connect":
                _, name, master, pin, net = row
                if self.cells[master].pins.get(pin) == "output":
                    drivers[net] = name
                else:
                    loads[net].append((row, name))
            elif row[0] == "rewire":
                loads[row[4]].append((row, row[1]))
        return drivers, loads

    def driver_spot(self, net, drivers):
        if net in drivers:
            return self.location(drivers[net])
        source = self.base_model.driver.get(net)
        if source and source[0] in self.base.instances:
            return self.location(source[0])
        return None

    def insert_buffers(self, rows, free, declared):
        """A spare buffer near the far loads of every new connection longer than the span limit."""
        unit = self.dbu
        limit = BUFFER_SPAN_UM * unit
        self.buffers = []
        drivers, loads = self.net_ends(rows)
        for net in sorted(loads):
            start = self.driver_spot(net, drivers)
            if start is None:
                continue
            far = [(row, name) for row, name in loads[net]
                   if self.location(name) and distance(start, [self.location(name)]) > limit]
            if not far:
                continue
            spots = [self.location(name) for _, name in far]
            masters = [master for kind in BUFFER_KINDS for master in sorted(free)
                       if master.startswith(kind + "_") and free[master]]
            if not masters:
                self.log.append("net %s spans %.0f um, but no spare buffer is free"
                                % (net, max(distance(start, [where]) for where in spots) / unit))
                continue
            master = masters[0]
            choice = min(free[master], key=lambda name: (distance(self.location(name), spots), name))
            here = self.location(choice)
            if distance(here, spots) + distance(here, [start]) >= distance(start, spots) + limit:
                continue
            free[master].remove(choice)
            self.used[master].append(choice)
            buffered = self.fresh_net()
            declared.append(buffered)
            instance = self.base.instances[choice]
            cell = self.cells[master]
            input_pin = next(pin for pin, direction in cell.pins.items() if direction == "input")
            output_pin = next(pin for pin, direction in cell.pins.items() if direction == "output")
            moved = {id(row) for row, _ in far}
            rows = [row if id(row) not in moved else row[:-1] + (buffered,) for row in rows]
            if instance.pins.get(input_pin):
                rows.append(("untie", choice, input_pin, instance.pins[input_pin]))
            rows.append(("connect", choice, master, input_pin, net))
            rows.append(("connect", choice, master, output_pin, buffered))
            self.buffers.append((choice, master, net, buffered, len(far)))
            self.log.append("buffer %s (%s) on %s for %d loads beyond %.0f um"
                            % (choice, master, net, len(far), BUFFER_SPAN_UM))
        return rows

    def report_gates(self, rows):
        """Cluster and farthest connected pin of every spare the patch uses."""
        drivers, loads = self.net_ends(rows)
        pins_of = defaultdict(list)
        for row in rows:
            if row[0] == "connect":
                pins_of[row[1]].append((row[2], row[3], row[4]))
            elif row[0] == "rewire" and self.is_spare(row[1]):
                pins_of[row[1]].append((self.base.instances[row[1]].master, row[2], row[4]))
        self.gate_report = []
        for name in sorted(pins_of):
            here = self.location(name)
            farthest = 0
            worst = float("inf")
            for master, pin, net in pins_of[name]:
                ends = [self.driver_spot(net, drivers)] + [self.location(other) for _, other in loads.get(net, [])]
                if net in self.base_model.loads:
                    ends += [self.location(user) for user, _ in self.base_model.loads[net][:16]
                             if user in self.base.instances]
                for where in ends:
                    if where and here:
                        farthest = max(farthest, distance(here, [where]))
                worst = min(worst, self.net_slack.get(net, float("inf")))
            master = pins_of[name][0][0]
            match = re.match(r"spare_(c\d+)_", name)
            self.gate_report.append((name, master, match.group(1) if match else "-", farthest / self.dbu, worst))

    def swap_flop(self, old, new):
        old_state = self.base.instances[old].pins.get("QN")
        new_state = self.base.instances[new].pins.get("QN") or self.flop_qn_of(new)
        for index, (name, pin, before, net) in enumerate(self.rewires):
            if name == old:
                name, before = new, self.base.instances[new].pins.get(pin)
            self.rewires[index] = (name, pin, before, new_state if net == old_state else net)
        for master, pins in self.gate_list:
            for pin, net in pins.items():
                if net == old_state:
                    pins[pin] = new_state

    def flop_qn_of(self, spare):
        net = "eco_net_q_%s" % re.sub(r"\W", "_", spare)
        self.base.instances[spare].pins["QN"] = net
        self.state_rows.append(("connect", spare, self.base.instances[spare].master, "QN", net))
        return net

    def check_rows(self, rows):
        model = self.base_model
        for row in rows:
            kind = row[0]
            if kind in ("connect", "untie"):
                name = row[1]
                if not self.is_spare(name):
                    raise Refused("patch row %s names %s, which is not a free spare cell" % (kind, name))
            elif kind == "rewire":
                name = row[1]
                if name not in self.base.instances:
                    raise Refused("patch row rewire names %s, which is not in the base" % name)
            elif kind != "new_net":
                raise Refused("patch row %s would change a cell, not a wire" % kind)

    # ----- outputs
    def write_patch(self, path):
        used = {master: len(names) for master, names in self.used.items()}
        rewires = sum(1 for row in self.rows if row[0] == "rewire")
        with open(path, "w") as channel:
            channel.write("# generated by scripts/eco_patch.py from base %s and new %s (seed %d); do not edit\n"
                          % (project_path(self.options.base), project_path(self.options.new), self.options.seed))
            if self.options.slack:
                channel.write("# slack from %s\n" % os.path.basename(self.options.slack))
            if self.options.hand:
                channel.write("# applied after the hand-written rows of %s, which this list leaves out\n"
                              % project_path(self.options.hand))
            channel.write("# action\tinstance\tkind\tpin\tnet\n")
            for row in self.rows:
                if row[0] == "connect":
                    channel.write("connect\t%s\t%s\t%s\t%s\n" % row[1:])
                elif row[0] == "rewire":
                    channel.write("rewire\t%s\t%s\t%s\t%s\n" % row[1:])
                elif row[0] == "untie":
                    channel.write("untie\t%s\t%s\t%s\n" % row[1:])
                else:
                    channel.write("new_net\t%s\n" % row[1])
            for register, spare in sorted(self.flop_of.items()):
                if register not in self.hand_flops:
                    channel.write("# register\t%s\t%s\n" % (spare, register))
            for key in sorted(self.first_changed):
                channel.write("# changed\t%s\n" % key)
            channel.write("# points changed: %d\n" % len(self.first_changed))
            channel.write("# rewires: %d\n" % rewires)
            channel.write("# new nets: %d\n" % sum(1 for row in self.rows if row[0] == "new_net"))
            for master in sorted(used):
                channel.write("# spares used: %s %d of %d\n" % (master, used[master], len(self.spares[master])))
            channel.write("# spare\tkind\tcluster\tfarthest_pin_um\tslack_ps\n")
            for name, master, cluster, farthest, slack in self.gate_report:
                slack = "-" if slack == float("inf") else "%.1f" % slack
                channel.write("# gate\t%s\t%s\t%s\t%.1f\t%s\n" % (name, master, cluster, farthest, slack))
            for name, master, net, buffered, count in self.buffers:
                channel.write("# buffer\t%s\t%s\t%s\t%s\t%d loads\n" % (name, master, net, buffered, count))
        return used, rewires

    def write_netlist(self, path):
        write_patched(self.base, self.cells, self.rows, path)

    # ----- fresh check of the patched base
    def check(self, path, seed):
        patched = Netlist(path, self.cells)
        aliases = {spare: register for register, spare in self.flop_of.items()}
        model = Model(patched, self.cells, self.held, self.ignored, aliases=aliases)
        vectors = Vectors(seed, self.source_keys | set(model.source_keys()))
        model.simulate(vectors)
        reference = self.new_model
        reference.simulate(vectors)
        points = model.points()
        wrong = []
        for key, where in self.new_points.items():
            if key not in points:
                wrong.append(key)
                continue
            want_net = where[1] if where[0] == "virtual" else reference.point_net(where)
            if model.value.get(model.point_net(points[key]), 0) != reference.value.get(want_net, 0):
                wrong.append(key)
        return wrong


# ----- netlist edits --------------------------------------------------------
def write_patched(base, cells, rows, path):
    """The netlist with the connect, rewire and new_net rows applied."""
    pins_of = defaultdict(dict)
    for row in rows:
        if row[0] == "connect":
            pins_of[row[1]][row[3]] = row[4]
        elif row[0] == "rewire":
            pins_of[row[1]][row[2]] = row[4]
    text = base.text
    pieces = []
    cursor = 0
    declared = [row[1] for row in rows if row[0] == "new_net"]
    edits = []
    edits.append((base.last_wire, base.last_wire, "".join("\n wire %s;" % net for net in declared)))
    for name, changes in pins_of.items():
        instance = base.instances[name]
        edits.append((instance.start, instance.end, instance_text(base, cells, instance, changes)))
    for start, end, replacement in sorted(edits):
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    with open(path, "w") as channel:
        channel.write("".join(pieces))


def instance_text(base, cells, instance, changes):
    cell = cells[instance.master]
    pins = dict(instance.pins)
    pins.update(changes)
    grouped = {}
    for pin, net in pins.items():
        base_pin = pin.split("[")[0]
        if base_pin in cell.buses:
            grouped.setdefault(base_pin, [])
        else:
            grouped[pin] = net
    parts = []
    for pin, net in grouped.items():
        if pin in cell.buses:
            high, low = cell.buses[pin]
            step = -1 if high >= low else 1
            nets = [pins["%s[%d]" % (pin, bit)] for bit in range(high, low + step, step)]
            parts.append(".%s({%s})" % (pin, ", ".join(net_text(base, net) for net in nets)))
        else:
            parts.append(".%s(%s)" % (pin, net_text(base, net) if net else ""))
    name = instance.name
    name = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    return "%s %s (%s);" % (instance.master, name, ",\n    ".join(parts))


class _Overlay(dict):
    """Writes go to the local layer, reads fall through to the base values."""

    def __init__(self, base, local):
        super().__init__()
        self.base_values = base
        self.local = local

    def get(self, key, default=None):
        if key in self.local:
            return self.local[key]
        return self.base_values.get(key, default)

    def __setitem__(self, key, value):
        self.local[key] = value


def read_rows(path):
    """Rows of a patch list, and the registers that its spare flops stand for."""
    rows = []
    registers = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# register\t") and len(fields) == 3:
            registers[fields[2]] = fields[1]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        if fields[0] == "new_net" and len(fields) == 2:
            rows.append(("new_net", fields[1]))
        elif fields[0] == "untie" and len(fields) == 4:
            rows.append(tuple(fields))
        elif fields[0] in ("connect", "rewire") and len(fields) == 5:
            rows.append(tuple(fields))
        else:
            raise Refused("%s: row not understood: %s" % (path, line.strip()))
    return rows, registers


def project_path(path):
    """Path from the project root (the nearest folder above with design.json or .git), else the file name."""
    path = os.path.abspath(path)
    folder = os.path.dirname(path)
    while folder != os.path.dirname(folder):
        if os.path.exists(os.path.join(folder, "design.json")) or os.path.exists(os.path.join(folder, ".git")):
            return os.path.relpath(path, folder)
        folder = os.path.dirname(folder)
    return os.path.basename(path)


def to_words(value):
    return [(value >> (64 * word)) & 0xFFFFFFFFFFFFFFFF for word in range(WIDTH // 64)]


def distance(where, spots):
    if where is None:
        return float("inf")
    if not spots:
        return 0
    return sum(abs(where[0] - x) + abs(where[1] - y) for x, y in spots)


# ----- command line ---------------------------------------------------------
def main():
    # Choices among equal candidates follow set order, which must not change
    # from one run to the next
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))
    parser = argparse.ArgumentParser(description="Functional ECO onto spare cells, as connectivity edits only.")
    parser.add_argument("--base", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--base-def", required=True, help="routed DEF, for cell locations and spares")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--slack", help="endpoint slack TSV: endpoint_pin, slack_ps")
    parser.add_argument("--patch", required=True, help="patch list (TSV) to write")
    parser.add_argument("--netlist", required=True, help="patched netlist (Verilog) to write")
    parser.add_argument("--work", required=True, help="scratch folder for the mapping run")
    parser.add_argument("--kinds", help="spare kinds to use (default: every spare_* master in the DEF)")
    parser.add_argument("--hold", nargs="*", default=["scan_en", "scan_mode"], help="inputs held at 0")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out"], help="outputs left out of the compare")
    parser.add_argument("--no-rewire", dest="rewire", action="store_false",
                        help="build every changed point from spares, with no rewire of base cells")
    parser.add_argument("--verify-netlist", help="also check this netlist (the block after the patch) "
                        "against the new netlist")
    parser.add_argument("--proof-netlist", help="the patched netlist with each new register's spare flop "
                        "under the register's own name, for the equivalence tool")
    parser.add_argument("--mapper", help="command that maps a cone onto the spare kinds: "
                        "MAPPER TOP SOURCE NETLIST KIND..; Yosys and ABC map when it is not given or fails")
    parser.add_argument("--hand", help="hand-written patch rows, applied to the base before the generated ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    options = parser.parse_args()

    # Hand-written rows go onto the base first, and the generated list covers
    # only the points that still differ after them
    options.hand_base = None
    options.hand_registers = {}
    if options.hand:
        try:
            hand_rows, options.hand_registers = read_rows(options.hand)
            cells = read_liberty(liberty_paths(options.flow_home))
            base = Netlist(options.base, cells)
            for row in hand_rows:
                name = row[1] if row[0] != "new_net" else None
                if name is not None and name not in base.instances:
                    raise Refused("%s names %s, which is not in the base" % (options.hand, name))
                if row[0] in ("connect", "untie") and not name.startswith("spare_"):
                    raise Refused("%s connects %s, which is not a spare cell" % (options.hand, name))
            os.makedirs(options.work, exist_ok=True)
            options.hand_base = os.path.join(options.work, "hand_base.v")
            write_patched(base, cells, hand_rows, options.hand_base)
        except Refused as reason:
            print("eco_patch: REFUSED %s" % reason, file=sys.stderr)
            return 1

    # A rewire that only looked right on the first vectors is blocked, and the
    # patch is built again
    blocked = set()
    try:
        for attempt in range(3):
            engine = Engine(options, blocked)
            engine.run()
            used, rewires = engine.write_patch(options.patch)
            engine.write_netlist(options.netlist)
            wrong = engine.check(options.netlist, options.seed + 1000 + attempt)
            suspects = engine.suspects(wrong) - blocked
            if not wrong or not suspects:
                break
            print("eco_patch: %d points failed fresh vectors, %d rewires blocked for another attempt"
                  % (len(wrong), len(suspects)))
            blocked |= suspects
        if options.verify_netlist and not wrong:
            wrong += engine.check(options.verify_netlist, options.seed + 2000)
    except Refused as reason:
        print("eco_patch: REFUSED %s" % reason, file=sys.stderr)
        return 1
    # The equivalence tool pairs registers by name, and a spare flop that
    # stands for a new register otherwise pairs with nothing
    if options.proof_netlist:
        text = open(options.netlist).read()
        for register, spare in sorted(engine.flop_of.items()):
            text, count = re.subn(r"(\n\s*\S+\s+)%s(\s*\()" % re.escape(spare),
                                  lambda match: match.group(1) + "\\" + register + " " + match.group(2), text, count=1)
            if count != 1:
                print("eco_patch: REFUSED spare flop %s not found in the patched netlist" % spare, file=sys.stderr)
                return 1
        with open(options.proof_netlist, "w") as channel:
            channel.write(text)
    for line in engine.log:
        print("eco_patch: %s" % line)
    gates = ", ".join("%s %d" % (master, count) for master, count in sorted(used.items())) or "none"
    print("eco_patch: %d points changed, %d rewires, spares used: %s"
          % (len(engine.first_changed), rewires, gates))
    if wrong:
        print("eco_patch: FAIL %d points differ in the patched netlist, e.g. %s" % (len(wrong), wrong[0]),
              file=sys.stderr)
        return 1
    print("eco_patch: patched netlist matches the new netlist on fresh vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
