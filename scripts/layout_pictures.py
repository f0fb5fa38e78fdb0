# ==============================================================================
# layout_pictures.py
# Pictures of the final layout, its clock trees and ECOs
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

from layout_views import Def, lef_outputs, lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top cell and design name")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--tech", help="KLayout technology file, whose layer properties give the colours")
parser.add_argument("--gds")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--fill-cells", nargs="*", default=[])
parser.add_argument("--layout-picture")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--clocks", nargs="*", default=[], help="functional clock pins")
parser.add_argument("--shift-clock")
parser.add_argument("--clock-picture")
parser.add_argument("--eco-map", help="gate and net table written by the ECO's map")
parser.add_argument("--eco-name", help="ECO name for the title, by default the folder of the map")
parser.add_argument("--eco-picture")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTLINE = "prBoundary.drawing"
BACKGROUND = "#000000"
LABEL_COLOR = "#f0f0f0"
# Labels are drawn by the viewer at a fixed size of about 14 pixels, with
# characters of 11 pixels or less.
FONT_SIZE = 2
CHARACTER = 11
ROW = 26


def fail(message):
    sys.exit(f"layout_pictures: {message}")


def label(cell, layer, text, x, y, align=db.HAlign.HAlignLeft):
    """Text centred vertically on y."""
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(shape)


def add_style(view, layout, layer, color, filled, frame=None, width=None):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).name}@1"
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    if frame:
        properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    if width:
        properties.width = width
    view.insert_layer(view.end_layers(), properties)


def save(view, top, box, path):
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(path, args.width, height, 0, 1, 0, box, False)
    if not os.path.isfile(path):
        fail(f"no picture written to {path}")
    print(f"{path}: {args.width} x {height} px, {os.path.getsize(path) / 1e3:.0f} kB")


# ------------------------------------------------------------------------------
# Final layout from the GDS
# ------------------------------------------------------------------------------

def layout_picture():
    technology = db.Technology()
    technology.load(args.tech)
    properties_file = technology.eff_layer_properties_file()
    if not os.path.isfile(properties_file):
        fail(f"no layer properties {properties_file} for {args.tech}")
    sources = {entry.findtext("name"): entry.findtext("source").split("@")[0]
               for entry in ElementTree.parse(properties_file).getroot().iter("properties")}
    shown = [f"{metal}.{purpose}" for metal in METALS for purpose in ("drawing", "pin")] + [OUTLINE]
    missing = [name for name in shown if name not in sources]
    if missing:
        fail(f"{properties_file} has no entry for {' '.join(missing)}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or not top.is_top():
        fail(f"{args.gds} has no top cell {args.top}")

    def layer(name):
        number, datatype = sources[name].split("/")
        return layout.layer(int(number), int(datatype))

    for name in args.fill_cells:
        if layout.has_cell(name):
            layout.cell(name).clear()

    # Macros as blocks

    # Each SRAM keeps its pins and gets its outline on the boundary layer. The
    # bit cell arrays would otherwise cover the macros in a solid texture.
    outline = layer(OUTLINE)
    labels = layout.layer(db.LayerInfo("labels"))
    pin_layers = [layer(f"{metal}.pin") for metal in METALS]
    macro_cells = [layout.cell(name) for name in args.macros if layout.has_cell(name)]
    if not macro_cells:
        fail(f"{args.gds} holds none of the macros {' '.join(args.macros)}")
    for cell in macro_cells:
        pins = {pin_layer: db.Region(cell.shapes(pin_layer)) for pin_layer in pin_layers}
        box = cell.bbox()
        cell.prune_subcells()
        cell.clear_shapes()
        for pin_layer, region in pins.items():
            cell.shapes(pin_layer).insert(region)
        cell.shapes(outline).insert(box)

    # The GDS keeps each instance name in property 1. Names stand on a dark
    # patch, because the grid straps cross the macros.
    die = top.dbbox()
    scale = die.width() / args.width
    patches = layout.layer(db.LayerInfo("patches"))
    for instance in top.each_inst():
        if instance.cell.name in args.macros:
            name = (instance.property(1) or instance.cell.name).split(".")[0]
            centre = instance.dbbox().center()
            label(top, labels, name, centre.x, centre.y, db.HAlign.HAlignCenter)
            half_width = (CHARACTER * len(name) / 2 + 8) * scale
            top.shapes(patches).insert(db.DBox(centre, centre).enlarged(half_width, 12 * scale))

    # Legend of the layers

    x = die.left
    y = die.bottom - 24 * scale
    entries = [(layer(f"{metal}.drawing"), metal) for metal in METALS] + [(outline, "SRAM outline")]
    for entry_layer, name in entries:
        if top.begin_shapes_rec(entry_layer).at_end():
            name += " (none)"
        top.shapes(entry_layer).insert(db.DBox(x, y - 7 * scale, x + 28 * scale, y + 7 * scale))
        label(top, labels, name, x + 34 * scale, y)
        x += (34 + CHARACTER * len(name) + 22) * scale

    y -= ROW * scale
    bar = 200
    top.shapes(labels).insert(db.DBox(die.left, y - 1.5 * scale, die.left + bar, y + 1.5 * scale))
    label(top, labels, f"{bar} um    {args.top} final layout, {die.width():.1f} x {die.height():.1f} um, "
          f"metal layers, filler cells hidden", die.left + bar + 10 * scale, y)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.load_layer_props(properties_file, 0, False)
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current()
        node.visible = node.name in shown
        if node.name == OUTLINE:
            node.width = 2
        nodes.next()
    add_style(view, layout, patches, BACKGROUND, True)
    add_style(view, layout, labels, LABEL_COLOR, True)

    box = die.enlarged(12 * scale, 12 * scale)
    box.bottom = y - 24 * scale
    save(view, top, box, args.layout_picture)


# ------------------------------------------------------------------------------
# Clock trees from the DEF
# ------------------------------------------------------------------------------

# Cells that pass a clock on. Registers, clock pins of macros and every other
# cell end a tree.
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|mux2|slgcp|dlygate)")
CLOCK_NET_NAMES = ("clock_", "clkbuf_", "clknet_")
CLOCK_COLORS = ["#ff7a2e", "#3fa9ff", "#4fe05a", "#ff4df0"]
WIRE = 1.6
TRUNK = 4.0


