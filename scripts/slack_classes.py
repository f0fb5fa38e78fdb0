#!/usr/bin/env python3
# ==============================================================================
# slack_classes.py
# Endpoint slack of one clock by class
# ==============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys

# (class, endpoint pattern, start pattern or None). The endpoint is
# INSTANCE/PIN or a port, and the start pattern is matched against the launch
# clock and the startpoint with a space between. The first rule that matches
# applies.
RULES = [
    # Checks that no data path of the function owns
    ("scan data (SCD pins)", r"/SCD$", None),
    ("reset recovery (RESET_B pins)", r"/RESET_B$", None),
    ("clock gate enables", r"\.u_cell/GATE$", None),
    ("SRAM inputs", r"\.u_macro/[A-Z_]+(\[\d+\])?$", None),
    ("record stream output ports", r"^rec_(data\[\d+\]|valid)$", None),

    # Clock crossings and reset inputs under a maximum delay
    ("crossings into clk_core", r"", r"^clk_(smp|ring|shift) "),
    ("reset inputs", r"", r"^none rst_(core|smp|ring)_n$"),

    # SRAM reads into their output registers
    ("FFT buffer read", r"^u_fft_buf[01]\.[ab]_dout\[", None),
    ("schedule and sine table reads", r"^u_(sched|sincos)_ram\.dout\[", None),
    ("recorder SRAM reads", r"^u_(snap_ram[01]|log_ram)\.dout\[", None),

    # rec_ready into the recorder
    ("rec_ready to the output stage", r"^u_recorder\.rec_(data\[\d+\]|valid)", r" rec_ready$"),
    ("rec_ready to credit, count and read slot", r"^u_recorder\.(credit|out_count|out_read_slot)",
     r" rec_ready$"),
    ("rec_ready to other recorder registers", r"^u_recorder\.", r" rec_ready$"),
    ("recorder output stage from the queue", r"^u_recorder\.rec_(data\[\d+\]|valid)", None),
    ("recorder credit, count and read slot", r"^u_recorder\.(credit|out_count|out_read_slot)", None),
    ("recorder queue and SRAM ports", r"^u_recorder\.(out_queue|read_|snap[01]_|log_ram_|held_|store_)", None),
    ("recorder other", r"^u_recorder\.", None),

    # NCO phase registers
    ("NCO phase accumulate loop", r"^u_nco\.phase\[", r" u_nco\.phase\["),
    ("NCO lander select and load into the phase", r"^u_nco\.phase\[", None),
    ("NCO other", r"^u_nco\.", None),

    # Mixer
    ("mixer complex multiply", r"^u_mixer\.product_", None),
    ("mixer sum", r"^u_mixer\.mix_[iq]\[", None),
    ("mixer other", r"^u_mixer\.", None),

    # Resampler
    ("resampler Farrow coefficients (history select)", r"^u_resampler\.c[0-3]_[iq]\[", None),
    ("resampler Farrow multiply-add (Horner)", r"^u_resampler\.h[0-2]_[iq]\[", None),
    ("resampler Farrow result (divide by six)", r"^u_resampler\.rs_[iq]\[", None),
    ("resampler position and step", r"^u_resampler\.(position|step)\[", None),
    ("resampler other", r"^u_resampler\.", None),

    # Decimator
    ("decimator output rounding", r"^u_decim32\.dec_[iq]\[", None),
    ("decimator sums", r"^u_decim32\.sum_[iq]\[", None),
    ("decimator other", r"^u_decim32\.", None),

    # FFT
    ("FFT twiddle multiply", r"^u_fft\.product_[xy]\[", None),
    ("FFT twiddled sum", r"^u_fft\.twiddled_", None),
    ("FFT butterfly and write-back", r"^u_fft\.(top_|bottom_|bin_|buf[01]_b_din)", None),
    ("FFT other", r"^u_fft\.", None),

    # Estimator and the model update
    ("estimator squares", r"^u_estimator\.square_(re|im)\[", None),
    ("estimator magnitude", r"^u_estimator\.magnitude\[", None),
    ("estimator divider", r"^u_estimator\.(remainder|divisor|quotient|negative|low_magnitude|center_magnitude)",
     None),
    ("estimator peak search", r"^u_estimator\.(peak_|bin_|center_addr|est_rd_)", None),
    ("estimator residual and gains", r"^u_estimator\.(residual|upd_)", None),
    ("estimator other", r"^u_estimator\.", None),

    # Lander contexts
    ("context forward-difference advance", r"^u_context\.(d[123]\[|carry_d)", None),
    ("context update log slot", r"^u_context\.update_slot_", None),
    ("context update window", r"^u_context\.(window_|updates\[)", None),
    ("context pending correction", r"^u_context\.pending_", None),
    ("context gap and round counts", r"^u_context\.(gap_|round_|expected_index)", None),
    ("context schedule fetch and epoch load", r"^u_context\.(epoch_|shadow_|sched_|fetch_|tab_sched_|load_)",
     None),
    ("context other", r"^u_context\.", None),

    # Remaining units
    ("register file", r"^u_regs\.", None),
    ("sample FIFO read side", r"^u_sample_fifo\.", None),
    ("clock controller and reset synchronisers", r"^u_(occ_core|occ_smp|rst_core|rst_smp|rst_ring|rst_count)\.",
     None),
    ("spare cells", r"^spare_", None),
]
# Checks that the function's data never takes, left out of the data column
# of the histogram
NOT_DATA = {"scan data (SCD pins)", "reset recovery (RESET_B pins)"}

COMPILED = [(label, re.compile(end), re.compile(start) if start else None) for label, end, start in RULES]


def fail(message):
    print(f"slack classes: {message}", file=sys.stderr)
    sys.exit(1)


