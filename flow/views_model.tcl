# ==============================================================================
# views_model.tcl
# Timing model of the block at one corner
# ==============================================================================

# Only the named corner is loaded. With both corners in one session the fast
# model took slow values, such as a minimum period of 6.0 ns for 2.6 on
# clk_core.
set corner $::env(VIEWS_CORNER)
set corner_name [string toupper $corner]

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

define_corners $corner
read_liberty -corner $corner $::env(${corner_name}_CELL_LIB)
foreach lib $::env(SRAM_${corner_name}_LIBS) {
  read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/wire_rc.tcl

source flow/views_parasitics.tcl
load_parasitics $corner

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The constraints carry no set_driving_cell. A driver on the clock ports would
# be counted into every arc of the model, which the chip then reads as extra
# hold margin.
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name [file tail $::env(STAGE_OUT)] -corner $corner $::env(STAGE_OUT).lib
