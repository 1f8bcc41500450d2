#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import gzip
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree", "clock gates", "flops", "lockup latches", "hold cells", "combinational", "leakage"]
UNIT_PARTS = ["flops", "combinational", "clock"]
UNIT_PART_OF = {"clock tree": "clock", "clock gates": "clock", "flops": "flops", "lockup latches": "combinational",
                "hold cells": "combinational", "combinational": "combinational"}
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
CLOCK_TREE_NAMES = ("clkbuf", "clkinv", "clkload")
HOLD_NAMES = ("hold",)
CLOCK_ROOT = "clock root"
OUTPUTS = "outputs"
UNREACHED = "unreached"
TILE_INPUTS = "tile inputs"
SCAN_LOCKUPS = "scan lockups"
TOLERANCE = 0.005
ROW_TOLERANCE = 1e-5


class BreakdownError(Exception):
    pass


# LIBERTY
# Only pin directions and clock pins are read. They are the same in every corner and threshold flavour, so cells are
# keyed by their name without the kit suffix and files are read only until every cell in use has been found.
LIBERTY_TOKEN = re.compile(rb'\b(cell|pin|direction|clock)\s*[(:]\s*"?(\w+)')
KIT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_(SL|L|R|SRAM)VT_")


def base_name(cell):
    return KIT_SUFFIX.sub("", cell)


def liberty_order(path):
    name = os.path.basename(path)
    flavour = FLAVOUR.search(name)
    return ("_TT_" not in name, flavour.group(1) if flavour else "~", name)


def read_liberty_file(path, library):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    pins = pin = None
    for match in LIBERTY_TOKEN.finditer(data):
        key, value = match.group(1), match.group(2).decode()
        if key == b"cell":
            pins = library.setdefault(base_name(value), {"directions": {}, "clocks": set()})
            pin = None
        elif key == b"pin" and pins is not None:
            pin = value
        elif key == b"direction" and pin is not None:
            pins["directions"][pin] = value
        elif key == b"clock" and pin is not None and value == "true":
            pins["clocks"].add(pin)


def read_liberty(paths, cells):
    missing = {base_name(cell) for cell in cells}
    library = {}
    for path in sorted(paths, key=liberty_order):
        if not missing:
            break
        read_liberty_file(path, library)
        missing -= library.keys()
    if missing:
        raise BreakdownError(f"no Liberty file read gives the cells {', '.join(sorted(missing))}")
    return library


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\S",
                   re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
INDEX = re.compile(r"\[\d+\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise BreakdownError(f"{path}: {error}")
        self.tokens = [token for token in TOKEN.findall(text) if token[:2] not in ("//", "/*", "(*")]
        self.position = 0

    def fail(self, message):
        raise BreakdownError(f"{self.path}: {message} (token {self.position})")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"'{wanted}' expected, '{token}' found")

    def name(self):
        token = self.next()
        if token.startswith("\\"):
            return token[1:]
        if not SIMPLE_NAME.match(token):
            self.fail(f"a name expected, '{token}' found")
        return token

    def net_name(self):
        token = self.next()
        if token.startswith("\\"):
            # an escaped name that is also a plain one is the same net
            return token[1:] if SIMPLE_NAME.match(token[1:]) else token
        if not SIMPLE_NAME.match(token):
            self.fail(f"a net expected, '{token}' found")
        return token

    def number(self):
        token = self.next()
        if not token.isdigit():
            self.fail(f"a number expected, '{token}' found")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.expect("module")
            module = self.module()
            modules[module.name] = module
        if not modules:
            self.fail("holds no module")
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("module parameters are not read")
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.fail("assign statements are not read; the netlist is expected to connect cells alone")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.next()
        span = None
        if self.peek() == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.net_name()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                if kind == "inout":
                    self.fail(f"inout port {name} is not read")
                module.ports[name] = kind
                module.port_bits[name] = module.bits(name)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail(f"',' or ';' expected, '{token}' found")

    def instance(self, module, cell):
        if not SIMPLE_NAME.match(cell) and not cell.startswith("\\"):
            self.fail(f"'{cell}' is no cell name")
        if self.peek() == "#":
            self.fail(f"parameters of {cell} are not read")
        name = self.name()
        self.expect("(")
        connections = []
        if self.peek() != ")":
            while True:
                if self.next() != ".":
                    self.fail(f"{name}: connections by position are not read")
                pin = self.name()
                self.expect("(")
                bits = self.expression(module) if self.peek() != ")" else []
                self.expect(")")
                connections.append((pin, bits))
                token = self.next()
                if token == ")":
                    break
                if token != ",":
                    self.fail(f"{name}: ',' or ')' expected, '{token}' found")
        else:
            self.next()
        self.expect(";")
        module.instances.append((name, cell, connections))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.next()
            if (self.peek() or "").isdigit():
                self.fail("replications are not read")
            bits = []
            while True:
                bits += self.expression(module)
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail(f"',' or '}}' expected, '{token}' found")
        if "'" in token:
            self.next()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 32)
        name = self.net_name()
        if self.peek() != "[":
            return module.bits(name)
        self.next()
        msb = self.number()
        if self.peek() == ":":
            self.next()
            lsb = self.number()
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.expect("]")
        return [f"{name}[{msb}]"]


