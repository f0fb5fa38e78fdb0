# ==============================================================================
# views_sdc.tcl
# Mode constraints with port budgets resolved
# ==============================================================================

source flow/load.tcl
read_db $::env(STAGE_IN)
source flow/wire_rc.tcl

# The port budgets are set against the mean clock arrival of the routed tree,
# so the parasitics must be loaded before the constraints are read.
source flow/views_parasitics.tcl
load_parasitics {slow fast}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_GRADE)_$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -map_hpins $::env(STAGE_OUT).sdc
