#!/usr/bin/env python3
# ============================================================================
# tiny_chains.py
# Small scan-stitched block stand-in for the shift bench
# ============================================================================

import argparse
from pathlib import Path

CHAINS = 32
DOMAINS = ("core", "smp", "ring")

PORTS = """\
  input         clk_core;
  input         clk_smp;
  input         clk_ring;
  input         clk_shift;
  input         rst_core_n;
  input         rst_smp_n;
  input         rst_ring_n;
  input  [11:0] adc_i;
  input  [11:0] adc_q;
  output [63:0] rec_data;
  output        rec_valid;
  input         rec_ready;
  input  [7:0]  ring_in_data;
  input         ring_in_valid;
  output [7:0]  ring_out_data;
  output        ring_out_valid;
  input         test_mode;
  input         scan_en;
  input  [31:0] scan_in;
  output [31:0] scan_out;
"""


def chain_length(index):
    return 2 if index == CHAINS - 1 else 1 + (index * 5) % 13


def netlist():
    lines = [
        "module olr (clk_core, clk_smp, clk_ring, clk_shift, rst_core_n, rst_smp_n,",
        "  rst_ring_n, adc_i, adc_q, rec_data, rec_valid, rec_ready, ring_in_data,",
        "  ring_in_valid, ring_out_data, ring_out_valid, test_mode, scan_en, scan_in,",
        "  scan_out);",
        PORTS,
    ]

    # Clock muxes
    for domain in DOMAINS:
        lines.append(f"  wire {domain}_clk;")
        lines.append(f"  sg13g2_mux2_2 u_{domain}_mux (.X({domain}_clk), .A0(clk_{domain}), "
                     f".A1(clk_shift), .S(test_mode));")

    # Chains, one domain each, a buffer after every third flop
    for chain in range(CHAINS):
        domain = DOMAINS[chain % len(DOMAINS)]
        previous = f"scan_in[{chain}]"
        for position in range(chain_length(chain)):
            q = f"c{chain}_q{position}"
            lines.append(f"  wire {q};")
            lines.append(f"  sg13g2_sdfrbp_1 u_c{chain}_f{position} (.Q({q}), .Q_N(), "
                         f".CLK({domain}_clk), .D(adc_i[{(chain + position) % 12}]), "
                         f".RESET_B(rst_{domain}_n), .SCD({previous}), .SCE(scan_en));")
            previous = q
            if position % 3 == 2:
                buffered = f"c{chain}_b{position}"
                lines.append(f"  wire {buffered};")
                lines.append(f"  sg13g2_buf_1 u_c{chain}_b{position} (.X({buffered}), .A({q}));")
                previous = buffered
        lines.append(f"  sg13g2_buf_2 u_so{chain} (.X(scan_out[{chain}]), .A({previous}));")

    lines += [
        "  assign rec_data = 64'b0;",
        "  assign rec_valid = 1'b0;",
        "  assign ring_out_data = ring_in_data;",
        "  assign ring_out_valid = ring_in_valid;",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    args = parser.parse_args()

    args.directory.mkdir(parents=True, exist_ok=True)
    (args.directory / "olr_tiny.v").write_text(netlist())
    rows = ["# chain length"] + [f"{i} {chain_length(i)}" for i in range(CHAINS)]
    (args.directory / "chains.txt").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
