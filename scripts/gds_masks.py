# ==============================================================================
# gds_masks.py
# Mask layers changed between two GDS of the block
# ==============================================================================

# What is compared: the top cell and every cell below it, cell by cell and
# never flat. A cell that both files hold is compared on its own shapes,
# layer by layer (boxes, paths and polygons as polygons, texts with their
# string and placement), and on its placements (child cell name and exact
# transformation, arrays element by element). A placement found in one file
# only changes every layer that the placed cell holds in that file, and a
# cell that differs changes its layers in each cell that places it, up to the
# top. A layer counts as changed when its data differs, even where the mask
# it draws does not. The XOR area is measured flat, in tiles, and only inside
# the boxes of what differs, because the files are equal outside them. GDS
# properties and cells outside the top cell are not compared.

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")
METAL = re.compile(r"(Metal|TopMetal|Via|TopVia)\d+")

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the released layout")
parser.add_argument("--after", required=True, help="GDS of the changed layout")
parser.add_argument("--top", required=True, help="top cell of both")
parser.add_argument("--table", required=True, help="TSV written with one row per layer")
parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--tile", type=float, default=400.0, help="tile edge of the XOR in um")
args = parser.parse_args()

started = time.time()


def stop(message):
    print(f"gds_masks: {message}", file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Layer names of the kit
# ------------------------------------------------------------------------------

def kit_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name)
    if not names:
        stop(f"{path} names no layer")
    return names


def mask_class(name):
    if name is None:
        return "base"
    return "metal" if METAL.fullmatch(name.split(".")[0]) else "base"


layer_names = kit_layer_names(args.layers)


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def transform(key):
    return db.ICplxTrans(key[5], key[3], key[4], key[1], key[2])


class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            stop(f"cannot read {path}: {error}")
        if not self.layout.has_cell(top_name):
            stop(f"{path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        below = [self.top.cell_index()] + list(self.top.called_cells())
        self.cells = {self.names[index]: self.layout.cell(index) for index in below}
        self.others = sorted(cell.name for cell in self.layout.top_cells() if cell.name != top_name)
        self.placement_cache = {}
        self.held_cache = {}

    def placements(self, name):
        if name not in self.placement_cache:
            found = collections.Counter()
            for instance in self.cells[name].each_inst():
                child = self.names[instance.cell_index]
                if instance.size() == 1:
                    transforms = [instance.cplx_trans]
                else:
                    transforms = instance.cell_inst.each_cplx_trans()
                for trans in transforms:
                    found[(child, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)] += 1
            self.placement_cache[name] = found
        return self.placement_cache[name]

    def own_layers(self, name):
        cell = self.cells[name]
        return {layer for layer, index in self.layers.items() if not cell.shapes(index).is_empty()}

    def held_layers(self, name):
        if name not in self.held_cache:
            cell = self.cells[name]
            self.held_cache[name] = {layer for layer, index in self.layers.items() if not cell.bbox(index).empty()}
        return self.held_cache[name]

    def layer_box(self, name, layer):
        return self.cells[name].bbox(self.layers[layer])

    def own_shapes(self, name, layer):
        found = collections.Counter()
        if layer not in self.layers:
            return found
        for shape in self.cells[name].shapes(self.layers[layer]).each():
            polygon = shape.polygon
            if polygon is not None:
                found[(0, polygon)] += 1
            elif shape.is_text():
                found[(1, shape.text)] += 1
            else:
                found[(2, str(shape))] += 1
        return found

    def flat_counts(self):
        multiplicity = collections.Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            name = self.names[index]
            if name not in self.cells or not multiplicity[name]:
                continue
            for key, count in self.placements(name).items():
                multiplicity[key[0]] += multiplicity[name] * count
        counts = collections.Counter()
        for name, cell in self.cells.items():
            for layer, index in self.layers.items():
                counts[layer] += multiplicity[name] * cell.shapes(index).size()
        return counts


before = Side(args.before, args.top)
after = Side(args.after, args.top)
if before.layout.dbu != after.layout.dbu:
    stop(f"database units differ ({before.layout.dbu} and {after.layout.dbu} um)")
dbu = before.layout.dbu
for side in (before, after):
    if side.others:
        print(f"gds_masks: {side.path}: other top cells not compared: {' '.join(side.others[:10])}")


# ------------------------------------------------------------------------------
# Cells below the top
# ------------------------------------------------------------------------------

# layer: names of the cells whose own shapes or placements differ there
differences = {}


def compare(name):
    if name in differences:
        return differences[name]
    found = collections.defaultdict(set)

    for layer in before.own_layers(name) | after.own_layers(name):
        if before.own_shapes(name, layer) != after.own_shapes(name, layer):
            found[layer].add(name)

    placed_before = before.placements(name)
    placed_after = after.placements(name)
    for side, extra in ((before, placed_before - placed_after), (after, placed_after - placed_before)):
        for key in extra:
            for layer in side.held_layers(key[0]):
                found[layer].add(name)

    for child in {key[0] for key in placed_before} & {key[0] for key in placed_after}:
        for layer, cells in compare(child).items():
            found[layer] |= cells

    differences[name] = dict(found)
    return differences[name]


top = args.top
children = {key[0] for key in before.placements(top)} & {key[0] for key in after.placements(top)}
changed_children = {child: compare(child) for child in children}
changed_children = {child: layers for child, layers in changed_children.items() if layers}


# ------------------------------------------------------------------------------
# Top cell
# ------------------------------------------------------------------------------

all_layers = sorted(set(before.layers) | set(after.layers))


def listed(names):
    return " ".join(sorted(names)[:4]) + (" ..." if len(names) > 4 else "")


# layer: boxes in top coordinates that hold every difference on it
windows = collections.defaultdict(list)
where = collections.defaultdict(list)
cells = collections.defaultdict(set)

for layer in all_layers:
    shapes_before = before.own_shapes(top, layer)
    shapes_after = after.own_shapes(top, layer)
    if shapes_before == shapes_after:
        continue
    removed = shapes_before - shapes_after
    added = shapes_after - shapes_before
    where[layer].append(f"top shapes -{sum(removed.values())} +{sum(added.values())}")
    for kind, shape in list(removed) + list(added):
        windows[layer].append(shape.bbox() if kind < 2 else before.top.bbox() + after.top.bbox())

placed_before = before.placements(top)
placed_after = after.placements(top)
moved = collections.defaultdict(lambda: [0, 0, set()])
for column, (side, extra) in enumerate(((before, placed_before - placed_after),
                                        (after, placed_after - placed_before))):
    for key, count in extra.items():
        for layer in side.held_layers(key[0]):
            windows[layer].append(transform(key) * side.layer_box(key[0], layer))
            moved[layer][column] += count
            moved[layer][2].add(key[0])
for layer, (removed, added, names) in moved.items():
    where[layer].append(f"top placements -{removed} +{added} ({listed(names)})")

for key in placed_before & placed_after:
    layers = changed_children.get(key[0])
    if not layers:
        continue
    for layer, names in layers.items():
        cells[layer] |= names
        for side in (before, after):
            if layer in side.layers and layer in side.held_layers(key[0]):
                windows[layer].append(transform(key) * side.layer_box(key[0], layer))
for layer, names in cells.items():
    where[layer].append(f"cells {listed(names)}")


# ------------------------------------------------------------------------------
# XOR inside the windows
# ------------------------------------------------------------------------------

def flat(side, layer, box):
    if layer not in side.layers:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(side.layout, side.top, side.layers[layer], box, False))


