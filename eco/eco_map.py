#!/usr/bin/env python3
# ==============================================================================
# eco_map.py
# Functional change list onto spare cells or free sites
# ==============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

SPARE_PREFIX = "spare_"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Exit codes: a change list or layout that can't be read, and a gate that
# finds no spare or site. eco.mk's test of a missing spare expects the second.
EXIT_INPUT = 2
EXIT_NO_CELL = 3


class InputError(Exception):
    pass


class NoCell(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    site_width = None
    for path in paths:
        master = pin = None
        direction = use = ""
        box = None
        in_site = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and master is None and len(words) == 2:
                in_site = words[1] == "CoreSite"
            elif in_site and key == "SIZE":
                site_width = float(words[1])
                in_site = False
            elif key == "MACRO" and len(words) == 2:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = words[1]
            elif key == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin, direction, use, box = words[1], "", "SIGNAL", None
            elif pin and key == "DIRECTION":
                direction = words[1]
            elif pin and key == "USE":
                use = words[1].rstrip(";")
            elif pin and key == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if box is None:
                    box = [x1, y1, x2, y2]
                else:
                    box = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
            elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                if use in ("SIGNAL", "CLOCK", "ANALOG"):
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (0.0, 0.0)
                    master.pins[pin] = (direction, centre)
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    if site_width is None:
        raise InputError("no CoreSite in the LEF files")
    return masters, site_width


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    def __init__(self):
        self.units = 1000
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}


def read_def(path):
    layout = Layout()
    section = None
    net = None
    collecting = False
    with open(path) as stream:
        buffer = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    x, y, orient = int(words[3]), int(words[4]), words[5]
                    count, step = int(words[7]), int(words[11])
                    layout.rows.append((y, x, count, step, orient))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    layout.nets[net] = []
                    collecting = True
                    words = words[2:]
                if collecting:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            collecting = False
                            break
                        if word == "(":
                            instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                            layout.nets[net].append((instance, pin))
                            layout.pin_net[(instance, pin)] = net
                continue

            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(buffer).split()
            buffer = []
            if section == "COMPONENTS" and words[0] == "-":
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
                x = y = 0
                orient = "N"
                if status:
                    at = words.index(status)
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                name = unescape(words[1])
                layout.components[name] = Component(name, words[2], x, y, orient, status)
            elif section == "PINS" and words[0] == "-":
                name = unescape(words[1])
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                point = None
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED" if "PLACED" in words else "FIXED")
                    point = (int(words[at + 2]), int(words[at + 3]))
                layout.ports[name] = (point, direction)
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                at = words.index("RECT")
                numbers = [int(word) for word in words[at + 1:] if re.fullmatch(r"-?\d+", word)]
                layout.blockages.append(tuple(numbers[:4]))
    if not layout.components or not layout.nets:
        raise InputError(f"{path} holds no placed components or nets")
    return layout


# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

class Gate:
    def __init__(self, name, master, pins, line):
        self.name = name
        self.master = master
        self.pins = pins
        self.line = line
        self.instance = None
        self.place = None
        self.point = None
        self.spare = False
        self.fillers = []
        self.reach = 0.0


def split_pin(text, line):
    if "/" not in text:
        raise InputError(f"line {line}: '{text}' is not INSTANCE/PIN")
    instance, pin = text.rsplit("/", 1)
    return instance, pin


