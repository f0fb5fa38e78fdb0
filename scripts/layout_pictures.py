# ==============================================================================
# layout_pictures.py
# Pictures of the final layout and its clock trees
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


def add_style(view, layout, layer, color, filled):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).name}@1"
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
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

    def component_box(name):
        master, x, y, orient = design.components[name][:4]
        width, height = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    macros = [name for name, (master, *_) in design.components.items() if sizes[master][2] == "BLOCK"]

    def draw(cell, pixel):
        """Core, macros, clock cells and clock wires, with widths in pixels of the given size in um."""
        cell.shapes(core_layer).insert(db.DBox(*design.core()))
        for name in macros:
            cell.shapes(macro_layer).insert(component_box(name))
        for name in cells:
            cell.shapes(cell_layer).insert(component_box(name))
        for net, clock in domains.items():
            wide, lines = wires[net]
            width = (TRUNK if wide else WIRE) * pixel
            for points in lines:
                path = db.DPath([db.DPoint(*point) for point in points], width, width / 2, width / 2)
                cell.shapes(clock_layers[clock]).insert(path)

    draw(chart, scale)
    for name in macros:
        centre = component_box(name).center()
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
