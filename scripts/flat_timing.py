#!/usr/bin/env python3
"""Times the top with every tile's netlist linked in, setup at SS and hold at FF, each in a session of its own, and
judges the paths between neighbouring tiles, the worst path of the whole design and of the tiles' own paths, and the
clock skew over all registers of the array. Seen to fail once on
build/checks/bad/pia_top_fast.sdc, the top's constraints with a 150 ps clock: "setup on atom_lane r0c0 -> r0c1 is
-177.6 ps". The whole-design figures were seen to fail once on build/checks/bad/pia_top_hold30.sdc, the top's
constraints with 30 ps of hold uncertainty in place of 8, on the layouts of release 1.0: "hold at FF on any path is
-17.7 ps, from scan_in[12] to u_tile_r3_c0/u_pipe.scaled_low4[1][22]$_DFF_P_/SI", while every neighbour path still
passed (worst hold +13.6 ps).
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

from design_files import CheckError, ParseError, Result, run_check

SKEW_LIMIT_PS = 100.0
UNANNOTATED_SHARE = 0.01
LINKS = {
    "atom_lane": ("atom lane", "east"),
    "force_lane": ("force lane", "east"),
    "reset": ("reset", "east"),
    "atom_credit": ("atom credit", "west"),
    "force_credit": ("force credit", "west"),
    "column_bus": ("column bus", "south"),
    "command": ("unload command", "north"),
}
LINK_COUNT = 12
# Worst paths over the whole flat design: every path, and those that end inside a tile.
WHOLE = {"all": "flat", "tiles": "tile_internal"}


def short(tile):
    return tile.replace("u_tile_", "").replace("_", "")


def session(arguments, name, environment):
    log_path = os.path.join(arguments.out, f"{name}.log")
    command = shlex.split(arguments.session) + [environment.pop("SCRIPT")]
    with open(os.path.join(arguments.out, f"{name}.cmd"), "w") as out:
        out.write(" ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items()))
        out.write(" " + shlex.join(command) + "\n")
    with open(log_path, "w") as log:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status:
        raise CheckError(f"the {name} session stopped with exit {status}; see {log_path}")


# INPUTS
def level_inputs(result, arguments, level):
    """The netlist and SPEF files of a level: the signed-off ones, or else a placed design with estimated parasitics."""
    netlist = getattr(arguments, f"{level}_netlist")
    spefs = {"setup": getattr(arguments, f"{level}_spef_setup"), "hold": getattr(arguments, f"{level}_spef_hold")}
    missing = [path for path in [netlist, *spefs.values()] if not os.path.isfile(path)]
    if not missing:
        return netlist, spefs, False
    result.fail(f"{level}: missing {', '.join(missing)}")

    placed = getattr(arguments, f"{level}_placed")
    placed_files = [placed + ".v", placed + ".odb"]
    absent = [path for path in placed_files if not os.path.isfile(path)]
    if absent:
        raise CheckError(f"{level}: no placed design to estimate from either: missing {', '.join(absent)}")
    spef = os.path.join(arguments.out, f"{level}_estimated.spef")
    session(arguments, f"{level}_estimate", {
        "SCRIPT": arguments.estimate_script, "LIBS": arguments.setup_libs, "DATABASE": placed_files[1],
        "PLATFORM_RC": arguments.platform_rc, "SPEF": spef})
    result.note(f"{level}: timed on {placed_files[0]} with parasitics estimated from its placement; "
                "this run can't pass")
    return placed_files[0], {"setup": spef, "hold": spef}, True


# FIGURES
def read_figures(path):
    links = {}
    arrivals = {}
    worst = {}
    annotation = None
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "link" and len(fields) == 9:
                    slack = None if fields[4] == "none" else float(fields[4])
                    links[(fields[1], fields[2], fields[3])] = {
                        "slack": slack, "start": fields[5], "start_register": fields[6] == "1",
                        "end": fields[7], "end_register": fields[8] == "1"}
                elif fields[0] == "arrival" and len(fields) == 8:
                    arrivals[fields[1]] = {
                        "count": int(fields[2]), "unclocked": int(fields[3]),
                        "low": None if fields[4] == "-" else float(fields[4]), "low_pin": fields[5],
                        "high": None if fields[6] == "-" else float(fields[6]), "high_pin": fields[7]}
                elif fields[0] == "worst" and len(fields) == 5 and fields[1] in WHOLE:
                    worst[fields[1]] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4]}
                elif fields[0] == "annotation" and len(fields) == 3:
                    annotation = (int(fields[1]), int(fields[2]))
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                raise ParseError(f"{path}:{number}: can't read '{line.strip()}' ({error})")
    if not ended or annotation is None or not arrivals or set(worst) != set(WHOLE):
        raise ParseError(f"{path}: the session's figures are incomplete")
    if len(links) != LINK_COUNT * len(LINKS):
        raise ParseError(f"{path}: {len(links)} links, {LINK_COUNT * len(LINKS)} expected")
    return links, arrivals, worst, annotation


def tile_place(tile):
    row, column = re.fullmatch(r"u_tile_r(\d+)_c(\d+)", tile).groups()
    return int(row), int(column)


def link_fault(link, sender, receiver, path):
    """Why a link's worst path is not a register-to-register path between the two tiles, if it is not."""
    if path["slack"] is None:
        return "no timed path"
    if not (path["start_register"] and path["end_register"]):
        return f"the path from {path['start']} to {path['end']} is not between registers"
    start_tile = path["start"].split("/")[0]
    end_tile = path["end"].split("/")[0]
    if link == "column_bus":
        row, column = tile_place(sender)
        above = [f"u_tile_r{upper}_c{column}" for upper in range(row + 1)]
        if start_tile not in above:
            return f"the path starts at {path['start']}, outside the column above the link"
        return None
    if start_tile != sender or end_tile != receiver:
        return f"the path runs from {path['start']} to {path['end']}"
    return None