def read_module(path):
    modules = Parser(path).modules()
    if len(modules) != 1:
        raise BreakdownError(f"{path}: {len(modules)} modules, one expected")
    return next(iter(modules.values()))


# POWER TABLE
def read_power(path):
    rows = {}
    physical = set()
    physical_leakage = 0.0
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    with handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header")
        width = len(header)
        at_name, at_cell, at_internal, at_switching, at_leakage, at_total = (header.index(column)
                                                                               for column in COLUMNS)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != width:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where the header has {width}")
            name, cell = fields[at_name], fields[at_cell]
            if not name or not cell:
                raise BreakdownError(f"{path}:{number}: no instance or cell")
            try:
                internal, switching = float(fields[at_internal]), float(fields[at_switching])
                leakage, total = float(fields[at_leakage]), float(fields[at_total])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power that is no number: {line.strip()}")
            if not math.isfinite(internal + switching + leakage + total):
                raise BreakdownError(f"{path}:{number}: a power that is not finite: {line.strip()}")
            if abs(total - internal - switching - leakage) > ROW_TOLERANCE * abs(total) + 1e-18:
                raise BreakdownError(f"{path}:{number}: total_w is not internal + switching + leakage")
            if name in rows or name in physical:
                raise BreakdownError(f"{path}:{number}: {name} has a row already")
            if cell.startswith(PHYSICAL_CELLS):
                if internal or switching:
                    raise BreakdownError(f"{path}:{number}: physical cell {name} draws internal or switching power")
                physical.add(name)
                physical_leakage += leakage
            else:
                rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows, len(physical), physical_leakage


def read_report(path, *figures):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: {error}")
    values = []
    for figure in figures:
        value = report.get("figures", {}).get(figure) if isinstance(report, dict) else None
        if not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: no figure {figure}")
        values.append(float(value))
    return values


# CONNECTIVITY
class Design:
    def __init__(self, module, library, macros, clock_port):
        self.module = module
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.macro = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_nets = set()

        for port, direction in module.ports.items():
            for bit in module.port_bits[port]:
                if direction == "input":
                    self.driver[bit] = -1
                else:
                    self.output_nets.add(bit)
        if clock_port not in module.ports or module.ports[clock_port] != "input":
            raise BreakdownError(f"{module.name}: no input port {clock_port}")
        if len(module.port_bits[clock_port]) != 1:
            raise BreakdownError(f"{module.name}: clock port {clock_port} is a vector")
        self.clock_net = module.port_bits[clock_port][0]

        for index, (name, cell, connections) in enumerate(module.instances):
            inputs, outputs, clocks = [], [], set()
            if cell in macros:
                pins = self.macro_pins(name, cell, connections, macros[cell], clock_port)
                self.macro.append(True)
            else:
                pins = self.cell_pins(name, cell, connections, library[base_name(cell)])
                self.macro.append(False)
            for pin, net, direction, clock in pins:
                if clock:
                    clocks.add(pin)
                if net is None:
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise BreakdownError(f"{module.name}: net {net} has two drivers, the second {name}/{pin}")
                    self.driver[net] = index
                    outputs.append((pin, net))
                else:
                    self.loads[net].append((index, pin))
                    inputs.append((pin, net))
            self.names.append(name)
            self.cells.append(cell)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.clock_pins.append(clocks)

    def cell_pins(self, name, cell, connections, pins):
        for pin, bits in connections:
            direction = pins["directions"].get(pin)
            if direction not in ("input", "output"):
                what = f"of direction {direction}" if direction else "that the Liberty does not give"
                raise BreakdownError(f"{self.module.name}: {name} ({cell}) connects pin {pin} {what}")
            if len(bits) != 1:
                raise BreakdownError(f"{self.module.name}: {name}/{pin} connects {len(bits)} bits")
            yield pin, bits[0], direction, pin in pins["clocks"]

    def macro_pins(self, name, cell, connections, macro, clock_port):
        for port, bits in connections:
            if port not in macro.ports:
                raise BreakdownError(f"{self.module.name}: {name} ({cell}) connects {port}, which {cell} lacks")
            port_bits = macro.port_bits[port]
            if bits and len(bits) != len(port_bits):
                raise BreakdownError(f"{self.module.name}: {name}/{port} connects {len(bits)} bits of "
                                     f"{len(port_bits)}")
            for pin, net in zip(port_bits, bits):
                yield pin, net, macro.ports[port], port == clock_port

    def is_buffer(self, index, library):
        if self.macro[index]:
            return False
        directions = list(library[base_name(self.cells[index])]["directions"].values())
        return directions.count("input") == 1 and directions.count("output") == 1


