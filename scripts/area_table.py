#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# area_table.py : netlist area by register block
# ---------------------------------------------------------------------------
import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict

KINDS = [
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("adder_compare", "adder/compare"),
    ("and_or", "AND-OR selects"),
    ("simple", "simple gates"),
    ("buffer_inverter", "buffers/inverters"),
    ("other", "other"),
]

KIND_PATTERNS = [
    ("registers", re.compile(r"^(DFF|SDF)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("adder_compare", re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")),
    ("and_or", re.compile(r"^(AOI|OAI|AO|OA)\d")),
    ("simple", re.compile(r"^(NAND|NOR|AND|OR)\d")),
    ("buffer_inverter", re.compile(r"^(BUF|INV)")),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<bad>.)
""", re.X | re.S)


def fail(message):
    print(f"area_table FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def cell_kind(cell):
    for kind, pattern in KIND_PATTERNS:
        if pattern.match(cell):
            return kind
    return "other"


# ===========================================================================
# Liberty
# ===========================================================================

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
# The semicolon is optional at the end of a line (INVBUF areas leave it out)
SIMPLE_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*(;|$)")
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        opened = GROUP_OPEN.match(line)
        if opened:
            group, argument = opened.group(1), opened.group(2).strip()
            if group == "cell" and cell is None:
                cell = {"area": None, "pins": {}, "clocks": set(), "state": False}
                cells[argument] = cell
                cell_depth = depth + 1
            elif cell is not None and group in ("pin", "bus") and depth == cell_depth:
                pin = argument
                pin_depth = depth + 1
                cell["pins"].setdefault(pin, None)
            elif cell is not None and group in STATE_GROUPS:
                cell["state"] = True
        else:
            attribute = SIMPLE_ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "area" and depth == cell_depth:
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell" and depth == cell_depth:
                    cell["state"] = True
                elif pin is not None and depth == pin_depth:
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "clock" and value == "true":
                        cell["clocks"].add(pin)

        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None
    if depth != 0:
        fail(f"unbalanced braces in {path}")


# ===========================================================================
# Netlist
# ===========================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.error(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value))
            self.positions.append(match.start())
        self.index = 0
        self.widths = {}
        self.port_direction = {}
        self.instances = []
        self.aliases = []
        self.module = None
        self.parse()

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        text = self.text.splitlines()[line - 1].strip() if line <= self.text.count("\n") + 1 else ""
        fail(f"{self.path}:{line}: {message}: {text[:120]}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.error(self.positions[self.index], f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.error(self.positions[self.index - 1], f"expected a name, found {value!r}")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.error(self.positions[self.index - 1], f"expected an index, found {value!r}")
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            kind, value = self.peek()
            if value == "module" and kind == "name":
                if self.module is not None:
                    self.error(self.positions[self.index], "second module in a flat netlist")
                self.take()
                self.module = self.take_name()
                self.skip_to(";")
            elif value == "endmodule":
                self.take()
            elif value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name" and self.module is not None:
                self.instance()
            else:
                self.error(self.positions[self.index], f"unparsed statement at {value!r}")
        if self.module is None:
            fail(f"{self.path}: no module")

    def skip_to(self, stop):
        while self.take()[1] != stop:
            pass

    def declaration(self):
        direction = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
        while True:
            name = self.take_name()
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if direction != "wire":
                self.port_direction[name] = direction
            separator = self.take()[1]
            if separator == ";":
                break
            if separator != ",":
                self.error(self.positions[self.index - 1], "bad declaration")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error(self.positions[self.index - 1], "assign of unequal widths")
        self.aliases.extend(zip(left, right))

    def instance(self):
        start = self.positions[self.index]
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.error(start, "parameterized instance")
        name = self.take_name()
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.error(self.positions[self.index], "connection by position")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                separator = self.take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.error(self.positions[self.index - 1], "bad connection list")
        else:
            self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins, start))

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_number()
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error(self.positions[self.index - 1], "bad concatenation")
        if kind == "number":
            self.take()
            width, _, digits = value.partition("'")
            return [None] * (int(width) if digits and width else 1)
        if kind != "name":
            self.error(self.positions[self.index], f"unparsed expression at {value!r}")
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take_number()
            self.take("]")
            return bit_range(name, msb, lsb)
        if name in self.widths:
            return bit_range(name, *self.widths[name])
        return [name]


def bit_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ===========================================================================
# Rules
# ===========================================================================

def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                fail(f"{path}:{number}: expected unit, block and regex separated by tabs")
            try:
                pattern = re.compile(fields[2])
            except re.error as problem:
                fail(f"{path}:{number}: bad regex: {problem}")
            rules.append((fields[0].strip(), fields[1].strip(), pattern, number))
    if not rules:
        fail(f"{path}: no rules")
    return rules


def match_rule(rules, name, hits):
    for index, (unit, block, pattern, _) in enumerate(rules):
        if pattern.search(name):
            hits[index] += 1
            return (unit, block)
    return None


# ===========================================================================
# Attribution
# ===========================================================================

def attribute(netlist, cells, rules):
    missing = sorted({cell for _, cell, _, _ in netlist.instances if cell not in cells})
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:10])}")
    no_area = sorted({cell for _, cell, _, _ in netlist.instances if cells[cell]["area"] is None})
    if no_area:
        fail(f"no area for {', '.join(no_area[:10])}")

    # drivers and readers
    driver = {}
    inputs_of = []
    for number, (name, cell, pins, start) in enumerate(netlist.instances):
        library_pins = cells[cell]["pins"]
        reads = []
        for pin, bits in pins.items():
            direction = library_pins.get(pin, "absent")
            if direction == "absent":
                netlist.error(start, f"pin {pin} is not in the Liberty cell {cell}")
            if direction == "output":
                for bit in bits:
                    if bit is None:
                        continue
                    if bit in driver:
                        netlist.error(start, f"net {bit} has a second driver")
                    driver[bit] = number
            elif direction == "input" and pin not in cells[cell]["clocks"]:
                reads.extend(bit for bit in bits if bit is not None)
            elif direction not in ("input", "output"):
                netlist.error(start, f"pin {pin} of {cell} has direction {direction}")
        inputs_of.append(reads)
    alias = {}
    for left, right in netlist.aliases:
        if left is None:
            fail("assign to a constant")
        if left in driver or left in alias:
            fail(f"net {left} has a second driver")
        alias[left] = right

    # endpoints
    hits = [0] * len(rules)
    endpoints = defaultdict(list)
    block_order = []
    state = [cells[cell]["state"] for _, cell, _, _ in netlist.instances]
    owner = {}
    for number, (name, cell, _, _) in enumerate(netlist.instances):
        if not state[number]:
            continue
        block = match_rule(rules, name, hits)
        if block is None:
            fail(f"no rule for {cell} {name}")
        owner[number] = block
        endpoints[block].extend(inputs_of[number])
    outputs = [name for name, direction in netlist.port_direction.items() if direction != "input"]
    for port in outputs:
        bits = bit_range(port, *netlist.widths[port]) if port in netlist.widths else [port]
        block = match_rule(rules, f"port:{port}", hits)
        if block is None:
            fail(f"no rule for output port {port}")
        endpoints[block].extend(bits)
    unused = [rules[index][3] for index, count in enumerate(hits) if count == 0]
    if unused:
        fail(f"rules on lines {', '.join(map(str, unused))} match nothing")

    # fan-in cones
    readers = defaultdict(set)
    for block, nets in endpoints.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            while net in alias:
                net = alias[net]
                if net is None:
                    break
            source = driver.get(net) if net is not None else None
            if source is None or state[source] or source in seen:
                continue
            seen.add(source)
            readers[source].add(block)
            stack.extend(inputs_of[source])

    # sums by block and kind
    totals = defaultdict(lambda: defaultdict(float))
    for number, (name, cell, _, _) in enumerate(netlist.instances):
        area = cells[cell]["area"]
        kind = cell_kind(cell)
        if state[number]:
            shares = [owner[number]]
        elif readers[number]:
            shares = sorted(readers[number])
        else:
            shares = [("unread", "unread")]
        for block in shares:
            totals[block][kind] += 1.0 / len(shares)
            totals[block]["area"] += area / len(shares)

    order = []
    for unit, block, _, _ in rules:
        if (unit, block) not in order:
            order.append((unit, block))
    return order, totals


# ===========================================================================
# Tables
# ===========================================================================

def row_values(values):
    cells_total = sum(values[kind] for kind, _ in KINDS)
    return [values[kind] for kind, _ in KINDS] + [cells_total, values["area"]]


def rst_table(rows):
    header = ["block"] + [title for _, title in KINDS] + ["total cells", "total um2"]
    text = [[label] + [f"{value:.0f}" for value in values[:2]] + [f"{value:.1f}" for value in values[2:-1]]
            + [f"{values[-1]:.2f}"] for label, values in rows]
    widths = [max(len(line[column]) for line in [header] + text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[0].ljust(widths[0]) if column == 0 else header[column].rjust(widths[column])
                             for column in range(len(header))), rule]
    for line in text:
        lines.append("  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                               for column in range(len(header))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Area of a flat netlist by register block")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--rules", required=True, help="unit, block and instance regex, tab separated")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--sum", action="append", default=[], metavar="NAME=UNIT,UNIT",
                        help="extra table summing blocks of the same name over units")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    rules = read_rules(arguments.rules)
    netlist = Netlist(arguments.netlist)
    order, totals = attribute(netlist, cells, rules)

    units = []
    for unit, _ in order:
        if unit not in units:
            units.append(unit)
    tables = []
    for unit in units:
        rows = [(block, row_values(totals[(unit, block)])) for name, block in order if name == unit]
        tables.append((unit, rows))
    for spec in arguments.sum:
        name, _, members = spec.partition("=")
        members = [member.strip() for member in members.split(",")]
        if not name or any(member not in units for member in members):
            fail(f"bad --sum {spec!r}")
        blocks = []
        for unit, block in order:
            if unit in members and block not in blocks:
                blocks.append(block)
        rows = []
        for block in blocks:
            merged = defaultdict(float)
            for member in members:
                for key, value in totals[(member, block)].items():
                    merged[key] += value
            rows.append((block, row_values(merged)))
        tables.append((name.strip(), rows))
    for _, rows in tables:
        rows.append(("total", [sum(values[column] for _, values in rows) for column in range(len(rows[0][1]))]))

    design = defaultdict(float)
    for values in totals.values():
        for key, value in values.items():
            design[key] += value
    netlist_area = sum(cells[cell]["area"] for _, cell, _, _ in netlist.instances)
    if abs(design["area"] - netlist_area) > 1e-6 * max(1.0, netlist_area):
        fail(f"attributed area {design['area']:.3f} differs from the netlist's {netlist_area:.3f}")
    summary = [(unit, rows[-1][1]) for unit, rows in tables[:len(units)]]
    summary.append(("unread", row_values(totals[("unread", "unread")])))
    summary.append(("total", row_values(design)))

    # document
    title = f"Area of {netlist.module} by register block"
    print(title)
    print("=" * len(title))
    print()
    print(f"The tables split the {len(netlist.instances)} cells of the synthesized netlist among register "
          "blocks. A combinational cell belongs to the fan-in cone of every block whose register, clock-gate, "
          "macro or output-port inputs it reaches, and a cell in k cones adds 1/k of its count and area to "
          "each, so counts can be fractional. Cones end at register, clock-gate and macro outputs and at "
          "input ports. Cells in no cone are listed as unread.")
    print()
    print("The kinds are cell families read from the cell names, not RTL functions. Multiplexers, "
          "saturation and clamps mostly map to AND-OR cells, adders and compares to full adders, majority "
          "and XOR cells. The other column holds tie cells and macros. Areas are Liberty areas in um2.")
    for number, (unit, rows) in enumerate(tables + [("summary", summary)], 1):
        heading = f"{number}. {unit}"
        print()
        print(heading)
        print("-" * len(heading))
        print()
        if unit == "summary":
            print("The totals of the units, the unread cells and the whole netlist are listed below.")
        else:
            print(f"The area of the {unit} blocks is listed below.")
        print()
        print(rst_table(rows))

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "block"] + [kind for kind, _ in KINDS] + ["cells", "area_um2"])
        for unit, rows in tables + [("summary", summary)]:
            for block, values in rows:
                writer.writerow([unit, block] + [f"{value:.3f}" for value in values])


if __name__ == "__main__":
    main()
