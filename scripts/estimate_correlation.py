#!/usr/bin/env python3
# ==============================================================================
# estimate_correlation.py
# Estimate against routed timing, and routed wire values
# ==============================================================================

import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slack_classes import RULES, class_of  # noqa: E402

ENDPOINT_COLUMNS = ["mode", "corner", "parasitics", "check", "endpoint", "startpoint", "launch_clock",
                    "slack_ns", "arrival_ns", "required_ns", "launch_latency_ns", "capture_latency_ns"]
INSERTION_COLUMNS = ["mode", "corner", "parasitics", "clock", "sinks", "insertion_ns", "mean_ns", "earliest_ns"]
# Routed parasitics in order of preference as the reference
ROUTED = ["signoff", "flow"]
# Share of the reference's endpoints that the estimate must also time
MATCHED_SHARE = 0.95


def fail(message):
    print(f"estimate correlation: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return None if text in ("", "none") else float(text)


def median(values):
    return statistics.median(values) if values else None


def show(value, digits=3, sign=True):
    if value is None:
        return "none"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def write_table(path, header, rows):
    with open(path, "w") as text:
        text.write("\t".join(header) + "\n")
        for row in rows:
            text.write("\t".join(str(field) for field in row) + "\n")


# ------------------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------------------

def read_sessions(paths):
    endpoints = collections.defaultdict(dict)
    insertion = collections.defaultdict(dict)
    for path in paths:
        with open(path) as text:
            reader = csv.reader(text, delimiter="\t")
            header = next(reader, None)
            rows = [dict(zip(header, fields)) for fields in reader]
        if header == ENDPOINT_COLUMNS:
            if not rows:
                fail(f"{path} holds no endpoints")
            for row in rows:
                for key in ("slack_ns", "arrival_ns", "required_ns", "launch_latency_ns", "capture_latency_ns"):
                    row[key] = number(row[key])
                # Data delay from the launch register's clock pin, where the
                # launch is a register of the clock's rising edge at zero
                row["data_ns"] = (row["arrival_ns"] - row["launch_latency_ns"]
                                  if row["launch_latency_ns"] is not None else None)
                run = (row["mode"], row["corner"])
                endpoints[run].setdefault(row["parasitics"], {})[row["endpoint"]] = row
        elif header == INSERTION_COLUMNS:
            for row in rows:
                insertion[(row["mode"], row["corner"], row["clock"])][row["parasitics"]] = row
        elif header and header[:3] == ["net", "clock", "wire_ff"]:
            continue
        else:
            fail(f"{path} has neither the endpoint nor the insertion header")
    return endpoints, insertion


def classify(row):
    label = class_of(row["endpoint"], f"{row['launch_clock']} {row['startpoint']}")
    return label or "other"


# ------------------------------------------------------------------------------
# Estimate against routed
# ------------------------------------------------------------------------------

def compare(args):
    endpoints, insertion = read_sessions(args.tables)
    if not endpoints:
        fail("no endpoint tables")
    os.makedirs(args.out, exist_ok=True)
    order = [label for label, _, _ in RULES] + ["other"]
    summary = []

    for (mode, corner), tables in sorted(endpoints.items()):
        if "estimate" not in tables:
            fail(f"{mode} {corner}: no estimate table")
        routed = [label for label in ROUTED if label in tables]
        if not routed:
            fail(f"{mode} {corner}: no routed table")
        reference = routed[0]
        estimate = tables["estimate"]
        matched = [name for name in tables[reference] if name in estimate]
        if len(matched) < MATCHED_SHARE * len(tables[reference]):
            fail(f"{mode} {corner}: only {len(matched)} of {len(tables[reference])} routed endpoints "
                 f"are named in the estimate")
        sources = ["estimate"] + routed

        # Every matched endpoint, worst routed slack first
        matched.sort(key=lambda name: tables[reference][name]["slack_ns"])
        joined = []
        for name in matched:
            row = tables[reference][name]
            line = [name, classify(row), row["startpoint"]]
            for source in sources:
                other = tables[source].get(name)
                for key in ("slack_ns", "data_ns", "launch_latency_ns", "capture_latency_ns"):
                    line.append(show(other[key] if other else None, 4, False))
            joined.append(line)
        header = ["endpoint", "class", "startpoint"] + [
            f"{source}_{key}" for source in sources for key in ("slack", "data", "launch", "capture")]
        write_table(os.path.join(args.out, f"joined.{mode}.{corner}.tsv"), header, joined)

        # Worst endpoint of each class by the reference
        classes = collections.OrderedDict((label, []) for label in order)
        for name in matched:
            classes[classify(tables[reference][name])].append(name)
        rows = []
        for label, names in classes.items():
            if not names:
                continue
            worst = names[0]
            line = [mode, corner, label, len(names), worst]
            for source in sources:
                line.append(show(tables[source][worst]["slack_ns"], 3, False) if worst in tables[source] else "none")
            deltas = [estimate[name]["slack_ns"] - tables[reference][name]["slack_ns"] for name in names]
            line.append(show(median(deltas)))
            for key in ("launch_latency_ns", "capture_latency_ns", "data_ns"):
                for source in ("estimate", reference):
                    line.append(show(tables[source][worst][key], 3, False))
            rows.append(line)
        header = ["mode", "corner", "class", "endpoints", "worst_endpoint"] + \
                 [f"{source}_slack" for source in sources] + ["median_estimate_less_routed"] + \
                 [f"{source}_{key}" for key in ("launch", "capture", "data") for source in ("estimate", reference)]
        write_table(os.path.join(args.out, f"classes.{mode}.{corner}.tsv"), header, rows)

        # Spread over the worst endpoints of the reference
        worst = matched[:args.worst]
        for key, label in (("slack_ns", "slack"), ("launch_latency_ns", "launch"),
                           ("capture_latency_ns", "capture"), ("data_ns", "data")):
            for source in routed:
                deltas = [estimate[name][key] - tables[source][name][key] for name in worst
                          if name in tables[source] and estimate[name][key] is not None
                          and tables[source][name][key] is not None]
                if not deltas:
                    continue
                summary.append([mode, corner, source, label, len(deltas), show(statistics.mean(deltas)),
                                show(median(deltas)), show(min(deltas)), show(max(deltas))])
        print(f"{mode} {corner}: {len(matched)} endpoints matched, worst {reference} "
              f"{show(tables[reference][matched[0]]['slack_ns'])} ns, worst estimate "
              f"{show(min(row['slack_ns'] for row in estimate.values()))} ns")

    write_table(os.path.join(args.out, "worst_endpoints.tsv"),
                ["mode", "corner", "routed", "figure", "endpoints", "mean_estimate_less_routed", "median", "least",
                 "most"], summary)

    # Insertion by clock
    rows = []
    for (mode, corner, clock), tables in sorted(insertion.items()):
        if "estimate" not in tables:
            continue
        line = [mode, corner, clock]
        for source in ["estimate"] + ROUTED:
            row = tables.get(source)
            line += [row["insertion_ns"], row["mean_ns"]] if row else ["none", "none"]
        rows.append(line)
    write_table(os.path.join(args.out, "insertion.tsv"),
                ["mode", "corner", "clock"] + [f"{source}_{key}" for source in ["estimate"] + ROUTED
                                               for key in ("insertion", "mean")], rows)

    # Each mode against another on the same parasitics
    if args.against:
        rows = []
        for (mode, corner), tables in sorted(endpoints.items()):
            base = endpoints.get((args.against, corner))
            if mode == args.against or not base:
                continue
            for source, table in tables.items():
                if source not in base:
                    continue
                names = [name for name in table if name in base[source]]
                groups = collections.OrderedDict((label, []) for label in order)
                for name in names:
                    groups[classify(base[source][name])].append(name)
                for label, members in groups.items():
                    if not members:
                        continue
                    worst_here = min(table[name]["slack_ns"] for name in members)
                    worst_base = min(base[source][name]["slack_ns"] for name in members)
                    deltas = [table[name]["slack_ns"] - base[source][name]["slack_ns"] for name in members]
                    rows.append([mode, args.against, corner, source, label, len(members), show(worst_here),
                                 show(worst_base), show(worst_here - worst_base), show(median(deltas))])
        write_table(os.path.join(args.out, f"against_{args.against}.tsv"),
                    ["mode", "against", "corner", "parasitics", "class", "endpoints", "worst", "worst_against",
                     "difference", "median_difference"], rows)


# ------------------------------------------------------------------------------
# Routed wire values
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def_wires(path):
    """Routed length by layer (um) and via count by cut layer of every net."""
    lengths = collections.defaultdict(lambda: collections.Counter())
    vias = collections.defaultdict(lambda: collections.Counter())
    rules = {}
    scale = None
    via_layers = {}
    in_nets = False
    in_vias = False
    name = None
    statement = []

    def segment(net, text):
        # One wire: LAYER [TAPER|TAPERRULE x] ( x y [e] ) ( x y [e] ) ... [VIA]
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            return
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                x = coordinates[0] if coordinates else "*"
                y = coordinates[1] if len(coordinates) > 1 else "*"
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
                index = close + 1
            elif words[index] == "RECT":
                break
            elif words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 2 if words[index] != "TAPER" else 1
            else:
                cut = via_layers.get(words[index]) or re.match(r"(TopVia\d|Via\d)", words[index], re.I)
                if cut is not None:
                    cut = cut if isinstance(cut, str) else cut.group(1)
                    vias[net][cut[0].upper() + cut[1:]] += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale

    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("VIAS "):
                in_vias = True
            elif stripped.startswith("END VIAS"):
                in_vias = False
            elif in_vias and stripped.startswith("-"):
                found = re.search(r"\+ LAYERS \S+ (\S+) \S+", stripped)
                if found:
                    via_layers[stripped.split()[1]] = found.group(1)
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text_of_net = " ".join(statement)
                statement = []
                name = unescape(text_of_net.split()[1])
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text_of_net)
                if rule:
                    rules[name] = rule.group(1)
                routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", text_of_net, maxsplit=1)
                if len(routed) < 2:
                    lengths[name]
                    continue
                body = re.split(r"\s\+ (?!ROUTED)", routed[1])[0].rstrip(" ;")
                for part in body.split(" NEW "):
                    segment(name, part.strip())
    if scale is None:
        fail(f"{path} gives no distance units")
    return lengths, vias, rules