def placed_box(design, sizes, name):
    master, x, y, orient = design.components[name][:4]
    width, height = sizes[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def routes(path, names, unit):
    """Routed wires of the named nets as lists of points, and whether a wide rule applies."""
    section = Def.section(open(path).read(), "NETS")
    wires = {}
    for record in section.split("\n    - ")[1:]:
        name = Def.clean(record.split(None, 1)[0])
        if name not in names:
            continue
        head, _, routing = record.partition("+ ROUTED")
        lines = []
        for statement in re.split(r"\bNEW\b", routing):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            for at, token in enumerate(tokens):
                if token != "(" or tokens[at - 1] == "RECT":
                    continue
                x, y = tokens[at + 1:at + 3]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / unit, last[1] if y == "*" else int(y) / unit))
            if len(points) > 1:
                lines.append(points)
        wires[name] = ("+ NONDEFAULTRULE" in head, lines)
    return wires


def trace(design):
    outputs = lef_outputs()
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, (connections, _) in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            if pin in outputs[design.components[component][0]]:
                drives[component].append(net)
            else:
                loads[net].append(component)

    def reach(clock):
        if clock not in design.nets:
            fail(f"{args.def_file} has no clock net {clock}")
        nets = set()
        todo = [clock]
        while todo:
            net = todo.pop()
            if net in nets:
                continue
            nets.add(net)
            for component in loads[net]:
                if CLOCK_CELLS.match(design.components[component][0]):
                    todo.extend(drives[component])
        return nets

    # The shift clock runs through the OCC gates and muxes into every tree.
    # Nets that it shares with a functional clock take that clock's colour, so
    # only its own path from the pin to the muxes shows as shift.
    domains = {}
    for clock in args.clocks:
        for net in reach(clock):
            if net in domains:
                fail(f"net {net} is reached from both {domains[net]} and {clock}")
            domains[net] = clock
    for net in reach(args.shift_clock):
        domains.setdefault(net, args.shift_clock)

    cells = {}
    for component, nets in drives.items():
        for net in nets:
            if net in domains:
                cells[component] = domains[net]
    return domains, cells


