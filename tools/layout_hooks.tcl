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