def read_spef_totals(path):
    """Total capacitance (fF) and resistance (ohm) of every net."""
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    cap_scale = 1000.0
    res_scale = 1.0
    net = None
    section = None
    units = {"PF": 1000.0, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1000.0}
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = unescape(names.get(key, key))
                capacitance[net] = float(total) * cap_scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3]) * res_scale
            elif line.startswith("*") and net is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return capacitance, resistance


def read_rc_script(path):
    values = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                # kohm/um and pF/um, restated as ohm/um and fF/um
                values[found.group(1)] = (float(found.group(2)) * 1000.0, float(found.group(3)) * 1000.0)
    if set(values) != {"signal", "clock"}:
        fail(f"{path} sets no signal and clock wire values")
    return values


def read_nets(paths):
    clocks = set()
    wires = {}
    for path in paths:
        with open(path) as text:
            reader = csv.DictReader(text, delimiter="\t")
            for row in reader:
                if row["clock"] == "1":
                    clocks.add(row["net"])
                wires[row["net"]] = float(row["wire_ff"])
    return clocks, wires


def wires(args):
    set_values = read_rc_script(args.rc_script)
    lengths, vias, rules = read_def_wires(args.def_file)
    capacitance, resistance = read_spef_totals(args.spef)
    clocks, _ = read_nets(args.nets)
    _, estimated = read_nets([args.estimate_nets])
    if not clocks:
        fail("the net tables name no clock net")
    routed_names = [name for name in lengths if sum(lengths[name].values()) > 0]
    missing = [name for name in routed_names if name not in capacitance]
    if len(missing) > 0.01 * len(routed_names):
        fail(f"{len(missing)} of {len(routed_names)} routed nets of {args.def_file} are not in {args.spef}")

    groups = collections.OrderedDict((group, collections.Counter()) for group in
                                     ("clock, wide rule", "clock, other", "clock, all", "signal"))

    def add(total, name, kind, routed):
        total["nets"] += 1
        total["routed_um"] += routed
        for layer, value in lengths[name].items():
            total["um " + layer] += value
        total["vias"] += sum(vias[name].values())
        total["ohm"] += resistance[name]
        total["ff"] += capacitance[name]
        # The estimate's length is its wire capacitance over the value set
        if estimated.get(name, 0.0) > 0.0:
            total["estimated_nets"] += 1
            total["estimated_um"] += estimated[name] / set_values[kind][1]
            total["estimated_routed_um"] += routed
            total["estimated_ohm"] += resistance[name]
            total["estimated_ff"] += capacitance[name]
        # Weighted by the square of the length, as a wire's own delay is
        total["weight"] += routed * routed
        total["weighted_ohm"] += routed * resistance[name]
        total["weighted_ff"] += routed * capacitance[name]

    for name in routed_names:
        if name not in capacitance:
            continue
        kind = "clock" if name in clocks or name in rules else "signal"
        members = ["signal"] if kind == "signal" else \
            ["clock, wide rule" if name in rules else "clock, other", "clock, all"]
        routed = sum(lengths[name].values())
        for group in members:
            add(groups[group], name, kind, routed)

    layers = sorted({key[3:] for total in groups.values() for key in total if key.startswith("um ")},
                    key=lambda layer: (not layer.startswith("Metal"), layer))
    rows = []
    for group, total in groups.items():
        if not total["nets"]:
            continue
        kind = "signal" if group == "signal" else "clock"
        weighted = (total["weighted_ohm"] / total["weight"], total["weighted_ff"] / total["weight"])
        ratio = total["estimated_routed_um"] / total["estimated_um"] if total["estimated_um"] else None
        rows.append([args.label, group, total["nets"], f"{total['routed_um']:.0f}",
                     " ".join(f"{layer}:{100 * total['um ' + layer] / total['routed_um']:.0f}%" for layer in layers
                              if total["um " + layer] > 0),
                     f"{total['vias'] / total['routed_um'] * 100:.1f}",
                     f"{total['ohm'] / total['routed_um']:.3f}", f"{total['ff'] / total['routed_um']:.4f}",
                     f"{weighted[0]:.3f}", f"{weighted[1]:.4f}",
                     show(ratio, 2, False),
                     show(total["estimated_ohm"] / total["estimated_um"] if total["estimated_um"] else None, 3, False),
                     show(total["estimated_ff"] / total["estimated_um"] if total["estimated_um"] else None, 4, False),
                     f"{set_values[kind][0]:.3f}", f"{set_values[kind][1]:.4f}"])
    header = ["parasitics", "nets", "count", "routed_um", "layers", "vias_per_100um", "ohm_per_routed_um",
              "ff_per_routed_um", "ohm_per_um_by_delay", "ff_per_um_by_delay", "routed_over_estimated_length",
              "ohm_per_estimated_um", "ff_per_estimated_um", "set_ohm_per_um", "set_ff_per_um"]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    write_table(args.out, header, rows)
    for row in rows:
        print("  ".join(str(field) for field in row))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    joined = commands.add_parser("compare", help="estimate against routed, by endpoint and class")
    joined.add_argument("tables", nargs="+", help="endpoint and insertion tables of the sessions")
    joined.add_argument("--out", required=True, help="output folder")
    joined.add_argument("--worst", type=int, default=300, help="worst routed endpoints for the spread")
    joined.add_argument("--against", help="a mode that every other mode is compared with, class by class")
    joined.set_defaults(run=compare)

    measured = commands.add_parser("wires", help="resistance and capacitance per micron of routed nets")
    measured.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    measured.add_argument("--spef", required=True, help="extraction of that DEF")
    measured.add_argument("--label", required=True, help="name of the extraction in the table")
    measured.add_argument("--nets", nargs="+", required=True, help="net tables of routed sessions, for clock nets")
    measured.add_argument("--estimate-nets", required=True, help="net table of the placement estimate of that DEF")
    measured.add_argument("--rc-script", required=True, help="the platform's wire values")
    measured.add_argument("--out", required=True, help="output table")
    measured.set_defaults(run=wires)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
