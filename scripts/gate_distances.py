#!/usr/bin/env python3
# ==============================================================================
# gate_distances.py
# Clock gate distance from its registers and enable
# ==============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import Def, lef_outputs, lef_sizes  # noqa: E402

GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"^sg13g2_s?df")
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_s?dl[hl]|sg13g2_s?lgcp_|RM_)")

# The OCC gates clock a whole domain through its mode mux, so they have no
# bank to measure. Spare gates count only once an ECO has wired their GCLK.
OCC = re.compile(r"^u_occ_")

COLUMNS = ["registers", "gate_x", "gate_y", "centre_um", "nearest_um", "farthest_um", "box_width_um", "box_height_um",
           "enable_driver", "enable_driver_um", "enable_registers", "enable_centre_um", "enable_farthest_um"]


def fail(message):
    print(f"gate distances: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, def_path, netlist_path, sizes, outputs):
        self.def_path = def_path
        self.sizes, self.outputs = sizes, outputs
        for path in (def_path, netlist_path):
            if not os.path.isfile(path):
                fail(f"{path} can't be read")

        self.cells, self.pins, self.loads = {}, {}, collections.defaultdict(list)
        self.driver = {}
        with open(netlist_path) as text:
            body = text.read()
        statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for cell, instance, ports in statement.findall(body):
            instance = unescape(instance)
            self.cells[instance] = cell
            self.pins[instance] = {}
            for pin, net in connection.findall(ports):
                net = unescape(net)
                self.pins[instance][pin] = net
                if pin in outputs.get(cell, ()):
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))
        if not self.cells:
            fail(f"{netlist_path} holds no cell instances")
        unknown = sorted({cell for cell in self.cells.values() if cell not in sizes})
        if unknown:
            fail(f"{len(unknown)} cells of {netlist_path} are in no LEF (first: {unknown[0]})")

        self.design = Def(def_path)
        unplaced = [name for name in self.cells if self.design.components.get(name, (None, None))[1] is None]
        if unplaced:
            fail(f"{len(unplaced)} cells of {netlist_path} are not placed in {def_path} (first: {unplaced[0]})")

    def centre(self, name):
        master, x, y, orient, _ = self.design.components[name]
        width, height = self.sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centre(first), self.centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def clock_registers(self, gate):
        """Registers below a gate through buffers and inverters, and its other sinks."""
        start = self.pins[gate].get("GCLK")
        if start is None or start not in self.loads:
            fail(f"{gate} drives no clock net in the netlist")
        registers, others = [], []
        queue, seen = [start], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            routed = self.design.nets.get(net)
            if routed is None or not routed[0]:
                fail(f"the clock net {net} of {gate} is not in {self.def_path}")
            for instance, pin in self.loads[net]:
                cell = self.cells[instance]
                if CLOCK_PASS.match(cell):
                    queue.extend(net for pin, net in self.pins[instance].items()
                                 if pin in self.outputs[cell] and net in self.loads)
                elif REGISTER.match(cell) and pin == "CLK":
                    registers.append(instance)
                else:
                    others.append(instance)
        return registers, others

    def enable_cone(self, gate):
        """Driver of a gate's enable and the registers that launch its cone."""
        start = self.pins[gate].get("GATE")
        if start not in self.driver:
            fail(f"the enable of {gate} has no driver cell")
        driver = self.driver[start]
        registers, queue, seen = set(), [start], set()
        while queue:
            net = queue.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance = self.driver[net]
            cell = self.cells[instance]
            if SEQUENTIAL.match(cell):
                registers.add(instance)
                continue
            queue.extend(net for pin, net in self.pins[instance].items() if pin not in self.outputs[cell])
        return driver, sorted(registers)

    def spread(self, gate, members):
        """Distance to the bounding box centre, to the nearest and farthest member, box size."""
        gate_x, gate_y = self.centre(gate)
        points = [self.centre(name) for name in members]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        centre = abs(gate_x - (min(xs) + max(xs)) / 2) + abs(gate_y - (min(ys) + max(ys)) / 2)
        reach = [abs(gate_x - x) + abs(gate_y - y) for x, y in points]
        return centre, min(reach), max(reach), max(xs) - min(xs), max(ys) - min(ys)


def unused_spare(layout, name):
    return name.startswith("spare_") and layout.pins[name].get("GCLK") not in layout.loads


def measure(layout):
    gates = sorted(name for name, cell in layout.cells.items()
                   if GATE.match(cell) and not OCC.match(name) and not unused_spare(layout, name))
    if not gates:
        fail(f"{layout.def_path} has no functional clock gates")
    rows = {}
    for gate in gates:
        registers, others = layout.clock_registers(gate)
        if not registers:
            fail(f"{gate} clocks no registers")
        gate_x, gate_y = layout.centre(gate)
        centre, nearest, farthest, width, height = layout.spread(gate, registers)
        driver, sources = layout.enable_cone(gate)
        row = {"registers": len(registers), "gate_x": gate_x, "gate_y": gate_y, "centre_um": centre,
               "nearest_um": nearest, "farthest_um": farthest, "box_width_um": width, "box_height_um": height,
               "enable_driver": driver, "enable_driver_um": layout.distance(gate, driver),
               "enable_registers": len(sources) if sources else None,
               "enable_centre_um": None, "enable_farthest_um": None, "other_sinks": others}
        if sources:
            centre, _, farthest, _, _ = layout.spread(gate, sources)
            row["enable_centre_um"], row["enable_farthest_um"] = centre, farthest
        rows[gate] = row
    return rows


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def text(value):
    if value is None:
        return "none"
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def summary(rows):
    """Mean of each measure over the gates, where a mean means something."""
    row = {}
    for column in COLUMNS:
        values = [entry[column] for entry in rows if entry[column] is not None]
        if column in ("gate_x", "gate_y", "enable_driver"):
            row[column] = "-"
        else:
            row[column] = sum(values) / len(values) if values else None
    return row


