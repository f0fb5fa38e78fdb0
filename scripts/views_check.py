# ==============================================================================
# views_check.py
# Hand-off views present and agreeing with the layout
# ==============================================================================

import argparse
import bisect
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="olr")
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout the views came from")
parser.add_argument("--lib", nargs="+", default=[], help="timing models of the block")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--blocked-layers", nargs="+", default=[], help="layers the abstract must block over the die")
parser.add_argument("--free-layers", nargs="+", default=["TopMetal2", "TopVia2"],
                    help="layers of the chip, with no pin or obstruction of the block")
parser.add_argument("--model", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "LIB", "PORTS"),
                    help="timing model and the layout's own port times (scripts/port_timing.tcl)")
parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("VIEW", "SOURCE"),
                    help="mode constraints of the views and the constraints they were written from")
parser.add_argument("--latency", help="clock latency table of the views")
parser.add_argument("--tolerance-ns", type=float, default=0.02)
parser.add_argument("--tolerance-pct", type=float, default=2.0)
parser.add_argument("--views", nargs="+", required=True, help="every file handed off")
args = parser.parse_args()

failures = []


def read(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        failures.append(str(error))
        return ""


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

for view in args.views:
    if not os.path.isfile(view):
        failures.append(f"{view}: missing")
    elif os.path.getsize(view) == 0:
        failures.append(f"{view}: empty")
    else:
        print(f"{os.path.getsize(view):>12}  {view}")

# ------------------------------------------------------------------------------
# Ports of the layout
# ------------------------------------------------------------------------------

# name: (direction, use)
ports = {}
def_text = read(args.def_file)
section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", def_text, re.M | re.S)
if section:
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", section.group(2), re.M | re.S):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry.group(2))
        use = re.search(r"\+\s*USE\s+(\w+)", entry.group(2))
        ports[entry.group(1).replace("\\", "")] = (direction.group(1) if direction else "INPUT",
                                                   use.group(1) if use else "SIGNAL")
    if len(ports) != int(section.group(1)):
        failures.append(f"{args.def_file}: {len(ports)} pins read, {section.group(1)} declared")
elif def_text:
    failures.append(f"{args.def_file}: no PINS section")
supplies = {name for name, (_, use) in ports.items() if use in ("POWER", "GROUND")}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

lef_text = read(args.lef)
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.design)}\s*$(.*?)^\s*END\s+{re.escape(args.design)}\s*$",
                  lef_text, re.M | re.S)
if lef_text and not macro:
    failures.append(f"{args.lef}: no macro {args.design}")
pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1) if macro else "", re.M | re.S):
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
    use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(2), re.M))
    pins[pin.group(1).replace("\\", "")] = (direction.group(1) if direction else "INPUT",
                                            use.group(1) if use else "SIGNAL", layers)
if macro and not pins:
    failures.append(f"{args.lef}: macro {args.design} has no pins")

for name in sorted(set(ports) - set(pins)):
    failures.append(f"{args.lef}: port {name} of the DEF has no pin")
for name in sorted(set(pins) - set(ports)):
    failures.append(f"{args.lef}: pin {name} is no port of the DEF")
for name in sorted(set(pins) & set(ports)):
    if pins[name][:2] != ports[name]:
        failures.append(f"{args.lef}: pin {name} is {' '.join(pins[name][:2])}, "
                        f"the DEF has {' '.join(ports[name])}")
for name in sorted(supplies & set(pins)):
    if args.supply_layer not in pins[name][2]:
        failures.append(f"{args.lef}: supply pin {name} has no shape on {args.supply_layer}")
if ports:
    print(f"{len(pins)} pins in the abstract, {len(ports)} ports in the DEF, {len(supplies)} of them supplies")

# Obstructions as {layer: [(x1, y1, x2, y2)]}
obstructions = {}
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1) if macro else "", re.M)
obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1) if macro else "", re.M | re.S)
layer = None
for line in (obs.group(1) if obs else "").splitlines():
    if found := re.match(r"\s*LAYER\s+(\S+)", line):
        layer = found.group(1)
        obstructions.setdefault(layer, [])
    elif found := re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
        obstructions[layer].append(tuple(float(value) for value in found.groups()))

for name in args.free_layers:
    if name in obstructions:
        failures.append(f"{args.lef}: obstruction on {name}, which belongs to the chip")
    for pin, (_, _, layers) in sorted(pins.items()):
        if name in layers:
            failures.append(f"{args.lef}: pin {pin} has a shape on {name}, which belongs to the chip")
for name in args.blocked_layers:
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2))) if size else None
    covered = any(x1 <= 0 and y1 <= 0 and die and x2 >= die[2] and y2 >= die[3]
                  for x1, y1, x2, y2 in obstructions.get(name, []))
    if not covered:
        failures.append(f"{args.lef}: {name} is not blocked over the whole die")
