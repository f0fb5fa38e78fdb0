#!/usr/bin/env python3
# ==============================================================================
# tap_trees.py
# Fanout, span and wire of the clk_core tap trees
# ==============================================================================

# A tap tree is everything that the clk_core spine reaches through one tap
# (clock_tap_N, its copies and pads) down to the registers and SRAM clock
# pins, without the gated banks. A load counts as across a macro where the
# macro lies between it and its driver in x or in y, so that its wire must
# run round the macro's end: every SRAM blocks Metal1 to Metal4.

import argparse
import collections
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_trees import PARTS, passes, read_def, read_lef, read_netlist, read_table, unescape  # noqa: E402

ROOT = "u_occ_core.u_mode_mux.u_cell"


def fail(message):
    print(f"tap trees: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True, help="routed DEF")
parser.add_argument("--netlist", required=True, help="netlist of the same layout")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
parser.add_argument("--power", help="instance power table of a sign-off run of the same layout")
parser.add_argument("--out", required=True, help="prefix of the output tables")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

sizes, outputs = read_lef(args.lef)
cells, pins = read_netlist(args.netlist)
drives = {}
for net, members in pins.items():
    for instance, pin in members:
        if pin in outputs.get(cells[instance], ()):
            drives.setdefault(instance, {})[pin] = net
if ROOT not in cells:
    fail(f"the netlist has no {ROOT}")
gate_nets = {net for name, cell in cells.items() if cell.startswith("sg13g2_slgcp") and ".u_gate_" in name
             and not name.startswith("u_occ_") for net in drives.get(name, {}).values()}

# Every clock cell below the root with the part its name or its driver's
# gives it, and the loads of each net
part_of_net = {}
driver_of = {}
loads_of = collections.defaultdict(list)
sinks_of = collections.defaultdict(list)
queue = [(drives[ROOT]["X"], "trunk")]
while queue:
    net, part = queue.pop()
    if net in part_of_net:
        continue
    part_of_net[net] = part
    for instance, pin in pins[net]:
        cell = cells[instance]
        if pin in outputs.get(cell, ()):
            driver_of[net] = instance
            continue
        through, names = passes(cell, pin)
        following = next((drives.get(instance, {}).get(name) for name in names
                          if name in drives.get(instance, {})), None)
        loads_of[net].append(instance)
        if not through or following is None or following in gate_nets:
            sinks_of[net].append(instance)
            continue
        next_part = part
        for pattern, text in PARTS:
            found = pattern.match(instance)
            if found:
                next_part = text.format(*found.groups())
                break
        queue.append((following, next_part))

taps = collections.defaultdict(list)
for net, part in part_of_net.items():
    if part.startswith("tap "):
        taps[int(part.split()[1])].append(net)
if not taps:
    fail(f"no clock_tap cell is reached from {ROOT}")

# ------------------------------------------------------------------------------
# Places, wire and power
# ------------------------------------------------------------------------------

units, places, wires = read_def(args.definition, set(part_of_net))
tap_nets = [net for nets in taps.values() for net in nets]
unrouted = [net for net in tap_nets if wires.get(net, 0.0) <= 0.0 and len(pins[net]) > 1]
if unrouted:
    fail(f"{len(unrouted)} of {len(tap_nets)} tap nets have no routed wire in {args.definition}"
         f" (first: {unrouted[0]})")
missing = [name for net in tap_nets for name in loads_of[net] + [driver_of[net]] if name not in places]
if missing:
    fail(f"{len(missing)} tap cells and sinks are not placed in {args.definition} (first: {missing[0]})")

power = {}
if args.power:
    for row in read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        power[unescape(row["instance"])] = float(row["total_w"])
    unpowered = [driver_of[net] for net in tap_nets if driver_of[net] not in power]
    if unpowered:
        fail(f"{len(unpowered)} tap cells have no power in {args.power} (first: {unpowered[0]})")


def box_of(name):
    cell, x, y, orient = places[name]
    width, height = sizes.get(cell, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def centre(name):
    x0, y0, x1, y1 = box_of(name)
    return (x0 + x1) / 2, (y0 + y1) / 2


macros = {name: box_of(name) for name, place in places.items() if place[0] in sizes and place[0].startswith("RM_")}


def across(first, second):
    (x1, y1), (x2, y2) = centre(first), centre(second)
    for name, (left, bottom, right, top) in macros.items():
        if name in (first, second):
            continue
        if left < x1 < right and left < x2 < right and min(y1, y2) < bottom and max(y1, y2) > top:
            return True
        if bottom < y1 < top and bottom < y2 < top and min(x1, x2) < left and max(x1, x2) > right:
            return True
    return False


def span(points):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return max(xs) - min(xs), max(ys) - min(ys)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

columns = ["tap", "cells", "inverters", "leaves", "sinks", "srams", "fanout_mean", "fanout_max", "fanout_one",
           "sinks_per_leaf", "span_x_um", "span_y_um", "cell_span_mean_um", "cell_span_max_um", "wire_mm",
           "across_nets", "across_wire_mm", "power_mw"]
rows = []
cell_rows = []
for tap in sorted(taps) + ["all"]:
    nets = tap_nets if tap == "all" else taps[tap]
    fanouts = [len(loads_of[net]) for net in nets]
    leaves = [net for net in nets if loads_of[net] and len(sinks_of[net]) == len(loads_of[net])]
    sinks = [name for net in nets for name in sinks_of[net]]
    spans = []
    across_nets = []
    for net in nets:
        driver = driver_of[net]
        width, height = span([centre(driver)] + [centre(name) for name in loads_of[net]])
        spans.append(width + height)
        crossed = [name for name in loads_of[net] if across(driver, name)]
        if crossed:
            across_nets.append(net)
        if tap != "all":
            cell_rows.append((tap, driver, cells[driver], len(loads_of[net]), len(sinks_of[net]), width, height,
                              wires.get(net, 0.0), len(crossed)))
    width, height = span([centre(name) for name in sinks])
    rows.append({
        "tap": tap, "cells": len(nets), "inverters": sum("_inv_" in cells[driver_of[net]] for net in nets),
        "leaves": len(leaves), "sinks": len(sinks), "srams": sum(cells[name].startswith("RM_") for name in sinks),
        "fanout_mean": f"{statistics.mean(fanouts):.2f}", "fanout_max": max(fanouts),
        "fanout_one": sum(value == 1 for value in fanouts),
        "sinks_per_leaf": f"{sum(len(sinks_of[net]) for net in leaves) / max(len(leaves), 1):.2f}",
        "span_x_um": f"{width:.0f}", "span_y_um": f"{height:.0f}",
        "cell_span_mean_um": f"{statistics.mean(spans):.0f}", "cell_span_max_um": f"{max(spans):.0f}",
        "wire_mm": f"{sum(wires.get(net, 0.0) for net in nets) / 1000:.2f}",
        "across_nets": len(across_nets),
        "across_wire_mm": f"{sum(wires.get(net, 0.0) for net in across_nets) / 1000:.2f}",
        "power_mw": f"{sum(power.get(driver_of[net], 0.0) for net in nets) * 1e3:.2f}" if power else "",
    })

with open(args.out + ".tsv", "w") as text:
    text.write("\t".join(columns) + "\n")
    for row in rows:
        text.write("\t".join(str(row[column]) for column in columns) + "\n")

with open(args.out + ".cells.tsv", "w") as text:
    text.write("tap\tcell\tmaster\tfanout\tsinks\tspan_x_um\tspan_y_um\twire_um\tloads_across\n")
    for tap, driver, master, fanout, sink_count, width, height, wire, crossed in cell_rows:
        text.write(f"{tap}\t{driver}\t{master}\t{fanout}\t{sink_count}\t{width:.1f}\t{height:.1f}"
                   f"\t{wire:.1f}\t{crossed}\n")

print(open(args.out + ".tsv").read(), end="")
