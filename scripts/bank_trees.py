#!/usr/bin/env python3
# ==============================================================================
# bank_trees.py
# Clock cells, wire and reach of each clock tree
# ==============================================================================

import argparse
import collections
import re
import sys

# Cells that a clock passes on, with the pins it enters and leaves by
PASS = [
    (re.compile(r"^sg13g2_(buf|inv|dlygate)"), {"A"}, "X Y"),
    (re.compile(r"^sg13g2_s?lgcp_"), {"CLK"}, "GCLK"),
    (re.compile(r"^sg13g2_mux2_"), {"A0", "A1"}, "X"),
]

# Parts of the ungated clk_core tree, by the name of the driver that starts them
PARTS = [
    (re.compile(r"^clock_tap_(\d+)"), "tap {}"),
    (re.compile(r"^clock_spine_"), "spine"),
    (re.compile(r"^clock_gate_(root|group)"), "gate spine"),
    (re.compile(r"^clock_trunk_"), "trunk"),
]

TREES = {
    "clk_core": "u_occ_core.u_mode_mux.u_cell",
    "clk_smp": "u_occ_smp.u_mode_mux.u_cell",
    "clk_ring": "u_ring_clk_mux.u_mux.u_cell",
}
CLOCK_PORTS = ("clk_core", "clk_smp", "clk_ring", "clk_shift")


