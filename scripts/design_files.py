import json
import os
import re
from collections import defaultdict


# Every reader stops at a statement that it can't parse, so that a check fails rather than judge half a file.
class ParseError(Exception):
    pass


class CheckError(Exception):
    pass


def need(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing " + ", ".join(missing))


# RESULTS
class Result:
    """What a check found. The record is removed when the check starts, so a check that stops early leaves none."""

    def __init__(self, check, folder):
        self.check = check
        self.folder = folder
        self.path = os.path.join(folder, "result.json")
        self.figures = {}
        self.failures = []
        self.notes = []
        os.makedirs(folder, exist_ok=True)
        if os.path.exists(self.path):
            os.remove(self.path)

    def fail(self, message):
        self.failures.append(message)
        print(f"{self.check}: FAIL {message}")

    def note(self, message):
        self.notes.append(message)
        print(f"{self.check}: note: {message}")

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        record = {"check": self.check, "verdict": verdict, "figures": self.figures,
                  "failures": self.failures, "notes": self.notes}
        with open(self.path + ".new", "w") as out:
            json.dump(record, out, indent=1)
        os.replace(self.path + ".new", self.path)
        print(f"{self.check}: {verdict}")
        return 0 if verdict == "PASS" else 1


def run_check(result, body):
    """Runs a check's body. Any error, such as a missing file or a line that can't be read, ends as a failure."""
    try:
        body(result)
    except (CheckError, ParseError, OSError, ValueError, KeyError, IndexError) as error:
        result.fail(str(error) or type(error).__name__)
    return result.finish()


# VERILOG NETLISTS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def tokens(text, path):
    text = COMMENTS.sub(" ", text)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: can't read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind != "space":
            word = match.group()
            found.append(word[1:] if kind == "escaped" else word)
        position = match.end()
    return found


def constant_bits(word):
    size, _, value = word.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []        # (master, name, {pin bit: net bit})
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        return [(bit, self.direction[port]) for port in self.ports for bit in self.bits(port)]


class Netlist:
    """Modules of one or more structural Verilog files, as written by the layout tools."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            with open(path) as text:
                words = tokens(text.read(), path)
            self._modules(words, path)

    def _modules(self, words, path):
        position = 0
        while position < len(words):
            if words[position] != "module":
                raise ParseError(f"{path}: '{words[position]}' outside a module")
            module, position = self._module(words, position + 1, path)
            self.modules[module.name] = module

    def _module(self, words, position, path):
        module = Module(words[position])
        position += 1
        if words[position] == "(":
            end = words.index(")", position)
            module.ports = [word for word in words[position + 1:end] if word != ","]
            position = end + 1
        if words[position] != ";":
            raise ParseError(f"{path}: module {module.name}: no ';' after the port list")
        position += 1
        while words[position] != "endmodule":
            end = position
            depth = 0
            while depth or words[end] != ";":
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            self._statement(module, words[position:end], path)
            position = end + 1
        return module, position + 1

    def _statement(self, module, words, path):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bounds = None
            if rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            equal = words.index("=")
            left = self._expression(module, words[1:equal], path)
            right = self._expression(module, words[equal + 1:], path)
            if len(left) != len(right):
                raise ParseError(f"{path}: module {module.name}: assign of {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
        else:
            position = 1
            if words[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    position += 1
                    if not depth:
                        break
            name = words[position]
            if words[position + 1] != "(" or words[-1] != ")":
                raise ParseError(f"{path}: module {module.name}: can't read the statement {' '.join(words[:6])}")
            connections = {}
            body = words[position + 2:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != ".":
                    raise ParseError(f"{path}: instance {name}: only named connections are read")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                    if not depth:
                        break
                connections[pin] = self._expression(module, body[index + 3:end - 1], path)
                index = end
            module.instances.append((head, name, connections))

    def _expression(self, module, words, path):
        bits, position = self._term(module, words, 0, path)
        if position != len(words):
            raise ParseError(f"{path}: module {module.name}: can't read {' '.join(words)}")
        return bits

    def _term(self, module, words, position, path):
        if position >= len(words):
            return [], position
        word = words[position]
        if word == "{":
            if re.fullmatch(r"\d+", words[position + 1]) and words[position + 2] == "{":
                count = int(words[position + 1])
                inner, position = self._term(module, words, position + 2, path)
                if words[position] != "}":
                    raise ParseError(f"{path}: module {module.name}: unclosed replication")
                return inner * count, position + 1
            bits = []
            position += 1
            while True:
                part, position = self._term(module, words, position, path)
                bits.extend(part)
                if words[position] == "}":
                    return bits, position + 1
                if words[position] != ",":
                    raise ParseError(f"{path}: module {module.name}: can't read a concatenation")
                position += 1
        if "'" in word:
            return constant_bits(word), position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == "]":
                return [f"{word}[{int(words[position + 2])}]"], position + 4
            if words[position + 3] == ":" and words[position + 5] == "]":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)], position + 6
            raise ParseError(f"{path}: module {module.name}: can't read the select on {word}")
        return module.bits(word), position + 1


class Connectivity:
    """Nets of one module as sets of pins, with assign statements merged."""

    def __init__(self, netlist, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self._join(left, right)
        self.pins = defaultdict(list)       # net -> [(instance index, pin bit)]
        self.pin_net = {}                   # (instance index, pin bit) -> net
        for index, (master, name, connections) in enumerate(module.instances):
            port_bits = None
            if master in netlist.modules:
                port_bits = {port: netlist.modules[master].bits(port) for port in connections}
            for pin, nets in connections.items():
                if port_bits is None:
                    if len(nets) > 1:
                        raise ParseError(f"{module.name}: {name}/{pin} of {master} takes {len(nets)} bits")
                    names = [pin] if nets else []
                else:
                    names = port_bits[pin]
                    if nets and len(names) != len(nets):
                        raise ParseError(f"{module.name}: {name}/{pin} has {len(nets)} bits for a port of {len(names)}")
                for pin_bit, net in zip(names, nets):
                    net = self.find(net)
                    self.pins[net].append((index, pin_bit))
                    self.pin_net[(index, pin_bit)] = net
        self.port_net = {bit: self.find(bit) for bit, _ in module.port_bits()}
        self.net_ports = defaultdict(list)
        for bit, net in self.port_net.items():
            self.net_ports[net].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def _join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def cell_counts(netlist, top):
    counts = defaultdict(int)
    for master, _, _ in netlist.modules[top].instances:
        counts[master] += 1
    return counts


# DEF
def def_sections(path):
    """The header statements and the named sections of a DEF, each as a list of statements split into words."""
    with open(path) as text:
        body = text.read()
    parts = {"HEADER": []}
    current = "HEADER"
    for statement in re.split(r";\s*\n", body):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = "HEADER"
            words = words[2:]
            if not words:
                continue
        if current == "HEADER" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                                  "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                                                  "FILLS", "SCANCHAINS"):
            current = words[0]
            parts[current] = []
            continue
        parts[current].append(words)
    if current != "HEADER":
        raise ParseError(f"{path}: section {current} has no END")
    return parts


class Layout:
    """Die, rows and components of a DEF."""

    def __init__(self, path):
        parts = def_sections(path)
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        for words in parts["HEADER"]:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ParseError(f"{path}: the die is no rectangle")
                self.die = numbers
            elif words[0] == "ROW":
                if len(words) < 8 or words[6] != "DO":
                    raise ParseError(f"{path}: can't read {' '.join(words)}")
                self.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                  "count": int(words[7]), "step": int(words[11]) if len(words) > 11 else 0})
        if self.dbu is None or self.die is None:
            raise ParseError(f"{path}: no UNITS or DIEAREA")
        if "COMPONENTS" not in parts:
            raise ParseError(f"{path}: no COMPONENTS section")
        self.components = {}
        for words in parts["COMPONENTS"]:
            if words[0] != "-" or len(words) < 3:
                raise ParseError(f"{path}: can't read the component {' '.join(words[:4])}")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[words[1].replace("\\", "")] = {"master": words[2], "place": place}

    def core_box(self, row_height):
        """The box that the rows span, in database units."""
        if not self.rows:
            raise ParseError(f"{self.path}: no rows")
        low_x = min(row["x"] for row in self.rows)
        low_y = min(row["y"] for row in self.rows)
        high_x = max(row["x"] + row["count"] * row["step"] for row in self.rows)
        high_y = max(row["y"] for row in self.rows) + row_height
        return low_x, low_y, high_x, high_y


# LEF
class Library:
    """Sizes, classes and pin shapes of LEF macros, and site sizes."""

    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path) as text:
            lines = text.read().splitlines()
        macro = site = pin = None
        layer = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "SITE" and macro is None:
                    site = words[1]
                elif head == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                    self.macros[words[1]] = macro
                elif head == "END" and macro is not None and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                    macro = None
                elif head == "END" and site is not None and words[1:2] == [site]:
                    site = None
                elif head == "SIZE" and (macro is not None or site is not None):
                    size = (float(words[1]), float(words[3]))
                    if pin is None and macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        self.sites[site] = size
                elif macro is None:
                    continue
                elif head == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:words.index(";")])
                elif head == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif head == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
                    macro["pins"][words[1]] = pin
                elif head == "END" and pin is not None and words[1:2] == [pin["name"]]:
                    pin = None
                elif pin is not None and head == "USE":
                    pin["use"] = words[1]
                elif pin is not None and head == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and head == "LAYER":
                    layer = words[1]
                elif pin is not None and head == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer, values))
            except (IndexError, ValueError) as error:
                raise ParseError(f"{path}:{number}: can't read '{line.strip()}' ({error})")
        if macro is not None:
            raise ParseError(f"{path}: macro {macro['name']} has no END")


VT_FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def flavour(master):
    for suffix, name in VT_FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None

