# ==============================================================================
# layout_hooks.tcl
# Layout tool settings for the back-end stages
# ==============================================================================

# The repair steps would also buffer nets against crosstalk, which no limit
# asks for and which fills the routing channels.
set_signoff_parts -noise_cures 0

# Timing repair keeps every cell where it stands, so that registers placed by
# the clock tree stage stay beside their SRAM pins.
set ::repair_timing_args {-skip_cell_moves}

# Hold repair mends the ends under the margin and pads no others. Without
# this the repair also pads ends that meet hold narrowly, for up to 0.6% of
# the area.
set ::hold_repair_args {-skip_cell_moves -hold_missed_only}
