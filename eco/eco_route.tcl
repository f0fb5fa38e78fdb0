# ==============================================================================
# eco_route.tcl
# Detailed route, fill and views after a functional ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router goes on from the wires that the edits left, so only the touched
# nets are routed again, with their neighbours where they must give way.
file delete $::env(STAGE_OUT).drc.rpt
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT)

set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT)
  set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
  puts "antenna violations after repair: $antennas"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router leaves no report when nothing is left to report.
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco route result: $violations DRC violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT).spef
}

# ------------------------------------------------------------------------------
# Checks, reports and views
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

# The views are written first, so that a failed route can be looked at.
if {$violations > 0 || $antennas > 0} {
  puts "stage check failed: $violations DRC violations, $antennas antenna violations"
  exit 1
}
