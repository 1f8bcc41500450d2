#!/usr/bin/env python3
"""Counts the share of SLVT cells among the standard cells of the tile and of the top in their final layouts. Seen to
fail once on build/checks/bad/pia_tile_slvt.def, a placed tile with every inverter, buffer, NAND, NOR, AO and OA cell
made SLVT: "tile: SLVT share 53.9% is over 35%".
"""

import argparse
import os
import sys
from collections import Counter

from design_files import CheckError, Layout, Library, Result, flavour, need, run_check

SHARE_MAX = 0.35
TILE = "pia_tile"
TILES = 16
LEFT_OUT = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decap", "CORE ANTENNACELL": "antenna cells",
            "ENDCAP PRE": "end caps", "ENDCAP POST": "end caps"}


def count(library, path):
    layout = Layout(path)
    flavours = Counter()
    left_out = Counter()
    blocks = 0
    for name, component in layout.components.items():
        master = component["master"]
        if master == TILE and master not in library.macros:
            blocks += 1
            continue
        if master not in library.macros:
            raise CheckError(f"{path}: no LEF gives {master} ({name})")
        kind = library.macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks += 1
        elif kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] += 1
        elif kind.startswith("CORE"):
            vt = flavour(master)
            if vt is None:
                raise CheckError(f"{path}: {master} is of no known threshold flavour")
            flavours[vt] += 1
        else:
            raise CheckError(f"{path}: {name} is a {master} of class {kind}")
    return flavours, left_out, blocks


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the tile and the top.")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--tile-placed", required=True, help="the tile's placed DEF, counted while no final one exists")
    parser.add_argument("--top-placed", required=True, help="the top's placed DEF, likewise")
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEFs")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, which the top holds as a block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(result):
        need(*arguments.lef)
        lefs = list(arguments.lef)
        if os.path.isfile(arguments.tile_lef):
            lefs.append(arguments.tile_lef)
        else:
            result.fail(f"missing {arguments.tile_lef}; the top's {TILE} instances are left out by name")
        library = Library(lefs)
        totals = {}
        for level, final, placed in (("tile", arguments.tile_def, arguments.tile_placed),
                                     ("top", arguments.top_def, arguments.top_placed)):
            path = final
            if not os.path.isfile(final):
                result.fail(f"{level}: missing {final}")
                if not os.path.isfile(placed):
                    result.fail(f"{level}: missing {placed} as well, so nothing was counted")
                    continue
                path = placed
            flavours, left_out, blocks = count(library, path)
            cells = sum(flavours.values())
            if not cells:
                raise CheckError(f"{path}: no standard cells")
            share = flavours["SLVT"] / cells
            totals[level] = (flavours["SLVT"], cells)
            parts = ", ".join(f"{vt} {flavours[vt]}" for vt in ("LVT", "RVT", "SLVT", "SRAM") if flavours[vt])
            skipped = ", ".join(f"{number} {what}" for what, number in sorted(left_out.items())) or "none"
            label = "" if path == final else " (placed, not final)"
            print(f"vt_share: {level}: {path}{label}")
            print(f"vt_share: {level}: SLVT share {100 * share:.1f}% of {cells} standard cells ({parts}); "
                  f"left out: {skipped}" + (f", {blocks} tiles" if blocks else ""))
            result.figures[f"{level}_slvt_pct"] = round(100 * share, 2)
            result.figures[f"{level}_cells"] = cells
            result.figures[f"{level}_layout"] = path
            if share > SHARE_MAX:
                result.fail(f"{level}: SLVT share {100 * share:.1f}% is over {100 * SHARE_MAX:.0f}%")
        if len(totals) == 2:
            slvt = TILES * totals["tile"][0] + totals["top"][0]
            cells = TILES * totals["tile"][1] + totals["top"][1]
            print(f"vt_share: whole array: SLVT share {100 * slvt / cells:.1f}% of {cells} standard cells")
            result.figures["array_slvt_pct"] = round(100 * slvt / cells, 2)

    return run_check(Result("vt_share", arguments.out), body)


if __name__ == "__main__":
    sys.exit(main())