def clock_picture():
    design = Def(args.def_file)
    sizes = lef_sizes()
    domains, cells = trace(design)
    wires = routes(args.def_file, set(domains), design.unit)
    clocks = args.clocks + [args.shift_clock]

    named = [net for net in design.nets if net.startswith(CLOCK_NET_NAMES)]
    outside = [net for net in named if net not in domains]
    print(f"clock nets: {len(domains)} traced from the clock pins, {len(named)} by name, "
          f"{len(outside)} of those outside the traced trees {' '.join(outside[:5])}")
    if not any(wires[net][1] for net in domains):
        fail(f"{args.def_file} has no routed clock net")

    layout = db.Layout()
    layout.dbu = 0.001
    chart = layout.create_cell(f"{args.top}_clock_trees")
    core_layer = layout.layer(db.LayerInfo("core"))
    macro_layer = layout.layer(db.LayerInfo("macros"))
    cell_layer = layout.layer(db.LayerInfo("cells"))
    label_layer = layout.layer(db.LayerInfo("labels"))
    clock_layers = {clock: layout.layer(db.LayerInfo(clock)) for clock in clocks}

    die = db.DBox(*design.die)
    scale = die.width() / args.width

    macros = [name for name, (master, *_) in design.components.items() if sizes[master][2] == "BLOCK"]

    def draw(cell, pixel):
        """Core, macros, clock cells and clock wires, with widths in pixels of the given size in um."""
        cell.shapes(core_layer).insert(db.DBox(*design.core()))
        for name in macros:
            cell.shapes(macro_layer).insert(placed_box(design, sizes, name))
        for name in cells:
            cell.shapes(cell_layer).insert(placed_box(design, sizes, name))
        for net, clock in domains.items():
            wide, lines = wires[net]
            width = (TRUNK if wide else WIRE) * pixel
            for points in lines:
                path = db.DPath([db.DPoint(*point) for point in points], width, width / 2, width / 2)
                cell.shapes(clock_layers[clock]).insert(path)

    draw(chart, scale)
    for name in macros:
        centre = placed_box(design, sizes, name).center()
        label(chart, label_layer, name.split(".")[0], centre.x, centre.y, db.HAlign.HAlignCenter)

    # Inset of the clock pins and the OCCs

    # The shift paths and the OCCs fit in a corner some tens of microns wide,
    # so that corner is drawn again, enlarged and clipped, below the die.
    window = db.DBox()
    for net, clock in domains.items():
        if clock == args.shift_clock:
            for points in wires[net][1]:
                for point in points:
                    window += db.DPoint(*point)
    for clock in clocks:
        window += db.DPoint(*design.pins[clock][1:3])
    window = window.enlarged(10, 10)
    window.left = die.left - 2
    panel = 440 * scale
    magnification = panel / max(window.width(), window.height())
    scene = layout.create_cell("inset_scene")
    draw(scene, scale / magnification)
    inset_top = die.bottom - 24 * scale
    inset = db.DBox(die.right - window.width() * magnification, inset_top - window.height() * magnification,
                    die.right, inset_top)
    placement = db.DCplxTrans(magnification, 0, False, inset.left - window.left * magnification,
                              inset.bottom - window.bottom * magnification)
    clip = db.Region(window.to_itype(layout.dbu))
    for layer in [core_layer, macro_layer, cell_layer] + list(clock_layers.values()):
        region = db.Region(scene.begin_shapes_rec(layer)) & clip
        chart.shapes(layer).insert(region.transformed(placement.to_itrans(layout.dbu)))
    scene.delete()
    chart.shapes(core_layer).insert(inset)
    label(chart, label_layer, f"south-west corner, {magnification:.1f} times enlarged", inset.right,
          inset.bottom - 14 * scale, db.HAlign.HAlignRight)
    for clock in clocks:
        pin = placement * db.DPoint(*design.pins[clock][1:3])
        marker = db.DBox(pin.x - 8 * scale, pin.y - 4 * scale, pin.x + 4 * scale, pin.y + 4 * scale)
        chart.shapes(clock_layers[clock]).insert(marker)
        label(chart, label_layer, f"{clock} pin", inset.left - 8 * scale, pin.y, db.HAlign.HAlignRight)

    # Legend

    x = die.left
    y = die.bottom - 24 * scale
    label(chart, label_layer, f"{args.top} clock trees: routed clock nets of the final layout by domain", x, y)
    for clock in clocks:
        y -= ROW * scale
        nets = [net for net in domains if domains[net] == clock]
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1])
                     for net in nets for points in wires[net][1] for a, b in zip(points, points[1:]))
        count = sum(1 for name in cells if cells[name] == clock)
        chart.shapes(clock_layers[clock]).insert(db.DBox(x, y - WIRE * scale, x + 40 * scale, y + WIRE * scale))
        text = f"{clock}: {len(nets)} nets, {count} cells, {length / 1000:.1f} mm of wire"
        if clock == args.shift_clock:
            text += ", pin to the OCC gates and muxes"
        label(chart, label_layer, text, x + 50 * scale, y)
    y -= ROW * scale
    trunk = db.DBox(x, y - TRUNK * scale, x + 40 * scale, y + TRUNK * scale)
    chart.shapes(clock_layers[args.clocks[0]]).insert(trunk)
    label(chart, label_layer, "trunk and spine, double-width rule", x + 50 * scale, y)
    y -= ROW * scale
    swatches = [(macro_layer, "SRAM macro"), (cell_layer, "clock cell: buffer, inverter, gate or mux"),
                (core_layer, "core outline")]
    for swatch_layer, text in swatches:
        chart.shapes(swatch_layer).insert(db.DBox(x, y - 7 * scale, x + 40 * scale, y + 7 * scale))
        label(chart, label_layer, text, x + 50 * scale, y)
        y -= ROW * scale
    label(chart, label_layer, f"Wires are drawn {WIRE} and {TRUNK} pixels wide, not to scale.", x, y)
    y -= ROW * scale
    label(chart, label_layer, f"In shift mode {args.shift_clock} runs on through every tree.", x, y)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    add_style(view, layout, core_layer, "#808080", False)
    add_style(view, layout, macro_layer, "#3a3a3a", True)
    add_style(view, layout, cell_layer, "#a0a0a0", False)
    for clock, color in zip(clocks, CLOCK_COLORS):
        add_style(view, layout, clock_layers[clock], color, True)
    add_style(view, layout, label_layer, LABEL_COLOR, True)

    box = die.enlarged(12 * scale, 12 * scale)
    box.bottom = min(y, inset.bottom - 14 * scale) - 24 * scale
    save(view, chart, box, args.clock_picture)


