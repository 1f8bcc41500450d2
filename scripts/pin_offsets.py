#!/usr/bin/env python3
"""Measures, in the top's layout, how far every pair of facing tile pins lies apart across their channel, how wide
every channel between neighbouring tiles is, and whether the tiles sit on the array's grid. Seen to fail once on
build/checks/bad/pia_tile_moved_pin.lef, a tile abstract with rst_n_east raised by 0.144 um: "rst_n_east -> rst_n
is off by 0.144 um on 12 links". It also measures how far each of the top's chain ports stands from the tile pin it
faces; seen to fail once on build/checks/bad/pia_top_scan_port_moved.def, the top of run 052 with the port
scan_in[5] raised by 0.144 um: "scan_in[5] is off by 0.144 um from u_tile_r1_c0/scan_in[1]".
"""

import argparse
import re
import sys
from collections import defaultdict

from design_files import CheckError, Layout, Library, Result, def_sections, need, run_check

TILE = "pia_tile"
ROWS = 4
COLUMNS = 4
GRID_UM = 8.64
SIDE_GRID_UM = 2.16
CHANNEL_MAX_UM = 10.0
WEST_ONLY = re.compile(r"clk|scan_en|tile_row\[\d+\]|tile_col\[\d+\]")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_")   # cells that repair puts on a chain's wire, clock inverters among them
REPEATER_DEPTH = 64


def partner(name):
    """The pin that faces a tile's east or south pin on its neighbour, and the axis along which they must agree."""
    if name.startswith("east_"):
        return "west_" + name[5:], "east", "y"
    if name == "rst_n_east":
        return "rst_n", "east", "y"
    if name.startswith("scan_out["):
        return "scan_in[" + name[9:], "east", "y"
    if name.startswith("south_"):
        return "north_" + name[6:], "south", "x"
    return None


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def centre(pin):
    boxes = [values for _, values in pin["rects"]]
    if not boxes:
        raise CheckError(f"pin {pin['name']} has no shape")
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[3] for box in boxes)
    return (low_x + high_x) / 2, (low_y + high_y) / 2, (low_x, low_y, high_x, high_y)


def multiple(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def unescape(name):
    return name.replace("\\", "")


def scan_ports(result, def_file, places, pins, dbu):
    """Follows each top chain port to the tile pin it faces and measures their offset in y. Returns the count of
    ports that face a tile, the worst offset in um and the count of ports that reach no tile."""
    parts = def_sections(def_file)
    for section in ("PINS", "NETS", "COMPONENTS"):
        if section not in parts:
            raise CheckError(f"{def_file}: no {section} section")
    masters = {}
    for words in parts["COMPONENTS"]:
        masters[unescape(words[1])] = words[2]
    ports = {}
    for words in parts["PINS"]:
        name = unescape(words[1])
        if not re.fullmatch(r"scan_(in|out)\[\d+\]", name):
            continue
        shape = point = None
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "(":
                shape = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            if word in ("FIXED", "PLACED") and words[index + 1] == "(":
                point = (int(words[index + 2]), int(words[index + 3]))
        if shape is None or point is None:
            raise CheckError(f"{def_file}: the port {name} has no placed shape")
        ports[name] = point[1] + (shape[1] + shape[3]) / 2
    if not ports:
        raise CheckError(f"{def_file}: no scan_in or scan_out port")
    net_of = {}
    terminals = {}
    for words in parts["NETS"]:
        if "+" in words:
            words = words[:words.index("+")]
        name = unescape(words[1])
        found = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))]
        terminals[name] = found
        for terminal in found:
            net_of[terminal] = name

    def reach(port, forward):
        """The tile pins at the far end of the port's chain wire, or None where it meets anything else first."""
        net = net_of.get(("PIN", port))
        arrived = ("PIN", port)
        for _ in range(REPEATER_DEPTH + 1):
            if net is None:
                return None
            ends = [terminal for terminal in terminals[net] if terminal != arrived and terminal[0] != "PIN"]
            tiles = [(inst, pin) for inst, pin in ends if masters.get(inst) == TILE]
            if tiles:
                return tiles
            if len(ends) != 1 or not REPEATER.match(masters.get(ends[0][0], "")) \
                    or ends[0][1] != ("A" if forward else "Y"):
                return None
            inst = ends[0][0]
            arrived = (inst, "Y" if forward else "A")
            net = net_of.get(arrived)
        raise CheckError(f"{port}: more than {REPEATER_DEPTH} repeaters before a tile pin")

    count = 0
    worst = 0.0
    strips = 0
    for port, port_y in sorted(ports.items()):
        forward = port.startswith("scan_in")
        tiles = reach(port, forward)
        if tiles is None:
            strips += 1
            continue
        if len(tiles) != 1:
            result.fail(f"{port} reaches {len(tiles)} tile pins")
            continue
        inst, pin = tiles[0]
        match = re.fullmatch(r"u_tile_r(\d+)_c(\d+)", inst)
        column = 0 if forward else COLUMNS - 1
        if not match or int(match.group(2)) != column or not pin.startswith("scan_in[" if forward else "scan_out["):
            result.fail(f"{port} reaches {inst}/{pin}, not a {'scan_in' if forward else 'scan_out'} pin of column "
                         f"{column}")
            continue
        if pin not in pins:
            raise CheckError(f"{inst}/{pin} is no pin of the tile's abstract")
        _, pin_y, _ = centre(pins[pin])
        tile_y = places[(int(match.group(1)), int(match.group(2)))][1] + round(pin_y * dbu)
        offset = abs(port_y - tile_y) / dbu
        count += 1
        worst = max(worst, offset)
        if offset > 1e-6:
            result.fail(f"{port} is off by {offset:.3f} um from {inst}/{pin}")
    expected = ROWS * sum(1 for name in pins if name.startswith("scan_in["))
    expected += ROWS * sum(1 for name in pins if name.startswith("scan_out["))
    if count != expected:
        result.fail(f"{count} chain ports face a tile pin, where the array's edges have {expected}")
    return count, worst, strips