# CLASSES AND UNITS
def sequential_class(cell, pins):
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    if cell.startswith("DLL"):
        return "lockup latches"
    if pins["clocks"]:
        raise BreakdownError(f"{cell} has a clock pin but is of no known kind (SDF*, DFF*, DLL*, ICG*)")
    return None


def unit_namer(depth, fold):
    def name_unit(name):
        parts = name.split(".")
        if len(parts) == 1:
            return None
        unit = ".".join(parts[:min(depth, len(parts) - 1)])
        return INDEX.sub("[*]", unit) if fold else unit
    return name_unit


def classify(design, library, name_unit):
    count = len(design.names)
    kinds = [None] * count
    units = [None] * count
    sequential = [False] * count
    buffer = [design.is_buffer(index, library) for index in range(count)]

    # registers and gates
    for index, (name, cell) in enumerate(zip(design.names, design.cells)):
        if design.macro[index]:
            kinds[index] = "macro"
            continue
        kind = sequential_class(cell, library[base_name(cell)])
        if kind:
            kinds[index] = kind
            sequential[index] = True
            if kind != "clock gates":
                units[index] = name_unit(name) or (SCAN_LOCKUPS if kind == "lockup latches"
                                                          else design.module.name)

    # clock sinks below each net
    sink_memo = {}

    def gate_unit(index):
        if units[index] is None:
            units[index] = name_unit(design.names[index]) or CLOCK_ROOT
            below = set()
            for _, net in design.outputs[index]:
                below |= sinks(net)
            if units[index] == CLOCK_ROOT and len(below) == 1:
                units[index] = next(iter(below))
        return units[index]

    def sinks(net):
        if net in sink_memo:
            return sink_memo[net]
        sink_memo[net] = frozenset()
        found = set()
        for index, pin in design.loads.get(net, ()):
            if pin in design.clock_pins[index]:
                if kinds[index] == "macro":
                    found.add(TILE_INPUTS)
                elif kinds[index] == "clock gates":
                    found.add(gate_unit(index))
                else:
                    found.add(units[index])
            elif buffer[index] and not sequential[index]:
                for _, below in design.outputs[index]:
                    found |= sinks(below)
        sink_memo[net] = frozenset(found)
        return sink_memo[net]

    # buffers and inverters from the clock port
    on_clock = set()
    stack = [design.clock_net]
    seen = {design.clock_net}
    while stack:
        net = stack.pop()
        for index, pin in design.loads.get(net, ()):
            if buffer[index] and not sequential[index]:
                on_clock.add(index)
                onward = design.outputs[index]
            elif kinds[index] == "clock gates" and pin in design.clock_pins[index]:
                onward = design.outputs[index]
            else:
                continue
            for _, below in onward:
                if below not in seen:
                    seen.add(below)
                    stack.append(below)

    for index, name in enumerate(design.names):
        if kinds[index] == "clock gates":
            gate_unit(index)
        if kinds[index] is not None:
            continue
        if name.startswith(CLOCK_TREE_NAMES) or (index in on_clock and not name.startswith(HOLD_NAMES) and any(
                sinks(net) for _, net in design.outputs[index])):
            kinds[index] = "clock tree"
            below = set()
            for _, net in design.outputs[index]:
                below |= sinks(net)
            units[index] = name_unit(name) or (next(iter(below)) if len(below) == 1 else CLOCK_ROOT)
        elif name.startswith(HOLD_NAMES):
            kinds[index] = "hold cells"
        else:
            kinds[index] = "combinational"

    # nearest register fed
    # A breadth-first search backwards from every register's data pins at once gives each cell to the unit of the
    # register nearest in cells; those that feed no register go to the output ports, and any left feed nothing.
    label = {}

    def search(queue):
        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            index = design.driver.get(net, -1)
            if index < 0 or index in label or kinds[index] not in ("combinational", "hold cells"):
                continue
            label[index] = unit
            for _, above in design.inputs[index]:
                queue.append((above, unit))

    queue = collections.deque()
    for index in range(count):
        if sequential[index] or kinds[index] == "macro":
            unit = TILE_INPUTS if kinds[index] == "macro" else units[index]
            for pin, net in design.inputs[index]:
                if pin not in design.clock_pins[index]:
                    queue.append((net, unit))
    search(queue)
    search(collections.deque((net, OUTPUTS) for net in sorted(design.output_nets)))

    for index, name in enumerate(design.names):
        if kinds[index] in ("combinational", "hold cells"):
            units[index] = name_unit(name) or label.get(index, UNREACHED)
    return kinds, units


