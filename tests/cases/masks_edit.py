# ==============================================================================
# masks_edit.py
# Copy of a GDS with one shape added
# ==============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype of the added shape")
parser.add_argument("--size", type=float, default=1.0, help="edge of the added square in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
number, datatype = (int(field) for field in args.layer.split("/"))

# A square at the centre of the top cell, in the top cell itself
centre = top.dbbox().center()
half = args.size / 2
square = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
top.shapes(layout.layer(number, datatype)).insert(square)

layout.write(args.copy)
print(f"masks_edit: {args.copy}, {args.size} um square on {args.layer} at {centre} in {args.top}")
