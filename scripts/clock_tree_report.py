#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
DEFAULT_LEFS = [
    PLATFORM_LEF / "asap7_tech_1x_201209.lef",
    PLATFORM_LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef",
    REPOSITORY / "build" / "pia_tile" / "pia_tile.lef",
]

MEASURED_NET = re.compile(
    r"^(clock_root_out|clock_feed_.*_out|tile_clock_.*_out|tile_clock_.*_pin|strip_clock_.*_out)$")
TREE_NET = re.compile(r"^strip_clock_.*_tree$")
CLOCK_CELL = re.compile(r"^(clock_root|clock_feed_|tile_clock_|strip_clock_)")
TREE_CELL = re.compile(r"^(clkbuf_.*strip_clock_|clock_pad_\d+$)")
TILE_PIN_NET = re.compile(r"^tile_clock_r(\d+)_c(\d+)_pin$")
TILE_INSTANCE = re.compile(r"^u_tile_r(\d+)_c(\d+)$")
HTREE_ROOT = "tile_clock_root"

JOIN_UM = 0.2
TOUCH_DBU = 1
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MULTILINE_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
    "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS", "SLOTS", "COMPONENTMASKSHIFT",
}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+\d+(?:\s+STEP\s+(\d+)\s+\d+)?)?")

STRIP_BANDS_UM = {"west": (2.16, 17.28), "east": (393.12, 408.24), "south": (2.16, 17.28)}
STRIP_BAND_AXIS = {"west": "x", "east": "x", "south": "y"}


class ReportError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.block = False
        self.pins = {}
        self.directions = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.routing_layers = []
        self.via_layers = {}
        self.sites = {}

    def layer_rank(self, layer):
        if layer in self.routing_layers:
            return self.routing_layers.index(layer)
        match = re.match(r"^M(\d+)$", layer)
        return int(match.group(1)) - 1 if match else len(self.routing_layers)

    def order_layers(self, layers):
        return sorted(set(layers), key=self.layer_rank)


def lef_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n\"]*$", "", text, flags=re.M)
    return re.findall(r'"[^"]*"|\S+', text)


def skip_block(tokens, i, name):
    n = len(tokens)
    while i < n - 1 and not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def skip_statement(tokens, i):
    while i < len(tokens) and tokens[i] != ";":
        i += 1
    return i + 1


def read_macro(tokens, i, macro):
    n = len(tokens)
    while i < n:
        word = tokens[i]
        if word == "END" and i + 1 < n and tokens[i + 1] == macro.name:
            return i + 2
        if word == "SIZE":
            macro.width = float(tokens[i + 1])
            macro.height = float(tokens[i + 3])
            i = skip_statement(tokens, i)
        elif word == "ORIGIN":
            macro.origin = (float(tokens[i + 1]), float(tokens[i + 2]))
            i = skip_statement(tokens, i)
        elif word == "CLASS":
            macro.block = tokens[i + 1] in ("BLOCK", "RING", "PAD")
            i = skip_statement(tokens, i)
        elif word == "PIN":
            i = read_pin(tokens, i + 2, tokens[i + 1], macro)
        elif word == "OBS":
            i = skip_block_bare(tokens, i + 1)
        else:
            i = skip_statement(tokens, i)
    return i


def skip_block_bare(tokens, i):
    while i < len(tokens) and tokens[i] != "END":
        i += 1
    return i + 1


def read_pin(tokens, i, name, macro):
    n = len(tokens)
    shapes = macro.pins.setdefault(name, [])
    layer = None
    while i < n:
        word = tokens[i]
        if word == "END":
            if i + 1 < n and tokens[i + 1] == name:
                return i + 2
            i += 1
        elif word == "DIRECTION":
            macro.directions[name] = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "PORT":
            i += 1
        elif word == "LAYER":
            layer = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "RECT":
            values = tokens[i + 1:skip_statement(tokens, i) - 1]
            if values and values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i = skip_statement(tokens, i)
        elif word == "POLYGON":
            values = tokens[i + 1:skip_statement(tokens, i) - 1]
            if values and values[0] == "MASK":
                values = values[2:]
            xs = [float(value) for value in values[0::2]]
            ys = [float(value) for value in values[1::2]]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            i = skip_statement(tokens, i)
        else:
            i = skip_statement(tokens, i)
    return i


def read_lef(path, library):
    tokens = lef_tokens(path)
    n = len(tokens)
    i = 0
    while i < n:
        word = tokens[i]
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            i = skip_block(tokens, i + 1, word)
        elif word == "LAYER" and i + 1 < n:
            name = tokens[i + 1]
            end = skip_block(tokens, i + 2, name)
            body = tokens[i + 2:end]
            for k in range(len(body) - 1):
                if body[k] == "TYPE":
                    if body[k + 1] == "ROUTING" and name not in library.routing_layers:
                        library.routing_layers.append(name)
                    break
            i = end
        elif word == "VIA" and i + 1 < n:
            name = tokens[i + 1]
            end = skip_block(tokens, i + 2, name)
            body = tokens[i + 2:end]
            layers = [body[k + 1] for k in range(len(body) - 1) if body[k] == "LAYER"]
            library.via_layers[name] = layers
            i = end
        elif word == "SITE" and i + 1 < n:
            name = tokens[i + 1]
            end = skip_block(tokens, i + 2, name)
            body = tokens[i + 2:end]
            if "SIZE" in body:
                at = body.index("SIZE")
                library.sites[name] = (float(body[at + 1]), float(body[at + 3]))
            i = end
        elif word in ("VIARULE", "NONDEFAULTRULE") and i + 1 < n:
            i = skip_block(tokens, i + 2, tokens[i + 1])
        elif word == "SPACING":
            i = skip_block(tokens, i + 1, word)
        elif word == "MACRO" and i + 1 < n:
            macro = Macro(tokens[i + 1])
            i = read_macro(tokens, i + 2, macro)
            library.macros[macro.name] = macro
        elif word == "END":
            i += 2
        else:
            i = skip_statement(tokens, i)