# ------------------------------------------------------------------------------
# ECO changes from the DEF and the ECO's map
# ------------------------------------------------------------------------------

GATE_COLUMNS = ["gate", "master", "instance", "kind", "x_um", "y_um"]
NET_COLUMNS = ["net", "driver", "loads"]
NET_KINDS = {"gate": ("#ff7a2e", "driven by an ECO gate"),
             "load": ("#3fa9ff", "existing net with a changed pin"),
             "tie": ("#e8d44d", "tie net of a spare bank")}
GATE_COLOR = "#4fe05a"
SPARE_COLOR = "#2e5e3a"
PLACED_COLOR = "#1c1c1c"
PLACED_FRAME = "#333333"
LEADER_COLOR = "#a0a0a0"
ECO_WIRE = 2.0
INSET_WIDTH = 440
GROUP_DISTANCE = 40
LEADER = 50
LABEL_ROW = 18
SIDEBAR = 560
PANEL_GAP = 20
PANEL_ZOOM = 40
PANEL_HEIGHT = 360
MAX_ASPECT = 1.0
MAX_FLATNESS = 3.0


def read_map(path):
    """Gate rows and net rows of an ECO map, each a dictionary by column."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the ECO map {path}: {error.strerror}")
    blocks = text.rstrip("\n").split("\n\n")
    if len(blocks) != 2:
        fail(f"{path}: expected a gate table and a net table, separated by one empty line")

    tables = []
    first_line = 1
    for block, columns in zip(blocks, (GATE_COLUMNS, NET_COLUMNS)):
        lines = block.split("\n")
        header = lines[0].split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} line {first_line}: columns {' '.join(header)}, expected {' '.join(columns)} first")
        rows = []
        for number, line in enumerate(lines[1:], first_line + 1):
            fields = line.split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} columns, expected {len(header)}")
            row = dict(zip(header, fields), line=number)
            if "x_um" in row:
                try:
                    row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
                except ValueError:
                    fail(f"{path} line {number}: location {row['x_um']} {row['y_um']} is not a number")
            rows.append(row)
        if not rows:
            fail(f"{path} line {first_line}: the {columns[0]} table is empty")
        tables.append(rows)
        first_line += len(lines) + 1
    return tables


def check_map(path, gates, nets, design):
    """Every gate's cell and every touched net must be in the DEF as the map has them."""
    instances = {}
    for gate in gates:
        where = f"{path} line {gate['line']}: gate {gate['gate']}"
        instance = gate["instance"]
        if instance in instances:
            fail(f"{where} shares instance {instance} with gate {instances[instance]}")
        instances[instance] = gate["gate"]
        if instance not in design.components:
            fail(f"{where} is mapped to instance {instance}, which {args.def_file} lacks")
        master, x, y = design.components[instance][:3]
        if master != gate["master"]:
            fail(f"{where}: instance {instance} is a {master} in {args.def_file}, not a {gate['master']}")
        if x is None or abs(x - gate["x_um"]) > 0.005 or abs(y - gate["y_um"]) > 0.005:
            fail(f"{where}: instance {instance} is placed at {x} {y} in {args.def_file}, "
                 f"not at {gate['x_um']:.2f} {gate['y_um']:.2f}")
    for net in nets:
        if Def.clean(net["net"]) not in design.nets:
            fail(f"{path} line {net['line']}: touched net {net['net']} is not in {args.def_file}")


