# ==============================================================================
# equivalence_job.py
# Equivalence job of the placed netlist against the RTL
# ==============================================================================

# Usage: equivalence_job.py JOB REFERENCE NETLIST STAGES
# Paths of the reference and netlist are relative to the job's folder, one
# folder below it, since eqcheck refuses inputs in its working folder.

import os
import sys

job, reference, netlist, stages = sys.argv[1:5]
libraries = [os.environ["SLOW_CELL_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()

lines = [
    "input_paths:",
    f"  - ['{reference}', '{reference}.boxes']",
    f"  - ['{netlist}', '{reference}.boxes']",
    f"verilog_design1_top: '{os.environ['DESIGN']}'",
    f"verilog_design2_top: '{os.environ['DESIGN']}'",
    f"liberty_files: [{', '.join(repr(lib) for lib in libraries)}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: [clk_core, clk_smp, clk_ring, clk_shift]",
    # Several asynchronous clocks: glitches and crossings are left to sign-off
    "control_rule: off",
    # Scan is compared in functional mode
    "constants: {scan_en: 0}",
    f"hints: ['{stages}']",
    "budget_wall_s: 1200",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(job, "w") as out:
    out.write("\n".join(lines) + "\n")
