# ==============================================================================
# views_abstract.tcl
# Abstract LEF and netlists of the block
# ==============================================================================

source flow/load.tcl
read_db $::env(STAGE_IN)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the chip
# routes across the block on TopMetal2 alone and meets the supply pins there.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_verilog $::env(STAGE_OUT).v
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUT)_nofill.v
