#!/usr/bin/env python3
"""Holds the tile's utilization, its standard-cell area after the scan swap over the core area of its floorplan, to
the 58% target. Seen to fail once on build/checks/bad/pia_tile_wide_rows.def, a floorplan whose rows run 4.32 um
further east: "utilization 54.4% is outside 56.5% to 59.5%".
"""

import argparse
import os
import re
import sys

from design_files import CheckError, Layout, Library, Netlist, Result, cell_counts, need, run_check

TILE = "pia_tile"
TARGET = 0.58
# The floorplan rounds the die side to the 2.16 um grid. Half a step on a core side near 86 um moves the core area by
# about 2.5%, which is 1.45 points of utilization at 58%, so 1.5 points either way is all that the grid allows.
TOLERANCE = 0.015
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST")


def scan_master(master):
    """The flop that the scan swap puts in place of a plain one: DFFHQN becomes the SDFH of the same drive and
    flavour."""
    return re.sub(r"^DFFHQN", "SDFH", master)


def cell_area(library, counts, swap):
    area = 0.0
    swapped = 0
    for master, number in counts.items():
        if swap and scan_master(master) != master:
            master = scan_master(master)
            swapped += number
        if master not in library.macros:
            raise CheckError(f"no LEF gives {master}")
        macro = library.macros[master]
        if macro["class"] in LEFT_OUT or macro["class"].startswith("BLOCK"):
            continue
        width, height = macro["size"]
        area += number * width * height
    return area, swapped


def main():
    parser = argparse.ArgumentParser(description="Utilization of the tile against its target.")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the floorplan is sized for")
    parser.add_argument("--floorplan", required=True, help="the tile's floorplan DEF")
    parser.add_argument("--swapped", required=True, help="the netlist after the scan swap, as a cross-check")
    parser.add_argument("--layout", required=True, help="the tile's latest layout DEF, for the growth since")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(result):
        need(arguments.netlist, arguments.floorplan, *arguments.lef)
        library = Library(arguments.lef)
        floorplan = Layout(arguments.floorplan)
        rows = {row["site"] for row in floorplan.rows}
        if len(rows) != 1 or next(iter(rows)) not in library.sites:
            raise CheckError(f"{arguments.floorplan}: rows of sites {sorted(rows)}, not one site that the LEFs give")
        row_height = round(library.sites[next(iter(rows))][1] * floorplan.dbu)
        low_x, low_y, high_x, high_y = floorplan.core_box(row_height)
        core = (high_x - low_x) * (high_y - low_y) / floorplan.dbu ** 2

        netlist = Netlist([arguments.netlist])
        if TILE not in netlist.modules:
            raise CheckError(f"{arguments.netlist} has no module {TILE}")
        area, swapped = cell_area(library, cell_counts(netlist, TILE), swap=True)
        utilization = area / core
        print(f"utilization: {arguments.netlist}, {swapped} flops counted as their scan twins: "
              f"{area:.1f} um2 of standard cells")
        print(f"utilization: {arguments.floorplan}: core {(high_x - low_x) / floorplan.dbu:.3f} x "
              f"{(high_y - low_y) / floorplan.dbu:.3f} um, {core:.1f} um2")
        print(f"utilization: {100 * utilization:.1f}% against {100 * TARGET:.0f}% +- {100 * TOLERANCE:.1f} points "
              "(taps, fill and decap left out)")
        result.figures.update({"utilization_pct": round(100 * utilization, 2), "cell_area_um2": round(area, 1),
                               "core_area_um2": round(core, 1)})
        if abs(utilization - TARGET) > TOLERANCE:
            result.fail(f"utilization {100 * utilization:.1f}% is outside {100 * (TARGET - TOLERANCE):.1f}% to "
                        f"{100 * (TARGET + TOLERANCE):.1f}%")

        # CROSS-CHECK AND GROWTH
        if os.path.isfile(arguments.swapped):
            swapped_netlist = Netlist([arguments.swapped])
            swapped_area, _ = cell_area(library, cell_counts(swapped_netlist, TILE), swap=False)
            if abs(swapped_area - area) > 0.001 * area:
                result.fail(f"{arguments.swapped} has {swapped_area:.1f} um2 of cells, not the {area:.1f} um2 "
                            "counted here")
        else:
            result.note(f"no {arguments.swapped} to cross-check the scan swap")
        if os.path.isfile(arguments.layout):
            layout = Layout(arguments.layout)
            counts = {}
            for component in layout.components.values():
                counts[component["master"]] = counts.get(component["master"], 0) + 1
            grown, _ = cell_area(library, counts, swap=False)
            print(f"utilization: {arguments.layout} holds {grown:.1f} um2, {100 * grown / core:.1f}% of the core "
                  "after port buffers and repair (not judged here)")
            result.figures["layout_utilization_pct"] = round(100 * grown / core, 2)

    return run_check(Result("utilization", arguments.out), body)


if __name__ == "__main__":
    sys.exit(main())
