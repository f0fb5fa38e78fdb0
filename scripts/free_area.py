# ==============================================================================
# free_area.py
# Free area beside the macros, cell density there, and cells in the keep-outs
# ==============================================================================

# Usage: free_area.py LAYOUT.def [--plan MACROS.tcl] [--keepouts-from DEF] [--keepouts-empty]
#                                [--margin M] [--out TSV]
#
# The free area is the core less the macros with their halos, the soft
# keep-outs (corridor, strip, pin escapes) and the channel regions. Cells are
# the standard cells, fill excluded; a cell counts where its centre lies.
# From the cells outside the channels and the free area the script derives the
# least global placement target density: their ratio plus a margin, rounded
# up to a hundredth. The margin of 0.05 is half the 10% overflow at which
# global placement stops. With --keepouts-empty it fails when any keep-out holds a cell,
# as after global placement it must not.

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import Def, lef_sizes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--plan", help="the floorplan's macro plan, which names the keep-outs")
parser.add_argument("--keepouts-empty", action="store_true")
parser.add_argument("--keepouts-from", help="a DEF whose keep-outs and regions are taken, the floorplan's, "
                    "since later stages drop them")
parser.add_argument("--margin", type=float, default=0.05)
parser.add_argument("--target", type=float, help="the flow's target density, held at or above the derived one")
parser.add_argument("--out")
args = parser.parse_args()

STEP = 1.0     # raster of the area sums, um
sizes = lef_sizes()
design = Def(args.layout)
text = open(args.layout).read()
unit = design.unit
halo = float(os.environ["MACRO_HALO"])

x0, y0, x1, y1 = design.core()
nx, ny = int(math.ceil((x1 - x0) / STEP)), int(math.ceil((y1 - y0) / STEP))


def raster(box):
    bx0, by0, bx1, by1 = box
    return (slice(max(0, int(round((bx0 - x0) / STEP))), max(0, int(round((bx1 - x0) / STEP)))),
            slice(max(0, int(round((by0 - y0) / STEP))), max(0, int(round((by1 - y0) / STEP)))))


# ------------------------------------------------------------------------------
# Macros, keep-outs and channels
# ------------------------------------------------------------------------------

macros, cells = {}, []
for name, (master, x, y, orient, status) in design.components.items():
    if master not in sizes:
        sys.exit(f"free area: no LEF size for {master}")
    width, height, kind = sizes[master]
    if x is None:
        sys.exit(f"free area: {name} is not placed")
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if kind == "BLOCK":
        macros[name] = (x, y, x + width, y + height)
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append((name, x + width / 2, y + height / 2, width * height))

plan_text = open(args.keepouts_from).read() if args.keepouts_from else text
blockage_section = Def.section(plan_text, "BLOCKAGES")
keepouts = [tuple(float(v) / unit for v in m.groups()) for m in re.finditer(
    r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockage_section)]
if blockage_section.count("PLACEMENT") != len(keepouts):
    sys.exit("free area: a placement blockage that is not a soft rectangle")
regions = {m.group(1): tuple(float(v) / unit for v in m.groups()[1:]) for m in re.finditer(
    r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", Def.section(plan_text, "REGIONS"))}
if not macros:
    sys.exit("free area: no macros in the layout")

# Keep-out names from the plan's comments, matched by their boxes
names = {}
if args.plan:
    label = None
    for line in open(args.plan):
        comment = re.match(r"# (.+?)(: wires only)?$", line.strip())
        if comment:
            label = comment.group(1)
        box = re.findall(r"round\((-?[\d.]+) \* \$dbu\)", line)
        if "dbBlockage_create" in line and len(box) == 4 and label:
            names[tuple(round(float(v), 2) for v in box)] = label
named = [names.get(tuple(round(v, 2) for v in box), f"keep-out {i}") for i, box in enumerate(keepouts)]
if args.plan and len(names) != len(keepouts):
    sys.exit(f"free area: the plan names {len(names)} keep-outs, the layout holds {len(keepouts)}")

taken = numpy.zeros((nx, ny), dtype=numpy.uint8)
for box in macros.values():
    taken[raster((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))] = 1
for box in keepouts:
    taken[raster(box)] = 1
for box in regions.values():
    taken[raster(box)] = 1
core_area = (x1 - x0) * (y1 - y0)
free_area = float((taken == 0).sum()) * STEP * STEP
macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
overhead = core_area - free_area - macro_area


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# ------------------------------------------------------------------------------
# Cells by place
# ------------------------------------------------------------------------------

in_keepout = [[0, 0.0] for _ in keepouts]
in_region = {name: [0, 0.0] for name in regions}
free_cells, free_cell_area, halo_cells = 0, 0.0, 0
for name, x, y, area in cells:
    where = next((i for i, box in enumerate(keepouts) if inside(box, x, y)), None)
    if where is not None:
        in_keepout[where][0] += 1
        in_keepout[where][1] += area
        continue
    region = next((r for r, box in regions.items() if inside(box, x, y)), None)
    if region is not None:
        in_region[region][0] += 1
        in_region[region][1] += area
        continue
    free_cells += 1
    free_cell_area += area

outside_channels = free_cell_area + sum(a for _, a in in_keepout)
ratio = outside_channels / free_area
derived = math.ceil((ratio + args.margin) * 100 - 1e-9) / 100

rows = [("core", f"{core_area / 1e6:.4f}", "mm2"),
        ("macros", f"{macro_area / 1e6:.4f}", "mm2"),
        ("halos, keep-outs and channels", f"{overhead / 1e6:.4f}", "mm2"),
        ("free area", f"{free_area / 1e6:.4f}", "mm2"),
        ("cells outside the channels", f"{outside_channels / 1e6:.4f}", "mm2"),
        ("cell density in the free area", f"{100 * ratio:.2f}", "%"),
        ("target density, density plus margin", f"{derived:.2f}", f"margin {args.margin:.2f}")]
for i, box in enumerate(keepouts):
    rows.append((f"cells in {named[i]}", f"{in_keepout[i][0]}",
                 f"{in_keepout[i][1]:.0f} um2 in ({box[0]:.1f} {box[1]:.1f}) ({box[2]:.1f} {box[3]:.1f})"))
for region, (count, area) in in_region.items():
    rows.append((f"cells in {region}", f"{count}", f"{area:.0f} um2"))
for row in rows:
    print(f"{row[0]:40s} {row[1]:>10s}  {row[2]}")
if args.out:
    with open(args.out, "w") as out:
        out.write("figure\tvalue\tnote\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

if args.target is not None:
    if args.target + 1e-9 < derived:
        print(f"free area: target density {args.target:.2f} below the derived {derived:.2f}")
        sys.exit(1)
    print(f"free area: target density {args.target:.2f}, derived at least {derived:.2f}")

if args.keepouts_empty:
    full = [(named[i], count) for i, (count, _) in enumerate(in_keepout) if count]
    if full:
        for name, count in full:
            print(f"free area: {count} cells in {name}")
        sys.exit(1)
    print("free area: every keep-out is empty")
