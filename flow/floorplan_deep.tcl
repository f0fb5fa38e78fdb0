# ==============================================================================
# floorplan_deep.tcl
# Outline, macros, keep-outs and pins, deep-store derivative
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

# Output registers of each macro, which may sit in the channel below it. A
# register that loads only on an enable, as the deep macros' do, is reached
# through the few gates of its load mux, and these go with it.
proc register_behind {sink} {
  set cells {}
  while {![[[$sink getInst] getMaster] isSequential]} {
    set inst [$sink getInst]
    set signals [lmap term [$inst getITerms] { expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]} }]
    set outputs [lmap term $signals { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $cells] == 3 || [llength $outputs] != 1 || [llength $signals] > 5} { return {} }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} { return {} }
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} { return {} }
    lappend cells $inst
    set sink [lindex $loads 0]
  }
  lappend cells [$sink getInst]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getInst] isBlock] || ![$sink isInputSignal]} continue
      foreach cell [register_behind $sink] {
        puts $summary [join [list output_register [$inst getName] [$cell getName]] \t]
      }
    }
  }
}
close $summary

# ------------------------------------------------------------------------------
# Plan: outline, macros, keep-outs, channels and pins
# ------------------------------------------------------------------------------

puts [exec python3 flow/floorplan_deep.py $::env(STAGE_OUT).cells.tsv $::env(STAGE_OUT).outline.tcl \
  $::env(STAGE_OUT).macros.tcl $::env(STAGE_OUT).pins.tcl]
source $::env(STAGE_OUT).outline.tcl
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $::env(ROUTING_LAYERS)

source $::env(STAGE_OUT).macros.tcl

source $::env(STAGE_OUT).pins.tcl

save_design