def read_changes(path, layout, masters):
    gates = []
    moves = []
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        verb, arguments = words[0], words[1:]
        if verb == "gate" and len(arguments) >= 3:
            name, master = arguments[0], arguments[1]
            pins = {}
            for pair in arguments[2:]:
                if "=" not in pair:
                    raise InputError(f"line {number}: '{pair}' is not PIN=NET")
                pin, net = pair.split("=", 1)
                pins[pin] = net
            gates.append(Gate(name, master, pins, number))
        elif verb == "connect" and len(arguments) == 2:
            moves.append((*split_pin(arguments[0], number), arguments[1], number))
        elif verb == "disconnect" and len(arguments) == 1:
            moves.append((*split_pin(arguments[0], number), None, number))
        elif verb == "invert" and len(arguments) >= 2:
            name, net = arguments[0], arguments[1]
            if net not in layout.nets:
                raise InputError(f"line {number}: invert: no net {net} in the layout")
            loads = [split_pin(text, number) for text in arguments[2:]]
            if not loads:
                loads = [(instance, pin) for instance, pin in layout.nets[net]
                         if instance != "PIN" and pin_direction(layout, masters, instance, pin) == "INPUT"]
            output = f"{name}_y"
            gates.append(Gate(name, "sg13g2_inv_1", {"A": net, "Y": output}, number))
            moves.extend((instance, pin, output, number) for instance, pin in loads)
        else:
            raise InputError(f"line {number}: cannot read '{raw.strip()}'")
    if not gates and not moves:
        raise InputError(f"{path} holds no change")
    return gates, moves


def pin_direction(layout, masters, instance, pin):
    component = layout.components.get(instance)
    if component is None:
        return None
    master = masters.get(component.master)
    if master is None or pin not in master.pins:
        return None
    return master.pins[pin][0]


# ------------------------------------------------------------------------------
# Connectivity after the change
# ------------------------------------------------------------------------------

def check_changes(layout, masters, gates, moves):
    names = set()
    for gate in gates:
        master = masters.get(gate.master)
        if master is None:
            raise InputError(f"line {gate.line}: no cell {gate.master} in the LEF files")
        if gate.name in names or gate.name in layout.components:
            raise InputError(f"line {gate.line}: instance name {gate.name} is taken")
        names.add(gate.name)
        for pin in gate.pins:
            if pin not in master.pins:
                raise InputError(f"line {gate.line}: {gate.master} has no pin {pin}")

    for instance, pin, _, line in moves:
        if instance in names:
            raise InputError(f"line {line}: pins of the new gate {instance} are given on its gate line")
        if instance not in layout.components:
            raise InputError(f"line {line}: no instance {instance} in the layout")
        if pin_direction(layout, masters, instance, pin) is None:
            raise InputError(f"line {line}: {instance} has no signal pin {pin}")

    # Every net the change touches must end with exactly one driver, and a
    # net that the layout lacks must be driven by the change.
    drivers = {}
    loads = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                # A block input drives its net, and an output is a load
                port_direction = layout.ports.get(pin, (None, "INPUT"))[1]
                direction = "OUTPUT" if port_direction == "INPUT" else "INPUT"
            else:
                direction = pin_direction(layout, masters, instance, pin)
            key = (instance, pin)
            if direction == "OUTPUT":
                drivers.setdefault(net, set()).add(key)
            elif direction == "INPUT":
                loads.setdefault(net, set()).add(key)

    touched = set()
    for instance, pin, net, line in moves:
        old = layout.pin_net.get((instance, pin))
        key = (instance, pin)
        if old:
            drivers.get(old, set()).discard(key)
            loads.get(old, set()).discard(key)
            touched.add(old)
        if net:
            kind = drivers if pin_direction(layout, masters, instance, pin) == "OUTPUT" else loads
            kind.setdefault(net, set()).add(key)
            touched.add(net)
    for gate in gates:
        master = masters[gate.master]
        for pin, net in gate.pins.items():
            kind = drivers if master.pins[pin][0] == "OUTPUT" else loads
            kind.setdefault(net, set()).add((gate.name, pin))
            touched.add(net)

    for net in sorted(touched):
        driven_by = drivers.get(net, set())
        if len(driven_by) > 1:
            listed = ", ".join(sorted(f"{i}/{p}" for i, p in driven_by))
            raise InputError(f"net {net} would have {len(driven_by)} drivers: {listed}")
        if loads.get(net) and not driven_by:
            raise InputError(f"net {net} would have loads and no driver (a new net must be driven by the change)")
    return drivers, loads, sorted(touched)


# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

