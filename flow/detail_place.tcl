# ==============================================================================
# detail_place.tcl
# Repair, scan enable tree and detailed placement
# ==============================================================================

source flow/load.tcl
load_design

# Port buffers, then repair. Liberty's fanout limit of 8 also builds the
# scan_en and reset trees here.
buffer_ports
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Setup repair on placed wires, so that the placed design is judged with its
# buffering and sizing rather than with the unrepaired netlist.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

source flow/spares.tcl
global_connect

join_channel_groups
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set scan_stitched 1
set cells_legal   1
source flow/checks.tcl
report_stage_timing
report_design_area

save_design
write_verilog $::env(STAGE_OUT).v
