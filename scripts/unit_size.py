#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys

# units of the plan, by instance path
# Rows come in this order. The longest pattern that matches names the unit, so a part wins over its whole.
UNITS = [
    ("Clock and reset", r"u_clock_reset\."),
    ("Ingress", r"u_ingress\."),
    ("Energy unit", r"u_energy\."),
    ("Occupancy statistics", r"u_occupancy\."),
    ("Sample buffers", r"u_sample_buffer\."),
    ("Correlator pool, lanes", r"u_pool\.gen_lane\[\d+\]\.u_lane\."),
    ("Correlator pool, bank selects", r"u_pool\.gen_lane\[\d+\]\.u_lane\.u_bank_select\."),
    ("Correlator pool, reference table", r"u_pool\.u_reference_table\."),
    ("Correlator pool, PSS reference", r"u_pool\.u_pss_reference\."),
    ("Correlator pool, rounds and read schedule", r"u_pool\."),
    ("Scheduler, windows and assignment", r"u_scheduler\."),
    ("Scheduler, hand-off", r"u_scheduler\.u_handoff\."),
    ("RSRP accumulators, update", r"u_rsrp\.gen_carrier\[\d+\]\.u_update\."),
    ("RSRP accumulators, input, squaring and banks", r"u_rsrp\."),
    ("Messages, inbound queue", r"u_msg_in\."),
    ("Messages, parser and registers", r"u_parser\."),
    ("Report packing, reports", r"u_report\."),
    ("Report packing, outbound queue", r"u_msg_out\."),
]
UNIT_PATTERNS = sorted(((name, re.compile(pattern)) for name, pattern in UNITS),
                       key=lambda unit: -len(unit[1].pattern))
TOP = "Top level and ports"
SHARED = "Shared between units"
CLOCK_TREE = "Clock trees"


class Unreadable(Exception):
    pass


