# ==============================================================================
# eco.tcl
# Timing repair on the routed, extracted layout
# ==============================================================================

source flow/back_end_load.tcl
set ::clock_tree_built 1
load_back_end
tree_constraints

# Repair needs free sites beside the cells it changes
remove_fillers

# The channel registers stand at their SRAM pins by now. The repair legalizes
# on its own, and a fence would push its new buffers out of the channels,
# hundreds of microns from the pins they drive.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Rounds of repair on extracted parasitics, each routed again and undone
# where it loses
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args $::repair_timing_args -hold_args $::hold_repair_args \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -route_args [list -droute_time_limit $::env(DROUTE_TIME_LIMIT)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Routing and antenna state after the repair
file delete $::env(STAGE_OUT).drc.rpt
drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "eco result: $violations DRC violations, $antennas antenna violations"

extract_parasitics -ext_model_file $::env(RCX_RULES)
set scan_stitched 1
set cells_legal   1
source flow/checks.tcl
report_stage_timing

save_design
