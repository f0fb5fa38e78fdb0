#!/usr/bin/env python3
# ==============================================================================
# skew_split.py
# Worst endpoint by class, and skew split tables
# ==============================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bank_trees  # noqa: E402
import slack_classes  # noqa: E402

ENDPOINT_COLUMNS = ["mode", "corner", "endpoint", "startpoint", "launch_clock", "slack_ns"]
SPLIT_COLUMNS = ["mode", "corner", "class", "endpoint", "startpoint", "slack_ns", "launch_ns", "capture_ns",
                 "crpr_ns", "loss_ns", "launch_nominal_ns", "capture_nominal_ns", "crpr_nominal_ns", "arrival_ns",
                 "derate_ns", "common_pin", "common_ns", "launch_below_ns", "capture_below_ns"]


def fail(message):
    print(f"skew split: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        reader = csv.reader(text, delimiter="\t")
        if next(reader, None) != columns:
            fail(f"{path} does not start with the header {' '.join(columns)}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                fail(f"{path} line {number} has {len(fields)} fields")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# ------------------------------------------------------------------------------
# Worst endpoint of each class
# ------------------------------------------------------------------------------

def classes(args):
    rows = read_table(args.endpoints, ENDPOINT_COLUMNS)
    unclassed = []
    worst = {}
    counts = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack_ns"])
        except ValueError:
            fail(f"{args.endpoints}: slack '{row['slack_ns']}' of {row['endpoint']} is not a number")
        label = slack_classes.class_of(row["endpoint"], f"{row['launch_clock']} {row['startpoint']}")
        if label is None:
            unclassed.append(f"{row['endpoint']} (from {row['startpoint']})")
            continue
        counts[label] = counts.get(label, 0) + 1
        if label not in worst or row["slack"] < worst[label]["slack"]:
            worst[label] = row
    if unclassed:
        for name in unclassed[:20]:
            print(f"skew split: no class for {name}", file=sys.stderr)
        fail(f"{len(unclassed)} endpoints have no class")

    with open(args.out, "w") as text:
        text.write("class\tendpoints\tendpoint\tstartpoint\tlaunch_clock\tslack_ns\n")
        for label, _, _ in slack_classes.RULES:
            if label in worst:
                row = worst[label]
                text.write(f"{label}\t{counts[label]}\t{row['endpoint']}\t{row['startpoint']}"
                           f"\t{row['launch_clock']}\t{row['slack_ns']}\n")


# ------------------------------------------------------------------------------
# Runs side by side
# ------------------------------------------------------------------------------

def short(value):
    return value if value == "none" else f"{float(value):+.3f}"


def table(args):
    if len(args.names) != len(args.splits):
        fail("give one --names entry for each split table")
    runs = []
    for name, path in zip(args.names, args.splits):
        runs.append((name, {row["class"]: row for row in read_table(path, SPLIT_COLUMNS)}))

    # Classes in rule order, those below the line in any run
    order = [label for label, _, _ in slack_classes.RULES]
    listed = [label for label in order
              if any(label in rows and float(rows[label]["slack_ns"]) < args.line for _, rows in runs)]
    columns = ["run", "class", "slack_ns", "loss_ns", "arrival_ns", "derate_ns", "crpr_ns", "common_pin",
               "launch_below_ns", "capture_below_ns"]
    lines = [columns]
    for name, rows in runs:
        for label in listed:
            row = rows.get(label)
            if row is None:
                continue
            lines.append([name, label] + [short(row[column]) if column != "common_pin" else row[column]
                                          for column in columns[2:]])
    with open(args.out, "w") as text:
        for line in lines:
            text.write("\t".join(line) + "\n")
    widths = [max(len(line[index]) for line in lines) for index in range(len(columns))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())


# ------------------------------------------------------------------------------
# Routed wire of named nets
# ------------------------------------------------------------------------------

def wires(args):
    with open(args.nets) as text:
        wanted = {line.strip() for line in text if line.strip()}
    _, _, lengths = bank_trees.read_def(args.def_file, wanted)
    missing = sorted(wanted - set(lengths))
    if missing:
        fail(f"{len(missing)} nets are not in {args.def_file}, first {missing[0]}")
    for name in sorted(lengths):
        print(f"{name}\t{lengths[name]:.1f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    worst = commands.add_parser("classes", help="worst endpoint of each class from an endpoint table")
    worst.add_argument("endpoints")
    worst.add_argument("--out", required=True)
    worst.set_defaults(run=classes)

    joined = commands.add_parser("table", help="classes below a line, one block of rows per run")
    joined.add_argument("splits", nargs="+")
    joined.add_argument("--names", nargs="+", required=True)
    joined.add_argument("--line", type=float, default=0.85, help="classes below this slack in any run, ns")
    joined.add_argument("--out", required=True)
    joined.set_defaults(run=table)

    routed = commands.add_parser("wires", help="routed length of each named net of a DEF, um")
    routed.add_argument("def_file")
    routed.add_argument("nets", help="file of net names, one a line")
    routed.set_defaults(run=wires)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
