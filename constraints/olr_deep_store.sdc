# ==============================================================================
# olr_deep_store.sdc
# Deep snapshot store read timing, func and capture
# ==============================================================================

# ------------------------------------------------------------------------------
# Deep snapshot macros
# ------------------------------------------------------------------------------

# The 1024x64 macros need more than a core period from clock to data out.
# Their wrapper passes no request to the macro in the cycle after an
# operation and loads the read data register only on the second edge after
# a read with no operation between, from any state that scan can load. The
# macro's data out is therefore captured two cycles after its clock edge
# and held for one. The rule is proven on the wrapper from an unconstrained
# start (make deep-wrapper-proof, with a bad copy that must fail).
set deep_store_macros [get_cells {u_snap_ram0.g_macro.u_macro u_snap_ram1.g_macro.u_macro}]
set_multicycle_path -setup 2 -from $deep_store_macros
set_multicycle_path -hold  1 -from $deep_store_macros