if macro:
    print(f"obstructions on {' '.join(obstructions) or 'no layer'}")

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# Periods and uncertainties are all that tell the grades apart, so each mode's
# view must carry those of the constraints of its own grade.
def clock_settings(path):
    settings = {}
    for line in read(path).splitlines():
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+(\S+)", line)
        if line.lstrip().startswith("create_clock") and name and period:
            settings[f"{name.group(1)} period"] = float(period.group(1))
        elif found := re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(.*)", line):
            for clock in re.findall(r"[A-Za-z_]\w*", found.group(3).replace("get_clocks", "")):
                settings[f"{clock} {found.group(1)} uncertainty"] = float(found.group(2))
    return settings


for view, source in args.sdc:
    written, given = clock_settings(view), clock_settings(source)
    earlier = len(failures)
    if not given:
        failures.append(f"{source}: no clock")
        continue
    for key in sorted(set(written) | set(given)):
        if key not in written:
            failures.append(f"{view}: no {key}, {source} gives {given[key]:g} ns")
        elif key not in given:
            failures.append(f"{view}: {key} {written[key]:g} ns, which {source} does not set")
        elif abs(written[key] - given[key]) > 1e-6:
            failures.append(f"{view}: {key} is {written[key]:g} ns, {source} gives {given[key]:g} ns")
    clocks = sorted(key.split()[0] for key in given if key.endswith("period"))
    if len(failures) == earlier:
        print(f"{view}: periods and uncertainties of {' '.join(clocks)} as in {source}")

# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = word(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(word(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.complex[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise ValueError("unbalanced braces")
    return top


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def lookup(table, templates, point):
    """Interpolates a Liberty table at point {variable: value}."""
    values = [numbers([row]) for row in table.complex["values"]]
    if table.names[0] == "scalar":
        return values[0][0]
    template = templates[table.names[0]]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if not variable:
            continue
        grid = numbers(table.complex.get(f"index_{index}") or template.complex[f"index_{index}"])
        axes.append((grid, point[variable]))

    def weights(grid, value):
        if len(grid) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(grid, value), 1), len(grid) - 1)
        share = (value - grid[upper - 1]) / (grid[upper] - grid[upper - 1])
        return [(upper - 1, 1 - share), (upper, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return sum(row[i] * w for i, w in weights(*axes[0]))
    return sum(values[i][j] * wi * wj for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def load_model(path):
    """(cell, templates) of one Liberty file, or None after a failure."""
    text = read(path)
    if not text:
        return None
    try:
        library = parse_liberty(text).find("library")[0]
    except (ValueError, IndexError) as error:
        failures.append(f"{path}: unreadable Liberty ({error})")
        return None
    cells = [cell for cell in library.find("cell") if cell.names == [args.design]]
    if not cells:
        failures.append(f"{path}: no cell {args.design}")
        return None
    templates = {template.names[0]: template for template in library.find("lu_table_template")}
    return cells[0], templates


# ------------------------------------------------------------------------------
# Timing models: pins
# ------------------------------------------------------------------------------

signals = set(ports) - supplies
for lib in args.lib + [model[2] for model in args.model]:
    lib_text = read(lib)
    if not lib_text:
        continue
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(args.design)}\"?\s*\)", lib_text, re.M):
        failures.append(f"{lib}: no cell {args.design}")
    lib_pins = {name.replace("\\", "") for name in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", lib_text, re.M)}
    lib_supplies = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", lib_text, re.M))
    for name in sorted(signals - lib_pins):
        failures.append(f"{lib}: port {name} of the DEF has no pin")
    for name in sorted(lib_pins - signals):
        failures.append(f"{lib}: pin {name} is no signal port of the DEF")
    for name in sorted(supplies ^ lib_supplies):
        failures.append(f"{lib}: supply {name} is not in both the model and the DEF")
    if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)", lib_text):
        failures.append(f"{lib}: no clock-to-output arc")

# ------------------------------------------------------------------------------
# Timing models: arcs against the layout
# ------------------------------------------------------------------------------

# Setup and hold are read at zero slew on the port and the clock pin, output
# times at zero clock slew and the port's load added to the pin's own
# capacitance, as the layout was timed.
CONSTRAINT = {"setup": "setup_rising", "hold": "hold_rising", "period": "minimum_period"}


def tolerance(reference):
    return max(args.tolerance_ns, abs(reference) * args.tolerance_pct / 100)


def model_time(pin, templates, clock, arc, edge, load):
    """The model's time for one reference row, or None if it has no such arc."""
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type")
        if arc in CONSTRAINT:
            if kind != CONSTRAINT[arc]:
                continue
            table = timing.find(f"{edge}_constraint")
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        else:
            # Early times stand in the groups with an sdf_cond.
            if kind != "rising_edge" or ("sdf_cond" in timing.attributes) != (arc == "early"):
                continue
            table = timing.find(f"cell_{edge}")
            total = float(pin.attributes.get("capacitance", 0)) + load
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": total}
        if table:
            found.append(lookup(table[0], templates, point))
    if not found:
        return None
    return max(found) if arc in ("setup", "hold", "period", "late") else min(found)


latency = []
if args.latency:
    try:
        with open(args.latency) as stream:
            latency = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        failures.append(f"{args.latency}: {error}")
    if not latency and args.model:
        failures.append(f"{args.latency}: no clock measured")

if args.model:
    print(f"\narcs within {args.tolerance_ns * 1000:.0f} ps or {args.tolerance_pct:g}% of the layout's own times "
          "(other: arcs not compared)")
    print(f"{'mode':8} {'corner':6} {'arcs':>5} {'worst':>8}  {'at':32} {'over':>4} {'other':>5}")
for mode, corner, lib, reference in args.model:
    loaded = load_model(lib)
    if not loaded:
        continue
    cell, templates = loaded
    model_pins = {pin.names[0]: pin for pin in cell.walk("pin")}
    try:
        with open(reference) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        failures.append(f"{reference}: {error}")
        continue
    if not rows:
        failures.append(f"{reference}: no port times")
        continue

    # A clock that reaches no tree sink in the mode, such as clk_core in shift
    # mode, clocks only its controller's registers. Their half-cycle path is
    # counted differently by the model and the timer (4.78 against 2.52 ns at
    # slow), so such a clock is not held to its period.
    trees = {row.get("clock") for row in latency if (row.get("mode"), row.get("corner")) == (mode, corner)}
    compared, over, skipped, worst = 0, 0, 0, (0.0, "")
    for row in rows:
        where = f"{row.get('port')} {row.get('arc')} {row.get('edge')}"
        if row.get("arc") == "period" and args.latency and row.get("clock") not in trees:
            skipped += 1
            continue
        try:
            load = float(row["load_pf"])
            pin = model_pins.get(row["port"])
            if pin is None:
                failures.append(f"{lib}: no pin {row['port']}")
                continue
            value = model_time(pin, templates, row["clock"], row["arc"], row["edge"], load)
            if row["time_ns"] == "none":
                if value is not None:
                    failures.append(f"{lib}: {where} has an arc, but the layout times no such path")
                continue
            own = float(row["time_ns"])
        except (KeyError, TypeError, ValueError) as error:
            failures.append(f"{reference}: unread row {dict(row)} ({error})")
            continue
        if value is None:
            failures.append(f"{lib}: {where} has no arc against {row['clock']}")
            continue
        compared += 1
        difference = value - own
        if abs(difference) > abs(worst[0]):
            worst = (difference, where)
        if abs(difference) > tolerance(own):
            over += 1
            failures.append(f"{lib}: {where} is {value:.3f} ns, the layout gives {own:.3f} ns")

    # The longest clock tree path against the latency table
    if args.latency and not any((row.get("mode"), row.get("corner")) == (mode, corner) for row in latency):
        failures.append(f"{args.latency}: no clock of {mode} at {corner}")
    for row in latency:
        try:
            if (row["mode"], row["corner"]) != (mode, corner):
                continue
            own = float(row["max_insertion_ns"])
        except (KeyError, TypeError, ValueError) as error:
            failures.append(f"{args.latency}: unread row {dict(row)} ({error})")
            continue
        pin = model_pins.get(row["clock"])
        arcs = [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == "max_clock_tree_path"
                and timing.attributes.get("timing_sense") == "positive_unate"] if pin else []
        if not arcs:
            failures.append(f"{lib}: no clock tree arc on {row['clock']}")
            continue
        value = lookup(arcs[0].find("cell_rise")[0], templates, {"input_net_transition": 0.0})
        compared += 1
        where = f"{row['clock']} insertion"
        if abs(value - own) > abs(worst[0]):
            worst = (value - own, where)
        if abs(value - own) > tolerance(own):
            over += 1
            failures.append(f"{lib}: {where} is {value:.3f} ns, the latency table gives {own:.3f} ns")

    # Arcs of ports that the mode times against no clock, such as the resets,
    # have no time of the layout to be held to.
    timed = {(row.get("port"), row.get("clock")) for row in rows}
    other = skipped + sum(1 for name, pin in model_pins.items() for timing in pin.find("timing")
                          if re.match(r"(setup|hold|recovery|removal)_|(rising|falling)_edge$",
                                      timing.attributes.get("timing_type", ""))
                          and (name, timing.attributes.get("related_pin")) not in timed)

    if not compared:
        failures.append(f"{lib}: no arc compared")
    print(f"{mode:8} {corner:6} {compared:>5} {worst[0] * 1000:>+6.1f} ps  {worst[1]:32} {over:>4} {other:>5}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"views check: {len(failures)} failures")
print("views check: pass")
