# ==============================================================================
# global_route.tcl
# Tracks, global route, repair and antenna diodes
# ==============================================================================

source flow/back_end_load.tcl
set ::clock_tree_built 1
load_back_end
tree_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Tracks on the cell grid
# ------------------------------------------------------------------------------

# The kit's tracks miss the cells' grid, so every signal layer gets the site
# width across and a ninth of the row height upright.
foreach layer_name $::env(TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRT_ALLOW_CONGESTION 1 lets a route with overflow go on to detailed routing,
# for a look at where it fails. The overflow is still reported and counted.
set congestion_args [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
file delete $::env(STAGE_OUT).congestion.rpt $::env(STAGE_OUT).congestion_repair.rpt
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose {*}$congestion_args

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::repair_timing_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_args
join_channel_groups
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion_repair.rpt

# The incremental route reports overflow without stopping, so its report,
# which is written only where congestion is left, is read here.
proc overflow_edges {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set edges [regexp -all -line {^violation type} [read $report]]
  close $report
  return $edges
}
set overflow [overflow_edges $::env(STAGE_OUT).congestion_repair.rpt]
puts "global route overflow after repair: $overflow gcell edges"

# An incremental route only moves the nets near its overflow. Where some is
# left, all nets are routed again around the repaired netlist.
if {$overflow > 0} {
  file delete $::env(STAGE_OUT).congestion_reroute.rpt
  global_route -congestion_iterations $::env(GRT_REROUTE_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(STAGE_OUT).congestion_reroute.rpt
  set overflow [overflow_edges $::env(STAGE_OUT).congestion_reroute.rpt]
  puts "global route overflow after a full reroute: $overflow gcell edges"
}
if {$overflow > 0 && !$::env(GRT_ALLOW_CONGESTION)} {
  puts "stage check failed: global route overflow"
  exit 1
} elseif {$overflow > 0} {
  puts "stage check waived by GRT_ALLOW_CONGESTION: global route overflow on $overflow gcell edges"
}

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
puts "antenna violations on global routes: [check_antennas]"

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set scan_stitched 1
set cells_legal   1
source flow/checks.tcl
report_stage_timing
report_design_area

save_design