def net_kind(row, gate_names, design):
    drivers = [driver.rsplit("/", 1)[0] for driver in row["driver"].split(",") if "/" in driver]
    if any(driver in gate_names for driver in drivers):
        return "gate"
    masters = [design.components.get(Def.clean(driver), ("",))[0] for driver in drivers]
    if any(master.startswith("sg13g2_tie") for master in masters):
        return "tie"
    return "load"


def wire_length(lines):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for points in lines for a, b in zip(points, points[1:]))


def groups_of(boxes, distance):
    """Boxes grouped by single linkage of their centres within the distance, largest group first."""
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    centres = [box.center() for box in boxes]
    for i, a in enumerate(centres):
        for j in range(i):
            if abs(a.x - centres[j].x) <= distance and abs(a.y - centres[j].y) <= distance:
                parent[root(i)] = root(j)
    groups = collections.defaultdict(list)
    for index in range(len(boxes)):
        groups[root(index)].append(index)
    return sorted(groups.values(), key=lambda group: (-len(group), -centres[group[0]].y))


def label_box(text, anchor, align, pixel):
    width = (CHARACTER * len(text) + 8) * pixel
    left = anchor.x - width if align == db.HAlign.HAlignRight else anchor.x
    return db.DBox(left - 4 * pixel, anchor.y - 10 * pixel, left + width, anchor.y + 10 * pixel)


def stack(texts, anchor, align, pixel):
    """Labels one under the other, centred on the anchor."""
    top = anchor.y + (len(texts) - 1) * LABEL_ROW * pixel / 2
    return [(text, db.DPoint(anchor.x, top - row * LABEL_ROW * pixel), align) for row, text in enumerate(texts)]


def window_labels(groups, names, window, wire_region, scale):
    """Labels beside the gates in the window, on the side with fewer wires.

    A lone gate gets its name and a leader to its cell, a group the tag of its
    detail panel and a leader to its frame. Returns the labels and the leaders.
    """
    columns = {"left": [], "right": []}
    for tag, frame, members in groups:
        text = f"{tag}: {len(members)} gates" if tag else names[members[0]]
        text_width = CHARACTER * len(text) * scale
        crowding = {}
        for side in columns:
            if side == "left":
                right = frame.left - LEADER * scale
                column = db.DBox(right - text_width, frame.center().y - LABEL_ROW * scale / 2,
                                 right, frame.center().y + LABEL_ROW * scale / 2)
                room = column.left - window.left
            else:
                left = frame.right + LEADER * scale
                column = db.DBox(left, frame.center().y - LABEL_ROW * scale / 2,
                                 left + text_width, frame.center().y + LABEL_ROW * scale / 2)
                room = window.right - column.right
            covered = (wire_region & db.Region(column.to_itype(0.001))).area()
            crowding[side] = (room < 0, covered, -room)
        side = min(columns, key=lambda name: crowding[name])
        columns[side].append((frame, text))

    labels = []
    leaders = []
    for side, entries in columns.items():
        below = None
        for frame, text in sorted(entries, key=lambda entry: -entry[0].center().y):
            y = frame.center().y
            if below is not None:
                y = min(y, below - LABEL_ROW * scale)
            if side == "left":
                anchor = db.DPoint(frame.left - LEADER * scale, y)
                target = db.DPoint(frame.left, frame.center().y)
                align = db.HAlign.HAlignRight
            else:
                anchor = db.DPoint(frame.right + LEADER * scale, y)
                target = db.DPoint(frame.right, frame.center().y)
                align = db.HAlign.HAlignLeft
            labels.append((text, anchor, align))
            leaders.append(db.DPath([anchor, target], 1.2 * scale))
            below = y
    return labels, leaders


