#!/usr/bin/env python3
# ==============================================================================
# power_by_unit.py
# Sign-off instance power by unit and group
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys

from area_by_unit import CLOCK_TREE, assign_units, read_liberty, read_netlist, rtl_units

# Clock cells below a tap drive the registers of one unit at most a level
# away, so they are counted with that unit. The trunk, spine, taps and the
# cells near the pins serve every unit.
SHARED_CLOCK = re.compile(r"^(clock_trunk|clock_spine|clock_tap|clock_sram|clk_core_registers|clk_smp_registers|clk_shift_port|clock_smp_pad|clock_ring_pad)")
GATE = re.compile(r"lgcp")


def fail(message):
    print(f"power by unit: {message}", file=sys.stderr)
    sys.exit(1)


def group(name, master, library):
    if master.startswith("RM_"):
        return "macro"
    if GATE.search(master) or CLOCK_TREE.match(name) or "_pad" in name:
        return "clock"
    if library[master]["register"] or master.startswith("sg13g2_dl"):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/olr.sv")
    parser.add_argument("--netlist", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--power", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    units = rtl_units(args.rtl)
    instances = read_netlist(args.netlist, library)
    unit, _ = assign_units(instances, set(units))

    with open(args.report) as text:
        figures = json.load(text).get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        fail(f"{args.report} lacks " + ", ".join(missing))

    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    counted = 0
    unknown = []
    with open(args.power) as text:
        for record in csv.DictReader(text, delimiter="\t"):
            name = record["instance"]
            power = float(record["total_w"]) * 1e3
            if name.startswith("FILLER_"):
                continue
            if name not in instances:
                unknown.append(name)
                continue
            kind = group(name, record["cell"], library)
            key = "clock, shared" if kind == "clock" and SHARED_CLOCK.match(name) else (unit[name] or "top")
            rows[key][kind] += power
            rows[key]["registers"] += library[record["cell"]]["register"]
            counted += 1
    if unknown:
        fail(f"{len(unknown)} instances of the power table are not in the netlist, first {unknown[0]}")
    if counted < len(instances) * 0.9:
        fail(f"only {counted} of {len(instances)} netlist instances have power")

    groups = ["clock", "sequential", "combinational", "macro"]
    total = {kind: sum(row[kind] for row in rows.values()) for kind in groups}
    order = sorted(rows, key=lambda key: -sum(rows[key][kind] for kind in groups))
    with open(args.out, "w") as text:
        text.write("unit\tregisters\t" + "\t".join(f"{kind}_mw" for kind in groups) + "\ttotal_mw\n")
        for key in order:
            row = rows[key]
            text.write(f"{key}\t{row['registers']:.0f}\t" + "\t".join(f"{row[kind]:.2f}" for kind in groups)
                       + f"\t{sum(row[kind] for kind in groups):.2f}\n")
        text.write("total\t" + f"{sum(row['registers'] for row in rows.values()):.0f}\t"
                   + "\t".join(f"{total[kind]:.2f}" for kind in groups) + f"\t{sum(total.values()):.2f}\n")
        text.write("sign-off\t\t" + "\t".join(f"{figures[f'{kind}_power_mw']:.2f}" for kind in groups)
                   + f"\t{figures['power_mw']:.2f}\n")
    print(open(args.out).read(), end="")

    # The instance table and the run's own figure must describe one run
    if abs(sum(total.values()) - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances sum to {sum(total.values()):.2f} mW, the run reports {figures['power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
