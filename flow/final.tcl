# ==============================================================================
# final.tcl
# Extraction, final timing, database, DEF and netlist
# ==============================================================================

source flow/back_end_load.tcl
set ::clock_tree_built 1
load_back_end
tree_constraints

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT).spef
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set scan_stitched 1
set cells_legal   1
source flow/checks.tcl
report_stage_timing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_design
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUT).v