def xor_area(layer):
    window = db.Region()
    for box in windows[layer]:
        window.insert(box)
    window.merge()
    frame = window.bbox()
    step = max(1, int(round(args.tile / dbu)))
    area = 0
    for x in range(frame.left, frame.right, step):
        for y in range(frame.bottom, frame.top, step):
            tile = db.Box(x, y, min(x + step, frame.right), min(y + step, frame.top))
            part = window & db.Region(tile)
            if part.is_empty():
                continue
            area += ((flat(before, layer, tile) & part) ^ (flat(after, layer, tile) & part)).area()
    return area * dbu * dbu


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

counts_before = before.flat_counts()
counts_after = after.flat_counts()
rows = []
for layer in all_layers:
    name = layer_names.get(layer)
    changed = layer in where
    rows.append({
        "layer": f"{layer[0]}/{layer[1]}",
        "name": name or "unknown",
        "class": mask_class(name),
        "changed": "yes" if changed else "no",
        "xor_area_um2": f"{xor_area(layer):.6f}" if changed else "0",
        "shapes_before": str(counts_before[layer]),
        "shapes_after": str(counts_after[layer]),
        "where": "; ".join(where[layer]),
    })

columns = list(rows[0]) if rows else ["layer", "name", "class", "changed", "xor_area_um2",
                                      "shapes_before", "shapes_after", "where"]
try:
    with open(args.table, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(row[column] for column in columns) + "\n")
except OSError as error:
    stop(f"cannot write {args.table}: {error}")


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

changed_rows = [row for row in rows if row["changed"] == "yes"]
unknown = [row["layer"] for row in rows if row["name"] == "unknown"]
print(f"gds_masks: {args.before} against {args.after}, top {top}, {len(rows)} layers, "
      f"{len(changed_rows)} changed, {time.time() - started:.0f} s")
for row in changed_rows:
    print(f"  {row['layer']:<8} {row['name']:<22} {row['class']:<6} xor {row['xor_area_um2']} um2  {row['where']}")
if unknown:
    print(f"gds_masks: layers the kit does not name, taken as base: {' '.join(unknown)}")

base = [row["name"] if row["name"] != "unknown" else row["layer"] for row in changed_rows if row["class"] == "base"]
metal = [row["name"] for row in changed_rows if row["class"] == "metal"]
print(f"gds_masks: changed metal layers: {' '.join(metal) or 'none'}")
print(f"gds_masks: changed base layers: {' '.join(base) or 'none'}")
sys.exit(1 if base else 0)
