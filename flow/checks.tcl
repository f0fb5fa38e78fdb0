# ==============================================================================
# checks.tcl
# Stage checks: constraints, macros, supplies, timing
# ==============================================================================

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port constrains, so each one is looked up again. Before the
# stitch, open scan data pins are the only endpoints allowed to be
# unconstrained.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_report \n] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match *unconstrained* $endpoint]} continue
  if {!$scan_stitched && [string match */SCD $endpoint]} continue
  set pins [get_pins -quiet $endpoint]
  if {$pins eq ""} { set pins [get_ports -quiet $endpoint] }
  if {$pins ne "" && [llength [find_timing_paths -to $pins -path_delay max]]} continue
  lappend unconstrained $endpoint
}
if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 19] \n]
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
# Cells touch the rails only once they are legal
if {$cells_legal} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "grid of $net: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "stage check failed: $failure"
  }
  exit 1
}
puts "stage checks passed"

# ------------------------------------------------------------------------------
# Timing by clock
# ------------------------------------------------------------------------------

proc report_stage_timing {} {
  foreach clock [all_clocks] {
    set line [format "timing %-10s" [get_name $clock]]
    foreach {kind corner} {max slow min fast} {
      # One path comes back for each path group, the clock's own, path delay
      # and asynchronous, so the worst of them is taken.
      set paths [find_timing_paths -path_delay $kind -to $clock -corner $corner -group_path_count 1]
      set slacks [lmap path $paths { get_property $path slack }]
      set slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      append line [format "  %s %8s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    }
    puts $line
  }
}
