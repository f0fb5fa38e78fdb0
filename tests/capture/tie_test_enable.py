#!/usr/bin/env python3
# ============================================================================
# tie_test_enable.py
# Netlist copy with clock gate test enables tied
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCE = re.compile(r"\.SCE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--gate", help="one gate, such as u_recorder.u_gate_skip; default every "
                                       "functional gate")
    parser.add_argument("--level", choices=("0", "1"), required=True)
    args = parser.parse_args()

    if args.gate:
        name = re.escape(args.gate)
    else:
        name = r"(?!u_occ_)\S*\.u_gate_\S*"
    head = re.compile(r"^\s*sg13g2_slgcp_1\s+\\" + name + r"\.u_cell\s+\(", re.M)

    text = args.netlist.read_text()
    pieces = []
    start = 0
    for match in head.finditer(text):
        end = text.index(";", match.end()) + 1
        cell, count = SCE.subn(f".SCE(1'b{args.level})", text[match.start():end])
        if count != 1:
            sys.exit(f"tie test enable: {count} SCE connections in {match.group(0).strip()}")
        pieces += [text[start:match.start()], cell]
        start = end
    if not pieces:
        sys.exit(f"tie test enable: no gate cell of {args.gate or 'a functional gate'} in "
                 f"{args.netlist}")
    pieces.append(text[start:])

    args.output.write_text("".join(pieces))
    print(f"tie test enable: SCE tied to {args.level} on {len(pieces) // 2} of the gate cells")


if __name__ == "__main__":
    main()