def pin_point(layout, masters, instance, pin):
    if instance == "PIN":
        return layout.ports.get(pin, (None, ""))[0]
    component = layout.components[instance]
    master = masters[component.master]
    width, height = (round(value * layout.units) for value in (master.width, master.height))
    offset_x, offset_y = (round(value * layout.units) for value in master.pins.get(pin, ("", (0, 0)))[1])
    if component.orient in ("S", "FN"):
        offset_x = width - offset_x
    if component.orient in ("S", "FS"):
        offset_y = height - offset_y
    return component.x + offset_x, component.y + offset_y


def gate_points(gate, layout, masters, drivers, loads, placed, new_gates):
    master = masters[gate.master]
    points = []
    for pin, net in gate.pins.items():
        ends = loads.get(net, set()) if master.pins[pin][0] == "OUTPUT" else drivers.get(net, set())
        for instance, other_pin in ends:
            if instance == gate.name:
                continue
            if instance in new_gates:
                if instance in placed:
                    points.append(placed[instance])
            else:
                point = pin_point(layout, masters, instance, other_pin)
                if point:
                    points.append(point)
    return points


def cost(point, points):
    return sum(abs(point[0] - x) + abs(point[1] - y) for x, y in points)


def free_spares(layout, masters, master_name, taken):
    spares = []
    in_layout = 0
    for component in layout.components.values():
        if not component.name.startswith(SPARE_PREFIX) or component.master != master_name:
            continue
        in_layout += 1
        if component.name in taken:
            continue
        master = masters[master_name]
        if any(layout.pin_net.get((component.name, pin)) for pin in master.outputs()):
            continue
        tied = True
        for pin in master.inputs():
            net = layout.pin_net.get((component.name, pin))
            if net is None:
                continue
            sources = [instance for instance, _ in layout.nets[net]
                       if instance != component.name and instance != "PIN"
                       and layout.components[instance].master in TIE_MASTERS]
            if not sources:
                tied = False
        if tied:
            spares.append(component)
    return spares, in_layout


def map_spare(gate, layout, masters, points, taken):
    spares, in_layout = free_spares(layout, masters, gate.master, taken)
    if not spares:
        total = sum(1 for name in layout.components if name.startswith(SPARE_PREFIX))
        if total == 0:
            where = f"the layout holds no instance named {SPARE_PREFIX}*"
        elif in_layout == 0:
            where = f"the layout holds no spare {gate.master}"
        else:
            where = f"all {in_layout} spare {gate.master} of the layout are in use"
        raise NoCell(f"no free spare {gate.master} for gate {gate.name} (line {gate.line}): {where}")
    master = masters[gate.master]
    half = (master.width * layout.units / 2, master.height * layout.units / 2)
    best = min(spares, key=lambda spare: (cost((spare.x + half[0], spare.y + half[1]), points), spare.name))
    gate.instance = best.name
    gate.spare = True
    gate.place = (best.x, best.y, best.orient)
    gate.point = (round(best.x + half[0]), round(best.y + half[1]))
    taken.add(best.name)