def class_of(endpoint, start):
    for label, end, pattern in COMPILED:
        if end.search(endpoint) and (pattern is None or pattern.search(start)):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="endpoint tables of one clock, one mode and corner each")
    parser.add_argument("--out", required=True, help="prefix of the output tables")
    parser.add_argument("--line", type=float, default=0.85, help="classes below this slack are listed, ns")
    parser.add_argument("--bin", type=float, default=0.1, help="histogram bin, ns")
    parser.add_argument("--top", type=float, default=3.0, help="the histogram's last bin holds all above this, ns")
    parser.add_argument("--arrival", nargs="*", default=[],
                        help="clock arrival tables of bank_trees.tcl for the same runs")
    args = parser.parse_args()

    # Rows of every run
    runs = collections.OrderedDict()
    unclassed = []
    columns = ["mode", "corner", "endpoint", "startpoint", "launch_clock", "slack_ns"]
    for path in args.tables:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as text:
            reader = csv.reader(text, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                fail(f"{path} does not start with the header {' '.join(columns)}")
            count = 0
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(columns):
                    fail(f"{path} line {number} has {len(fields)} fields")
                row = dict(zip(columns, fields))
                try:
                    row["slack"] = float(row["slack_ns"])
                except ValueError:
                    fail(f"{path} line {number}: slack '{row['slack_ns']}' is not a number")
                row["class"] = class_of(row["endpoint"], f"{row['launch_clock']} {row['startpoint']}")
                if row["class"] is None:
                    unclassed.append(f"{row['endpoint']} (from {row['startpoint']})")
                runs.setdefault((row["mode"], row["corner"]), []).append(row)
                count += 1
            if not count:
                fail(f"{path} holds no endpoints")
    if unclassed:
        for name in unclassed[:20]:
            print(f"slack classes: no class for {name}", file=sys.stderr)
        fail(f"{len(unclassed)} endpoints have no class")

    # Clock arrivals of each run, for the skew of each class's worst path
    arrivals = {}
    for path in args.arrival:
        with open(path) as text:
            reader = csv.DictReader(text, delimiter="\t")
            for row in reader:
                arrivals.setdefault((row["mode"], row["corner"]), {})[row["sink"]] = (
                    float(row["late_ns"]), float(row["early_ns"]))
    for run in runs:
        if args.arrival and run not in arrivals:
            fail(f"no clock arrival table for {run[0]} at {run[1]}")

    # Capture clock (early) less launch clock (late), as setup sees it
    def skew(run, row):
        times = arrivals.get(run, {})
        end = row["endpoint"].rsplit("/", 1)[0] if "/" in row["endpoint"] else None
        start = row["startpoint"].rsplit("/", 1)[0] if "/" in row["startpoint"] else None
        if end in times and start in times:
            return f"{times[end][1] - times[start][0]:+.3f}"
        return "none"

    # Histogram, two columns per run: every endpoint, and data endpoints only
    last = round(args.top / args.bin)
    low = min(math.floor(row["slack"] / args.bin) for rows in runs.values() for row in rows)
    low = min(low, last)

    def bin_of(row):
        return min(math.floor(row["slack"] / args.bin + 1e-9), last)

    columns = []
    for (mode, corner), rows in runs.items():
        columns.append((f"{mode}.{corner}", collections.Counter(bin_of(row) for row in rows)))
        columns.append((f"{mode}.{corner}.data",
                        collections.Counter(bin_of(row) for row in rows if row["class"] not in NOT_DATA)))
    with open(args.out + ".histogram.tsv", "w") as text:
        text.write("from_ns\tto_ns\t" + "\t".join(name for name, _ in columns) + "\n")
        for index in range(low, last + 1):
            upper = f"{(index + 1) * args.bin:.2f}" if index < last else "above"
            text.write(f"{index * args.bin:.2f}\t{upper}\t" + "\t".join(str(count[index]) for _, count in columns)
                       + "\n")

    # Classes, one row per run
    with open(args.out + ".tsv", "w") as text:
        text.write("mode\tcorner\tclass\tendpoints\tworst_ns\tunder_line\tworst_endpoint\tworst_startpoint"
                   "\tworst_skew_ns\n")
        for (mode, corner), rows in runs.items():
            members = collections.defaultdict(list)
            for row in rows:
                members[row["class"]].append(row)
            for label, _, _ in RULES:
                group = members.get(label)
                if not group:
                    continue
                worst = min(group, key=lambda row: row["slack"])
                under = sum(1 for row in group if row["slack"] < args.line)
                text.write(f"{mode}\t{corner}\t{label}\t{len(group)}\t{worst['slack']:.3f}\t{under}"
                           f"\t{worst['endpoint']}\t{worst['startpoint']}\t{skew((mode, corner), worst)}\n")

    # Summary
    for (mode, corner), rows in runs.items():
        below = sorted(((min(row["slack"] for row in rows if row["class"] == label), label)
                        for label in {row["class"] for row in rows}))
        below = [(slack, label) for slack, label in below if slack < args.line]
        print(f"{mode} {corner}: {len(rows)} endpoints, worst {min(row['slack'] for row in rows):+.3f} ns, "
              f"{sum(1 for row in rows if row['slack'] < args.line)} under {args.line:+.2f} ns "
              f"in {len(below)} classes")
        for slack, label in below:
            group = [row for row in rows if row["class"] == label]
            under = sum(1 for row in group if row["slack"] < args.line)
            print(f"  {slack:+.3f}  {under:4d} of {len(group):4d}  {label}")
    print(f"written: {args.out}.tsv, {args.out}.histogram.tsv")


if __name__ == "__main__":
    main()