def check(result, arguments):
    need(arguments.def_file, arguments.lef)
    layout = Layout(arguments.def_file)
    library = Library([arguments.lef])
    if TILE not in library.macros:
        raise CheckError(f"{arguments.lef} has no macro {TILE}")
    macro = library.macros[TILE]
    if macro["origin"] != (0.0, 0.0):
        raise CheckError(f"{TILE} has its origin at {macro['origin']}, which this check does not follow")
    dbu = layout.dbu
    width, height = macro["size"]
    print(f"pin_offsets: {arguments.def_file} with {arguments.lef}, tile {width:.3f} x {height:.3f} um")

    # TILE SIDES
    for side, value in (("width", width), ("height", height)):
        if not multiple(value, SIDE_GRID_UM):
            result.fail(f"tile {side} {value:.3f} um is no multiple of {SIDE_GRID_UM} um")

    # PLACES
    places = {}
    for name, component in layout.components.items():
        match = re.fullmatch(r"u_tile_r(\d+)_c(\d+)", name)
        if component["master"] != TILE:
            continue
        if not match:
            raise CheckError(f"{name} is a {TILE} outside the array's names")
        if component["place"] is None:
            raise CheckError(f"{name} is not placed")
        _, x, y, orient = component["place"]
        if orient != "N":
            raise CheckError(f"{name} is placed {orient}; facing pins are worked out for N alone")
        places[(int(match.group(1)), int(match.group(2)))] = (x, y)
    if sorted(places) != [(row, column) for row in range(ROWS) for column in range(COLUMNS)]:
        raise CheckError(f"the layout holds {len(places)} tiles, not the {ROWS} x {COLUMNS} array")
    die_x, die_y = layout.die[0], layout.die[1]
    for (row, column), (x, y) in sorted(places.items()):
        offset_x, offset_y = (x - die_x) / dbu, (y - die_y) / dbu
        if not (multiple(offset_x, GRID_UM) and multiple(offset_y, GRID_UM)):
            result.fail(f"u_tile_r{row}_c{column} at ({offset_x:.3f}, {offset_y:.3f}) um is off the {GRID_UM} um grid")

    # CHANNELS
    tile_w, tile_h = round(width * dbu), round(height * dbu)
    gaps_x = {}
    gaps_y = {}
    for row in range(ROWS):
        for column in range(COLUMNS - 1):
            west_x, west_y = places[(row, column)]
            east_x, east_y = places[(row, column + 1)]
            gaps_x[(row, column)] = (east_x - west_x - tile_w) / dbu
            if west_y != east_y:
                result.fail(f"r{row}c{column} and r{row}c{column + 1} stand {abs(east_y - west_y) / dbu:.3f} um "
                            "apart in y")
    for row in range(ROWS - 1):
        for column in range(COLUMNS):
            north_x, north_y = places[(row, column)]
            south_x, south_y = places[(row + 1, column)]
            gaps_y[(row, column)] = (north_y - south_y - tile_h) / dbu
            if north_x != south_x:
                result.fail(f"r{row}c{column} and r{row + 1}c{column} stand {abs(north_x - south_x) / dbu:.3f} um "
                            "apart in x")
    print("\nchannels between columns, um   " + "".join(f"{f'c{c}|c{c + 1}':>9}" for c in range(COLUMNS - 1)))
    for row in range(ROWS):
        print(f"  r{row}" + " " * 28 + "".join(f"{gaps_x[(row, c)]:9.3f}" for c in range(COLUMNS - 1)))
    print("channels between rows, um      " + "".join(f"{f'c{c}':>9}" for c in range(COLUMNS)))
    for row in range(ROWS - 1):
        print(f"  r{row}/r{row + 1}" + " " * 25 + "".join(f"{gaps_y[(row, c)]:9.3f}" for c in range(COLUMNS)))
    print()
    for (row, column), gap in sorted(gaps_x.items()):
        if not 0 < gap <= CHANNEL_MAX_UM + 1e-9:
            result.fail(f"channel east of r{row}c{column} is {gap:.3f} um, not above 0 and at most {CHANNEL_MAX_UM} um")
    for (row, column), gap in sorted(gaps_y.items()):
        if not 0 < gap <= CHANNEL_MAX_UM + 1e-9:
            result.fail(f"channel south of r{row}c{column} is {gap:.3f} um, not above 0 and at most "
                        f"{CHANNEL_MAX_UM} um")

    # FACING PINS
    pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    paired = set()
    pairs = []
    for name, pin in sorted(pins.items()):
        facing = partner(name)
        if facing is None:
            continue
        other, direction, axis = facing
        if other not in pins:
            result.fail(f"{name} has no facing pin {other}")
            continue
        paired.update((name, other))
        pairs.append((name, other, direction, axis))
    for name in pins:
        if name not in paired and not WEST_ONLY.fullmatch(name):
            result.fail(f"tile pin {name} faces no pin of a neighbour")

    mismatches = defaultdict(lambda: [0, 0.0, 0])   # group -> pairs, worst um, pairs off
    for name, other, direction, axis in pairs:
        x, y, box = centre(pins[name])
        other_x, other_y, other_box = centre(pins[other])
        layers = {layer for layer, _ in pins[name]["rects"]}
        other_layers = {layer for layer, _ in pins[other]["rects"]}
        if layers != other_layers:
            result.fail(f"{name} is on {sorted(layers)} and {other} on {sorted(other_layers)}")
        edges = {"east": (box[2], width, other_box[0], 0.0), "south": (box[1], 0.0, other_box[3], height)}
        edge, edge_want, other_edge, other_want = edges[direction]
        if abs(edge - edge_want) > 1e-6 or abs(other_edge - other_want) > 1e-6:
            result.fail(f"{name} or {other} does not reach its edge of the tile")
        links = [((row, column), (row, column + 1) if direction == "east" else (row + 1, column))
                 for row in range(ROWS) for column in range(COLUMNS)]
        record = mismatches[(group(name), group(other))]
        worst_here = 0
        for sender, receiver in links:
            if receiver not in places:
                continue
            sender_x, sender_y = places[sender]
            receiver_x, receiver_y = places[receiver]
            if axis == "y":
                offset = (sender_y + round(y * dbu)) - (receiver_y + round(other_y * dbu))
            else:
                offset = (sender_x + round(x * dbu)) - (receiver_x + round(other_x * dbu))
            record[0] += 1
            record[1] = max(record[1], abs(offset) / dbu)
            if offset:
                record[2] += 1
                worst_here = max(worst_here, abs(offset))
        if worst_here:
            count = sum(1 for sender, receiver in links if receiver in places)
            result.fail(f"{name} -> {other} is off by {worst_here / dbu:.3f} um on {count} links")

    # TOP SCAN PORTS
    # The top's chain ports that face a tile: each scan_in port on the die's west edge reaches the scan_in pin of a
    # column-0 tile, and each scan_out port on the east edge is reached from the scan_out pin of a column-3 tile,
    # through the repeaters that repair put on the wire. Such a port must stand level with its tile pin. Ports of
    # the strips' own chains reach no tile pin and are only counted.
    port_pairs, port_worst, strip_ports = scan_ports(result, arguments.def_file, places, pins, dbu)

    print("facing pins                              pairs   worst offset um")
    for (sender_group, receiver_group), (count, worst, off) in sorted(mismatches.items()):
        print(f"  {sender_group + ' -> ' + receiver_group:<38}{count:>6}{worst:>15.3f}")
    all_pairs = sum(values[0] for values in mismatches.values())
    worst = max((values[1] for values in mismatches.values()), default=0.0)
    print(f"\nscan ports facing tiles: {port_pairs}, worst offset {port_worst:.3f} um; ports of the strips' own "
          f"chains: {strip_ports}")
    print(f"\npin_offsets: {all_pairs} facing pin pairs, worst offset {worst:.3f} um; channels "
          f"{min(gaps_x.values()):.3f} to {max(gaps_x.values()):.3f} um between columns and "
          f"{min(gaps_y.values()):.3f} to {max(gaps_y.values()):.3f} um between rows")
    result.figures.update({
        "facing_pairs": all_pairs, "worst_offset_um": round(worst, 4),
        "scan_port_pairs": port_pairs, "scan_port_worst_offset_um": round(port_worst, 4),
        "channel_x_um": [round(min(gaps_x.values()), 3), round(max(gaps_x.values()), 3)],
        "channel_y_um": [round(min(gaps_y.values()), 3), round(max(gaps_y.values()), 3)],
        "tile_um": [width, height], "layout": arguments.def_file})


def main():
    parser = argparse.ArgumentParser(description="Facing pins, channels and grid of the tile array.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return run_check(Result("pin_offsets", arguments.out), lambda result: check(result, arguments))


if __name__ == "__main__":
    sys.exit(main())
