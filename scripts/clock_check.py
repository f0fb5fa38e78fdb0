# ==============================================================================
# clock_check.py
# Clock insertion delay and skew against the specification
# ==============================================================================

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--insertion", type=float, required=True, help="longest insertion delay, ns")
parser.add_argument("--insertion-clocks", nargs="+", required=True)
parser.add_argument("--skew", type=float, required=True, help="largest skew per clock, ns")
parser.add_argument("tables", nargs="+", help="tables of scripts/clock_report.tcl")
args = parser.parse_args()

rows = []
for table in args.tables:
    try:
        with open(table) as stream:
            rows += list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock check: {error}")
if not rows:
    sys.exit("clock check: no clock measured")

# Skew is taken over every sink of a domain, SRAM clock pins included. A
# table of the register pins alone cannot be judged.
columns = ("insertion_ns", "skew_ns", "register_skew_ns", "macro_lead_ns")
for row in rows:
    missing = [column for column in columns if row.get(column) in (None, "")]
    if missing:
        sys.exit(f"clock check: {row.get('mode')} {row.get('corner')} {row.get('clock')} has no {', '.join(missing)}")

failures = []
print(f"{'mode':8} {'corner':6} {'clock':10} {'sinks':>6} {'macros':>6} {'insertion':>9} {'skew':>6}"
      f" {'registers':>9} {'SRAM lead':>9}")
for row in rows:
    insertion = float(row["insertion_ns"])
    skew = float(row["skew_ns"])
    marks = []
    if row["clock"] in args.insertion_clocks and insertion > args.insertion:
        marks.append(f"insertion over {args.insertion}")
    if skew > args.skew:
        marks.append(f"skew over {args.skew}")
    print(f"{row['mode']:8} {row['corner']:6} {row['clock']:10} {row['sinks']:>6} {row['macros']:>6}"
          f" {insertion:9.3f} {skew:6.3f} {float(row['register_skew_ns']):9.3f} {float(row['macro_lead_ns']):9.3f}"
          f"  {', '.join(marks)}")
    failures += [f"{row['mode']} {row['corner']} {row['clock']}: {mark}" for mark in marks]

for clock in args.insertion_clocks:
    if not any(row["clock"] == clock for row in rows):
        failures.append(f"{clock} not measured")

if failures:
    print("\n".join(f"clock check failed: {failure}" for failure in failures))
    sys.exit(1)
print("clock check passed")