def eco_picture():
    gates, nets = read_map(args.eco_map)
    design = Def(args.def_file)
    check_map(args.eco_map, gates, nets, design)
    sizes = lef_sizes()
    name = args.eco_name or os.path.basename(os.path.dirname(os.path.abspath(args.eco_map)))

    gate_names = {gate["gate"] for gate in gates}
    kinds = {Def.clean(net["net"]): net_kind(net, gate_names, design) for net in nets}
    wires = routes(args.def_file, set(kinds), design.unit)
    lines = {net: wires[net][1] if net in wires else [] for net in kinds}
    load_counts = {Def.clean(net["net"]): net["loads"] for net in nets}
    unrouted = sorted(net for net in kinds if not lines[net])
    names = [gate["gate"] for gate in gates]
    cells = [placed_box(design, sizes, gate["instance"]) for gate in gates]
    used = {gate["instance"] for gate in gates}
    fill = set(args.fill_cells)
    die = db.DBox(*design.die)
    macros = [component for component, (master, *_) in design.components.items()
              if master in sizes and sizes[master][2] == "BLOCK"]

    # Window on the gates and the touched wires

    window = db.DBox()
    for box in cells:
        window += box
    for net in kinds:
        for points in lines[net]:
            for point in points:
                window += db.DPoint(*point)
    margin = max(10, 0.04 * max(window.width(), window.height()))
    window = window.enlarged(margin, margin)

    # A tall or flat window is widened to keep the picture near a page's
    # shape, and kept on the die.
    grow_x = max(0, window.height() / MAX_ASPECT - window.width()) / 2
    grow_y = max(0, window.width() / MAX_FLATNESS - window.height()) / 2
    window = window.enlarged(grow_x, grow_y)
    window = window.moved(max(0, die.left - window.left) - max(0, window.right - die.right),
                          max(0, die.bottom - window.bottom) - max(0, window.top - die.top)) & die

    # Gates closer than a few pixels are labelled as a group, and the groups
    # are drawn again enlarged beside the window. Labels can reach past the
    # wires, so the window grows to hold them and everything is placed again
    # at the new scale.
    sidebar = True
    for _ in range(8):
        scale = window.width() / (args.width - 24 - (PANEL_GAP + SIDEBAR if sidebar else 0))
        groups = []
        for members in groups_of(cells, GROUP_DISTANCE * scale):
            frame = db.DBox()
            for index in members:
                frame += cells[index]
            count = len([group for group in groups if group[0]])
            tag = f"{chr(ord('A') + count % 26)}{count // 26 or ''}" if len(members) > 1 else ""
            groups.append((tag, frame, members))
        if sidebar and not any(tag for tag, *_ in groups):
            sidebar = False
            continue
        wire_region = db.Region()
        for net in kinds:
            for points in lines[net]:
                wire_region.insert(db.DPath([db.DPoint(*point) for point in points], ECO_WIRE * scale)
                                   .to_itype(0.001))
        labels, leaders = window_labels(groups, names, window, wire_region, scale)
        reach = window.dup()
        for text, anchor, align in labels:
            reach += label_box(text, anchor, align, scale).enlarged(8 * scale, 8 * scale)
        if reach == window:
            break
        window = reach
    else:
        fail(f"the labels of {len(gates)} gates found no place in the window")

    layout = db.Layout()
    layout.dbu = 0.001
    chart = layout.create_cell(f"{args.top}_eco_{name}")
    layer_names = ["placed", "macros", "frame", "spares", "window", "gates"] + \
        [f"net_{kind}" for kind in NET_KINDS] + \
        ["leaders", "gates_over", "number_patches", "numbers", "patches", "labels", "gate_labels"]
    layers = {layer_name: layout.layer(db.LayerInfo(layer_name)) for layer_name in layer_names}

    def draw(view_box, transform, pixel, gate_layer):
        """Placement, macros, touched wires and gates inside view_box, moved by transform.

        Wire widths and the least gate size are given in pixels of pixel um.
        """
        clip = db.Region(view_box.to_itype(layout.dbu))
        moved = transform.to_itrans(layout.dbu)
        for component, (master, x, *_) in design.components.items():
            if x is None or master in fill or component in used or master not in sizes:
                continue
            box = placed_box(design, sizes, component)
            if not box.overlaps(view_box):
                continue
            if component in macros:
                layer = layers["macros"]
            elif component.startswith("spare_"):
                layer = layers["spares"]
            else:
                layer = layers["placed"]
            chart.shapes(layer).insert(transform * (box & view_box))
        for net, kind in kinds.items():
            region = db.Region()
            for points in lines[net]:
                path = db.DPath([db.DPoint(*point) for point in points], ECO_WIRE * pixel,
                                ECO_WIRE * pixel / 2, ECO_WIRE * pixel / 2)
                region.insert(path.to_itype(layout.dbu))
            chart.shapes(layers[f"net_{kind}"]).insert((region & clip).transformed(moved))

        # A gate is drawn at least 6 pixels wide, so that it shows in a crowded row
        for box in cells:
            if box.overlaps(view_box):
                grow_x = max(0, 6 * pixel - box.width()) / 2
                grow_y = max(0, 6 * pixel - box.height()) / 2
                chart.shapes(gate_layer).insert(transform * (box.enlarged(grow_x, grow_y) & view_box))
        chart.shapes(layers["frame"]).insert(transform * view_box)

    def write(texts, layer):
        for text, anchor, align in texts:
            chart.shapes(layers["patches"]).insert(label_box(text, anchor, align, scale))
            offset = 4 * scale if align == db.HAlign.HAlignLeft else -4 * scale
            label(chart, layer, text, anchor.x + offset, anchor.y, align)

    draw(window, db.DCplxTrans(), scale, layers["gates_over"])
    for component in macros:
        visible = placed_box(design, sizes, component) & window
        text = component.split(".")[0]
        if not visible.empty() and visible.width() > (CHARACTER * len(text) + 20) * scale \
                and visible.height() > 24 * scale:
            label(chart, layers["labels"], text, visible.center().x, visible.center().y, db.HAlign.HAlignCenter)
    for tag, frame, members in groups:
        chart.shapes(layers["window"]).insert(frame.enlarged(3 * scale, 3 * scale))
    for leader in leaders:
        chart.shapes(layers["leaders"]).insert(leader)
    write(labels, layers["gate_labels"])

    # Detail panels beside the window

    # Cells in a group abut, so a leader to each would cross its neighbours.
    # The cells are numbered instead, in reading order, with a key on the left.
    if sidebar:
        panel_left = window.right + PANEL_GAP * scale
        top = window.top
        for tag, frame, members in groups:
            if not tag:
                continue
            order = sorted(members, key=lambda index: (-round(cells[index].center().y, 1), cells[index].center().x))
            key = [f"{number} {names[index]}" for number, index in enumerate(order, 1)]
            text_width = max(CHARACTER * len(text) for text in key) + 8
            room = SIDEBAR - text_width - 64
            zoom = min(PANEL_ZOOM, room / frame.width(), PANEL_HEIGHT / frame.height())
            height = max(frame.height() * zoom + 40, len(order) * LABEL_ROW + 24, 120)
            label(chart, layers["labels"], f"{tag}: {len(order)} gates at ({frame.left:.0f}, {frame.bottom:.0f}) um, "
                  f"{zoom:.0f} px per um", panel_left, top - 10 * scale)
            panel = db.DBox(panel_left, top - (24 + height) * scale, panel_left + SIDEBAR * scale, top - 24 * scale)
            magnification = zoom * scale
            focus = db.DPoint(panel_left + (SIDEBAR - 16 - room / 2) * scale, panel.center().y)
            transform = db.DCplxTrans(magnification, 0, False, focus.x - frame.center().x * magnification,
                                      focus.y - frame.center().y * magnification)
            draw(transform.inverted() * panel, transform, scale / magnification, layers["gates"])
            for number, index in enumerate(order, 1):
                centre = transform * cells[index].center()
                half = (CHARACTER * len(str(number)) / 2 + 3) * scale
                chart.shapes(layers["number_patches"]).insert(
                    db.DBox(centre.x - half, centre.y - 9 * scale, centre.x + half, centre.y + 9 * scale))
                label(chart, layers["numbers"], str(number), centre.x, centre.y, db.HAlign.HAlignCenter)
            anchor = db.DPoint(panel_left + 8 * scale, panel.center().y)
            write(stack(key, anchor, db.HAlign.HAlignLeft, scale), layers["gate_labels"])
            top = panel.bottom - PANEL_GAP * scale
        side_bottom = top + PANEL_GAP * scale
    else:
        side_bottom = window.bottom
    right = window.right + ((PANEL_GAP + SIDEBAR) * scale if sidebar else 0)

    # Whole die beside the legend

    y = side_bottom - 30 * scale
    inset_scale = INSET_WIDTH * scale / die.width()
    inset = db.DBox(right - die.width() * inset_scale, y - die.height() * inset_scale, right, y)
    whole = layout.create_cell("whole_die")
    whole.shapes(layers["frame"]).insert(die)
    for component in macros:
        whole.shapes(layers["macros"]).insert(placed_box(design, sizes, component))
    for net, kind in kinds.items():
        for points in lines[net]:
            width = ECO_WIRE * scale / inset_scale
            whole.shapes(layers[f"net_{kind}"]).insert(
                db.DPath([db.DPoint(*point) for point in points], width, width / 2, width / 2))
    whole.shapes(layers["window"]).insert(window)
    placement = db.DCplxTrans(inset_scale, 0, False, inset.left - die.left * inset_scale,
                              inset.bottom - die.bottom * inset_scale)
    chart.insert(db.DCellInstArray(whole.cell_index(), placement))
    label(chart, layers["labels"], f"whole die, {die.width():.1f} x {die.height():.1f} um", inset.right,
          inset.bottom - 14 * scale, db.HAlign.HAlignRight)

    # Legend

    x = window.left
    y = window.bottom - 30 * scale
    count = collections.Counter(gate["kind"] for gate in gates)
    placements = ", ".join(f"{number} on {kind} cells" if kind == "spare" else f"{number} on {kind}"
                           for kind, number in sorted(count.items()))
    label(chart, layers["labels"], f"{args.top} ECO {name}: {len(gates)} gates ({placements}), "
          f"{len(kinds)} touched nets", x, y)
    y -= ROW * scale
    bar = max([value for value in (10, 20, 50, 100, 200, 500) if value <= 160 * scale] or [5])
    chart.shapes(layers["labels"]).insert(db.DBox(x, y - 1.5 * scale, x + bar, y + 1.5 * scale))
    label(chart, layers["labels"], f"{bar} um    window {window.width():.0f} x {window.height():.0f} um "
          f"from ({window.left:.0f}, {window.bottom:.0f})", x + bar + 10 * scale, y)
    y -= ROW * scale
    for kind, (color, text) in NET_KINDS.items():
        chosen = [net for net in kinds if kinds[net] == kind]
        if not chosen:
            continue
        length = sum(wire_length(lines[net]) for net in chosen)
        chart.shapes(layers[f"net_{kind}"]).insert(
            db.DBox(x, y - ECO_WIRE * scale, x + 40 * scale, y + ECO_WIRE * scale))
        count = f"{len(chosen)} net" + ("s" if len(chosen) > 1 else "")
        label(chart, layers["labels"], f"{text}: {count}, {length:.0f} um of wire", x + 50 * scale, y)
        y -= ROW * scale
    swatches = [(layers["gates"], "cell of an ECO gate, labelled with its gate or numbered"),
                (layers["spares"], "spare cell left unused"),
                (layers["placed"], "placed cell, filler cells hidden"),
                (layers["macros"], "SRAM macro"),
                (layers["window"], "frame around the gates, and the window on the whole die")]
    for swatch_layer, text in swatches:
        chart.shapes(swatch_layer).insert(db.DBox(x, y - 7 * scale, x + 40 * scale, y + 7 * scale))
        label(chart, layers["labels"], text, x + 50 * scale, y)
        y -= ROW * scale
    label(chart, layers["labels"], f"Wires are drawn {ECO_WIRE:.0f} pixels wide, not to scale. Vias are not drawn.",
          x, y)
    unloaded = [net for net in unrouted if load_counts[net] == "0"]
    loaded = [net for net in unrouted if net not in unloaded]
    for chosen, text in ((unloaded, "left without a load, so without wires"), (loaded, "with loads but no wires")):
        if chosen:
            y -= ROW * scale
            label(chart, layers["labels"], f"Touched nets {text}: {' '.join(chosen)}", x, y)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    add_style(view, layout, layers["placed"], PLACED_COLOR, True, PLACED_FRAME)
    add_style(view, layout, layers["macros"], "#3a3a3a", True)
    add_style(view, layout, layers["frame"], "#808080", False)
    add_style(view, layout, layers["spares"], SPARE_COLOR, True)
    add_style(view, layout, layers["gates"], GATE_COLOR, True, "#ffffff")
    for kind, (color, _) in NET_KINDS.items():
        add_style(view, layout, layers[f"net_{kind}"], color, True)
    add_style(view, layout, layers["window"], "#ffffff", False, width=2)
    add_style(view, layout, layers["leaders"], LEADER_COLOR, True)
    add_style(view, layout, layers["gates_over"], GATE_COLOR, True, "#ffffff")
    add_style(view, layout, layers["number_patches"], GATE_COLOR, True)
    add_style(view, layout, layers["numbers"], BACKGROUND, True)
    add_style(view, layout, layers["patches"], BACKGROUND, True)
    add_style(view, layout, layers["labels"], LABEL_COLOR, True)
    add_style(view, layout, layers["gate_labels"], GATE_COLOR, True)

    box = db.DBox(window.left, min(y, inset.bottom - 14 * scale), right, window.top).enlarged(12 * scale, 12 * scale)
    box.bottom -= 12 * scale
    save(view, chart, box, args.eco_picture)


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

if args.layout_picture:
    if not (args.gds and args.tech):
        fail("a layout picture needs --gds and --tech")
    started = time.time()
    layout_picture()
    print(f"layout picture: {time.time() - started:.0f} s")

if args.clock_picture:
    if not (args.def_file and args.clocks and args.shift_clock):
        fail("a clock picture needs --def, --clocks and --shift-clock")
    started = time.time()
    clock_picture()
    print(f"clock picture: {time.time() - started:.0f} s")

if args.eco_picture:
    if not (args.def_file and args.eco_map):
        fail("an ECO picture needs --def and --eco-map")
    started = time.time()
    eco_picture()
    print(f"ECO picture: {time.time() - started:.0f} s")