def read_library(paths):
    library = Library()
    for path in paths:
        if Path(path).is_file():
            read_lef(path, library)
    return library


# DEF

class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.segments = []
        self.vias = []
        self.patches = []
        self.virtuals = []


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.ports = {}
        self.via_layers = {}
        self.nets = {}
        self.port_net = None
        self.layer_rank = {}
        self.join = round(JOIN_UM * self.dbu)


def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def_via(tokens, design):
    name = tokens[1]
    layers = []
    for k, word in enumerate(tokens):
        if word == "LAYERS" and k + 3 < len(tokens):
            layers = tokens[k + 1:k + 4]
            break
        if word in ("RECT", "POLYGON") and k + 1 < len(tokens) and tokens[k + 1] not in layers:
            layers.append(tokens[k + 1])
    design.via_layers[name] = layers


def read_component(tokens, design):
    name, master = tokens[1], tokens[2]
    for k, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[k + 1] == "(":
            design.components[name] = (master, int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5])
            return
    design.components[name] = (master, None, None, "N")


def read_port(tokens, design):
    name = tokens[1]
    port = {"net": None, "rects": [], "at": None, "orient": "N"}
    layer = None
    k = 2
    while k < len(tokens):
        word = tokens[k]
        if word == "NET":
            port["net"] = tokens[k + 1]
        elif word == "LAYER":
            layer = tokens[k + 1]
            k += 2
            if tokens[k] == "MASK":
                k += 2
            coordinates = [int(value) for value in tokens[k:k + 10] if value.lstrip("-").isdigit()][:4]
            if len(coordinates) == 4:
                port["rects"].append((layer, *coordinates))
            continue
        elif word in ("PLACED", "FIXED", "COVER") and k + 4 < len(tokens) and tokens[k + 1] == "(":
            port["at"] = (int(tokens[k + 2]), int(tokens[k + 3]))
            port["orient"] = tokens[k + 5]
        k += 1
    design.ports[name] = port


def read_net(tokens, design):
    net = Net(tokens[1])
    n = len(tokens)
    i = 2
    while i < n and tokens[i] == "(":
        close = tokens.index(")", i)
        if close - i >= 3:
            net.pins.append((tokens[i + 1], tokens[i + 2]))
        i = close + 1
    while i < n:
        if tokens[i] == "+" and i + 1 < n and tokens[i + 1] in WIRING_KEYWORDS:
            i = read_wiring(tokens, i + 2, net, design)
        else:
            i += 1
    return net


def metal_rank(rank, layer):
    if layer in rank:
        return rank[layer]
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) - 1 if match else None


def other_layer(design, via, layer, rank):
    layers = design.via_layers.get(via)
    if layers:
        metals = sorted((name for name in layers if metal_rank(rank, name) is not None),
                        key=lambda name: metal_rank(rank, name))
        if len(metals) >= 2:
            bottom, top = metals[0], metals[-1]
            return bottom if layer == top else top
    match = re.match(r"^VIA(\d)(\d)$", via, re.I)
    if match:
        bottom, top = f"M{match.group(1)}", f"M{match.group(2)}"
        return bottom if layer == top else top
    ordered = sorted(rank, key=rank.get)
    position = rank.get(layer, -1)
    if 0 <= position < len(ordered) - 1:
        return ordered[position + 1]
    match = re.match(r"^M(\d+)$", layer)
    return f"M{int(match.group(1)) + 1}" if match else layer


def coordinate(text, previous):
    if text == "*":
        return previous if previous is not None else 0
    return int(text)


