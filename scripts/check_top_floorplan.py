#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GRID_UM = 8.64
SIDE_GRID_UM = 2.16
CHANNEL_MAX_UM = 10.0
ROWS = 4
COLUMNS = 4
TILE = "pia_tile"
STRIPS = {"west": "u_west", "east": "u_east", "south": "u_south"}
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
INGRESS = ("ingress_",)
EGRESS = ("egress_",)
MIDDLE_PINS = ("clk", "rst_n", "scan_en")
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")


def multiple(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def read_lefs(paths):
    macros = {}
    routing_layers = []
    for path in paths:
        text = open(path).read()
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in routing_layers:
                routing_layers.append(name)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
            }
    return macros, routing_layers


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        name = head.group(1).replace("\\", "")
        components[name] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    clock_members = set()
    signal_layers = set()
    for item in statements(section(text, "NETS")):
        if re.search(r"\+\s+USE\s+CLOCK", item):
            for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
                clock_members.add(inst.replace("\\", ""))
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))

    supply_layers = defaultdict(set)
    for item in statements(section(text, "SPECIALNETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        supply_layers[name].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))

    return die, components, pins, clock_members, signal_layers, supply_layers


def check(args):
    macros, layers = read_lefs(args.lef)
    die, components, pins, clock_members, signal_layers, supply_layers = read_def(args.def_file)
    faults = []

    # TILES
    tiles = {name: c for name, c in components.items() if c["master"] == TILE}
    if len(tiles) != ROWS * COLUMNS:
        faults.append(f"tiles: {len(tiles)} placed, {ROWS * COLUMNS} wanted")
    if TILE not in macros:
        return faults + [f"tiles: no LEF gives {TILE}"], ""
    width, height = macros[TILE]["size"]
    if not (multiple(width, SIDE_GRID_UM) and multiple(height, SIDE_GRID_UM)):
        faults.append(f"tiles: side {width} x {height} um is no multiple of {SIDE_GRID_UM} um")
    orients = {c["orient"] for c in tiles.values()}
    if orients != {"N"}:
        faults.append(f"tiles: orientations {sorted(o or 'none' for o in orients)}, all must be N (R0)")
    places = {}
    for name, c in tiles.items():
        found = re.fullmatch(r"u_tile_r(\d+)_c(\d+)", name)
        if not found or c["x"] is None:
            faults.append(f"tiles: {name} is unplaced or not named by row and column")
            continue
        places[(int(found.group(1)), int(found.group(2)))] = (c["x"] - die[0], c["y"] - die[1])
    if len(places) != ROWS * COLUMNS:
        return faults + ["tiles: the array is incomplete"], ""
    origin_x, _ = places[(0, 0)]
    _, origin_y = places[(ROWS - 1, 0)]
    pitch_x = places[(0, 1)][0] - origin_x
    pitch_y = places[(0, 0)][1] - places[(1, 0)][1]
    for (row, column), (x, y) in sorted(places.items()):
        if abs(x - (origin_x + column * pitch_x)) > 1e-3 or abs(y - (origin_y + (ROWS - 1 - row) * pitch_y)) > 1e-3:
            faults.append(f"tiles: u_tile_r{row}_c{column} at ({x:.3f}, {y:.3f}) is off the array's pitch")
        if not (multiple(x, GRID_UM) and multiple(y, GRID_UM)):
            faults.append(f"tiles: u_tile_r{row}_c{column} at ({x:.3f}, {y:.3f}) is off the {GRID_UM} um grid")
    for axis, pitch in (("x", pitch_x), ("y", pitch_y)):
        if not multiple(pitch, GRID_UM):
            faults.append(f"tiles: pitch in {axis} of {pitch:.3f} um is no multiple of {GRID_UM} um")
    channel_x = pitch_x - width
    channel_y = pitch_y - height
    for axis, channel in (("x", channel_x), ("y", channel_y)):
        if not 0 < channel <= CHANNEL_MAX_UM + 1e-6:
            faults.append(f"channels: {channel:.3f} um in {axis}, wanted above 0 and at most {CHANNEL_MAX_UM} um")

    # CHANNELS AND STRIPS
    array_x0 = die[0] + origin_x
    array_y0 = die[1] + origin_y
    array_x1 = array_x0 + (COLUMNS - 1) * pitch_x + width
    array_y1 = array_y0 + (ROWS - 1) * pitch_y + height
    for name, c in components.items():
        if c["master"] == TILE or c["x"] is None:
            continue
        master = macros.get(c["master"], {"size": (0.0, 0.0), "class": ""})
        cx = c["x"] + master["size"][0] / 2
        cy = c["y"] + master["size"][1] / 2
        # Taps, endcaps and the fill of a routed row hold no logic.
        physical = any(kind in master["class"] for kind in ("WELLTAP", "ENDCAP", "SPACER"))
        clock_buffer = name in clock_members and re.match(r"(BUF|CKINV|INV)", c["master"])
        # The row-0 column buses' ties and their buffers stand at the top of the channels, next to the pins.
        north_tie = re.match(r"north_(tie|zero_driver)_c\d", name) and re.match(r"(TIELO|BUF)", c["master"])
        if array_x0 <= cx < array_x1 and array_y0 <= cy < array_y1:
            if not (physical or clock_buffer or north_tie):
                faults.append(f"channels: {name} ({c['master']}) stands in the array at ({cx:.2f}, {cy:.2f})")
            continue
        if cy >= array_y1 and array_x0 <= cx < array_x1:
            faults.append(f"strips: {name} stands north of the array at ({cx:.2f}, {cy:.2f})")
        # The south strip runs east under the array to the merge in the east strip, and its relays stand in
        # both corners.
        regions = {"west": cx < array_x0, "east": cx >= array_x1, "south": cy < array_y0 or cx >= array_x1}
        # Registers and clock gates mark out the strips; repairs may move logic across their borders.
        if not REGISTER.match(c["master"]):
            continue
        for strip, prefix in STRIPS.items():
            if name.startswith(prefix + ".") and not regions[strip]:
                faults.append(f"strips: {name} of the {strip} strip stands at ({cx:.2f}, {cy:.2f})")

    # PINS
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append(f"pins: {name} is unplaced")
            continue
        if pin["layer"] not in layers or layers.index(pin["layer"]) > layers.index(TOP_SIGNAL_LAYER):
            faults.append(f"pins: {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
        if name.startswith(INGRESS) and abs(pin["x"] - die[0]) > 1.0:
            faults.append(f"pins: {name} is not on the west edge")
        if name.startswith(EGRESS) and abs(pin["x"] - die[2]) > 1.0:
            faults.append(f"pins: {name} is not on the east edge")
        if name in MIDDLE_PINS:
            middle = (die[1] + die[3]) / 2
            if abs(pin["x"] - die[0]) > 1.0 or abs(pin["y"] - middle) > 0.1 * (die[3] - die[1]):
                faults.append(f"pins: {name} is not near the middle of the west edge")

    # LAYERS
    for layer in signal_layers:
        if layer in layers and layers.index(layer) > layers.index(TOP_SIGNAL_LAYER):
            faults.append(f"layers: a signal net is routed on {layer}")
    for net in SUPPLY_NETS:
        missing = [layer for layer in SUPPLY_LAYERS if layer not in supply_layers.get(net, set())]
        if missing:
            faults.append(f"layers: {net} has no mesh on {', '.join(missing)}")

    summary = (f"tiles {len(tiles)}, side {width:.2f} x {height:.2f} um, pitch {pitch_x:.2f} x {pitch_y:.2f} um, "
               f"channels {channel_x:.2f} x {channel_y:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Holds the placed top to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and tile LEF files")
    args = parser.parse_args()
    faults, summary = check(args)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"floorplan check: {len(faults)} faults")
        return 1
    print(f"floorplan check: passed; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
