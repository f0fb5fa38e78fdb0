# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

source flow/load.tcl
load_design
source flow/scan_domains.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [lmap pair $::env(SCAN_CELL_MAP) { lindex [split $pair :] 1 }]

# ------------------------------------------------------------------------------
# Scan flops, their places and clock drivers
# ------------------------------------------------------------------------------

set dump [open $::env(STAGE_OUT).flops.tsv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set clock [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  puts $dump [join [list [$inst getName] [clock_domain $inst] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock] \t]
}
close $dump

puts [exec python3 flow/scan_plan.py $::env(STAGE_OUT).flops.tsv \
  $::env(STAGE_OUT).chains.tcl $::env(STAGE_OUT).chains.tsv]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# scan_in[i] feeds the first flop, each Q the next flop's scan data, and the
# last Q reaches scan_out[i] through a port buffer of its own.
proc stitch_chain {index flops} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach name $flops {
    set inst [$::block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  # Synthesis may leave all tied scan outputs on one net, so each port gets
  # a net and a port buffer of its own.
  set port [$::block findBTerm "scan_out\[$index\]"]
  $port disconnect
  set out [odb::dbNet_create $::block "scan_out_$index"]
  $port connect $out
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [[$port getBBox] xMin] [[$::block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

source $::env(STAGE_OUT).chains.tcl

# Tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap i [$inst getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# A net left with a port's name but not on that port would read as a second
# driver of the port in a netlist written from the layout, so rename it.
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] {}} $name]_inner"
  }
}

global_connect

save_design
