# ==============================================================================
# floorplan.tcl
# Outline, macros, keep-outs and pins
# ==============================================================================

source flow/load.tcl
load_design

# Buffers that synthesis leaves for placement to rebuild
remove_buffers

# ------------------------------------------------------------------------------
# Design summary for the plan
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary [open $::env(STAGE_OUT).cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $summary [join [list cell [$inst getName] [$master getName] [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \t]
}
foreach bterm [$block getBTerms] {
  puts $summary [join [list port [$bterm getName] [$bterm getIoType]] \t]
}

# Output registers of each macro, which may sit in the channel below it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getInst] isBlock] || ![$sink isInputSignal]} continue
      if {![[[$sink getInst] getMaster] isSequential]} continue
      puts $summary [join [list output_register [$inst getName] [[$sink getInst] getName]] \t]
    }
  }
}
close $summary

# ------------------------------------------------------------------------------
# Plan: outline, macros, keep-outs, channels and pins
# ------------------------------------------------------------------------------

puts [exec python3 flow/floorplan.py $::env(STAGE_OUT).cells.tsv $::env(STAGE_OUT).outline.tcl \
  $::env(STAGE_OUT).macros.tcl $::env(STAGE_OUT).pins.tcl]
source $::env(STAGE_OUT).outline.tcl
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $::env(ROUTING_LAYERS)

source $::env(STAGE_OUT).macros.tcl

source $::env(STAGE_OUT).pins.tcl

save_design
