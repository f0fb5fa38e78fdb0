# ==============================================================================
# grid.tcl
# Power grid: rails, Metal5 and TopMetal1 straps
# ==============================================================================

source flow/load.tcl
load_design

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Block supply pins are the TopMetal1 straps. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
  -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET) -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET)

# Metal1 and Metal5 both run horizontally. A via stack along a whole strap
# would close every Metal2 to Metal4 track that crosses it, so the Metal5
# straps lie between rails and join only the TopMetal1 straps. The rails reach
# TopMetal1 through stacks where they cross its straps.
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4; Metal5 straps cross them and
# join the TopMetal1 straps above.
set srams [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]
define_pdn_grid -macro -name sram -instances $srams -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_M5_WIDTH) \
  -pitch $::env(MACRO_M5_PITCH) -offset [expr {$::env(MACRO_M5_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_design