# SUMS
def new_sum():
    return [0, 0.0, 0.0, 0.0]


def add(total, internal, switching, leakage, count=1):
    total[0] += count
    total[1] += internal
    total[2] += switching
    total[3] += leakage


class Level:
    def __init__(self, folder, macros, clock_port, name_unit):
        self.folder = folder
        netlist = os.path.join(folder, "layout", "final.v")
        for path in (netlist, os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "report.json")):
            if not os.path.isfile(path):
                raise BreakdownError(f"{path}: no such file")
        self.module = read_module(netlist)
        self.module.instances = [instance for instance in self.module.instances
                                 if not instance[1].startswith(PHYSICAL_CELLS)]
        self.name = self.module.name
        self.macros = macros
        self.clock_port = clock_port
        self.name_unit = name_unit

    def cells(self):
        return {cell for _, cell, _ in self.module.instances if cell not in self.macros}

    def sum_up(self, library):
        rows, self.physical, physical_leakage = read_power(os.path.join(self.folder, "power", "instances.tsv"))
        design = Design(self.module, library, self.macros, self.clock_port)
        kinds, units = classify(design, library, self.name_unit)

        self.classes = {name: new_sum() for name in CLASSES + ["all"]}
        self.units = collections.defaultdict(lambda: {part: new_sum() for part in UNIT_PARTS})
        self.macro_count = 0
        seen = set()
        for index, name in enumerate(design.names):
            if name not in rows:
                raise BreakdownError(f"{self.name}: {name} ({design.cells[index]}) has no row in the power table")
            cell, internal, switching, leakage = rows[name]
            seen.add(name)
            if cell != design.cells[index]:
                raise BreakdownError(f"{self.name}: {name} is a {design.cells[index]} in the netlist but a {cell} in "
                                     "the power table; are they of the same layout?")
            if kinds[index] == "macro":
                if internal or switching or leakage:
                    raise BreakdownError(f"{self.name}: macro {name} has power in the table, counted once more in "
                                         "the level view")
                self.macro_count += 1
                continue
            add(self.classes[kinds[index]], internal, switching, leakage)
            add(self.classes["leakage"], 0.0, 0.0, leakage)
            add(self.classes["all"], internal, switching, leakage)
            add(self.units[units[index]][UNIT_PART_OF[kinds[index]]], internal, switching, leakage)
        extra = sorted(set(rows) - seen)
        if extra:
            raise BreakdownError(f"{self.name}: {len(extra)} rows of the power table name no netlist instance, "
                                 f"{extra[0]} the first")
        self.classes["leakage"][3] += physical_leakage
        self.classes["all"][3] += physical_leakage
        if physical_leakage:
            add(self.units["physical cells"]["combinational"], 0.0, 0.0, physical_leakage, count=0)
        self.total = sum(self.view_mw(name) for name in CLASSES)

    def view_mw(self, name):
        return class_mw(name, self.classes[name])


def check_close(what, ours, theirs):
    if abs(ours - theirs) > TOLERANCE * abs(theirs):
        raise BreakdownError(f"{what}: {ours:.4f} mW summed from the power table, {theirs:.4f} mW in report.json, "
                             f"off by more than {100 * TOLERANCE:g}%")


# OUTPUT
def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%" if total else "-"


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" if i == 0 else "---:" for i in
                                                             range(len(header))) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines


def class_mw(name, sums):
    _, internal, switching, leakage = sums
    return 1e3 * (leakage if name == "leakage" else internal + switching)


def class_csv(part, view, classes, csv_rows):
    for name in CLASSES:
        count, internal, switching, leakage = classes[name]
        csv_rows.append([part, view, name, count, 1e3 * internal, 1e3 * switching, 1e3 * leakage,
                         class_mw(name, classes[name])])


def scaled(classes, factor):
    return {name: [factor * value for value in sums] for name, sums in classes.items()}


def combined(first, second):
    return {name: [a + b for a, b in zip(first[name], second[name])] for name in first}


def unit_rows(level, csv_rows):
    lines = []
    flops = 0
    columns = {part: 0.0 for part in UNIT_PARTS}
    for unit in sorted(level.units, key=lambda unit: -sum(sum(sums[1:]) for sums in level.units[unit].values())):
        parts = level.units[unit]
        values = {part: 1e3 * sum(parts[part][1:]) for part in UNIT_PARTS}
        for part in UNIT_PARTS:
            csv_rows.append([level.name, f"unit {part}", unit, parts[part][0],
                             *[1e3 * value for value in parts[part][1:]], values[part]])
            columns[part] += values[part]
        whole = [sum(column) for column in zip(*parts.values())]
        csv_rows.append([level.name, "unit", unit, whole[0], *[1e3 * value for value in whole[1:]],
                         sum(values.values())])
        flops += parts["flops"][0]
        lines.append([unit, parts["flops"][0], mw(values["flops"]), mw(values["combinational"]), mw(values["clock"]),
                      mw(sum(values.values())), share(sum(values.values()), level.total)])
    lines.append(["total", flops, mw(columns["flops"]), mw(columns["combinational"]), mw(columns["clock"]),
                  mw(sum(columns.values())), share(sum(columns.values()), level.total)])
    return table(["unit", "flops", "flops mW", "combinational mW", "clock mW", "total mW", "share"], lines)


def write_outputs(tile, top, tiles, figures, out_dir, notes, units):
    csv_rows = []
    levels = [tile] + ([top] if top else [])
    lines = ["## Power breakdown", ""]
    for level in levels:
        lines.append(f"- {level.name}: {level.folder}, report.json power_mw {figures[level.name]['power_mw']:.3f}"
                     + (f", macro_power_mw {figures[level.name]['macro_power_mw']:.3f} for {level.macro_count} "
                        f"{tile.name}" if level is top else ""))
    lines += [f"- {note}" for note in notes]

    # by class
    lines += ["", "### By class", "",
              "Leakage of every cell is a class of its own; the other classes count internal and switching power. In "
              "breakdown.csv a class's leakage_mw is that of its own cells, for information, and its total_mw leaves "
              "it out."]
    header = ["class"]
    for level in levels:
        header += [f"{level.name} cells", f"{level.name} mW", "share"]
    rows = []
    for name in CLASSES:
        row = [name]
        for level in levels:
            row += [level.classes[name][0], mw(level.view_mw(name)), share(level.view_mw(name), level.total)]
        rows.append(row)
    row = ["total"]
    for level in levels:
        row += [sum(level.classes[name][0] for name in CLASSES if name != "leakage"), mw(level.total), "100.0%"]
    rows.append(row)
    lines += [""] + table(header, rows)
    lines += ["", "Not counted: " + "; ".join(f"{level.name} {level.physical} fillers, taps and decaps" +
                                             (f", {level.macro_count} {tile.name} (zero rows)" if level is top else "")
                                             for level in levels) + "."]
    for level in levels:
        class_csv(level.name, "class", level.classes, csv_rows)
        csv_rows.append([level.name, "class", "physical", level.physical, 0.0, 0.0, 0.0, 0.0])

    # by unit
    lines += ["", "### By unit", "",
              f"{units}. Cells named without hierarchy go to the unit of the nearest register "
              f"they feed, else to {OUTPUTS}; clock cells to the unit of the gate or registers they drive, else to "
              f"{CLOCK_ROOT}. Combinational counts hold cells and lockup latches too, clock counts clock gates, and "
              "every column its cells' leakage."]
    for level in levels:
        lines += ["", f"{level.name}:", ""] + unit_rows(level, csv_rows)

    # by level
    lines += ["", "### By level", ""]
    parts = [(tile.name, tile.classes), (f"{tiles} x {tile.name}", scaled(tile.classes, tiles))]
    if top:
        parts += [(f"{top.name} without tiles", top.classes), ("array", combined(parts[1][1], top.classes))]
    rows = []
    for part, classes in parts:
        values = [class_mw(name, classes[name]) for name in CLASSES]
        rows.append([part] + [mw(value) for value in values] + [mw(sum(values))])
        class_csv(part, "level", classes, csv_rows)
        csv_rows.append([part, "level", "total", classes["all"][0], *[1e3 * value for value in classes["all"][1:]],
                         sum(values)])
    lines += table(["part"] + [f"{name} mW" for name in CLASSES] + ["total mW"], rows)
    if top:
        array = tiles * tile.total + top.total
        reported = figures[top.name]["power_mw"]
        lines += ["", f"Array {array:.3f} mW against report.json power_mw {reported:.3f} mW of {top.name} "
                      f"({100 * (array - reported) / reported:+.2f}%)."]
    text = "\n".join(lines) + "\n"

    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, "breakdown.md"), "w") as handle:
            handle.write(text)
        with open(os.path.join(out_dir, "breakdown.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "view", "group", "count", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            for row in csv_rows:
                writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])
    return text