def write_single(path, rows, order):
    with open(path, "w") as table:
        table.write("gate\t" + "\t".join(COLUMNS) + "\n")
        for gate in order:
            table.write(gate + "\t" + "\t".join(text(rows[gate][column]) for column in COLUMNS) + "\n")
        total = summary(rows.values())
        table.write(f"mean of {len(rows)} gates\t" + "\t".join(text(total[column]) for column in COLUMNS) + "\n")


def write_compare(path, rows, reference, order):
    with open(path, "w") as table:
        table.write("gate\t" + "\t".join(f"reference_{column}\t{column}" for column in COLUMNS)
                    + "\tcentre_change_um\n")
        for gate in order:
            ours, theirs = rows.get(gate), reference.get(gate)
            fields = []
            for column in COLUMNS:
                fields.append(text(theirs[column]) if theirs else "absent")
                fields.append(text(ours[column]) if ours else "absent")
            change = ours["centre_um"] - theirs["centre_um"] if ours and theirs else None
            table.write(gate + "\t" + "\t".join(fields) + f"\t{text(change) if change is not None else 'absent'}\n")
        ours, theirs = summary(rows.values()), summary(reference.values())
        fields = [text(value) for column in COLUMNS for value in (theirs[column], ours[column])]
        table.write("mean of the gates\t" + "\t".join(fields)
                    + f"\t{ours['centre_um'] - theirs['centre_um']:.1f}\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--reference-def", help="DEF of a layout to compare with, gate by gate")
    parser.add_argument("--reference-netlist", help="netlist of that layout")
    parser.add_argument("--out", required=True, help="TSV of the gates, sorted by distance to their registers")
    parser.add_argument("--rows", type=int, default=10, help="gates printed")
    args = parser.parse_args()
    if bool(args.reference_def) != bool(args.reference_netlist):
        fail("a reference layout needs both its DEF and its netlist")

    missing = [name for name in ("CELL_LEF", "SRAM_LEFS") if name not in os.environ]
    if missing:
        fail(f"{' and '.join(missing)} must name the LEF files")
    sizes, outputs = lef_sizes(), lef_outputs()

    layout = Layout(args.definition, args.netlist, sizes, outputs)
    rows = measure(layout)
    order = sorted(rows, key=lambda gate: -rows[gate]["centre_um"])
    write_single(args.out, rows, order)

    print(f"{len(rows)} clock gates, {sum(row['registers'] for row in rows.values())} registers in {args.definition}")
    occ = sum(1 for name, cell in layout.cells.items() if GATE.match(cell) and OCC.match(name))
    spare = sum(1 for name, cell in layout.cells.items() if GATE.match(cell) and unused_spare(layout, name))
    print(f"left out: {occ} OCC gates, {spare} unused spare gates")
    stray = {gate: row["other_sinks"] for gate, row in rows.items() if row["other_sinks"]}
    for gate, names in stray.items():
        print(f"{gate} also clocks {len(names)} cells that are not registers (first: {names[0]})")
    print(f"{'centre':>8} {'nearest':>8} {'farthest':>8} {'box':>11} {'enable':>7} {'sources':>7} {'regs':>5}  gate")
    for gate in order[:args.rows]:
        row = rows[gate]
        source = text(row["enable_centre_um"])
        print(f"{row['centre_um']:8.1f} {row['nearest_um']:8.1f} {row['farthest_um']:8.1f} "
              f"{row['box_width_um']:5.0f}x{row['box_height_um']:<5.0f} {row['enable_driver_um']:7.1f} "
              f"{source:>7} {row['registers']:5d}  {gate}")
    total = summary(rows.values())
    print(f"mean over the gates: centre {total['centre_um']:.1f} um, farthest {total['farthest_um']:.1f} um, "
          f"enable driver {total['enable_driver_um']:.1f} um")
    print(f"written: {args.out}")

    if not args.reference_def:
        return
    reference = measure(Layout(args.reference_def, args.reference_netlist, sizes, outputs))
    only_ours = sorted(set(rows) - set(reference))
    only_theirs = sorted(set(reference) - set(rows), key=lambda gate: -reference[gate]["centre_um"])
    compare = re.sub(r"\.tsv$", "", args.out) + ".compare.tsv"
    write_compare(compare, rows, reference, order + only_theirs)

    print(f"\nreference {args.reference_def}: {len(reference)} clock gates, "
          f"{sum(row['registers'] for row in reference.values())} registers")
    for label, names in (("only in the reference", only_theirs), ("only in this layout", only_ours)):
        if names:
            print(f"{len(names)} gates {label}: {' '.join(names)}")
    print(f"{'registers':>11} {'centre um':>15} {'farthest um':>15} {'enable um':>15}  gate")
    print(f"{'ref':>5} {'this':>5} {'ref':>7} {'this':>7} {'ref':>7} {'this':>7} {'ref':>7} {'this':>7}")
    for gate in order + only_theirs:
        ours, theirs = rows.get(gate), reference.get(gate)
        fields = []
        for column, width in (("registers", 5), ("centre_um", 7), ("farthest_um", 7), ("enable_driver_um", 7)):
            for row in (theirs, ours):
                fields.append(f"{text(row[column]) if row else 'absent':>{width}}")
        print(" ".join(fields) + f"  {gate}")
    print(f"written: {compare}")


if __name__ == "__main__":
    main()
