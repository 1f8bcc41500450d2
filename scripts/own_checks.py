#!/usr/bin/env python3
"""Gathers the records of the own checks into one verdict a check and a table of figures for the README. A check with
no record, which is what a check that stopped early leaves, counts as failed. Seen to fail once with
build/checks/bad/results, where scan_shift had left no record: "own checks: 2 passed, 3 failed".
"""

import argparse
import json
import os
import sys

CHECKS = ("flat_timing", "pin_offsets", "vt_share", "utilization", "scan_shift")
TITLES = {"flat_timing": "flat timing", "pin_offsets": "facing pins and channels", "vt_share": "SLVT share",
          "utilization": "tile utilization", "scan_shift": "scan shift"}


def value(figures, key, unit=""):
    if key not in figures:
        return "-"
    number = figures[key]
    if isinstance(number, float):
        number = f"{number:.1f}" if abs(number) >= 1 else f"{number:.3f}"
    return f"{number}{unit}"


def span(figures, key, unit):
    if key not in figures:
        return "-"
    low, high = figures[key]
    return f"{low}{unit}" if low == high else f"{low} to {high}{unit}"


def summary(check, figures):
    if check == "flat_timing":
        return (f"worst neighbour slack {value(figures, 'neighbour_setup_ps', ' ps')} setup (SS), "
                f"{value(figures, 'neighbour_hold_ps', ' ps')} hold (FF); worst of all paths "
                f"{value(figures, 'flat_setup_ps', ' ps')} setup, {value(figures, 'flat_hold_ps', ' ps')} hold, "
                f"inside the tiles {value(figures, 'tile_internal_setup_ps', ' ps')} and "
                f"{value(figures, 'tile_internal_hold_ps', ' ps')}; clock skew "
                f"{value(figures, 'clock_skew_SS_ps', ' ps')} (SS), {value(figures, 'clock_skew_FF_ps', ' ps')} (FF), "
                "limit 100 ps")
    if check == "pin_offsets":
        return (f"{value(figures, 'facing_pairs')} facing pin pairs, worst offset "
                f"{value(figures, 'worst_offset_um', ' um')}; {value(figures, 'scan_port_pairs')} chain ports "
                f"facing tiles, worst offset {value(figures, 'scan_port_worst_offset_um', ' um')}; channels "
                f"{span(figures, 'channel_x_um', ' um')} "
                f"between columns, {span(figures, 'channel_y_um', ' um')} between rows, limit 10 um")
    if check == "vt_share":
        return (f"tile {value(figures, 'tile_slvt_pct', '%')}, top {value(figures, 'top_slvt_pct', '%')}, "
                "limit 35%")
    if check == "utilization":
        return (f"{value(figures, 'utilization_pct', '%')} after the scan swap, target 58% +- 1.5 points; "
                f"{value(figures, 'layout_utilization_pct', '%')} in the latest layout")
    parts = []
    for level in ("tile", "top"):
        if f"{level}_chains" in figures:
            parts.append(f"{level}: {figures[f'{level}_chains_passed']} of {figures[f'{level}_chains']} chains "
                         f"({figures[f'{level}_chain_flops_min']} to {figures[f'{level}_chain_flops_max']} flops)")
        else:
            parts.append(f"{level}: not run")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Verdicts and figures of the own checks.")
    parser.add_argument("--results", required=True, help="folder with a subfolder of each check")
    parser.add_argument("--summary", required=True, help="Markdown table to write, as the README has them")
    arguments = parser.parse_args()

    rows = []
    failed = 0
    for check in CHECKS:
        path = os.path.join(arguments.results, check, "result.json")
        try:
            with open(path) as text:
                record = json.load(text)
            if record.get("check") != check or record.get("verdict") not in ("PASS", "FAIL"):
                raise ValueError("the record is of another check or has no verdict")
        except FileNotFoundError:
            record = {"verdict": "FAIL", "figures": {}, "failures": ["no record"]}
        except (OSError, ValueError) as error:
            record = {"verdict": "FAIL", "figures": {}, "failures": [f"can't read {path}: {error}"]}
        verdict = record["verdict"]
        failed += verdict != "PASS"
        line = summary(check, record.get("figures", {}))
        print(f"{check}: {verdict} {line}")
        for failure in record.get("failures", [])[:5]:
            print(f"    {failure}")
        if len(record.get("failures", [])) > 5:
            print(f"    and {len(record['failures']) - 5} more")
        rows.append((TITLES[check], verdict, line))

    with open(arguments.summary, "w") as out:
        out.write("| own check | verdict | figures |\n|---|---|---|\n")
        for title, verdict, line in rows:
            out.write(f"| {title} | {verdict} | {line} |\n")
    print(f"own checks: {len(CHECKS) - failed} passed, {failed} failed; table in {arguments.summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
