import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", action="append", required=True, help="GDS files with the cells' layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER
# Cells are taken from the kit's GDS, never drawn from LEF, and stay instances of those cells. Paths are made
# absolute, since the reader would take relative ones from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

# LAYOUT
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Every cell that the design places needs a layout of its own.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

layout.write(args.out)
print(f"gds: {args.out}, top cell {top.name}, {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells")
