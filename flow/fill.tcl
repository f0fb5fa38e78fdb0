# ==============================================================================
# fill.tcl
# Filler cells ahead of detailed routing
# ==============================================================================

source flow/back_end_load.tcl
set ::clock_tree_built 1
load_back_end
tree_constraints

# Fillers go in before detailed routing so that the router sees their rails.
# Decap cells are left out because they break the Metal1 rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_design