def judge(result, corner_figures, estimated, clocks):
    setup_links, setup_arrivals, setup_worst, setup_annotation = corner_figures["setup"]
    hold_links, hold_arrivals, hold_worst, hold_annotation = corner_figures["hold"]

    # NEIGHBOUR PATHS
    worst = {"setup": None, "hold": None}
    for link, (title, direction) in LINKS.items():
        print(f"\n{title + ', ' + direction + 'ward':<28}{'setup SS ps':>12}{'hold FF ps':>13}")
        keys = sorted(key for key in setup_links if key[0] == link)
        for key in keys:
            _, sender, receiver = key
            row = f"  {short(sender)} -> {short(receiver)}"
            cells = []
            for check, links in (("setup", setup_links), ("hold", hold_links)):
                path = links.get(key)
                if path is None:
                    raise ParseError(f"the {check} session has no figure for {title} {sender} -> {receiver}")
                fault = link_fault(link, sender, receiver, path)
                if fault:
                    result.fail(f"{check} on {link} {short(sender)} -> {short(receiver)}: {fault}")
                    cells.append("-")
                    continue
                slack = path["slack"]
                cells.append(f"{slack:.1f}")
                if worst[check] is None or slack < worst[check][0]:
                    worst[check] = (slack, f"{link} {short(sender)} -> {short(receiver)}")
                if slack < 0:
                    result.fail(f"{check} on {link} {short(sender)} -> {short(receiver)} is {slack:.1f} ps")
            print(f"{row:<28}{cells[0]:>12}{cells[1]:>13}")
    print()
    for check in ("setup", "hold"):
        if worst[check]:
            slack, where = worst[check]
            result.figures[f"neighbour_{check}_ps"] = slack
            print(f"flat_timing: worst neighbour {check} slack {slack:.1f} ps, on {where}")

    # WHOLE DESIGN
    for check, corner, worst_paths in (("setup", "SS", setup_worst), ("hold", "FF", hold_worst)):
        for scope, prefix in WHOLE.items():
            path = worst_paths[scope]
            result.figures[f"{prefix}_{check}_ps"] = path["slack"]
            where = "any path" if scope == "all" else "a path that ends inside a tile"
            print(f"flat_timing: worst {check} at {corner} on {where} {path['slack']:.1f} ps, "
                  f"from {path['start']} to {path['end']}")
            if path["slack"] < 0:
                result.fail(f"{check} at {corner} on {where} is {path['slack']:.1f} ps, from {path['start']} "
                            f"to {path['end']}")

    # CLOCK SKEW
    for corner, arrivals in (("SS", setup_arrivals), ("FF", hold_arrivals)):
        clocked = {group: values for group, values in arrivals.items() if values["count"]}
        unclocked = sum(values["unclocked"] for values in arrivals.values())
        if not clocked:
            raise CheckError(f"{corner}: no register has a clock arrival")
        if unclocked:
            groups = ", ".join(f"{group} {values['unclocked']}" for group, values in sorted(arrivals.items())
                               if values["unclocked"])
            result.note(f"{corner}: {unclocked} registers have no clock arrival, behind tied-off clock gates "
                        f"({groups})")
        if clocks != "propagated":
            result.fail(f"clock skew at {corner} is not measured: the clocks are ideal in a placed design")
            continue
        low = min(clocked.values(), key=lambda values: values["low"])
        high = max(clocked.values(), key=lambda values: values["high"])
        skew = high["high"] - low["low"]
        registers = sum(values["count"] for values in clocked.values())
        print(f"flat_timing: clock skew at {corner} {skew:.1f} ps over {registers} registers, from "
              f"{low['low']:.1f} ps at {low['low_pin']} to {high['high']:.1f} ps at {high['high_pin']}")
        result.figures[f"clock_skew_{corner}_ps"] = round(skew, 1)
        if skew > SKEW_LIMIT_PS:
            result.fail(f"clock skew at {corner} is {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f} ps")

    # ANNOTATION
    for corner, (unannotated, nets) in (("SS", setup_annotation), ("FF", hold_annotation)):
        if unannotated > UNANNOTATED_SHARE * nets:
            result.fail(f"{corner}: {unannotated} drivers of {nets} nets have no parasitics")
    if estimated:
        result.fail("parasitics are estimated from placement, not extracted; the figures are not a pass")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its tiles.")
    parser.add_argument("--session", required=True, help="timing session command line, without the script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--estimate-script", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--setup-libs", required=True, help="SS Liberty files, separated by spaces")
    parser.add_argument("--hold-libs", required=True, help="FF Liberty files, separated by spaces")
    parser.add_argument("--platform-rc", required=True)
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-spef-setup", required=True)
        parser.add_argument(f"--{level}-spef-hold", required=True)
        parser.add_argument(f"--{level}-placed", required=True, help="placed stage, without .v or .odb")
    parser.add_argument("--clocks", choices=("auto", "propagated", "ideal"), default="auto",
                        help="auto: ideal on a placed design, propagated on a signed-off one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(result):
        for path in [arguments.script, arguments.estimate_script, arguments.sdc, arguments.platform_rc,
                     *arguments.setup_libs.split(), *arguments.hold_libs.split()]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        inputs = {}
        failures = []
        for level in ("tile", "top"):
            try:
                inputs[level] = level_inputs(result, arguments, level)
            except CheckError as error:
                failures.append(str(error))
        if failures:
            raise CheckError("; ".join(failures))
        estimated = inputs["tile"][2] or inputs["top"][2]
        clocks = arguments.clocks
        if clocks == "auto":
            clocks = "ideal" if estimated else "propagated"

        corner_figures = {}
        for check, corner, libs in (("setup", "SS", arguments.setup_libs), ("hold", "FF", arguments.hold_libs)):
            figures = os.path.join(arguments.out, f"{corner}.tsv")
            if os.path.exists(figures):
                os.remove(figures)
            session(arguments, corner, {
                "SCRIPT": arguments.script, "LIBS": libs, "CHECK": check, "CLOCKS": clocks,
                "TILE_NETLIST": inputs["tile"][0], "TILE_SPEF": inputs["tile"][1][check],
                "TOP_NETLIST": inputs["top"][0], "TOP_SPEF": inputs["top"][1][check],
                "SDC_FILE": arguments.sdc, "FIGURES": figures})
            corner_figures[check] = read_figures(figures)
        judge(result, corner_figures, estimated, clocks)

    return run_check(Result("flat_timing", arguments.out), body)


if __name__ == "__main__":
    sys.exit(main())
