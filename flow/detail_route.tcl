# ==============================================================================
# detail_route.tcl
# Detailed route and antenna repair
# ==============================================================================

source flow/back_end_load.tcl
set ::clock_tree_built 1
load_back_end
tree_constraints

# The time limit ends a route that does not converge, with its violations
# left in the report.
file delete $::env(STAGE_OUT).drc.rpt
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT)

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The router cures the antennas it can. What is left gets diodes and a
# second pass of the router over the touched nets.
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
# Checks
# ------------------------------------------------------------------------------

# The router leaves no report when nothing is left to report.
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
check_placement -verbose
puts "route result: $violations DRC violations, $antennas antenna violations"

save_design
