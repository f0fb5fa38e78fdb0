# ==============================================================================
# class_compare.py
# Worst slack by class of several layouts side by side
# ==============================================================================

# Usage: class_compare.py [--line NS] LABEL=CLASSES.tsv ...
# Each table is one output of slack_classes.py, for one mode and corner.
# Classes under the line in any layout are listed, worst first by the last.

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+")
parser.add_argument("--line", type=float, default=0.85)
parser.add_argument("--out")
args = parser.parse_args()

layouts = []
for item in args.tables:
    label, _, path = item.partition("=")
    if not path:
        sys.exit(f"class compare: {item} is not LABEL=TABLE")
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"class compare: {error}")
    if not rows or "worst_ns" not in rows[0]:
        sys.exit(f"class compare: {path} has no class rows")
    layouts.append((label, {row["class"]: float(row["worst_ns"]) for row in rows}))

classes = {name for _, table in layouts for name, worst in table.items() if worst < args.line}
order = sorted(classes, key=lambda name: layouts[-1][1].get(name, float("inf")))
width = max([len(name) for name in order] + [5])
lines = [f"{'class':{width}s}  " + "  ".join(f"{label:>10s}" for label, _ in layouts)]
for name in order:
    lines.append(f"{name:{width}s}  " + "  ".join(
        f"{table[name]:+10.3f}" if name in table else f"{'none':>10s}" for _, table in layouts))
print("\n".join(lines))
if args.out:
    with open(args.out, "w") as out:
        out.write("class\t" + "\t".join(label for label, _ in layouts) + "\n")
        for name in order:
            out.write(name + "\t" + "\t".join(f"{table[name]:.3f}" if name in table else "none"
                                               for _, table in layouts) + "\n")
