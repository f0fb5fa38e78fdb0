# ==============================================================================
# gds.py
# Merged GDS of the final layout, with pin copies
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--pin-copy", nargs=2, type=int, metavar=("FROM", "TO"), required=True,
                    help="datatype of the block's pin shapes and the datatype they are copied to")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)

# Cells take their layout from the kit's GDS, never from their LEF abstract.
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

allowed = re.compile(args.allow_empty)
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not allowed.search(cell.name))
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty[:20])}")

# ------------------------------------------------------------------------------
# Pin copies
# ------------------------------------------------------------------------------

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != args.pin_copy[0]:
        continue
    target = layout.layer(info.layer, args.pin_copy[1])
    shapes = top.shapes(index)
    for shape in shapes.each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    sys.exit("gds: the block has no pin shapes to copy")

# The stream carries no write dates, so that two builds of one layout give
# the same bytes and its digest can be compared
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds: {args.out}, top {top.name}, {layout.cells()} cells, {copied} pin shapes copied "
      f"from datatype {args.pin_copy[0]} to {args.pin_copy[1]}")
