#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
SUPPLY_LAYER = "M6"
LANE_LAYER = "M4"
COLUMN_LAYER = "M5"
WEST_ONLY = ("clk", "scan_en", "tile_row[", "tile_col[")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    sizes.setdefault("class:" + macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes


def sections(path):
    """Split a DEF into its header statements and its named sections, as lists of statements."""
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
        if current == "HEADER" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
            current = words[0]
            parts[current] = []
            continue
        parts[current].append(words)
    return parts


class Tile:
    def __init__(self, path):
        parts = sections(path)
        self.dbu = 1000
        self.tracks = defaultdict(list)
        self.rows = []
        for words in parts["HEADER"]:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = numbers[:4]
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                self.tracks[(layer, axis)] = [start + i * step for i in range(count)]
            elif words[0] == "ROW":
                self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))

        self.components = {}
        for words in parts.get("COMPONENTS", []):
            self.components[words[1]] = words[2]

        self.pins = {}
        for words in parts.get("PINS", []):
            name = words[1]
            pin = {"use": None, "layers": [], "shapes": [], "place": None}
            for i, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                    pin["shapes"].append([int(words[i + n]) for n in (3, 4, 7, 8)])
                elif word in ("FIXED", "PLACED") and words[i + 1] == "(":
                    pin["place"] = (int(words[i + 2]), int(words[i + 3]))
            self.pins[name] = pin

        self.nets = {}
        self.routed_layers = set()
        for words in parts.get("NETS", []) + parts.get("SPECIALNETS", []):
            members = []
            i = 2
            while i < len(words) and words[i] == "(":
                members.append((words[i + 1], words[i + 2]))
                i += 4
            self.nets[words[1]] = members
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    if re.fullmatch(r"M\d+|Pad", words[j + 1]):
                        self.routed_layers.add(words[j + 1])

        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net


def pin_centre(pin):
    x, y = pin["place"]
    low_x, low_y, high_x, high_y = pin["shapes"][0]
    return x + (low_x + high_x) / 2, y + (low_y + high_y) / 2


def facing_pairs(pins):
    pairs = []
    for name in pins:
        if name.startswith("west_"):
            pairs.append((name, "east_" + name[5:], "y"))
        elif name.startswith("north_"):
            pairs.append((name, "south_" + name[6:], "x"))
        elif name.startswith("scan_in["):
            pairs.append((name, "scan_out[" + name[8:], "y"))
    pairs.append(("rst_n", "rst_n_east", "y"))
    return pairs


def side_of(name):
    if name.startswith("north_"):
        return "north"
    if name.startswith("south_"):
        return "south"
    if name.startswith("east_") or name.startswith("scan_out") or name == "rst_n_east":
        return "east"
    return "west"


