# ==============================================================================
# estimate_correlation.tcl
# Endpoint timing and insertion of one database
# ==============================================================================

# Environment: CORRELATION_DEF, CORRELATION_SPEF (empty for the placement
# estimate of the layout stages), CORRELATION_MODE, CORRELATION_CORNER (slow
# times setup, fast times hold), CORRELATION_SDC, CORRELATION_CLOCK,
# CORRELATION_TSV (one row per endpoint of the clock), CORRELATION_INSERTION
# (one row per clock) and the kit views of flow/settings.mk. One corner is
# loaded at a time. Optional: CORRELATION_LABEL names the parasitics in the
# tables (placement or the SPEF's file name by default).

set spef $::env(CORRELATION_SPEF)
set inputs {CORRELATION_DEF CORRELATION_SDC}
if {$spef ne ""} {
  lappend inputs CORRELATION_SPEF
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    puts "estimate correlation: $name $::env($name) can't be read"
    exit 1
  }
}

set corner $::env(CORRELATION_CORNER)
if {$corner ni {slow fast}} {
  puts "estimate correlation: corner is slow or fast, not '$corner'"
  exit 1
}
set delay_type [expr {$corner eq "slow" ? "max" : "min"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(CORRELATION_DEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source flow/wire_rc.tcl
if {$spef eq ""} {
  # An unplaced cell would be estimated with wires of no length
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "estimate correlation: $unplaced cells of $::env(CORRELATION_DEF) are not placed"
    exit 1
  }
  estimate_parasitics -placement
  set parasitics placement
} else {
  read_spef $spef
  set parasitics [file tail $spef]

  # Drivers without parasitics are allowed only where nothing is loaded
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare > 0} {
    puts "estimate correlation: $bare loaded nets have no parasitics"
    exit 1
  }
}

if {[info exists ::env(CORRELATION_LABEL)] && $::env(CORRELATION_LABEL) ne ""} {
  set parasitics $::env(CORRELATION_LABEL)
}

set mode  $::env(CORRELATION_MODE)
set clock $::env(CORRELATION_CLOCK)
if {[get_clocks -quiet $clock] eq ""} {
  puts "estimate correlation: $::env(CORRELATION_SDC) defines no clock $clock"
  exit 1
}

# ------------------------------------------------------------------------------
# Insertion at the register clock pins
# ------------------------------------------------------------------------------

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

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

# The clock controllers run ahead of the OCC muxes and are no sinks of the
# trees. SRAM clock pins are counted with the registers. Every arrival is
# kept by clock and instance for the launch latency of the paths.
sta::worst_slack_cmd $delay_type
set out [open $::env(CORRELATION_INSERTION) w]
puts $out [join {mode corner parasitics clock sinks insertion_ns mean_ns earliest_ns} \t]
set arrivals {}
foreach name [lsort [lmap c [all_clocks] { get_name $c }]] {
  set late {}
  set early {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    set time [clock_arrival $pin $name max]
    if {$time eq ""} continue
    set first [clock_arrival $pin $name min]
    if {[dict exists $arrivals $name $instance]} {
      lassign [dict get $arrivals $name $instance] other_late other_early
      set time  [expr {max($time, $other_late)}]
      set first [expr {min($first, $other_early)}]
    }
    dict set arrivals $name $instance [list $time $first]
    if {[string match u_occ_* $instance] || [string match u_ring_clk_mux* $instance]} continue
    lappend late $time
    lappend early $first
  }
  if {![llength $late]} continue
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $out [join [list $mode $corner $parasitics $name [llength $late] [ns [tcl::mathfunc::max {*}$late]] \
    [ns $mean] [ns [tcl::mathfunc::min {*}$early]]] \t]
}
close $out

# ------------------------------------------------------------------------------
# Every endpoint of the clock
# ------------------------------------------------------------------------------

# The launch latency is the late (setup) or early (hold) clock arrival at the
# startpoint's register, and the capture latency that of the worst path at
# the endpoint. A search frees the path ends of the last one, so each row is
# written before the next search.
set out [open $::env(CORRELATION_TSV) w]
puts $out [join {mode corner parasitics check endpoint startpoint launch_clock slack_ns
                 arrival_ns required_ns launch_latency_ns capture_latency_ns} \t]
set seen {}
foreach path_end [find_timing_paths -path_delay $delay_type -to [get_clocks $clock] -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  if {[$path_end is_unconstrained]} continue
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} continue
  dict set seen $end 1
  set start [get_full_name [get_property $path_end startpoint]]
  set launch [get_property $path_end startpoint_clock]
  set launch [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}]
  set instance [file dirname $start]
  set latency none
  if {[dict exists $arrivals $launch $instance]} {
    set latency [ns [lindex [dict get $arrivals $launch $instance] [expr {$delay_type eq "max" ? 0 : 1}]]]
  }
  puts $out [join [list $mode $corner $parasitics [expr {$delay_type eq "max" ? "setup" : "hold"}] $end \
    $start $launch [ns [$path_end slack]] [ns [$path_end data_arrival_time]] \
    [ns [$path_end data_required_time]] $latency [ns [$path_end target_clk_delay]]] \t]
}
close $out
if {![dict size $seen]} {
  puts "estimate correlation: no path ends at $clock"
  exit 1
}

# ------------------------------------------------------------------------------
# Wire capacitance of every net
# ------------------------------------------------------------------------------

# Optional: CORRELATION_NETS, one row per net with its wire capacitance and
# whether a clock of the mode drives it, for the measure of the routed wires.
if {[info exists ::env(CORRELATION_NETS)] && $::env(CORRELATION_NETS) ne ""} {
  set clock_nets {}
  set drivers [lmap port [get_ports -quiet -filter "direction == input"] { sta::get_port_pin $port }]
  foreach pin [concat $drivers [get_pins -hierarchical -quiet -filter "direction == output"]] {
    if {![sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    dict set clock_nets [get_full_name $net] 1
  }
  set scene [lindex [sta::scenes] 0]
  set out [open $::env(CORRELATION_NETS) w]
  puts $out [join {net clock wire_ff} \t]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    puts $out [join [list $name [dict exists $clock_nets $name] \
      [format %.4f [expr {[$net wire_capacitance $scene $delay_type] * 1e15}]]] \t]
  }
  close $out
}
