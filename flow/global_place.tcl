# ==============================================================================
# global_place.tcl
# Global placement
# ==============================================================================

source flow/load.tcl
load_design

global_placement -skip_io -density $::env(PLACE_DENSITY) \
  -timing_driven

source flow/keepouts.tcl
move_out_of_keepouts

estimate_parasitics -placement
set scan_stitched 0
set cells_legal   0
source flow/checks.tcl
report_stage_timing

save_design
