# ==============================================================================
# clock_report.tcl
# Clock insertion, skew and slack of one mode and corner
# ==============================================================================

# Environment: CLOCK_DEF, CLOCK_SPEF (empty for placement estimates),
# CLOCK_MODE, CLOCK_CORNER (slow, typ or fast), CLOCK_SDC, CLOCK_TSV,
# CLOCK_SLACK_TSV, and the kit views of flow/settings.mk. One corner is
# loaded at a time, as sign-off does.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(CLOCK_CORNER)
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------------------

# Latest (max) or earliest (min) rising-edge arrival of one clock at one pin,
# or nothing
proc clock_arrival {pin clock side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [$path arrival]
    if {$found eq "" || [tcl::mathfunc::$side $time $found] == $time} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The clock controllers' own registers run on the clocks ahead of the OCC
# muxes and are not sinks of the trees, so they are counted apart.
proc controller {pin} {
  set name [get_full_name [$pin instance]]
  expr {[string match u_occ_* $name] || [string match u_ring_clk_mux* $name]}
}

sta::worst_slack_cmd max
set out [open $::env(CLOCK_TSV) w]
puts $out "mode\tcorner\tclock\tsinks\tmacros\tinsertion_ns\tearliest_ns\tskew_ns\tregister_skew_ns\tmacro_lead_ns\tcontrollers\tmin_insertion_ns"
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  set late {}
  set macro_late {}
  set early {}
  set controllers 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[controller $pin]} {
      incr controllers
      continue
    }
    set time [clock_arrival $pin $clock max]
    if {$time eq ""} continue
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend macro_late $time
    } else {
      lappend late $time
    }
    lappend early [clock_arrival $pin $clock min]
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend macro_pins($clock) [list [get_full_name $pin] $time]
    }
  }
  if {![llength $late]} continue
  set latest_register($clock) [tcl::mathfunc::max {*}$late]
  set all [concat $late $macro_late]
  set insertion [tcl::mathfunc::max {*}$all]
  set earliest  [tcl::mathfunc::min {*}$all]
  set first     [tcl::mathfunc::min {*}$early]

  # Skew over every sink of the domain, SRAM clock pins included. The lead of
  # the earliest SRAM pin is taken against the mean register arrival.
  set skew          [expr {$insertion - $earliest}]
  set register_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set macro_lead    0.0
  if {[llength $macro_late]} {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late]] / [llength $late]}]
    set macro_lead [expr {$mean - [tcl::mathfunc::min {*}$macro_late]}]
  }
  puts $out [format "%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f" $::env(CLOCK_MODE) $corner $clock \
    [llength $late] [llength $macro_late] [expr {$insertion * 1e9}] [expr {$earliest * 1e9}] \
    [expr {$skew * 1e9}] [expr {$register_skew * 1e9}] [expr {$macro_lead * 1e9}] $controllers [expr {$first * 1e9}]]
}
close $out

# ------------------------------------------------------------------------------
# SRAM clock pins against their plan
# ------------------------------------------------------------------------------

# Each SRAM clock pin against the latest register of its domain, beside the
# offset that the tree stage planned for it from its own estimate
if {[info exists ::env(CLOCK_SRAM_TSV)] && $::env(CLOCK_SRAM_TSV) ne ""} {
  set planned {}
  set plan [open $::env(CLOCK_SRAM_PLAN)]
  gets $plan
  while {[gets $plan line] >= 0} {
    lassign [split $line \t] name latest planned_at allowed tree built
    dict set planned $name [list [expr {$planned_at - $latest}] [expr {$allowed - $latest}] [expr {$built - $latest}]]
  }
  close $plan
  set out [open $::env(CLOCK_SRAM_TSV) w]
  puts $out "mode\tcorner\tclock\tpin\tarrival_ns\tlatest_register_ns\toffset_ns\tplanned_offset_ns\tallowed_offset_ns\ttree_stage_offset_ns"
  foreach clock [array names macro_pins] {
    foreach item $macro_pins($clock) {
      lassign $item name time
      if {![dict exists $planned $name]} {
        puts "clock report: $name has no planned arrival"
        exit 1
      }
      puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $::env(CLOCK_MODE) $corner $clock $name \
        [expr {$time * 1e9}] [expr {$latest_register($clock) * 1e9}] [expr {($time - $latest_register($clock)) * 1e9}] \
        {*}[dict get $planned $name]]
    }
  }
  close $out
}

# ------------------------------------------------------------------------------
# Slack of the mode
# ------------------------------------------------------------------------------

set out [open $::env(CLOCK_SLACK_TSV) w]
puts $out "mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $::env(CLOCK_MODE) $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
close $out
