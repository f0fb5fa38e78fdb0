#!/usr/bin/env python3
# ============================================================================
# drop_reset.py
# Netlist copy with unreset, self-holding output flops
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
HEAD = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def statements(text):
    # Instances and declarations end at a semicolon; names hold none
    start = 0
    for match in re.finditer(";", text):
        yield start, match.end()
        start = match.end()
    yield start, len(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    driver = {}
    cells = {}
    for start, end in statements(text):
        head = HEAD.match(text, start, end)
        if not head:
            continue
        pins = dict(PIN.findall(text, start, end))
        cells[(start, end)] = (head.group(1), head.group(2), pins)
        for pin in ("X", "Q"):
            if pin in pins:
                driver[pins[pin]] = (start, end)

    # Through output buffers back to the flop
    edits = []
    for port in args.ports:
        net = port
        while True:
            if net not in driver:
                sys.exit(f"drop_reset: no driver of {net}")
            span = driver[net]
            cell, name, pins = cells[span]
            if "RESET_B" in pins and "Q" in pins:
                break
            if not re.match(r"sg13g2_buf_\d+$", cell):
                sys.exit(f"drop_reset: {port} is driven through {cell} {name}")
            net = pins["A"]
        print(f"{port}: flop {name} ({cell}) loses its reset and holds its Q")
        body = text[span[0]:span[1]]
        body = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", body)
        body = re.sub(r"\.D\s*\([^()]*\)", f".D({pins['Q']})", body)
        edits.append((span, body))

    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    args.output.write_text(text)


if __name__ == "__main__":
    main()
