# ==============================================================================
# equivalence_job.py
# Equivalence job of the placed netlist against the RTL
# ==============================================================================

# Usage: equivalence_job.py [--golden-gates BOXES] JOB REFERENCE NETLIST STAGES [STAGES ...]
# Paths of the reference and netlist are relative to the job's folder, one
# folder below it, since eqcheck refuses inputs in its working folder. With
# --golden-gates the reference is a gate netlist, such as a synthesized one,
# and BOXES is the macro file of a word-level reference of the same RTL.

import json
import os
import sys

arguments = sys.argv[1:]
boxes = None
if arguments[:1] == ["--golden-gates"]:
    boxes = arguments[1]
    arguments = arguments[2:]
job, reference, netlist = arguments[:3]
stages = arguments[3:]
gates = boxes is not None
boxes = boxes or f"{reference}.boxes"
# The checker runs in the job's folder and refuses paths through links, so
# the SRAM views copied into the build folder are given by their real path.
libraries = [os.path.realpath(path) for path in
             [os.environ["SLOW_CELL_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()]

# Mode replace needs the resets: without them no register of the netlist is
# tied to one of the RTL, and the search ends with no answer.
design = json.load(open("design.json"))
resets = [design["reset"]] + design.get("more_resets", [])
held = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets)

lines = [
    "input_paths:",
    f"  - ['{reference}', '{boxes}']",
    f"  - ['{netlist}', '{boxes}']",
    f"verilog_design1_top: '{os.environ['DESIGN']}'",
    f"verilog_design2_top: '{os.environ['DESIGN']}'",
    f"liberty_files: [{', '.join(repr(lib) for lib in libraries)}]",
    "mode: replace",
    # The reference's x comes from indexing past the lander count and from
    # unassigned arms (UTIL-014 findings); the netlist may take any value there.
    "golden_x: dont_care",
    f"coarse_cells: {'false' if gates else 'true'}",
    "clock: [clk_core, clk_smp, clk_ring, clk_shift]",
    # Several asynchronous clocks: glitches and crossings are left to sign-off
    "control_rule: off",
    # Scan and test bypasses are compared in functional mode
    "constants: {scan_en: 0, test_mode: 0}",
    f"reset: {{{held}}}",
    "reset_cycles: 2",
    f"hints: [{', '.join(repr(folder) for folder in stages)}]",
    f"threads: {os.environ['THREADS']}",
    "budget_wall_s: 1200",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(job, "w") as out:
    out.write("\n".join(lines) + "\n")
