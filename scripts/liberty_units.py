#!/usr/bin/env python3
# ==============================================================================
# liberty_units.py
# Copy of a Liberty file with capacitance limits in its own unit
# ==============================================================================
"""Writes a copy of a Liberty file in which every max_capacitance given in
farads is restated in the library's capacitive_load_unit.

Some SRAM views of the flow platform give the A_DOUT limit as "6.4e-14", a
value in farads, under a unit of 1 pF, so that every output pin reads as over
its limit. A value below one attofarad of the library's unit cannot be meant
as written, and only such values are converted.
"""

import argparse
import re
import sys

UNIT_RE = re.compile(r'capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)')
LIMIT_RE = re.compile(r'(max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?(\s*;)')
FARADS = {"ff": 1e-15, "pf": 1e-12}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    unit = UNIT_RE.search(text)
    if not unit or unit.group(2).lower() not in FARADS:
        sys.exit(f"{args.source}: no capacitive_load_unit in ff or pf")
    unit_farads = float(unit.group(1)) * FARADS[unit.group(2).lower()]

    fixed = 0

    def restate(match):
        nonlocal fixed
        value = float(match.group(2))
        if value <= 0 or value * unit_farads >= 1e-18:
            return match.group(0)
        fixed += 1
        return f"{match.group(1)}{value / unit_farads:.6g}{match.group(3)}"

    text = LIMIT_RE.sub(restate, text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {fixed} max_capacitance values restated from farads")


if __name__ == "__main__":
    main()