def unit_of(path):
    for name, pattern in UNIT_PATTERNS:
        if pattern.match(path):
            return name
    return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                line = line.split("//")[0]
                if depth == 1:
                    found = re.match(r'\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
                    if found:
                        cell = cells.setdefault(found.group(1), {"area": None, "pins": {}, "kind": "logic"})
                        cell.update(pins={}, clocks=set(), functions={})
                elif depth == 2 and cell is not None:
                    found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
                    if found:
                        pin = found.group(2)
                        cell["pins"][pin] = None
                    found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if found:
                        cell["area"] = float(found.group(1))
                    if re.match(r"\s*(ff|latch)\s*\(", line) and cell["kind"] == "logic":
                        cell["kind"] = "register"
                    if re.match(r"\s*memory\s*\(", line):
                        cell["kind"] = "memory"
                    if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell["kind"] = "clock gate"
                elif depth == 3 and cell is not None and pin is not None:
                    found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if found:
                        cell["pins"][pin] = found.group(1)
                    if re.match(r"\s*clock\s*:\s*true\b", line):
                        cell["clocks"].add(pin)
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found:
                        cell["functions"][pin] = found.group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
        if depth != 0:
            raise Unreadable(f"{path}: braces do not balance")
    for name, cell in cells.items():
        if cell["area"] is None or any(direction is None for direction in cell["pins"].values()):
            raise Unreadable(f"Liberty cell {name} lacks an area or a pin direction")
    return cells


# structural netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;:.=#])|(\S)")


def tokens(path):
    with open_text(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    for found in TOKEN.finditer(source):
        escaped, word, constant, number, mark, other = found.groups()
        if other:
            raise Unreadable(f"{path}: unexpected character {other!r} at offset {found.start()}")
        if escaped:
            yield ("name", escaped)
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    width = int(width)
    base = value[1] if value[0] in "sS" else value[0]
    digits = (value[2:] if value[0] in "sS" else value[1:]).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return ["x"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    return [str((number >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse(path):
    stream = list(tokens(path))
    position = 0
    modules = {}

    def peek():
        return stream[position] if position < len(stream) else ("end", None)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise Unreadable(f"{path}: expected {value or kind} at token {position}, found {token[1]!r}")
        position += 1
        return token[1]

    def expression():
        if peek() == ("mark", "{"):
            take()
            parts = [expression()]
            while peek() == ("mark", ","):
                take()
                parts.append(expression())
            take("mark", "}")
            return ("concat", parts)
        if peek()[0] == "constant":
            return ("constant", take())
        name = take("name")
        if peek() == ("mark", "["):
            take()
            high = take("number")
            low = high
            if peek() == ("mark", ":"):
                take()
                low = take("number")
            take("mark", "]")
            return ("bits", name, high, low)
        return ("net", name)

    while peek()[0] != "end":
        take("name", "module")
        module = Module(take("name"))
        modules[module.name] = module
        take("mark", "(")
        while peek() != ("mark", ")"):
            module.ports.append(take("name"))
            if peek() == ("mark", ","):
                take()
        take("mark", ")")
        take("mark", ";")
        while peek() != ("name", "endmodule"):
            word = take("name")
            if word in ("input", "output", "inout", "wire"):
                if peek() == ("name", "wire"):
                    take()
                span = None
                if peek() == ("mark", "["):
                    take()
                    high = take("number")
                    take("mark", ":")
                    low = take("number")
                    take("mark", "]")
                    span = (high, low)
                while True:
                    module.ranges[take("name")] = span
                    if peek() != ("mark", ","):
                        break
                    take()
                take("mark", ";")
            elif word == "assign":
                left = expression()
                take("mark", "=")
                module.assigns.append((left, expression()))
                take("mark", ";")
            else:
                if peek() == ("mark", "#"):
                    raise Unreadable(f"{path}: parameters on instance of {word}")
                instance = take("name")
                take("mark", "(")
                connections = {}
                while peek() != ("mark", ")"):
                    take("mark", ".")
                    pin = take("name")
                    take("mark", "(")
                    connections[pin] = expression() if peek() != ("mark", ")") else None
                    take("mark", ")")
                    if peek() == ("mark", ","):
                        take()
                take("mark", ")")
                take("mark", ";")
                module.instances.append((word, instance, connections))
        take("name", "endmodule")
    return modules


class Design:
    """Leaf cells of a netlist with their pins on flat net numbers."""

    def __init__(self, modules, top, cells):
        self.parent = []
        self.leaves = []
        self.port_nets = set()
        self.constants = {bit: self.new_net() for bit in "01x"}
        module = modules[top]
        ports = {}
        for port in module.ports:
            for bit in self.bit_names(module, port):
                net = self.new_net()
                ports[bit] = net
                self.port_nets.add(net)
        self.elaborate(modules, cells, module, "", ports)
        self.port_nets = {self.find(net) for net in self.port_nets}
        for leaf in self.leaves:
            leaf["pins"] = {pin: [self.find(net) for net in nets] for pin, nets in leaf["pins"].items()}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    @staticmethod
    def bit_names(module, name):
        if name not in module.ranges:
            raise Unreadable(f"module {module.name}: {name} is not declared")
        span = module.ranges[name]
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def bits(self, module, local, expression):
        kind = expression[0]
        if kind == "concat":
            return [net for part in expression[1] for net in self.bits(module, local, part)]
        if kind == "constant":
            return [self.constants[bit] for bit in constant_bits(expression[1])]
        if kind == "net":
            names = self.bit_names(module, expression[1])
        else:
            _, name, high, low = expression
            self.bit_names(module, name)
            step = -1 if high >= low else 1
            names = [(name, index) for index in range(high, low + step, step)]
        nets = []
        for name in names:
            if name not in local:
                local[name] = self.new_net()
            nets.append(local[name])
        return nets

    def elaborate(self, modules, cells, module, path, ports):
        local = dict(ports)
        for left, right in module.assigns:
            left_nets = self.bits(module, local, left)
            right_nets = self.bits(module, local, right)
            if len(left_nets) != len(right_nets):
                raise Unreadable(f"module {module.name}: assign of unequal widths")
            for first, second in zip(left_nets, right_nets):
                self.join(first, second)
        for kind, name, connections in module.instances:
            full = path + name
            pins = {pin: self.bits(module, local, expression) for pin, expression in connections.items()
                    if expression is not None}
            child = modules.get(kind)
            if child is None:
                if kind not in cells:
                    raise Unreadable(f"{full}: cell {kind} has no Liberty view")
                self.leaves.append({"name": full, "cell": kind, "pins": pins})
                continue
            child_ports = {}
            for pin, nets in pins.items():
                names = self.bit_names(child, pin)
                if len(names) != len(nets):
                    raise Unreadable(f"{full}: pin {pin} has {len(nets)} bits for {len(names)}")
                child_ports.update(zip(names, nets))
            self.elaborate(modules, cells, child, full + ".", child_ports)


def read_design(path, cells):
    modules = parse(path)
    used = {kind for module in modules.values() for kind, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules")
    return Design(modules, tops[0], cells)


# units of unnamed cells
def assign_units(design, cells):
    """Give each cell its unit: by its path, else by the units whose registers, memories or ports its outputs reach."""
    readers = {}
    drivers = {}
    for index, leaf in enumerate(design.leaves):
        pins = cells[leaf["cell"]]["pins"]
        leaf["unit"] = unit_of(leaf["name"])
        for pin, nets in leaf["pins"].items():
            for net in nets:
                if pins.get(pin) == "output":
                    drivers.setdefault(net, []).append((index, pin))
                else:
                    readers.setdefault(net, []).append((index, pin))
    reached = {}

    def outputs_of(index):
        leaf = design.leaves[index]
        pins = cells[leaf["cell"]]["pins"]
        return [net for pin, nets in leaf["pins"].items() if pins.get(pin) == "output" for net in nets]

    def reach_of(start):
        # iterative depth-first walk over unnamed combinational cells
        stack = [(start, False)]
        visiting = set()
        while stack:
            index, done = stack.pop()
            if index in reached or (not done and index in visiting):
                continue
            visiting.add(index)
            outputs = outputs_of(index)
            later = [reader for net in outputs for reader, _ in readers.get(net, [])
                     if design.leaves[reader]["unit"] is None and reader not in reached
                     and reader not in visiting]
            if not done and later:
                stack.append((index, True))
                stack.extend((reader, False) for reader in later)
                continue
            units = set()
            for net in outputs:
                if net in design.port_nets:
                    units.add(TOP)
                for reader, _ in readers.get(net, []):
                    unit = design.leaves[reader]["unit"]
                    units |= {unit} if unit is not None else reached.get(reader, set())
            reached[index] = units

    for leaf in design.leaves:
        if leaf["unit"] is None and leaf["name"].startswith("clkbuf_"):
            leaf["unit"] = CLOCK_TREE
    for index, leaf in enumerate(design.leaves):
        if leaf["unit"] is None:
            reach_of(index)
    for index, units in reached.items():
        leaf = design.leaves[index]
        if leaf["unit"] is None:
            units = units - {CLOCK_TREE}
            leaf["unit"] = units.pop() if len(units) == 1 else (TOP if not units else SHARED)
    return drivers, readers


def row_order(used):
    order = [name for name, _ in UNITS] + [CLOCK_TREE, SHARED, TOP]
    return [name for name in order if name in used]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend(("     - " + cell).rstrip() for cell in row[1:])
    return "\n".join(lines)


def figure(value, digits=0):
    return f"{value:,.{digits}f}"


# size of each unit
def size(arguments):
    cells = read_liberty(arguments.liberty)
    design = read_design(arguments.netlist, cells)
    drivers, readers = assign_units(design, cells)
    counts = {}
    for leaf in design.leaves:
        cell = cells[leaf["cell"]]
        entry = counts.setdefault(leaf["unit"], {"cells": 0, "area": 0.0, "registers": 0, "inverters": 0,
                                                 "memories": 0, "memory_area": 0.0})
        if cell["kind"] == "memory":
            entry["memories"] += 1
            entry["memory_area"] += cell["area"]
            continue
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["kind"] == "register":
            entry["registers"] += 1
        if leaf["cell"].startswith("INV"):
            # an inverter that reads a register's only output, QN
            source = [driver for net in leaf["pins"].get("A", []) for driver in drivers.get(net, [])]
            if any(cells[design.leaves[index]["cell"]]["kind"] == "register" and pin == "QN"
                   for index, pin in source):
                entry["inverters"] += 1
    rows = []
    total = {key: 0 for key in ("cells", "area", "registers", "inverters", "memories", "memory_area")}
    for unit in row_order(counts):
        entry = counts[unit]
        for key in total:
            total[key] += entry[key]
        memories = f"{entry['memories']}, {figure(entry['memory_area'])} um2" if entry["memories"] else ""
        rows.append([unit, figure(entry["cells"]), figure(entry["area"], 1), figure(entry["registers"]),
                     figure(entry["inverters"]), memories])
    rows.append(["Total", figure(total["cells"]), figure(total["area"], 1), figure(total["registers"]),
                 figure(total["inverters"]), f"{total['memories']}, {figure(total['memory_area'])} um2"])
    print(f".. written by scripts/unit_size.py size from {arguments.netlist}")
    print()
    print(table(["Unit", "Cells", "Cell area (um2)", "Registers", "Inverters on QN", "Memories"], rows))
    if arguments.flat_cells:
        difference = total["cells"] - arguments.flat_cells
        print()
        print(f"standard cells {total['cells']} against {arguments.flat_cells} flat, "
              f"{difference:+d} ({100 * difference / arguments.flat_cells:+.2f}%)")
    return 0


# workload power of each unit
def power(arguments):
    cells = read_liberty(arguments.liberty)
    design = read_design(arguments.netlist, cells)
    assign_units(design, cells)
    unit_by_name = {leaf["name"]: leaf["unit"] for leaf in design.leaves}
    with open(arguments.report) as text:
        figures = json.load(text)["figures"]
    sums = {}
    listed = 0.0
    memory_listed = 0.0
    with open(arguments.instances) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{arguments.instances}: unknown columns {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{arguments.instances}:{number}: {len(fields)} fields")
            name, cell, total = fields[0], fields[1], float(fields[5])
            listed += total
            if total == 0.0:
                continue
            if name not in unit_by_name:
                raise Unreadable(f"{arguments.instances}:{number}: {name} is not in the netlist")
            kind = cells[cell]["kind"]
            column = {"register": "registers", "clock gate": "registers", "memory": "memories"}.get(kind, "logic")
            if kind == "memory":
                memory_listed += total
            entry = sums.setdefault(unit_by_name[name], {"registers": 0.0, "memories": 0.0, "logic": 0.0})
            entry[column] += total
    # Sign-off adds a fixed figure for each memory to what its Liberty view gives.
    fixed = figures["power_mw"] - 1e3 * listed
    fixed_memory = figures["macro_power_mw"] - 1e3 * memory_listed
    if abs(fixed - fixed_memory) > 0.01:
        raise Unreadable(f"the power outside the table, {fixed:.3f} mW, is not the memories' "
                         f"{fixed_memory:.3f} mW")
    rows = []
    for unit in row_order(sums):
        entry = sums[unit]
        unit_total = sum(entry.values()) * 1e3
        rows.append([unit] + [figure(entry[key] * 1e3, 2) if entry[key] else ""
                              for key in ("registers", "memories", "logic")]
                    + [figure(unit_total, 2), f"{100 * unit_total / figures['power_mw']:.1f}%"])
    rows.append(["Fixed memory figures of the sign-off limits", "", figure(fixed, 2), "", figure(fixed, 2),
                 f"{100 * fixed / figures['power_mw']:.1f}%"])
    rows.append(["Total", "", "", "", figure(figures["power_mw"], 2), "100%"])
    print(f".. written by scripts/unit_size.py power from {arguments.instances}")
    print()
    print(table(["Unit", "Registers and clock gates (mW)", "Memories (mW)", "Logic and buffers (mW)",
                 "Total (mW)", "Share"], rows))
    return 0


# cells without a Liberty view
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        with open_text(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = macros.setdefault(words[1], {"class": None, "area": None})
                elif macro is not None and words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro is not None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) == 2 and macro is not None and macros.get(words[1]) is macro:
                    macro = None
    return macros


# Only cells with no logic may lack a Liberty view: taps and fill, each known by its LEF class.
PHYSICAL_CLASSES = {"CORE WELLTAP": "tap", "CORE SPACER": "fill"}


def add_physical_cells(cells, macros):
    # Area is the LEF's, as sign-off counts it. The kit's Liberty gives the ICG cells 0.70038 um2 against
    # 0.69984 in their LEF.
    for name, cell in cells.items():
        if name in macros and macros[name]["area"] is not None:
            cell["area"] = macros[name]["area"]
    for name, macro in macros.items():
        kind = PHYSICAL_CLASSES.get(macro["class"])
        if name in cells or kind is None:
            continue
        if macro["area"] is None:
            raise Unreadable(f"LEF macro {name} has no size")
        cells[name] = {"area": macro["area"], "pins": {}, "kind": kind, "clocks": set(), "functions": {}}


def single_input_function(cell):
    """The function of a cell with one input and one output: buffer, inverter or neither."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
    if not inputs and function in ("0", "1"):
        return "tie"
    if len(inputs) != 1:
        return None
    return {inputs[0]: "buffer", "!" + inputs[0]: "inverter", inputs[0] + "'": "inverter"}.get(function)


def connections(design, cells):
    drivers = {}
    readers = {}
    constants = {design.find(net) for net in design.constants.values()}
    for index, leaf in enumerate(design.leaves):
        pins = cells[leaf["cell"]]["pins"]
        for pin, nets in leaf["pins"].items():
            for net in nets:
                if net in constants:
                    continue
                if pins.get(pin) == "output":
                    drivers.setdefault(net, []).append((index, pin))
                else:
                    readers.setdefault(net, []).append((index, pin))
    return drivers, readers


def clock_buffers(design, cells, drivers, readers):
    """Buffers and inverters whose every output net reaches clock pins alone, through more of them."""
    repeaters = {index for index, leaf in enumerate(design.leaves)
                 if single_input_function(cells[leaf["cell"]]) in ("buffer", "inverter")}
    found = set()

    def output_nets(index):
        leaf = design.leaves[index]
        pins = cells[leaf["cell"]]["pins"]
        return [net for pin, nets in leaf["pins"].items() if pins.get(pin) == "output" for net in nets]

    def clock_only(net):
        return bool(readers.get(net)) and all(
            pin in cells[design.leaves[index]["cell"]]["clocks"] or index in found
            for index, pin in readers[net])

    # walk up from the clock pins, one driver at a time
    waiting = [net for net in readers if clock_only(net)]
    while waiting:
        net = waiting.pop()
        for index, _ in drivers.get(net, []):
            if index in repeaters and index not in found and all(clock_only(out) for out in output_nets(index)):
                found.add(index)
                leaf = design.leaves[index]
                waiting.extend(net for pin, nets in leaf["pins"].items()
                               if cells[leaf["cell"]]["pins"].get(pin) == "input" for net in nets
                               if clock_only(net))
    return found, clock_only


KINDS = [
    "Registers",
    "Clock gates",
    "Memories, Liberty power",
    "Memories, fixed sign-off figures",
    "Clock tree buffers and inverters",
    "Hold buffers",
    "Port buffers",
    "Other buffers and inverters",
    "Other logic",
    "Spare flops",
    "Spare gates and their ties",
    "Tie cells",
    "Tap cells",
    "Fill and decap cells",
]
HOLD = re.compile(r"hold\d+$")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|memory_clock_)")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


def kind_of_cells(design, cells):
    """The kind of each leaf cell, and what the names and the connections showed."""
    drivers, readers = connections(design, cells)
    clock_driving, clock_only = clock_buffers(design, cells, drivers, readers)
    notes = {"clock by connection": [], "clock by name only": 0, "port by connection": [], "clock logic": set()}

    # A port buffer drives an output port or is the only reader of an input port, as the place stage holds them.
    def on_port(index):
        leaf = design.leaves[index]
        pins = cells[leaf["cell"]]["pins"]
        for pin, nets in leaf["pins"].items():
            for net in nets:
                if net not in design.port_nets:
                    continue
                if pins.get(pin) == "output" or len(readers.get(net, [])) == 1 and not drivers.get(net):
                    return True
        return False

    kinds = []
    for index, leaf in enumerate(design.leaves):
        cell = cells[leaf["cell"]]
        name = leaf["name"]
        function = single_input_function(cell)
        repeater = function in ("buffer", "inverter")
        if name.startswith("spare_"):
            # Spares keep their names once a fix wires them in, so a used spare stays in its row.
            kind = "Spare flops" if cell["kind"] == "register" else "Spare gates and their ties"
        elif cell["kind"] == "memory":
            kind = "Memories, Liberty power"
        elif cell["kind"] == "register":
            kind = "Registers"
        elif cell["kind"] == "clock gate":
            kind = "Clock gates"
        elif cell["kind"] == "tap":
            kind = "Tap cells"
        elif cell["kind"] == "fill":
            kind = "Fill and decap cells"
        elif function == "tie":
            kind = "Tie cells"
        elif HOLD.match(name):
            if function != "buffer":
                raise Unreadable(f"{name}: hold repair cell {leaf['cell']} is not a buffer")
            kind = "Hold buffers"
        elif repeater and (CLOCK_TREE_NAME.match(name) or index in clock_driving):
            kind = "Clock tree buffers and inverters"
            if not CLOCK_TREE_NAME.match(name):
                notes["clock by connection"].append(name)
            elif index not in clock_driving:
                notes["clock by name only"] += 1
        elif function == "buffer" and on_port(index):
            kind = "Port buffers"
            if not PORT_BUFFER.match(name):
                notes["port by connection"].append(name)
        elif PORT_BUFFER.match(name):
            raise Unreadable(f"{name}: {leaf['cell']} is named as a port buffer but is not one")
        elif repeater:
            kind = "Other buffers and inverters"
        else:
            kind = "Other logic"
        outputs = [net for pin, nets in leaf["pins"].items() if cell["pins"].get(pin) == "output" for net in nets]
        if kind in ("Other logic", "Other buffers and inverters") and outputs and all(map(clock_only, outputs)):
            notes["clock logic"].add(name)
        kinds.append(kind)
    return kinds, notes


def read_instances(path):
    rows = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable(f"{path}: unknown columns {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not fields[0] or not fields[1]:
                raise Unreadable(f"{path}:{number}: cannot read {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read {line.rstrip()!r}") from None
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                raise Unreadable(f"{path}:{number}: power out of range in {line.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise Unreadable(f"{path}:{number}: the parts do not add up to the total")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


POWER_PARTS = ("internal", "switching", "leakage", "total")
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                  "sequential_power_mw", "clock_power_mw", "placed_cells", "cell_area_um2")


def kind_sums(netlist, instances, report, cells):
    """Power, count and area of each kind of one layout, checked against its report."""
    design = read_design(netlist, cells)
    kinds, notes = kind_of_cells(design, cells)
    rows = read_instances(instances)
    with open(report) as text:
        content = json.load(text)
    figures = content.get("figures", {})
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Unreadable(f"{report}: no figure {', '.join(missing)}")
    sums = {kind: {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
            for kind in KINDS}
    placed = {"cells": 0, "area": 0.0}
    clock_logic = 0.0
    present = {leaf["name"] for leaf in design.leaves}
    for name, (cell, values) in rows.items():
        if name not in present and cells.get(cell, {}).get("kind") != "fill":
            raise Unreadable(f"{instances}: {name} ({cell}) is not in the netlist")
    for leaf, kind in zip(design.leaves, kinds):
        cell = cells[leaf["cell"]]
        entry = sums[kind]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["kind"] != "memory":
            placed["cells"] += 1
            placed["area"] += cell["area"]
        if leaf["name"] not in rows:
            raise Unreadable(f"{netlist}: {leaf['name']} has no line in {instances}")
        listed_cell, values = rows.pop(leaf["name"])
        if listed_cell != leaf["cell"]:
            raise Unreadable(f"{instances}: {leaf['name']} is {listed_cell}, the netlist has {leaf['cell']}")
        for part, value in zip(POWER_PARTS, values):
            entry[part] += 1e3 * value
        if leaf["name"] in notes["clock logic"]:
            clock_logic += 1e3 * values[3]

    # fill left out of the netlist
    fill = 0
    for name, (cell, values) in rows.items():
        if any(values):
            raise Unreadable(f"{instances}: fill {name} draws power")
        fill += 1

    # sign-off counts placed cells without the taps
    taps = sums["Tap cells"]
    if (placed["cells"] - taps["cells"] != figures["placed_cells"]
            or abs(placed["area"] - taps["area"] - figures["cell_area_um2"]) > 0.01):
        raise Unreadable(f"{netlist}: {placed['cells'] - taps['cells']} cells of "
                         f"{placed['area'] - taps['area']:.3f} um2 without the taps, the report gives "
                         f"{figures['placed_cells']} of {figures['cell_area_um2']:.3f} um2")

    # Sign-off adds a fixed figure for each memory to its Liberty power, within macro_power_mw alone.
    memories = sums["Memories, Liberty power"]
    fixed = figures["macro_power_mw"] - memories["total"]
    if fixed < -0.01:
        raise Unreadable(f"{report}: macro power {figures['macro_power_mw']:.3f} mW is below "
                         f"the memories' Liberty power {memories['total']:.3f} mW")
    sums["Memories, fixed sign-off figures"]["total"] = fixed
    total = {key: sum(entry[key] for entry in sums.values()) for key in sums["Registers"]}
    for part in POWER_PARTS:
        key = "power_mw" if part == "total" else f"{part}_power_mw"
        if abs(total[part] - figures[key]) > 0.01:
            raise Unreadable(f"{instances}: {part} power of the kinds adds up to {total[part]:.3f} mW, "
                             f"the report gives {figures[key]:.3f} mW")
    groups = {"sequential": (figures["sequential_power_mw"], sums["Registers"]["total"] + sums["Spare flops"]["total"]),
              "clock": (figures["clock_power_mw"], sums["Clock tree buffers and inverters"]["total"]
                        + sums["Clock gates"]["total"] + clock_logic)}
    return {"sums": sums, "total": total, "power_mw": figures["power_mw"], "placed": placed, "fill": fill,
            "notes": notes, "groups": groups, "name": content.get("name", report)}


def signed(value, digits=0):
    text = f"{value:+,.{digits}f}"
    return text[1:] if float(text.replace(",", "")) == 0 else text


def listed_names(found):
    shown = ", ".join(sorted(found)[:6]) + (", ..." if len(found) > 6 else "")
    return f"{len(found)} ({shown})" if found else "0"


# power and area of each cell kind
def kinds(arguments):
    cells = read_liberty(arguments.liberty)
    add_physical_cells(cells, read_lef(arguments.lef))
    after = kind_sums(arguments.netlist, arguments.instances, arguments.report, cells)
    before = kind_sums(*arguments.before, cells) if arguments.before else None
    labels = arguments.labels or [run["name"] for run in (before, after) if run]
    if len(labels) != (2 if before else 1):
        raise Unreadable(f"--labels needs {2 if before else 1} names")
    used = [kind for kind in KINDS
            if any(run["sums"][kind]["cells"] or run["sums"][kind]["total"] for run in (before, after) if run)]

    rows = []
    if before is None:
        for kind in used:
            entry = after["sums"][kind]
            share = f"{100 * entry['total'] / after['power_mw']:.1f}%"
            if entry["cells"]:
                rows.append([kind] + [figure(entry[part], 2) for part in POWER_PARTS]
                            + [share, figure(entry["cells"]), figure(entry["area"], 1)])
            else:
                rows.append([kind, "", "", "", figure(entry["total"], 2), share, "", ""])
        total = after["total"]
        rows.append(["Total"] + [figure(total[part], 2) for part in POWER_PARTS]
                    + ["100%", figure(total["cells"]), figure(total["area"], 1)])
        header = ["Kind", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share", "Cells",
                  "Cell area (um2)"]
        print(f".. written by scripts/unit_size.py kinds for {labels[0]}")
    else:
        for kind in used + ["Total"]:
            pair = [run["total"] if kind == "Total" else run["sums"][kind] for run in (before, after)]
            row = [kind]
            for key, digits in (("total", 2), ("cells", 0), ("area", 1)):
                if key != "total" and not any(entry["cells"] for entry in pair):
                    row += ["", "", ""]
                    continue
                values = [entry[key] for entry in pair]
                row += [figure(value, digits) for value in values] + [signed(values[1] - values[0], digits)]
            rows.append(row)
        first, second = labels
        header = ["Kind"] + [f"{what}, {label}" for what in ("Power (mW)", "Cells", "Cell area (um2)")
                             for label in (first, second, "difference")]
        print(f".. written by scripts/unit_size.py kinds for {first} against {second}")
    print()
    print(table(header, rows))
    print()
    for label, run in zip(labels, (before, after) if before else (after,)):
        placed = run["placed"]
        print(f"placed standard cells of {label}: {placed['cells']:,}, {placed['area']:,.3f} um2, "
              f"fill left out {run['fill']:,}")
        notes = run["notes"]
        print(f"clock tree cells of {label} known by their connections alone: "
              f"{listed_names(notes['clock by connection'])}, "
              f"named as clock tree but driving other nets too: {notes['clock by name only']}")
        print(f"port buffers of {label} known by their connections alone: "
              f"{listed_names(notes['port by connection'])}")
        signoff, kinds_sum = run["groups"]["sequential"]
        print(f"sequential power of {label}: {signoff:.3f} mW in the report, {kinds_sum:.3f} mW "
              f"in registers and spare flops")
        signoff, kinds_sum = run["groups"]["clock"]
        print(f"clock power of {label}: {signoff:.3f} mW in the report, {kinds_sum:.3f} mW in clock tree cells, "
              f"clock gates and other logic that drives clock nets only, {listed_names(notes['clock logic'])}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="cells, area and power of each unit")
    commands = parser.add_subparsers(dest="command", required=True)
    size_command = commands.add_parser("size")
    size_command.add_argument("netlist")
    size_command.add_argument("--liberty", nargs="+", required=True)
    size_command.add_argument("--flat-cells", type=int)
    power_command = commands.add_parser("power")
    power_command.add_argument("netlist")
    power_command.add_argument("instances")
    power_command.add_argument("report")
    power_command.add_argument("--liberty", nargs="+", required=True)
    kinds_command = commands.add_parser("kinds")
    kinds_command.add_argument("netlist")
    kinds_command.add_argument("instances")
    kinds_command.add_argument("report")
    kinds_command.add_argument("--liberty", nargs="+", required=True)
    kinds_command.add_argument("--lef", nargs="+", required=True,
                               help="cell LEF files, for the tap and fill cells that have no Liberty view")
    kinds_command.add_argument("--before", "--compare", nargs=3, metavar=("NETLIST", "INSTANCES", "REPORT"),
                               help="an earlier layout, written beside this one with the difference")
    kinds_command.add_argument("--labels", nargs="+", help="names of the layouts in the table")
    arguments = parser.parse_args()
    commands = {"size": size, "power": power, "kinds": kinds}
    try:
        return commands[arguments.command](arguments)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
