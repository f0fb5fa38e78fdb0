# ==============================================================================
# route_use.py
# Routed track use at the channel mouths, column and north-row gap
# ==============================================================================

# Usage: route_use.py ROUTED.def FLOORPLAN.def [--out TSV]
#
# Each place is a box taken from the floorplan: both mouths of every channel
# between stacked macros, the east corridor, the west strip, the gap in the
# north row, and the whole core. Signal wire in the box on each routing
# layer is divided by the track length the box holds in the layer's
# direction. Power wiring is not counted.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import Def, lef_sizes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("routed")
parser.add_argument("floorplan")
parser.add_argument("--out")
parser.add_argument("--mouth", type=float, default=60.0, help="depth of a channel mouth, um")
args = parser.parse_args()

LAYERS = {"Metal2": ("v", 0.48), "Metal3": ("h", 0.42), "Metal4": ("v", 0.48), "Metal5": ("h", 0.42)}
sizes = lef_sizes()
floorplan = Def(args.floorplan)
text = open(args.routed).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

macros = {}
for name, (master, x, y, orient, status) in floorplan.components.items():
    if sizes.get(master, (0, 0, ""))[2] == "BLOCK":
        macros[name.split(".")[0]] = (x, y, x + sizes[master][0], y + sizes[master][1])
for wrapper in ("u_fft_buf1", "u_fft_buf0", "u_log_ram", "u_snap_ram1", "u_snap_ram0"):
    if wrapper not in macros:
        sys.exit(f"route use: {wrapper} is not in {args.floorplan}")

places = {}
for upper, lower in (("u_fft_buf1", "u_fft_buf0"), ("u_log_ram", "u_snap_ram1"), ("u_snap_ram1", "u_snap_ram0")):
    ux0, uy0, ux1, _ = macros[upper]
    _, _, _, ly1 = macros[lower]
    places[f"{upper[2:]} channel, west mouth"] = (ux0 - args.mouth / 2, ly1, ux0 + args.mouth / 2, uy0)
    places[f"{upper[2:]} channel, east mouth"] = (ux1 - args.mouth / 2, ly1, ux1 + args.mouth / 2, uy0)
gx0, gx1 = macros["u_fft_buf1"][2], macros["u_log_ram"][0]
places["north-row gap"] = (gx0, macros["u_fft_buf1"][1], gx1, macros["u_fft_buf1"][3])

blockages = [tuple(float(v) / floorplan.unit for v in m.groups()) for m in re.finditer(
    r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
    Def.section(open(args.floorplan).read(), "BLOCKAGES"))]
column_x = macros["u_log_ram"][0]
corridor = [b for b in blockages if b[0] >= macros["u_log_ram"][2]]
strip = [b for b in blockages if b[2] <= column_x + 1e-3 and b[3] - b[1] > 200]
if len(corridor) != 1 or len(strip) != 1:
    sys.exit("route use: the floorplan has no single east corridor and west strip")
places["east corridor"] = corridor[0]
places["west strip"] = strip[0]
places["core"] = floorplan.core()

# ------------------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------------------

segments = []
nets = Def.section(text, "NETS")
if not nets.strip():
    sys.exit(f"route use: {args.routed} has no NETS section")
for statement in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\bNEW\b|;|\+\s*(?:USE|SOURCE|WEIGHT))", nets, re.S):
    layer, body = statement.groups()
    if layer not in LAYERS:
        continue
    points, last = [], None
    for m in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
        x = last[0] if m.group(1) == "*" else float(m.group(1)) / unit
        y = last[1] if m.group(2) == "*" else float(m.group(2)) / unit
        points.append((x, y))
        last = (x, y)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
if not segments:
    sys.exit(f"route use: {args.routed} holds no routed signal wire")


def use(box):
    bx0, by0, bx1, by1 = box
    length = dict.fromkeys(LAYERS, 0.0)
    for layer, x0, y0, x1, y1 in segments:
        if x1 < bx0 or x0 > bx1 or y1 < by0 or y0 > by1:
            continue
        if LAYERS[layer][0] == "v" and x0 == x1:
            length[layer] += max(0.0, min(y1, by1) - max(y0, by0))
        elif LAYERS[layer][0] == "h" and y0 == y1:
            length[layer] += max(0.0, min(x1, bx1) - max(x0, bx0))
    row = {}
    for layer, (direction, pitch) in LAYERS.items():
        tracks = ((bx1 - bx0) if direction == "v" else (by1 - by0)) / pitch
        run = (by1 - by0) if direction == "v" else (bx1 - bx0)
        row[layer] = 100 * length[layer] / (tracks * run)
    return row


print(f"{'place':32s} {'box, um':>34s} " + " ".join(f"{layer:>7s}" for layer in LAYERS))
rows = []
for place, box in places.items():
    row = use(box)
    rows.append((place, box, row))
    print(f"{place:32s} ({box[0]:6.0f} {box[1]:6.0f}) ({box[2]:6.0f} {box[3]:6.0f}) "
          + " ".join(f"{row[layer]:6.1f}%" for layer in LAYERS))
if args.out:
    with open(args.out, "w") as out:
        out.write("place\tx0\ty0\tx1\ty1\t" + "\t".join(LAYERS) + "\n")
        for place, box, row in rows:
            out.write(f"{place}\t" + "\t".join(f"{v:.1f}" for v in box) + "\t"
                      + "\t".join(f"{row[layer]:.1f}" for layer in LAYERS) + "\n")