def check(tile, settings, sizes, failures, notes):
    dbu = tile.dbu
    low_x, low_y, high_x, high_y = tile.die

    # DIE
    grid = round(float(settings["side_grid"]) * dbu)
    width, height = high_x - low_x, high_y - low_y
    if width != height:
        failures.append(f"die is not square: {width / dbu} by {height / dbu} um")
    if width % grid:
        failures.append(f"die side {width / dbu} um is not a multiple of {grid / dbu} um")
    notes.append(f"die side {width / dbu:.2f} um")

    # UTILIZATION
    core_low_x = min(row[0] for row in tile.rows)
    core_low_y = min(row[1] for row in tile.rows)
    core_high_x = max(row[0] + row[2] * row[3] for row in tile.rows)
    row_height = sorted({row[1] for row in tile.rows})[1] - core_low_y
    core_high_y = max(row[1] for row in tile.rows) + row_height
    core_area = (core_high_x - core_low_x) * (core_high_y - core_low_y) / dbu**2
    cell_area = 0.0
    for master in tile.components.values():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        if sizes.get("class:" + master, "CORE") in ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "CORE ANTENNACELL"):
            continue
        w, h = sizes[master]
        cell_area += w * h
    utilization = cell_area / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    growth = float(settings["utilization_growth"])
    if not target - tolerance <= utilization <= target + tolerance + growth:
        failures.append(f"utilization {utilization:.3f} is outside {target - tolerance:.3f} to "
                        f"{target + tolerance + growth:.3f}")
    notes.append(f"utilization {utilization:.3f} ({cell_area:.0f} of {core_area:.0f} um2)")

    # PINS
    edges = {"west": low_x, "east": high_x, "south": low_y, "north": high_y}
    for name, pin in tile.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = set(pin["layers"])
            if layers != {SUPPLY_LAYER}:
                failures.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
            continue
        if pin["place"] is None or len(pin["layers"]) != 1:
            failures.append(f"pin {name} is not placed with one shape")
            continue
        side = side_of(name)
        layer = LANE_LAYER if side in ("west", "east") else COLUMN_LAYER
        if pin["layers"][0] != layer:
            failures.append(f"pin {name} is on {pin['layers'][0]}, not {layer}")
        x, y = pin["place"]
        shape_low_x, shape_low_y, shape_high_x, shape_high_y = pin["shapes"][0]
        reaches = {"west": x + shape_low_x, "east": x + shape_high_x,
                   "south": y + shape_low_y, "north": y + shape_high_y}
        if reaches[side] != edges[side]:
            failures.append(f"pin {name} does not touch the {side} edge")
        centre_x, centre_y = pin_centre(pin)
        axis, along = ("Y", centre_y) if side in ("west", "east") else ("X", centre_x)
        if along not in tile.tracks.get((layer, axis), []):
            failures.append(f"pin {name} is off the {layer} track grid")
    supplies = {pin["use"] for pin in tile.pins.values()}
    if not {"POWER", "GROUND"} <= supplies:
        failures.append("the tile lacks a power or a ground pin")

    for first, second, axis in facing_pairs(tile.pins):
        if first not in tile.pins or second not in tile.pins:
            failures.append(f"facing pins {first} and {second}: one is missing")
            continue
        index = 1 if axis == "y" else 0
        if pin_centre(tile.pins[first])[index] != pin_centre(tile.pins[second])[index]:
            failures.append(f"facing pins {first} and {second} are not at the same {axis}")

    east_heights = {pin_centre(pin)[1] for name, pin in tile.pins.items() if side_of(name) == "east"}
    pitch = tile.tracks[(LANE_LAYER, "Y")][1] - tile.tracks[(LANE_LAYER, "Y")][0]
    for name, pin in tile.pins.items():
        if name.startswith(WEST_ONLY):
            y = pin_centre(pin)[1]
            if any(abs(y - other) < 2 * pitch for other in east_heights):
                failures.append(f"west-only pin {name} shares its height with an east pin")
    clock_y = pin_centre(tile.pins["clk"])[1]
    if abs(clock_y - (low_y + high_y) / 2) > 0.15 * height:
        failures.append(f"clk at {clock_y / dbu} um is not near the middle of the west edge")

    # LAYERS
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in ALLOWED_LAYERS or high not in ALLOWED_LAYERS:
            failures.append(f"setting {key} {settings[key]} leaves M1 to M6")
    stray = tile.routed_layers - ALLOWED_LAYERS
    if stray:
        failures.append(f"wires on {sorted(stray)}, above M6")

    # SCAN CHAINS
    chained = set()
    lengths = {}
    for chain in settings["scan_chains"].split():
        length = trace_chain(tile, settings, chain, failures, chained)
        if length is not None:
            lengths[chain] = length
    scan_flops = {name for name, master in tile.components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, master in tile.components.items() if master.startswith("DFFHQN")]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")
    missing = scan_flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"chain lengths differ by more than one: {lengths}")
    notes.append(f"scan chains {lengths}")


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


def reach(tile, net):
    """Pins that a net reaches directly or through buffers and inverters, which repair may put anywhere."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for member in tile.nets.get(net, []):
            inst, pin = member
            if inst != "PIN" and is_repeater(tile.components.get(inst, "")) and pin == "A":
                pending.append(tile.net_of.get((inst, "Y")))
            else:
                found.append(member)
    return found


def trace_chain(tile, settings, chain, failures, chained):
    """Follow a chain from scan_in through its flops and lockup latches to scan_out; return its flop count."""
    lockup = settings["lockup_master"]
    scan_out = ("PIN", f"{settings['scan_out']}[{chain}]")
    net = tile.net_of.get(("PIN", f"{settings['scan_in']}[{chain}]"))
    length = 0
    while True:
        loads = reach(tile, net)
        scan_loads = [inst for inst, pin in loads if pin == "SI"]
        latches = [inst for inst, pin in loads if pin == "D" and tile.components.get(inst) == lockup]
        if len(scan_loads) == 1 and not latches:
            flop = scan_loads[0]
            if flop in chained:
                failures.append(f"chain {chain} runs into {flop} a second time")
                return None
            chained.add(flop)
            length += 1
            net = tile.net_of.get((flop, "QN"))
        elif len(latches) == 1 and not scan_loads and length:
            # A lockup latch between two clock branches passes the chain on; the last one reaches scan_out.
            latch_output = tile.net_of.get((latches[0], "Q"))
            if scan_out in reach(tile, latch_output):
                return length
            if latches[0] in chained or not any(pin == "SI" for _, pin in reach(tile, latch_output)):
                failures.append(f"chain {chain} ends in {latches[0]}, which does not reach scan_out[{chain}]")
                return None
            chained.add(latches[0])
            net = latch_output
        else:
            failures.append(f"chain {chain} stops after {length} flops at net {net}: "
                            f"{len(scan_loads)} scan inputs and {len(latches)} lockup latches follow")
            return None


def main():
    parser = argparse.ArgumentParser(description="Check a tile's DEF against the floorplan, pin and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's settings for the tile")
    parser.add_argument("--lef", action="append", required=True, help="a cell LEF file, for cell sizes; repeat for more")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    tile = Tile(arguments.def_file)
    failures, notes = [], []
    check(tile, settings, sizes, failures, notes)
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        return 1
    print(f"check_floorplan: {arguments.def_file} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
