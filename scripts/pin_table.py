#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Block pins by die edge from a DEF
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "east", "north")

# DEF orientation as (x, y) -> rotated (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin table: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not die:
        fail(f"{path} has no rectangular DIEAREA")
    if not section:
        fail(f"{path} has no PINS section")

    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    declared = int(section.group(1))
    statements = [s for s in section.group(2).split(";") if s.strip().startswith("-")]
    if len(statements) != declared:
        fail(f"PINS declares {declared} pins but holds {len(statements)}")

    pins = []
    for statement in statements:
        pins.extend(read_pin(statement, scale))
    return die_box, pins


def read_pin(statement, scale):
    name = statement.split()[1]
    net = re.search(r"\+\s*NET\s+(\S+)", statement)
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    special = re.search(r"\+\s*SPECIAL\b", statement) is not None

    # Each PORT carries its own shapes and placement
    ports = re.split(r"\+\s*PORT\b", statement)
    if len(ports) == 1:
        ports = ["", statement]
    shapes = []
    for port in ports[1:]:
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            fail(f"pin {name} is not placed")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENT:
            fail(f"pin {name} has unknown orientation {orient}")
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                port):
            corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    if not shapes:
        fail(f"pin {name} has no shapes")

    return [{
        "name": name,
        "net": net.group(1) if net else name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).upper() if use else "SIGNAL",
        "special": special,
        "shapes": shapes,
    }]


# ------------------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------------------

def edge_of(shape, die_box):
    _, x1, y1, x2, y2 = shape
    distance = {
        "west": x1 - die_box[0],
        "south": y1 - die_box[1],
        "east": die_box[2] - x2,
        "north": die_box[3] - y2,
    }
    edge = min(EDGES, key=lambda e: distance[e])
    if distance[edge] > 0:
        return None, None
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, along


def signal_groups(pins, die_box):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge, along = edge_of(shape, die_box)
        if edge is None:
            fail(f"signal pin {pin['name']} does not touch the die edge")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        groups[(base, edge, shape[0], pin["direction"])].append((index, along))

    rows = []
    for (base, edge, layer, direction), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        if bits[0][0] is None:
            if len(bits) != 1:
                fail(f"pin {base} listed {len(bits)} times")
            label, first, last, pitch = base, bits[0][1], bits[0][1], ""
        else:
            indices = [index for index, _ in bits]
            if indices != list(range(indices[0], indices[0] + len(indices))):
                fail(f"bus {base} on the {edge} edge has gaps in its bits {indices}")
            label = f"{base}[{indices[-1]}:{indices[0]}]"
            first, last = bits[0][1], bits[-1][1]
            # Pins snapped to the tracks of a vertical layer alternate between two steps
            steps = sorted({round(abs(b[1] - a[1]), 2) for a, b in zip(bits, bits[1:])})
            pitch = f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
        rows.append((EDGES.index(edge), min(first, last), edge, label, layer, direction, first, last, pitch,
                     len(bits)))
    rows.sort()
    return rows


# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

def supply_rows(pins, die_box):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        vertical = all(s[4] - s[2] > s[3] - s[1] for s in pin["shapes"])
        centres = sorted({round((s[1] + s[3]) / 2, 2) for s in pin["shapes"]}) if vertical else \
            sorted({round((s[2] + s[4]) / 2, 2) for s in pin["shapes"]})
        widths = sorted({round(s[3] - s[1] if vertical else s[4] - s[2], 3) for s in pin["shapes"]})
        pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        low = min(s[2] if vertical else s[1] for s in pin["shapes"])
        high = max(s[4] if vertical else s[3] for s in pin["shapes"])
        rows.append({
            "net": pin["net"],
            "layers": ", ".join(layers),
            "direction": "vertical" if vertical else "horizontal",
            "shapes": len(pin["shapes"]),
            "straps": len(centres),
            "first": centres[0],
            "last": centres[-1],
            "pitch": ", ".join(f"{p:.2f}" for p in pitches),
            "width": ", ".join(f"{w:.2f}" for w in widths),
            "span": (low, high),
        })
    return rows


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Block pins by die edge from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", help="reStructuredText tables")
    args = parser.parse_args()

    die_box, pins = read_def(args.def_file)
    signals = signal_groups(pins, die_box)
    supplies = supply_rows(pins, die_box)
    if not signals:
        fail(f"{args.def_file} has no signal pins")

    signal_table = rst_table(
        ["Edge", "Pins", "Layer", "Direction", "From (µm)", "To (µm)", "Pitch (µm)"],
        [[edge, f"``{label}``", layer, direction, f"{first:,.2f}", f"{last:,.2f}" if count > 1 else "", pitch]
         for _, _, edge, label, layer, direction, first, last, pitch, count in signals])
    supply_table = rst_table(
        ["Net", "Layer", "Shapes", "Straps", "Width (µm)", "First centre (µm)", "Last centre (µm)",
         "Pitch (µm)", "Span (µm)"],
        [[f"``{s['net']}``", f"{s['layers']}, {s['direction']}", s["shapes"], s["straps"], s["width"],
          f"{s['first']:.2f}", f"{s['last']:.2f}", s["pitch"], f"{s['span'][0]:.2f} to {s['span'][1]:.2f}"]
         for s in supplies])

    signal_count = sum(row[-1] for row in signals)
    summary = (f"die {die_box[0]:.2f} {die_box[1]:.2f} {die_box[2]:.2f} {die_box[3]:.2f} µm, "
               f"{signal_count} signal pins in {len(signals)} groups, {len(supplies)} supply pins")
    text = "\n\n".join([summary, signal_table, supply_table]) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
