# ==============================================================================
# back_end_load.tcl
# Constraints and tool settings behind the clock tree
# ==============================================================================

source flow/load.tcl

proc load_back_end {} {
  load_design
  uplevel #0 source $::env(LAYOUT_HOOKS)
}

proc tree_constraints {} {
  set_propagated_clock [all_clocks]

  # Hold into the SRAMs gets HOLD_SRAM_MARGIN on top of the hold uncertainty.
  set sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend sram_clocks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SRAM_MARGIN)}] $sram_clocks
}