# MAIN
def run(arguments):
    notes = []
    library_paths = arguments.liberty or sorted(glob.glob(os.path.join(arguments.liberty_dir, "*.lib*")))
    if not library_paths:
        raise BreakdownError(f"{arguments.liberty_dir}: no Liberty files")

    name_unit = unit_namer(arguments.depth, not arguments.indices)
    tile = Level(arguments.tile, {}, arguments.clock_port, name_unit)
    top = None
    if os.path.isdir(arguments.top):
        top = Level(arguments.top, {tile.name: tile.module}, arguments.clock_port, name_unit)
    else:
        notes.append(f"no top folder {arguments.top}: the tile alone")

    levels = [tile] + ([top] if top else [])
    library = read_liberty(library_paths, set().union(*(level.cells() for level in levels)))
    figures = {}
    for level in levels:
        level.sum_up(library)
        names = ["power_mw"] + (["macro_power_mw"] if level is top else [])
        figures[level.name] = dict(zip(names, read_report(os.path.join(level.folder, "report.json"), *names)))

    check_close(f"{tile.name} power", tile.total, figures[tile.name]["power_mw"])
    if top:
        if top.macro_count != arguments.tiles:
            raise BreakdownError(f"{top.name} holds {top.macro_count} {tile.name}, not {arguments.tiles}")
        top_figures = figures[top.name]
        check_close(f"{top.name} power without tiles", top.total,
                    top_figures["power_mw"] - top_figures["macro_power_mw"])
        if top_figures["macro_power_mw"] == 0:
            # A run of the power check alone counts no tile, so the array takes the tile folder's figure.
            notes.append(f"{top.name}'s run counted no tile power; the array adds {arguments.tiles} times the tile "
                         f"folder's {tile.total:.3f} mW")
        else:
            check_close(f"{top.name} array power", arguments.tiles * tile.total + top.total, top_figures["power_mw"])
            reported_tile = top_figures["macro_power_mw"] / arguments.tiles
            if abs(reported_tile - tile.total) > 1e-3 * tile.total:
                notes.append(f"{top.name} counts each tile at {reported_tile:.3f} mW, the tile folder gives "
                             f"{tile.total:.3f} mW")
    units = f"Units at depth {arguments.depth}" + ("" if arguments.indices else ", generate indices folded")
    return write_outputs(tile, top, arguments.tiles, figures, arguments.out_dir, notes, units)


def main():
    parser = argparse.ArgumentParser(description="Power of the tile, the top and the array by cell class and unit, "
                                                 "from the sign-off power tables.")
    parser.add_argument("--tile", default="build/signoff/pia_tile", help="the tile's sign-off folder")
    parser.add_argument("--top", default="build/signoff/pia_top", help="the top's sign-off folder, left out if missing")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances in the top")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--indices", action="store_true", help="keep generate indices in unit names, not [*]")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the kit's Liberty files, read for pin directions")
    parser.add_argument("--liberty", action="append", help="a Liberty file, in place of the folder")
    parser.add_argument("--out-dir", help="folder for breakdown.md and breakdown.csv")
    arguments = parser.parse_args()
    if arguments.depth < 1 or arguments.tiles < 1:
        parser.error("--depth and --tiles must be at least 1")
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    try:
        print(run(arguments), end="")
    except BreakdownError as error:
        sys.exit(f"power_breakdown: {error}")


if __name__ == "__main__":
    main()
