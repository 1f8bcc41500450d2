#!/usr/bin/env python3
"""Counts the placed cells of a DEF by what put them there, from the names that each step gives its cells."""
import argparse
import collections
import re
import sys

# Prefix of the instance name, and the class it counts to, first match wins.
CLASSES = [
    (r"hold", "hold buffers"),
    (r"clkbuf_|clkload|tile_clock_", "clock tree"),
    (r"rebuffer|split|load_slew|max_length|max_cap|wire\d|gain|buffer\d", "timing and electrical repair"),
    (r"input\d|output\d", "port buffers"),
    (r"scan_enable_|scan_in_|scan_out_|scan_lockup_", "scan stitch: enable tree, port buffers, lockup latches"),
    (r"north_zero_driver|tie", "ties and their drivers"),
    (r"remap|clone", "logic rebuilt by repair"),
]
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP|ENDCAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="master name of a hardened block, not counted")
    args = parser.parse_args()

    counts = collections.Counter()
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1], fields[2]
            if PHYSICAL.search(master) or master in args.block:
                continue
            kind = "from synthesis"
            for pattern, label in CLASSES:
                if re.match(pattern, name):
                    kind = label
                    break
            counts[kind] += 1
    if not counts:
        sys.exit(f"{args.def_file}: no components read")
    total = sum(counts.values())
    for kind, count in counts.most_common():
        print(f"{kind:55s} {count:7d}")
    print(f"{'placed cells, hardened blocks and physical cells excluded':55s} {total:7d}")


if __name__ == "__main__":
    main()
