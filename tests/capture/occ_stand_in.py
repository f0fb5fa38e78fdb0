#!/usr/bin/env python3
# ============================================================================
# occ_stand_in.py
# Netlist copy with a model in place of the core OCC
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--module", default="olr_occ")
    args = parser.parse_args()

    occ = "u_occ_core"
    text = args.netlist.read_text()

    # The mode multiplexer is the last cell of the OCC, and its output net
    # is the root of the domain's clock tree
    head = re.compile(r"^\s*\w+\s+\\" + re.escape(occ) + r"\.u_mode_mux\.u_cell\s+\(", re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"occ stand-in: no mode multiplexer of {occ} in {args.netlist}")
    end = text.index(";", match.end()) + 1
    root = re.search(r"\.X\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[match.end():end])
    if not root:
        sys.exit(f"occ stand-in: no output net on the mode multiplexer of {occ}")

    # The model takes its own enable bit from the head of chain 31, so it
    # holds the same value as the core bit after every load. The OCC cells
    # of the netlist stay in place and drive nothing.
    stand_in = (f" {args.module} \\{occ}.stand_in  (.clk_func(clk_core),\n"
                f"    .clk_shift(clk_shift),\n"
                f"    .test_mode(test_mode),\n"
                f"    .scan_en(scan_en),\n"
                f"    .rst_n(rst_core_n),\n"
                f"    .capture_enable_si(scan_in[31]),\n"
                f"    .capture_enable_so(),\n"
                f"    .clk_out({root.group(1).strip()} ));")
    args.output.write_text(text[:match.start()] + "\n" + stand_in + text[end:])
    print(f"occ stand-in: {occ} mode multiplexer replaced by {args.module}")


if __name__ == "__main__":
    main()