class Sites:
    """Occupancy of every row site, fillers counted as free."""

    def __init__(self, layout, masters, fillers, site_width):
        self.step = round(site_width * layout.units)
        self.rows = sorted(layout.rows)
        self.row_y = [row[0] for row in self.rows]
        self.height = round(masters[fillers[0]].height * layout.units) if fillers else 3780
        self.used = [bytearray(count) for _, _, count, _, _ in self.rows]
        self.fillers = [dict() for _ in self.rows]
        for component in layout.components.values():
            if component.status is None:
                continue
            master = masters.get(component.master)
            if master is None:
                raise InputError(f"no LEF for {component.master}")
            width = round(master.width * layout.units)
            height = round(master.height * layout.units)
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component.x, component.y, component.x + width, component.y + height)
            if component.master in fillers:
                self.mark(box, component.name)
            else:
                self.mark(box)
        for box in layout.blockages:
            self.mark(box)

    def span(self, row, box):
        y, x, count, step, _ = self.rows[row]
        first = max(0, (box[0] - x) // step)
        last = min(count, -(-(box[2] - x) // step))
        return first, last

    def mark(self, box, filler=None):
        for row in range(bisect.bisect_right(self.row_y, box[1] - self.height), len(self.rows)):
            y = self.row_y[row]
            if y >= box[3]:
                break
            if box[1] >= y + self.height:
                continue
            first, last = self.span(row, box)
            for site in range(first, last):
                if filler:
                    self.fillers[row][site] = filler
                else:
                    self.used[row][site] = 1

    def place(self, width_sites, target, points):
        best = None
        for row, (y, x, count, step, orient) in enumerate(self.rows):
            used = self.used[row]
            site = 0
            while site < count:
                if used[site]:
                    site += 1
                    continue
                start = site
                while site < count and not used[site]:
                    site += 1
                end = site
                if end - start < width_sites:
                    continue
                wanted = round((target[0] - x) / step - width_sites / 2)
                first = min(max(wanted, start), end - width_sites)
                centre = (x + first * step + width_sites * step // 2, y + self.height // 2)
                value = cost(centre, points)
                if best is None or value < best[0]:
                    best = (value, row, first, centre)
        if best is None:
            return None
        _, row, first, centre = best
        y, x, count, step, orient = self.rows[row]
        fillers = sorted({self.fillers[row][site] for site in range(first, first + width_sites)
                          if site in self.fillers[row]})
        for site in range(first, first + width_sites):
            self.used[row][site] = 1
        # A filler that is removed frees its other sites too, and the fill
        # step closes them again.
        return (x + first * step, y, orient), centre, fillers


def map_site(gate, layout, masters, points, sites):
    master = masters[gate.master]
    width_sites = round(master.width * layout.units) // sites.step
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    target = (xs[len(xs) // 2], ys[len(ys) // 2])
    found = sites.place(width_sites, target, points)
    if found is None:
        raise NoCell(f"no free row sites for gate {gate.name} ({gate.master}, line {gate.line})")
    gate.place, gate.point, gate.fillers = found
    gate.instance = gate.name


# ------------------------------------------------------------------------------
# Stage script
# ------------------------------------------------------------------------------

def braced(name):
    return "{" + name + "}"


def write_stage(path, name, layout, gates, moves, touched, fillers_all):
    lines = [
        "# " + "=" * 78,
        f"# {Path(path).name}",
        f"# Functional ECO {name} on the routed layout",
        "# " + "=" * 78,
        "",
        f"# Written by eco/eco_map.py from eco/{name}/changes.eco, which is the file to edit.",
        "",
        "source flow/back_end_load.tcl",
        "set ::clock_tree_built 1",
        "load_back_end",
        "tree_constraints",
        "",
        "set db    [ord::get_db]",
        "set block [ord::get_db_block]",
        "",
        "# " + "-" * 78,
        "# Edits",
        "# " + "-" * 78,
        "",
        "set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)",
        "foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {",
        "  set_global_routing_layer_adjustment $layer $adjustment",
        "}",
        "global_route -start_incremental",
        "",
    ]

    if fillers_all:
        lines += ["# Fillers under the new cells",
                  f"foreach name {{{' '.join(fillers_all)}}} {{",
                  "  odb::dbInst_destroy [$block findInst $name]",
                  "}",
                  ""]

    new_nets = sorted(net for net in touched if net not in layout.nets)
    if new_nets:
        lines += ["# Nets that the layout lacks",
                  f"foreach name {{{' '.join(braced(net) for net in new_nets)}}} {{",
                  "  odb::dbNet_create $block $name",
                  "}",
                  ""]

    # dont_touch is lifted from the touched nets and the spares, since a
    # held pin can't be moved (ODB-0370), and put back on the nets after.
    lines += ["# Hold on touched nets lifted",
              f"set touched_nets {{{' '.join(braced(net) for net in touched)}}}",
              "set held_nets {}",
              "foreach name $touched_nets {",
              "  set net [$block findNet $name]",
              "  if {[$net isDoNotTouch]} {",
              "    lappend held_nets $name",
              "    $net setDoNotTouch 0",
              "  }",
              "}",
              ""]

    for gate in gates:
        x, y, orient = gate.place
        if gate.spare:
            lines += [f"# Gate {gate.name} on spare {gate.instance}",
                      f"set inst [$block findInst {braced(gate.instance)}]",
                      "$inst setDoNotTouch 0"]
        else:
            lines += [f"# Gate {gate.name} on free sites",
                      f"set inst [odb::dbInst_create $block [$db findMaster {gate.master}] {braced(gate.instance)}]",
                      f"$inst setOrient {ORIENTS.get(orient, 'R0')}",
                      f"$inst setLocation {x} {y}",
                      "$inst setPlacementStatus PLACED"]
        for pin, net in sorted(gate.pins.items()):
            lines += [f"set iterm [$inst findITerm {pin}]",
                      "if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
                      f"$iterm connect [$block findNet {braced(net)}]"]
        lines.append("")

    if moves:
        lines.append("# Pins moved")
        for instance, pin, net, _ in moves:
            lines.append(f"set iterm [[$block findInst {braced(instance)}] findITerm {pin}]")
            lines.append("if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }")
            if net:
                lines.append(f"$iterm connect [$block findNet {braced(net)}]")
        lines.append("")

    lines += ["# Old wires of touched nets",
              "foreach name $touched_nets {",
              "  set wire [[$block findNet $name] getWire]",
              "  if {$wire ne \"NULL\"} {",
              "    odb::dbWire_destroy $wire",
              "  }",
              "}",
              "foreach name $held_nets {",
              "  [$block findNet $name] setDoNotTouch 1",
              "}",
              "",
              "set congestion_args [expr {$::env(GRT_ALLOW_CONGESTION) ? \"-allow_congestion\" : \"\"}]",
              "global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt {*}$congestion_args",
              "",
              "source eco/eco_route.tcl",
              ""]
    Path(path).write_text("\n".join(lines))


def write_report(path, layout, gates, touched, drivers, loads):
    rows = ["gate\tmaster\tinstance\tkind\tx_um\ty_um\treach_um\tfillers_removed"]
    for gate in gates:
        x, y, _ = gate.place
        kind = "spare" if gate.spare else "free sites"
        rows.append(f"{gate.name}\t{gate.master}\t{gate.instance}\t{kind}\t"
                    f"{x / layout.units:.2f}\t{y / layout.units:.2f}\t{gate.reach:.1f}\t{len(gate.fillers)}")
    rows.append("")
    rows.append("net\tdriver\tloads")
    for net in touched:
        driver = ",".join(sorted(f"{i}/{p}" for i, p in drivers.get(net, set()))) or "-"
        rows.append(f"{net}\t{driver}\t{len(loads.get(net, set()))}")
    Path(path).write_text("\n".join(rows) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def place_on(gate, spare, masters, layout):
    master = masters[gate.master]
    half = (master.width * layout.units / 2, master.height * layout.units / 2)
    gate.instance = spare.name
    gate.place = (spare.x, spare.y, spare.orient)
    gate.point = (round(spare.x + half[0]), round(spare.y + half[1]))


def refine_spares(gates, layout, masters, drivers, loads, taken):
    """Move gates between spares while the summed distance of all gates to their pins falls."""
    new_gates = {gate.name for gate in gates}

    def total():
        placed = {gate.name: gate.point for gate in gates}
        return sum(cost(gate.point, gate_points(gate, layout, masters, drivers, loads, placed, new_gates))
                   for gate in gates)

    best = total()
    improved = True
    while improved:
        improved = False
        for gate in gates:
            spares, _ = free_spares(layout, masters, gate.master, taken)
            for spare in sorted(spares, key=lambda component: component.name):
                old = (gate.instance, gate.place, gate.point)
                place_on(gate, spare, masters, layout)
                value = total()
                if value < best:
                    taken.discard(old[0])
                    taken.add(spare.name)
                    best = value
                    improved = True
                else:
                    gate.instance, gate.place, gate.point = old
            for other in gates:
                if other is gate or other.master != gate.master:
                    continue
                mine = (gate.instance, gate.place, gate.point)
                theirs = (other.instance, other.place, other.point)
                gate.instance, gate.place, gate.point = theirs
                other.instance, other.place, other.point = mine
                value = total()
                if value < best:
                    best = value
                    improved = True
                else:
                    gate.instance, gate.place, gate.point = mine
                    other.instance, other.place, other.point = theirs
    return best


def main():
    parser = argparse.ArgumentParser(description="Map a gate-level change list onto the routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--changes", required=True, help="change list")
    parser.add_argument("--tcl", required=True, help="stage script to write")
    parser.add_argument("--report", required=True, help="table of gates and nets to write")
    parser.add_argument("--name", required=True, help="name of the ECO")
    parser.add_argument("--free-sites", action="store_true", help="place new cells on free sites, not on spares")
    parser.add_argument("--fillers", nargs="*", default=[], help="filler masters, whose sites count as free")
    args = parser.parse_args()

    try:
        masters, site_width = read_lefs(args.lef)
        layout = read_def(args.def_file)
        gates, moves = read_changes(args.changes, layout, masters)
        drivers, loads, touched = check_changes(layout, masters, gates, moves)

        placed = {}
        new_gates = {gate.name for gate in gates}
        taken = set()
        sites = Sites(layout, masters, args.fillers, site_width) if args.free_sites else None
        for gate in gates:
            points = gate_points(gate, layout, masters, drivers, loads, placed, new_gates)
            if not points:
                raise InputError(f"line {gate.line}: gate {gate.name} connects to nothing placed yet")
            if args.free_sites:
                open_inputs = [pin for pin in masters[gate.master].inputs() if pin not in gate.pins]
                if open_inputs:
                    raise InputError(f"line {gate.line}: a gate on free sites needs every input, "
                                     f"and {' '.join(open_inputs)} of {gate.name} are not given")
                map_site(gate, layout, masters, points, sites)
            else:
                map_spare(gate, layout, masters, points, taken)
            placed[gate.name] = gate.point

        # Greedy mapping in list order sees only the gates before each one, so
        # the spares are then exchanged while the total distance falls.
        if not args.free_sites:
            refine_spares(gates, layout, masters, drivers, loads, taken)
        placed = {gate.name: gate.point for gate in gates}
        for gate in gates:
            points = gate_points(gate, layout, masters, drivers, loads, placed, new_gates)
            gate.reach = cost(gate.point, points) / layout.units
    except (InputError, OSError) as error:
        print(f"eco_map: {error}", file=sys.stderr)
        return EXIT_INPUT
    except NoCell as error:
        print(f"eco_map: {error}", file=sys.stderr)
        return EXIT_NO_CELL

    # A spare's pins leave their tie nets, whose wires are routed again too
    for gate in gates:
        for pin in gate.pins:
            tie = layout.pin_net.get((gate.instance, pin)) if gate.spare else None
            if tie:
                loads.get(tie, set()).discard((gate.instance, pin))
                touched.append(tie)
    touched = sorted(set(touched))

    fillers_all = sorted({filler for gate in gates for filler in gate.fillers})
    write_stage(args.tcl, args.name, layout, gates, moves, touched, fillers_all)
    write_report(args.report, layout, gates, touched, drivers, loads)

    for gate in gates:
        x, y, _ = gate.place
        where = "spare" if gate.spare else "free sites"
        print(f"{gate.name:<24} {gate.master:<18} {where:<10} {gate.instance} "
              f"at ({x / layout.units:.2f}, {y / layout.units:.2f}) um, {gate.reach:.1f} um to its pins")
    print(f"{len(gates)} gates, {sum(gate.spare for gate in gates)} on spares, "
          f"{len(fillers_all)} fillers removed, {len(moves)} pins moved, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
