# ==============================================================================
# port_offsets.py
# Record port flops: clock offset from the mean, and port slack
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a sign-off run")
parser.add_argument("--clocks", nargs="+", default=["func:clk_core", "capture:clk_core", "shift:clk_shift"],
                    help="clock of the output stage in each mode, as mode:clock")
parser.add_argument("--flops", default=r"^u_recorder\.(rec_data|rec_valid)\b",
                    help="clock pins of the output stage, as a regular expression")
parser.add_argument("--ports", default=r"^rec_")
parser.add_argument("--limit", type=float, default=0.3, help="largest offset from the mean, ns")
parser.add_argument("--out", required=True, help="table written")
args = parser.parse_args()

flops = re.compile(args.flops)
clocks = dict(pair.split(":", 1) for pair in args.clocks)
ports = re.compile(args.ports)
tables = sorted(Path(args.run, "timing").glob("*/*/sta.tsv"))
if not tables:
    sys.exit(f"port offsets: no timing tables under {args.run}/timing")

rows = []
failures = []
for table in tables:
    mode, corner = table.parent.parent.name, table.parent.name
    if mode not in clocks:
        failures.append(f"{mode} {corner}: no clock given for the mode")
        continue
    clock = clocks[mode]
    sinks, offsets = [], []
    worst = {}
    with open(table) as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            if fields[0] == "sink" and fields[1] == clock:
                sinks.append(float(fields[3]))
                if flops.search(fields[2]):
                    offsets.append(float(fields[3]))
            elif fields[0] == "slack" and len(fields) >= 7:
                side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                port = start if ports.search(start) else end if ports.search(end) else None
                if port is None:
                    continue
                key = (side, "in" if port == start else "out")
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, f"{start} -> {end}")
    if not sinks or not offsets:
        failures.append(f"{mode} {corner}: no {clock} sinks" + (" of the output stage" if sinks else ""))
        continue
    mean = sum(sinks) / len(sinks)
    early, late = min(offsets) - mean, max(offsets) - mean
    farthest = max(-early, late)
    row = {"mode": mode, "corner": corner, "clock": clock, "mean_ns": f"{mean:.3f}", "flops": len(offsets),
           "earliest_offset_ns": f"{early:+.3f}", "latest_offset_ns": f"{late:+.3f}"}
    for side in ("max", "min"):
        for direction in ("in", "out"):
            slack = worst.get((side, direction))
            row[f"{'setup' if side == 'max' else 'hold'}_{direction}_ns"] = f"{slack[0]:+.3f}" if slack else "none"
    rows.append(row)
    if farthest > args.limit:
        failures.append(f"{mode} {corner}: output stage {farthest:.3f} ns from the mean (limit {args.limit})")

if rows:
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    print("\t".join(rows[0]))
    for row in rows:
        print("\t".join(str(value) for value in row.values()))
if failures:
    print("\n".join(f"port offsets failed: {failure}" for failure in failures))
    sys.exit(1)
print("port offsets passed")