def fail(message):
    print(f"bank trees: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    if not sizes:
        fail("the LEF files hold no macros")
    return sizes, outputs


def read_table(path, columns):
    try:
        with open(path) as text:
            header = text.readline().rstrip("\n").split("\t")
            if header[:len(columns)] != columns:
                fail(f"{path} does not start with the columns {' '.join(columns)}")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in text if line.strip()]
    except OSError:
        fail(f"{path} can't be read")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def unescape(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as text:
        body = text.read()
    cells, pins = {}, collections.defaultdict(list)
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, instance, ports in statement.findall(body):
        instance = unescape(instance)
        cells[instance] = cell
        for pin, net in connection.findall(ports):
            pins[unescape(net)].append((instance, pin))
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells, pins


def wire_length(route, units):
    total = 0.0
    for statement in re.split(r"\bNEW\b", route):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    previous = None
                index = close + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x, y = values[0], values[1]
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
                continue
            index += 1
    return total / units


def read_def(path, wanted):
    units = None
    places, wires = {}, {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 line)
                if found:
                    name, cell, x, y, orient = found.groups()
                    places[unescape(name)] = (cell, float(x), float(y), orient)
            elif section == "nets":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    head = statement[0].split()
                    name = unescape(head[1]) if len(head) > 1 else ""
                    if name in wanted:
                        text_block = "".join(statement)
                        routed = text_block.find("+ ROUTED")
                        wires[name] = wire_length(text_block[routed + 8:], units) if routed >= 0 else 0.0
                    statement = []
    if units is None:
        fail(f"{path} has no UNITS line")
    return units, places, wires


# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

def passes(cell, pin):
    for pattern, inputs, outputs in PASS:
        if pattern.match(cell):
            return pin in inputs, outputs.split()
    return False, []


class Tree:
    def __init__(self, kind, name, start):
        self.kind, self.name, self.start = kind, name, start
        self.nets, self.cells, self.sinks = [], [], []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="prefix of the output tables")
    parser.add_argument("--longest", type=int, default=10, help="banks listed by branch length")
    parser.add_argument("--arrival", nargs="*", default=[],
                        help="clock arrival tables of bank_trees.tcl, one mode and corner each")
    parser.add_argument("--hold", help="folder of the hold buffer report, whose buffers are sorted by tree")
    parser.add_argument("--power", help="instance power table of a sign-off run of the same layout")
    parser.add_argument("--chains", help="scan chain order (stitch_chain lists), whose hops are sorted by tree")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    cells, pins = read_netlist(args.netlist)
    drives = collections.defaultdict(list)
    for net, members in pins.items():
        for instance, pin in members:
            if pin in outputs.get(cells[instance], ()):
                drives[instance].append((pin, net))

    def output_net(instance, names):
        for pin, net in drives[instance]:
            if pin in names:
                return net
        return None

    # Walk a net down to its sinks, stopping at the nets in stop. A sink is
    # kept with its net and the cells from the tree's start down to it.
    visited = set()

    def walk(tree, net, stop, label, labels):
        queue = [(net, label, tree.start)]
        while queue:
            net, label, path = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            tree.nets.append(net)
            labels[net] = label
            for instance, pin in pins[net]:
                cell = cells[instance]
                if pin in outputs.get(cell, ()):
                    continue
                through, names = passes(cell, pin)
                following = output_net(instance, names) if through else None
                if following is None or following in stop:
                    tree.sinks.append((instance, pin, net, path))
                    continue
                tree.cells.append((instance, following))
                next_label = label
                for pattern, text in PARTS:
                    found = pattern.match(instance)
                    if found:
                        next_label = text.format(*found.groups())
                        break
                queue.append((following, next_label, path + [instance]))

    # Roots of the three trees and of every functional gate
    roots = {}
    for clock, instance in TREES.items():
        if instance not in cells:
            fail(f"the netlist has no {instance} for {clock}")
        roots[clock] = output_net(instance, ["X"])
        if roots[clock] is None:
            fail(f"{instance} drives no net")
    gates = sorted(name for name, cell in cells.items()
                   if cell.startswith("sg13g2_slgcp") and ".u_gate_" in name and not name.startswith("u_occ_"))
    gate_nets = {}
    for gate in gates:
        net = output_net(gate, ["GCLK"])
        if net is not None and pins[net]:
            gate_nets[gate] = net

    # Clock inputs to the three roots, then each tree
    labels = {}
    inputs = Tree("inputs", "clock pins to the tree roots", [])
    stop = set(roots.values())
    for port in CLOCK_PORTS:
        if port not in pins:
            fail(f"the netlist has no clock port {port}")
        walk(inputs, port, stop, "inputs", labels)
    trees = [inputs]
    for clock, net in roots.items():
        tree = Tree("tree", clock, [TREES[clock]])
        walk(tree, net, set(gate_nets.values()), "trunk" if clock == "clk_core" else clock, labels)
        trees.append(tree)
    banks = []
    for gate, net in gate_nets.items():
        tree = Tree("bank", gate, [gate])
        walk(tree, net, set(), "bank", labels)
        banks.append(tree)
    if not banks and any(".u_gate_" in name for name in gates):
        fail("functional clock gates drive no bank")
    trees.extend(banks)

    # Wire and places from the DEF
    wanted = {net for tree in trees for net in tree.nets}
    units, places, wires = read_def(args.definition, wanted)
    unrouted = sorted(net for net in wanted if wires.get(net, 0.0) <= 0.0 and len(pins[net]) > 1)
    if unrouted:
        fail(f"{len(unrouted)} of {len(wanted)} clock nets have no routed wire in {args.definition}"
             f" (first: {', '.join(unrouted[:3])})")
    missing = sorted({name for tree in trees
                      for name in [cell[0] for cell in tree.cells] + [sink[0] for sink in tree.sinks]
                      if name not in places})
    if missing:
        fail(f"{len(missing)} clock cells and sinks are not placed in {args.definition} (first: {missing[0]})")

    def centre(name):
        cell, x, y, orient = places[name]
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    def distance(first, second):
        (x1, y1), (x2, y2) = centre(first), centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def unit(name):
        found = re.match(r"^(u_[a-z0-9_]+)", name)
        return found.group(1) if found else name.split("_")[0]

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    rows = []
    for tree in trees:
        kinds = collections.Counter()
        for name, _ in tree.cells:
            cell = cells[name]
            kinds["inverters" if "_inv_" in cell else "delay" if "dlygate" in cell else
                  "gates" if "gcp" in cell else "muxes" if "mux" in cell else "buffers"] += 1
        wire = sum(wires.get(net, 0.0) for net in tree.nets)
        row = {"kind": tree.kind, "name": tree.name, "sinks": len(tree.sinks),
               "buffers": kinds["buffers"], "inverters": kinds["inverters"], "delay_cells": kinds["delay"],
               "other_cells": kinds["gates"] + kinds["muxes"], "wire_um": wire}
        if tree.kind == "bank" and tree.sinks:
            points = [centre(sink[0]) for sink in tree.sinks]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            gate_x, gate_y = centre(tree.name)
            reach = max(distance(tree.name, sink[0]) for sink in tree.sinks)
            branch, farthest = max(
                (sum(distance(a, b) for a, b in zip(sink[3], sink[3][1:] + [sink[0]])), sink[0])
                for sink in tree.sinks)
            units_of = collections.Counter(unit(sink[0]) for sink in tree.sinks)
            row.update({"gate_x": gate_x, "gate_y": gate_y, "sinks_x": sum(xs) / len(xs),
                        "sinks_y": sum(ys) / len(ys), "box": (min(xs), min(ys), max(xs), max(ys)),
                        "reach_um": reach, "branch_um": branch, "farthest": farthest,
                        "units": " ".join(f"{name}:{count}" for name, count in units_of.most_common())})
        rows.append(row)

    with open(args.out + ".tsv", "w") as text:
        text.write("kind\tname\tsinks\tbuffers\tinverters\tdelay_cells\tother_cells\twire_um"
                   "\tgate_x\tgate_y\tsinks_x\tsinks_y\tbox_x0\tbox_y0\tbox_x1\tbox_y1"
                   "\treach_um\tbranch_um\tfarthest_sink\tunits\n")
        for row in rows:
            text.write(f"{row['kind']}\t{row['name']}\t{row['sinks']}\t{row['buffers']}\t{row['inverters']}"
                       f"\t{row['delay_cells']}\t{row['other_cells']}\t{row['wire_um']:.1f}")
            if "box" in row:
                text.write(f"\t{row['gate_x']:.1f}\t{row['gate_y']:.1f}\t{row['sinks_x']:.1f}\t{row['sinks_y']:.1f}\t"
                           + "\t".join(f"{value:.1f}" for value in row["box"])
                           + f"\t{row['reach_um']:.1f}\t{row['branch_um']:.1f}\t{row['farthest']}\t{row['units']}\n")
            else:
                text.write("\t" * 11 + "\t\n")

    # Every sink with its tree, its part of the tree and its depth in cells
    with open(args.out + ".sinks.tsv", "w") as text:
        text.write("sink\tpin\ttree\tpart\tdepth\tx\ty\n")
        for tree in trees:
            for instance, pin, net, path in tree.sinks:
                part = tree.name if tree.kind == "bank" else labels[net]
                x, y = centre(instance)
                text.write(f"{instance}\t{pin}\t{tree.name}\t{part}\t{len(path)}\t{x:.1f}\t{y:.1f}\n")

    # Parts: inputs, the ungated clk_core tree by part, clk_smp, clk_ring, banks
    parts = collections.OrderedDict()
    power = {}
    if args.power:
        for row in read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
            power[unescape(row["instance"])] = float(row["total_w"])
        unpowered = [name for tree in trees for name, _ in tree.cells if name not in power]
        if unpowered:
            fail(f"{len(unpowered)} clock cells have no power in {args.power} (first: {unpowered[0]})")

    def add(part, nets, cell_names, sinks):
        entry = parts.setdefault(part, {"nets": 0, "wire": 0.0, "cells": 0, "sinks": 0, "power": 0.0})
        entry["nets"] += len(nets)
        entry["wire"] += sum(wires.get(net, 0.0) for net in nets)
        entry["cells"] += len(cell_names)
        entry["sinks"] += sinks
        entry["power"] += sum(power.get(name, 0.0) for name in cell_names) * 1e3

    for tree in trees:
        if tree.kind == "bank":
            add("gated banks", tree.nets, [name for name, _ in tree.cells], len(tree.sinks))
            continue
        def part_of(net):
            return re.sub(r"^tap \d+$", "taps", labels[net])

        by_part = collections.defaultdict(list)
        for net in tree.nets:
            by_part[part_of(net)].append(net)
        for label, nets in by_part.items():
            part = f"{tree.name}, {label}" if tree.name == "clk_core" else tree.name
            add(part, nets, [name for name, net in tree.cells if part_of(net) == label],
                sum(1 for sink in tree.sinks if part_of(sink[2]) == label))

    # The functional gates count with their banks for power
    if power and banks:
        parts["gated banks"]["power"] += sum(power.get(tree.name, 0.0) for tree in banks) * 1e3

    with open(args.out + ".parts.tsv", "w") as text:
        text.write("part\tnets\tclock_cells\tsinks\twire_mm\tpower_mw\n")
        for part, entry in parts.items():
            text.write(f"{part}\t{entry['nets']}\t{entry['cells']}\t{entry['sinks']}\t{entry['wire'] / 1000:.2f}"
                       f"\t{entry['power']:.2f}\n")
        total = {key: sum(entry[key] for entry in parts.values())
                 for key in ("nets", "cells", "sinks", "wire", "power")}
        text.write(f"total\t{total['nets']}\t{total['cells']}\t{total['sinks']}\t{total['wire'] / 1000:.2f}"
                   f"\t{total['power']:.2f}\n")

    print(open(args.out + ".parts.tsv").read(), end="")
    # Trees that reach each square of the die with clk_core registers. One
    # leaf tree a square is the ungated ideal.
    square = 100.0
    reach = collections.defaultdict(set)
    for tree in trees:
        if tree.kind == "inputs" or tree.name in ("clk_smp", "clk_ring"):
            continue
        for instance, pin, net, path in tree.sinks:
            if cells[instance].startswith(("RM_", "sg13g2_slgcp")):
                continue
            x, y = centre(instance)
            owner = tree.name if tree.kind == "bank" else labels[net]
            reach[(int(x // square), int(y // square))].add(owner)
    if reach:
        print(f"clk_core leaf trees per {square:.0f} um square with registers: "
              f"mean {sum(len(owners) for owners in reach.values()) / len(reach):.2f}, "
              f"most {max(len(owners) for owners in reach.values())}, over {len(reach)} squares")

    bank_rows = sorted((row for row in rows if row["kind"] == "bank" and "box" in row),
                       key=lambda row: -row["branch_um"])
    if bank_rows:
        print(f"{len(bank_rows)} banks, {sum(row['sinks'] for row in bank_rows)} sinks, "
              f"{sum(row['wire_um'] for row in bank_rows) / 1000:.2f} mm of wire")
        print("longest branches (gate to farthest sink along the tree, um):")
        for row in bank_rows[:args.longest]:
            x0, y0, x1, y1 = row["box"]
            print(f"  {row['branch_um']:7.1f}  reach {row['reach_um']:7.1f}  {row['sinks']:4d} sinks  "
                  f"wire {row['wire_um']:8.1f}  gate ({row['gate_x']:.0f}, {row['gate_y']:.0f})  "
                  f"sinks ({x0:.0f}..{x1:.0f}, {y0:.0f}..{y1:.0f})  {row['name']}  [{row['units']}]")
    print(f"written: {args.out}.tsv, {args.out}.parts.tsv, {args.out}.sinks.tsv")

    # ------------------------------------------------------------------------
    # Clock arrival by tree
    # ------------------------------------------------------------------------

    part_of = {}
    for tree in trees:
        for instance, pin, net, path in tree.sinks:
            part = tree.name if tree.kind == "bank" else labels[net]
            part_of[instance] = ("bank" if tree.kind == "bank" else re.sub(r" \d+$", "", part), part)
    arrivals = collections.OrderedDict()
    for path in args.arrival:
        table = read_table(path, ["mode", "corner", "sink", "pin", "clock", "late_ns", "early_ns"])
        run = (table[0]["mode"], table[0]["corner"])
        arrivals[run] = {row["sink"]: (float(row["late_ns"]), float(row["early_ns"])) for row in table}
        unknown = [row["sink"] for row in table if row["sink"] not in part_of]
        if unknown:
            fail(f"{len(unknown)} clock pins of {path} are in no tree (first: {unknown[0]})")
    if arrivals:
        with open(args.out + ".arrival.tsv", "w") as text:
            text.write("mode\tcorner\tgroup\tsinks\tmean_late_ns\tmin_late_ns\tmax_late_ns\n")
            for (mode, corner), times in arrivals.items():
                groups = collections.defaultdict(list)
                for sink, (late, _) in times.items():
                    kind, part = part_of[sink]
                    groups[kind].append(late)
                    if kind in ("bank", "tap"):
                        groups[part].append(late)
                for group, values in sorted(groups.items(), key=lambda item: (len(item[0]) > 8, item[0])):
                    text.write(f"{mode}\t{corner}\t{group}\t{len(values)}\t{sum(values) / len(values):.4f}"
                               f"\t{min(values):.4f}\t{max(values):.4f}\n")
        for (mode, corner), times in arrivals.items():
            means = {}
            for kind in ("tap", "bank", "clk_smp", "clk_ring"):
                values = [late for sink, (late, _) in times.items() if part_of[sink][0] == kind]
                if values:
                    means[kind] = sum(values) / len(values)
            print(f"mean clock arrival, {mode} {corner}: "
                  + ", ".join(f"{kind} {value:.3f} ns" for kind, value in means.items()))

    # ------------------------------------------------------------------------
    # Scan hops between leaf trees
    # ------------------------------------------------------------------------

    if args.chains:
        chains, current = [], None
        with open(args.chains) as text:
            for line in text:
                found = re.match(r"\s*stitch_chain\s+(\d+)\s*\{", line)
                if found:
                    current = []
                    chains.append(current)
                elif current is not None and re.match(r"\s*\{(.+)\}\s*$", line):
                    current.append(unescape(re.match(r"\s*\{(.+)\}\s*$", line).group(1)))
        if not chains or not any(chains):
            fail(f"{args.chains} holds no stitch_chain lists")
        hops = collections.Counter()
        for chain in chains:
            for first, second in zip(chain, chain[1:]):
                if first not in part_of or second not in part_of:
                    fail(f"scan flop {first if first not in part_of else second} of {args.chains} is in no tree")
                kinds = {part_of[first][0], part_of[second][0]}
                if part_of[first][1] == part_of[second][1]:
                    hops["same leaf tree"] += 1
                elif kinds == {"tap"}:
                    hops["between taps"] += 1
                elif kinds == {"bank"}:
                    hops["between banks"] += 1
                elif kinds == {"tap", "bank"}:
                    hops["between a tap and a bank"] += 1
                else:
                    hops["other"] += 1
        print(f"scan hops: {sum(hops.values())}, " + ", ".join(f"{kind} {count}" for kind, count in hops.most_common()))

    # ------------------------------------------------------------------------
    # Hold buffers by the trees of their registers
    # ------------------------------------------------------------------------

    if args.hold:
        buffers = read_table(f"{args.hold}/hold_buffers.tsv", ["buffer", "cell", "area_um2", "stage", "class",
                                                               "note", "endpoints"])
        ends = {}
        for mode in ("func", "shift"):
            for row in read_table(f"{args.hold}/with.{mode}.fast.endpoints.tsv",
                                  ["endpoint", "kind", "pin", "domain", "slack_ns", "startpoint", "launch_domain"]):
                ends[(mode, row["endpoint"])] = row

        def side(pin_name):
            instance = pin_name.rsplit("/", 1)[0] if "/" in pin_name else None
            if instance is None:
                return "port", None
            return part_of.get(instance, ("other", None))[0], instance

        groups = collections.defaultdict(lambda: {"buffers": 0, "ends": set(), "skews": []})
        for buffer in buffers:
            endpoint = next((name for name in buffer["endpoints"].split(",") if name), None)
            if endpoint is None:
                fail(f"hold buffer {buffer['buffer']} serves no endpoint")
            # The mode in which the endpoint has the least hold slack
            timed = [(float(ends[(mode, endpoint)]["slack_ns"]), mode) for mode in ("func", "shift")
                     if ends.get((mode, endpoint), {}).get("slack_ns", "none") != "none"]
            if not timed:
                fail(f"the endpoint {endpoint} of {buffer['buffer']} is not timed")
            mode = min(timed)[1]
            row = ends[(mode, endpoint)]
            capture_kind, capture = side(endpoint)
            launch_kind, launch = side(row["startpoint"])
            if capture_kind == "bank" and launch_kind == "bank":
                launch_kind = "same bank" if part_of[capture][1] == part_of[launch][1] else "another bank"
            pin = endpoint.rsplit("/", 1)[-1]
            pin = "SRAM pin" if "u_macro/" in endpoint else pin if pin in ("D", "SCD") else "other pin"
            key = (buffer["class"], pin, launch_kind, capture_kind, mode)
            groups[key]["buffers"] += 1
            groups[key]["ends"].add(endpoint)
            times = arrivals.get((mode, "fast"))
            if times and capture in times and launch in times:
                groups[key]["skews"].append(times[capture][0] - times[launch][1])
        with open(args.out + ".hold.tsv", "w") as text:
            text.write("class\tpin\tlaunch\tcapture\tmode\tbuffers\tendpoints\tmedian_skew_fast_ns\n")
            for key, entry in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
                skews = sorted(entry["skews"])
                median = f"{skews[len(skews) // 2]:+.3f}" if skews else "none"
                text.write("\t".join(key) + f"\t{entry['buffers']}\t{len(entry['ends'])}\t{median}\n")
        print(open(args.out + ".hold.tsv").read(), end="")


if __name__ == "__main__":
    main()
