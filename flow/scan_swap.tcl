# ==============================================================================
# scan_swap.tcl
# Plain flops to scan flops
# ==============================================================================

source flow/load.tcl
load_design
source flow/scan_domains.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped 0

# Each flop is rebuilt under its own name on the scan master, with the same
# connections, and its scan enable on the scan_en port net. Scan data is left
# open until the chains are stitched after placement.
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} continue
    if {[clock_domain $inst] eq ""} {
      incr skipped
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]

    # A rebuilt flop leaves its channel group, and legalizing would then push
    # it out of the channel, which the group holds exclusively.
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "scan swap: $swapped flops swapped, $skipped left plain"

save_design