def read_wiring(tokens, i, net, design):
    rank = design.layer_rank
    n = len(tokens)
    layer = tokens[i]
    i += 1
    last = None
    virtual = False
    while i < n:
        word = tokens[i]
        if word in (";", "+"):
            return i
        if word == "NEW":
            layer = tokens[i + 1]
            last = None
            virtual = False
            i += 2
        elif word == "TAPER":
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "(":
            close = tokens.index(")", i)
            x = coordinate(tokens[i + 1], last[0] if last else None)
            y = coordinate(tokens[i + 2], last[1] if last else None)
            point = (x, y)
            if last is not None and virtual:
                net.virtuals.append((layer, last, point))
            elif last is not None and point != last:
                net.segments.append((layer, last[0], last[1], x, y))
            last = point
            virtual = False
            i = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[i + 2:i + 6])
            if last is not None:
                net.patches.append((layer, last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                    last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
            i += 7
        elif word == "VIRTUAL":
            virtual = True
            i += 1
        else:
            if last is not None:
                upper = other_layer(design, word, layer, rank)
                net.vias.append((layer, upper, last[0], last[1]))
                layer = upper
            i += 1
            if i < n and tokens[i] in ORIENTATIONS:
                i += 1
    return i


def read_def(path, wanted, library):
    design = Design()
    design.layer_rank = {name: k for k, name in enumerate(library.routing_layers)}
    section = None
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue

            # Top-level statements
            if section is None:
                head = text.split(None, 1)[0]
                if head in MULTILINE_SECTIONS:
                    section = head
                elif head == "DESIGN":
                    design.name = text.split()[1]
                elif head == "UNITS":
                    design.dbu = int(text.split()[3])
                    design.join = round(JOIN_UM * design.dbu)
                elif head == "DIEAREA":
                    values = [int(value) for value in def_tokens(text) if value.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    match = ROW.match(text)
                    if match:
                        site, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                        count, step = int(match.group(4) or 1), int(match.group(5) or 0)
                        size = library.sites.get(site)
                        width = step or (round(size[0] * design.dbu) if size else 0)
                        height = round(size[1] * design.dbu) if size else None
                        design.rows.append((x, y, x + count * width, height))
                continue
            if text.startswith("END ") and text[4:].strip() == section:
                section = None
                continue
            if section not in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                continue

            # Statements inside sections
            if text.startswith("- "):
                statement = [text]
                if section == "NETS":
                    name = text.split(None, 2)[1]
                    feeds_root = " clock_root A )" in text
                    if not (wanted(name) or feeds_root):
                        statement = None
            elif statement is not None:
                statement.append(text)
            if statement is None or not text.endswith(";"):
                continue
            tokens = def_tokens(" ".join(statement))
            statement = None
            if section == "COMPONENTS":
                read_component(tokens, design)
            elif section == "VIAS":
                read_def_via(tokens, design)
            elif section == "PINS":
                read_port(tokens, design)
            else:
                net = read_net(tokens, design)
                if any(pin == ("clock_root", "A") for pin in net.pins) and not wanted(net.name):
                    design.port_net = net
                else:
                    design.nets[net.name] = net
    return design


# PLACEMENT

def place_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FE":
        return height - y, width - x
    if orient == "FW":
        return y, x
    raise ReportError(f"unknown orientation {orient}")


def place_rect(rect, macro, origin, orient, dbu):
    layer, x0, y0, x1, y1 = rect
    width, height = macro.width, macro.height
    ox, oy = macro.origin
    corners = [place_point(x + ox, y + oy, width, height, orient) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + round(cx * dbu) for cx, _ in corners]
    ys = [origin[1] + round(cy * dbu) for _, cy in corners]
    return layer, min(xs), min(ys), max(xs), max(ys)


def instance_box(design, library, name):
    master, x, y, orient = design.components[name]
    macro = library.macros.get(master)
    if x is None:
        return None
    if macro is None:
        return x, y, x, y
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_shapes(design, library, instance, pin):
    if instance == "PIN":
        port = design.ports.get(pin)
        if not port or port["at"] is None:
            return []
        px, py = port["at"]
        return [(layer, px + x0, py + y0, px + x1, py + y1) for layer, x0, y0, x1, y1 in port["rects"]]
    if instance not in design.components:
        return []
    master, x, y, orient = design.components[instance]
    macro = library.macros.get(master)
    if x is None:
        return []
    if macro is None or pin not in macro.pins:
        return [(None, x, y, x, y)]
    return [place_rect(rect, macro, (x, y), orient, design.dbu) for rect in macro.pins[pin]]


def is_driver(design, library, instance, pin):
    if instance == "PIN":
        return False
    master = design.components.get(instance, (None,))[0]
    macro = library.macros.get(master)
    return bool(macro) and macro.directions.get(pin) == "OUTPUT"


def box_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


# ROUTE GRAPH

class RouteGraph:
    def __init__(self):
        self.index = {}
        self.keys = []
        self.edges = defaultdict(dict)

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
        return self.index[key]

    def link(self, a, b, weight):
        if a == b:
            return
        if weight < self.edges[a].get(b, math.inf):
            self.edges[a][b] = weight
            self.edges[b][a] = weight

    def shortest(self, source):
        distance = {source: 0.0}
        queue = [(0.0, source)]
        while queue:
            d, node = heapq.heappop(queue)
            if d > distance[node]:
                continue
            for other, weight in self.edges[node].items():
                nd = d + weight
                if nd < distance.get(other, math.inf):
                    distance[other] = nd
                    heapq.heappush(queue, (nd, other))
        return distance


def on_segment(point, segment):
    px, py = point
    x0, y0, x1, y1 = segment
    dx, dy = x1 - x0, y1 - y0
    length_squared = dx * dx + dy * dy
    if length_squared == 0:
        return None
    t = ((px - x0) * dx + (py - y0) * dy) / length_squared
    if t < 0 or t > 1:
        return None
    if math.hypot(x0 + t * dx - px, y0 + t * dy - py) > TOUCH_DBU:
        return None
    return t


def crossing(first, second):
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    rx, ry = ax1 - ax0, ay1 - ay0
    sx, sy = bx1 - bx0, by1 - by0
    denominator = rx * sy - ry * sx
    if denominator == 0:
        return None
    t = ((bx0 - ax0) * sy - (by0 - ay0) * sx) / denominator
    u = ((bx0 - ax0) * ry - (by0 - ay0) * rx) / denominator
    if 0 <= t <= 1 and 0 <= u <= 1:
        return round(ax0 + t * rx), round(ay0 + t * ry)
    return None


class Find:
    def __init__(self):
        self.parent = {}

    def root(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b
            return True
        return False


def build_graph(net):
    graph = RouteGraph()
    by_layer = defaultdict(list)
    points = defaultdict(set)

    # Wires, vias, patches
    for layer, x0, y0, x1, y1 in net.segments:
        by_layer[layer].append((x0, y0, x1, y1))
        points[layer].update(((x0, y0), (x1, y1)))
    for lower, upper, x, y in net.vias:
        points[lower].add((x, y))
        points[upper].add((x, y))
        graph.link(graph.node((lower, x, y)), graph.node((upper, x, y)), 0.0)
    for layer, first, second in net.virtuals:
        points[layer].update((first, second))
        graph.link(graph.node((layer, *first)), graph.node((layer, *second)), 0.0)

    # Crossings and T-junctions on one layer
    for layer, segments in by_layer.items():
        for a in range(len(segments)):
            for b in range(a + 1, len(segments)):
                point = crossing(segments[a], segments[b])
                if point is not None:
                    points[layer].add(point)
        for segment in segments:
            stops = []
            for point in points[layer]:
                t = on_segment(point, segment)
                if t is not None:
                    stops.append((t, point))
            stops.sort()
            for (_, first), (_, second) in zip(stops, stops[1:]):
                graph.link(graph.node((layer, *first)), graph.node((layer, *second)),
                           math.hypot(second[0] - first[0], second[1] - first[1]))
        for point in points[layer]:
            graph.node((layer, *point))

    # A patch ties together whatever wire ends lie inside it.
    for layer, x0, y0, x1, y1 in net.patches:
        inside = [point for point in points[layer]
                  if x0 - TOUCH_DBU <= point[0] <= x1 + TOUCH_DBU and y0 - TOUCH_DBU <= point[1] <= y1 + TOUCH_DBU]
        for point in inside[1:]:
            graph.link(graph.node((layer, *inside[0])), graph.node((layer, *point)),
                       math.hypot(point[0] - inside[0][0], point[1] - inside[0][1]))
    return graph


def bridge_gaps(graph, join, find):
    """Joins pieces of the route that nothing else connects, nearest pairs first, up to the join distance."""
    for a in range(len(graph.keys)):
        for b in graph.edges[a]:
            find.join(a, b)
    wire_nodes = [k for k, key in enumerate(graph.keys) if key[0] != "pin"]
    pairs = []
    for position, a in enumerate(wire_nodes):
        _, ax, ay = graph.keys[a]
        for b in wire_nodes[position + 1:]:
            _, bx, by = graph.keys[b]
            if abs(ax - bx) <= join and abs(ay - by) <= join:
                distance = math.hypot(ax - bx, ay - by)
                if distance <= join:
                    pairs.append((distance, a, b))
    pairs.sort()
    bridged = 0
    for distance, a, b in pairs:
        if find.join(a, b):
            graph.link(a, b, distance)
            bridged += 1
    return bridged


def attach_pin(graph, key, shapes, join):
    """Ties a pin to the wire ends on its own layer that touch its shapes, or else to the nearest wire end on any
    layer within the join distance. Gives that distance and whether the wire met the pin on the pin's layer."""
    pin_node = graph.node(key)
    wire_nodes = [k for k, node_key in enumerate(graph.keys) if node_key[0] != "pin"]
    touching = []
    nearest = (math.inf, None)
    for k in wire_nodes:
        layer, x, y = graph.keys[k]
        for shape_layer, *box in shapes:
            distance = box_distance(x, y, box)
            if distance <= TOUCH_DBU and (shape_layer is None or shape_layer == layer):
                touching.append(k)
                break
            if distance < nearest[0]:
                nearest = (distance, k)
    for k in touching:
        graph.link(pin_node, k, 0.0)
    if touching:
        return 0.0, True
    if nearest[1] is not None and nearest[0] <= join:
        graph.link(pin_node, nearest[1], nearest[0])
    return nearest[0], False


def contact_note(offset, on_layer, dbu, role):
    if on_layer:
        return ""
    if not math.isfinite(offset):
        return f"{role} has no wire near it"
    if offset <= TOUCH_DBU:
        return f"{role} met off its layer"
    return f"{role} {offset / dbu:.3f} um from wire"


# LENGTHS

def measure_net(net, design, library):
    dbu = design.dbu
    per_layer = defaultdict(float)
    for layer, x0, y0, x1, y1 in net.segments:
        per_layer[layer] += math.hypot(x1 - x0, y1 - y0) / dbu
    result = {"net": net.name, "per_layer": dict(per_layer), "total": sum(per_layer.values()),
              "driver": None, "loads": [], "bridged": 0, "notes": []}
    if not net.pins:
        result["notes"].append("no pins")
        return result

    graph = build_graph(net)
    contacts = {}
    for instance, pin in net.pins:
        shapes = pin_shapes(design, library, instance, pin)
        if shapes:
            contacts[(instance, pin)] = attach_pin(graph, ("pin", instance, pin), shapes, design.join)
    result["bridged"] = bridge_gaps(graph, design.join, Find())

    drivers = [pin for pin in net.pins if is_driver(design, library, *pin)]
    driver = drivers[0] if drivers else net.pins[0]
    result["driver"] = driver
    if not net.segments:
        result["notes"].append("not routed")
    if len(drivers) > 1:
        result["notes"].append(f"{len(drivers)} drivers")
    if result["bridged"]:
        plural = "gap" if result["bridged"] == 1 else "gaps"
        result["notes"].append(f"{result['bridged']} {plural} bridged")
    if driver not in contacts:
        result["notes"].append("driver not placed")
    else:
        note = contact_note(*contacts[driver], dbu, "driver pin")
        if note:
            result["notes"].append(note)

    source = graph.index.get(("pin", *driver))
    distance = graph.shortest(source) if source is not None else {}
    for load in net.pins:
        if load == driver:
            continue
        if load not in contacts:
            result["loads"].append((load, None, "not placed"))
            continue
        note = contact_note(*contacts[load], dbu, "pin")
        node = graph.index[("pin", *load)]
        if node in distance:
            result["loads"].append((load, distance[node] / dbu, note))
        else:
            result["loads"].append((load, None, "unreached" + (f", {note}" if note else "")))
    return result


def result_rows(results, layers):
    rows = []
    for result in results:
        row = {"row": "net", "net": result["net"], "pin": "/".join(result["driver"] or ()), "path_um": "",
               "total_um": f"{result['total']:.3f}", "note": "; ".join(result["notes"])}
        row.update({layer: f"{result['per_layer'].get(layer, 0.0):.3f}" for layer in layers})
        rows.append(row)
        for load, length, note in result["loads"]:
            rows.append({"row": "load", "net": result["net"], "pin": "/".join(load),
                         "path_um": "" if length is None else f"{length:.3f}", "total_um": "", "note": note})
    return rows


def write_lengths(rows, layers, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["row", "net", "pin", "path_um", "total_um", "note", *layers], restval="")
        writer.writeheader()
        writer.writerows(rows)


def read_lengths(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ReportError(f"{path} is unreadable: {error}")
    if not rows:
        raise ReportError(f"{path} is empty")
    missing = {"row", "net", "pin", "path_um", "total_um"} - set(rows[0])
    if missing:
        raise ReportError(f"{path} is not a lengths file: no column {', '.join(sorted(missing))}")
    for line, row in enumerate(rows, start=2):
        try:
            if row["row"] not in ("net", "load"):
                raise ValueError(f"row kind {row['row']!r}")
            number(row["path_um"])
            number(row["total_um"])
        except (ValueError, TypeError) as error:
            raise ReportError(f"{path} is unreadable at line {line}: {error}")
    return rows


def number(text):
    return float(text) if text not in (None, "") else None


# H-TREE

def htree_paths(rows):
    """Each tile's path from the H-tree's root to its clk pin, level by level, from the lengths rows."""
    driver_of = {}
    feeding = {}
    path = {}
    for row in rows:
        if row["row"] == "net":
            driver_of[row["net"]] = row["pin"].split("/")[0]
        else:
            instance = row["pin"].split("/")[0]
            feeding[instance] = (row["net"], row["pin"])
            path[(row["net"], row["pin"])] = number(row["path_um"])
    tiles = {}
    for net in driver_of:
        match = TILE_PIN_NET.match(net)
        if not match:
            continue
        tile_pins = [key for key in path if key[0] == net]
        if not tile_pins:
            continue
        levels = []
        key = tile_pins[0]
        complete = False
        while key is not None and len(levels) < 32:
            levels.append((key[0], path[key]))
            driver = driver_of.get(key[0])
            if driver == HTREE_ROOT:
                complete = True
                break
            key = feeding.get(driver)
        levels.reverse()
        tiles[(int(match.group(1)), int(match.group(2)))] = (levels, complete)
    return dict(sorted(tiles.items()))


def level_name(net):
    if net == "tile_clock_root_out":
        return "root_out"
    if re.match(r"^tile_clock_(west|east)_out$", net):
        return "crossing"
    if re.match(r"^tile_clock_(west|east)_(north|south)_out$", net):
        return "quarter"
    if TILE_PIN_NET.match(net):
        return "pin"
    return net


def htree_summary(tiles):
    sums = {tile: sum(length for _, length in levels) for tile, (levels, complete) in tiles.items()
            if complete and all(length is not None for _, length in levels)}
    if not sums:
        return None
    low = min(sums, key=sums.get)
    high = max(sums, key=sums.get)
    return sums, low, high


def print_htree(tiles, out=sys.stdout):
    if not tiles:
        print("H-tree: no tile pin nets found", file=out)
        return
    print("H-tree: path from tile_clock_root to each tile's clk pin, summed over the levels (um)", file=out)
    names = [level_name(net) for net, _ in next(iter(tiles.values()))[0]]
    print("  tile   " + "".join(f"{name:>11}" for name in names) + f"{'sum':>11}", file=out)
    for (row, column), (levels, complete) in tiles.items():
        cells = "".join(f"{'-' if length is None else f'{length:.3f}':>11}" for _, length in levels)
        total = sum(length for _, length in levels if length is not None)
        flag = "" if complete else "   (does not reach tile_clock_root)"
        shape = ""
        if [level_name(net) for net, _ in levels] != names:
            shape = "   (levels: " + " + ".join(net for net, _ in levels) + ")"
        print(f"  r{row}_c{column}  {cells}{total:>11.3f}{flag}{shape}", file=out)
    summary = htree_summary(tiles)
    if summary:
        sums, low, high = summary
        mean = sum(sums.values()) / len(sums)
        print(f"  spread {sums[high] - sums[low]:.3f} um: shortest r{low[0]}_c{low[1]} {sums[low]:.3f}, longest "
              f"r{high[0]}_c{high[1]} {sums[high]:.3f}, mean {mean:.3f} over {len(sums)} tiles", file=out)


# COMMANDS

def routing_columns(library, results):
    seen = {layer for result in results for layer in result["per_layer"]}
    return library.order_layers(list(library.routing_layers) + list(seen))


def lengths_command(arguments):
    library = read_library(arguments.lef or DEFAULT_LEFS)
    design = read_def(arguments.def_file, MEASURED_NET.match, library)
    nets = [design.nets[name] for name in sorted(design.nets) if MEASURED_NET.match(name)]
    if not nets:
        raise ReportError(f"{arguments.def_file} has none of the clock structure's nets")
    results = [measure_net(net, design, library) for net in nets]
    layers = routing_columns(library, results)
    rows = result_rows(results, layers)
    write_lengths(rows, layers, arguments.out)

    loads = sum(len(result["loads"]) for result in results)
    print(f"lengths: {len(results)} nets, {loads} loads, written to {arguments.out}")
    problems = []
    for result in results:
        for note in result["notes"]:
            problems.append(f"{result['net']}: {note}")
        for load, length, note in result["loads"]:
            if note:
                problems.append(f"{result['net']} -> {'/'.join(load)}: {note}")
    print(f"problems: {len(problems)}" if problems else "problems: none")
    for problem in problems:
        print(f"  {problem}")
    print_htree(htree_paths(rows))
    return 0


def compare_command(arguments):
    try:
        old_rows = read_lengths(arguments.old)
        new_rows = read_lengths(arguments.new)
    except ReportError as error:
        print(f"compare: {error}")
        return 1

    def values(rows):
        table = {}
        for row in rows:
            if row["row"] == "net":
                table[("net", row["net"], "")] = number(row["total_um"])
            else:
                table[("load", row["net"], row["pin"])] = number(row["path_um"])
        return table

    def shown(value):
        return "unreached" if value is None else f"{value:.3f}"

    old, new = values(old_rows), values(new_rows)
    failures = 0
    for key in sorted(set(old) | set(new)):
        kind, net, pin = key
        label = f"net {net} total" if kind == "net" else f"load {net} -> {pin}"
        if key not in new:
            print(f"only in old: {label}")
            failures += 1
        elif key not in old:
            print(f"only in new: {label}")
            failures += 1
        else:
            before, after = old[key], new[key]
            if before is None and after is None:
                continue
            if before is None or after is None or abs(after - before) > arguments.tolerance + 1e-9:
                delta = f" ({after - before:+.3f})" if before is not None and after is not None else ""
                print(f"changed: {label}: {shown(before)} -> {shown(after)} um{delta}")
                failures += 1

    for name, rows in (("old", old_rows), ("new", new_rows)):
        summary = htree_summary(htree_paths(rows))
        if summary:
            sums, low, high = summary
            print(f"H-tree ({name}): tile paths {sums[low]:.3f} to {sums[high]:.3f} um, spread "
                  f"{sums[high] - sums[low]:.3f} um")
    if failures:
        print(f"compare: {failures} {'difference' if failures == 1 else 'differences'} beyond "
              f"{arguments.tolerance} um")
        return 1
    print(f"compare: {len(new)} lengths agree within {arguments.tolerance} um")
    return 0


# PICTURE

# Nets share the channels, so the earlier categories are drawn wider and lower, and the later ones show on top.
CATEGORY_STYLE = {
    "feed": ("#d62728", "feed: port, root, feed cells", 3.6),
    "root_out": ("#9467bd", "H-tree root net", 2.6),
    "crossing": ("#1f77b4", "H-tree crossings (west, east)", 2.0),
    "quarter": ("#17becf", "H-tree quarters", 1.6),
    "pin": ("#2ca02c", "tile pin nets", 1.6),
    "west": ("#ff7f0e", "west strip trunk", 1.2),
    "east": ("#8c564b", "east strip trunk", 1.2),
    "south": ("#e377c2", "south strip trunk", 1.2),
    "tree": ("#9a9a9a", "strip trees (top nets, cells)", 0.5),
}


def net_category(name):
    if re.match(r"^(clock_root|clock_feed_\d+|tile_clock_delay_\d+)_out$", name):
        return "feed"
    level = level_name(name)
    if level in ("root_out", "crossing", "quarter", "pin"):
        return level
    if TREE_NET.match(name):
        return "tree"
    match = re.match(r"^strip_clock_(west|east|south)_", name)
    if match:
        return match.group(1)
    return "feed"


def cell_category(name):
    if re.match(r"^tile_clock_r\d+_c\d+$", name):
        return "pin"
    if TREE_CELL.match(name):
        return "tree"
    return net_category(name + "_out")


def cell_label(name):
    short = {"clock_root": "root", HTREE_ROOT: "H root", "tile_clock_west": "W", "tile_clock_east": "E"}
    if name in short:
        return short[name]
    match = re.match(r"^tile_clock_(west|east)_(north|south)$", name)
    if match:
        return match.group(1)[0].upper() + match.group(2)[0].upper()
    match = re.match(r"^clock_feed_(\d+)$", name)
    if match:
        return f"feed {match.group(1)}"
    match = re.match(r"^strip_clock_(west|east|south)_(\d+|free|branch_\d+|tap_\d+)$", name)
    if match:
        return f"{match.group(1)} {match.group(2).replace('_', ' ')}"
    return None


def strip_boxes(design, tiles):
    """The strips lie between the core's edges and the tile array; fixed bands stand in where the DEF lacks either."""
    dbu = design.dbu
    if design.rows and tiles:
        heights = sorted({row[1] for row in design.rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:]) if b > a), default=round(0.27 * dbu))
        core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[1] + (row[3] or pitch) for row in design.rows))
        array = (min(box[0] for box in tiles.values()), min(box[1] for box in tiles.values()),
                 max(box[2] for box in tiles.values()), max(box[3] for box in tiles.values()))
        return {
            "west": (core[0], core[1], array[0], core[3]),
            "east": (array[2], core[1], core[2], core[3]),
            "south": (array[0], core[1], array[2], array[1]),
        }
    x0, y0, x1, y1 = design.die
    boxes = {}
    for strip, (low, high) in STRIP_BANDS_UM.items():
        low, high = round(low * dbu), round(high * dbu)
        boxes[strip] = (low, y0, high, y1) if STRIP_BAND_AXIS[strip] == "x" else (x0, low, x1, high)
    return boxes


def place_labels(axes, labels, figure):
    """Puts each label at the first of a few offsets whose box clears the labels already placed and stays inside the
    axes; text widths are estimated, not measured."""
    offsets = [(dx, dy) for dy in (4, -13, 15, -24, 26, -35, 37, -46) for dx in (4, -4)]
    scale = figure.dpi / 72.0
    window = axes.bbox.extents
    placed = []

    def overlap(box, other):
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        return max(width, 0) * max(height, 0)

    for x, y, text, colour in labels:
        px, py = axes.transData.transform((x, y))
        width = len(text) * 4.6 * scale
        height = 9 * scale
        choices = []
        for dx, dy in offsets:
            left = px + dx * scale - (width if dx < 0 else 0)
            bottom = py + dy * scale
            box = (left, bottom, left + width, bottom + height)
            outside = width * height - overlap(box, window)
            cost = round(sum(overlap(box, other) for other in placed) + outside)
            choices.append((cost, len(choices), dx, dy, box))
            if choices[-1][0] == 0:
                break
        _, _, dx, dy, box = min(choices)
        placed.append(box)
        axes.annotate(text, (x, y), xytext=(dx, dy), textcoords="offset points", fontsize=8, color=colour,
                      ha="right" if dx < 0 else "left", va="bottom", zorder=8,
                      bbox={"boxstyle": "round,pad=0.15", "fc": "white", "ec": "none", "alpha": 0.75})


def picture_command(arguments):
    try:
        import matplotlib
    except ImportError:
        raise ReportError("matplotlib is not installed for this python")
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.collections import LineCollection
    from matplotlib.lines import Line2D
    from matplotlib.patches import Patch, Rectangle

    library = read_library(arguments.lef or DEFAULT_LEFS)
    design = read_def(arguments.def_file, lambda name: bool(MEASURED_NET.match(name) or TREE_NET.match(name)),
                      library)
    dbu = design.dbu

    def um(value):
        return value / dbu

    figure = plt.figure(figsize=(10, 10), dpi=160)
    axes = figure.add_axes([0.07, 0.15, 0.9, 0.79])

    # Die, strips, tiles
    x0, y0, x1, y1 = design.die
    axes.add_patch(Rectangle((um(x0), um(y0)), um(x1 - x0), um(y1 - y0), fill=False, ec="black", lw=1.2))
    tiles = {}
    for name, (master, x, y, orient) in design.components.items():
        macro = library.macros.get(master)
        if x is not None and (TILE_INSTANCE.match(name) or (macro and macro.block)):
            tiles[name] = instance_box(design, library, name)
    for strip, (bx0, by0, bx1, by1) in strip_boxes(design, tiles).items():
        axes.add_patch(Rectangle((um(bx0), um(by0)), um(bx1 - bx0), um(by1 - by0), fc="#fff3cc", ec="#c8a600",
                                 lw=0.6, zorder=0))
        # The trunks run along the strips' middles, so the names go near the far ends.
        if strip == "south":
            where, rotation = (um(19 * bx0 + bx1) / 20, um(by0 + by1) / 2), 0
        else:
            where, rotation = (um(bx0 + bx1) / 2, um(11 * by0 + by1) / 12), 90
        axes.text(*where, f"{strip} strip", rotation=rotation, ha="center", va="center", fontsize=8,
                  color="#8a7000", zorder=1)
    for name, (bx0, by0, bx1, by1) in tiles.items():
        axes.add_patch(Rectangle((um(bx0), um(by0)), um(bx1 - bx0), um(by1 - by0), fc="#eef1f6", ec="#59657a",
                                 lw=0.8, zorder=0))
        match = TILE_INSTANCE.match(name)
        label = f"r{match.group(1)} c{match.group(2)}" if match else name
        axes.text(um(bx0 + bx1) / 2, um(by0 + by1) / 2, label, ha="center", va="center", fontsize=11,
                  color="#b0b8c8", zorder=1)
        for layer, px0, py0, px1, py1 in pin_shapes(design, library, name, "clk"):
            axes.plot(um(px0 + px1) / 2, um(py0 + py1) / 2, marker=">", ms=4, color="#2ca02c", zorder=6)

    # Wires
    wires = defaultdict(list)
    nets = list(design.nets.values()) + ([design.port_net] if design.port_net else [])
    for net in nets:
        category = net_category(net.name)
        for layer, sx0, sy0, sx1, sy1 in net.segments:
            wires[category].append(((um(sx0), um(sy0)), (um(sx1), um(sy1))))
    for level, category in enumerate(CATEGORY_STYLE):
        if not wires.get(category):
            continue
        colour, _, width = CATEGORY_STYLE[category]
        light = category == "tree"
        axes.add_collection(LineCollection(wires[category], colors=colour, linewidths=width,
                                           alpha=0.5 if light else 0.95, zorder=2 if light else 3 + 0.1 * level))

    # Cells
    labels = []
    tree_points = []
    for name, (master, x, y, orient) in design.components.items():
        if x is None or not (CLOCK_CELL.match(name) or TREE_CELL.match(name)):
            continue
        bx0, by0, bx1, by1 = instance_box(design, library, name)
        cx, cy = um(bx0 + bx1) / 2, um(by0 + by1) / 2
        category = cell_category(name)
        if category == "tree":
            tree_points.append((cx, cy))
            continue
        colour = CATEGORY_STYLE[category][0]
        axes.plot(cx, cy, marker="s", ms=3.5, mfc=colour, mec="black", mew=0.4, zorder=5)
        label = cell_label(name)
        if label:
            labels.append((cx, cy, label, colour))
    for net in design.nets.values():
        if TREE_NET.match(net.name):
            for instance, pin in net.pins[1:]:
                box = instance_box(design, library, instance) if instance in design.components else None
                if box:
                    tree_points.append((um(box[0] + box[2]) / 2, um(box[1] + box[3]) / 2))
    if tree_points:
        xs, ys = zip(*tree_points)
        axes.scatter(xs, ys, s=3, c=CATEGORY_STYLE["tree"][0], alpha=0.6, zorder=2, linewidths=0)
    if design.port_net:
        for instance, pin in design.port_net.pins:
            if instance == "PIN":
                for layer, px0, py0, px1, py1 in pin_shapes(design, library, instance, pin):
                    cx, cy = um(px0 + px1) / 2, um(py0 + py1) / 2
                    axes.plot(cx, cy, marker="D", ms=5, mfc="#d62728", mec="black", mew=0.5, zorder=6)
                    labels.append((cx, cy, f"port {pin}", "#d62728"))

    # Frame, legend, title
    margin = 0.02 * (x1 - x0)
    axes.set_xlim(um(x0 - margin), um(x1 + margin))
    axes.set_ylim(um(y0 - margin), um(y1 + margin))
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.grid(True, lw=0.3, color="#dddddd", zorder=-1)
    figure.canvas.draw()
    place_labels(axes, labels, figure)

    drawn = set(wires) | ({"tree"} if tree_points else set())
    handles = [Line2D([], [], color=colour, lw=max(width, 0.8), label=text)
               for key, (colour, text, width) in CATEGORY_STYLE.items() if key in drawn]
    handles += [Line2D([], [], ls="", marker="s", ms=5, mfc="white", mec="black",
                       label="clock cell (colour of its net)"),
                Line2D([], [], ls="", marker=">", ms=5, color="#2ca02c", label="tile clk pin"),
                Patch(fc="#eef1f6", ec="#59657a", label="tile (pia_tile)"),
                Patch(fc="#fff3cc", ec="#c8a600", label="strip")]
    figure.legend(handles=handles, loc="lower center", ncol=3, fontsize=8.5, frameon=False,
                  bbox_to_anchor=(0.52, 0.005))

    results = [measure_net(net, design, library) for name, net in sorted(design.nets.items())
               if MEASURED_NET.match(name)]
    subtitle = ""
    if results:
        summary = htree_summary(htree_paths(result_rows(results, [])))
        if summary:
            sums, low, high = summary
            subtitle = (f"\nH-tree root to tile clk pin: {sums[low]:.3f} to {sums[high]:.3f} um routed "
                        f"(spread {sums[high] - sums[low]:.3f} um)")
    axes.set_title(f"{design.name or 'top'} clock structure over the floorplan ({Path(arguments.def_file).name})"
                   f"{subtitle}", fontsize=11)
    figure.savefig(arguments.out, dpi=160)
    plt.close(figure)
    print(f"picture: {arguments.out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Routed lengths and a picture of the top's clock structure.")
    commands = parser.add_subparsers(dest="command", required=True)

    lengths = commands.add_parser("lengths", help="routed lengths of the clock nets, per layer and per load, to CSV")
    lengths.add_argument("--def", dest="def_file", required=True)
    lengths.add_argument("--out", required=True)
    lengths.add_argument("--lef", action="append", help="tech, cell and tile LEFs (default: ASAP7 and pia_tile)")

    compare = commands.add_parser("compare", help="compare two lengths files; exit 1 on any difference")
    compare.add_argument("--old", required=True)
    compare.add_argument("--new", required=True)
    compare.add_argument("--tolerance", type=float, default=0.01, help="um (default 0.01)")

    picture = commands.add_parser("picture", help="floorplan with the clock structure drawn over it, to PNG")
    picture.add_argument("--def", dest="def_file", required=True)
    picture.add_argument("--out", required=True)
    picture.add_argument("--lef", action="append", help="as for lengths")

    arguments = parser.parse_args(argv)
    handlers = {"lengths": lengths_command, "compare": compare_command, "picture": picture_command}
    try:
        return handlers[arguments.command](arguments)
    except ReportError as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
