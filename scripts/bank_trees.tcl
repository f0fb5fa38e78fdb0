# ==============================================================================
# bank_trees.tcl
# Clock arrival at every register clock pin
# ==============================================================================

# Environment: BANK_DEF, BANK_SPEF, BANK_SDC, BANK_MODE, BANK_CORNER (slow or
# fast), BANK_TSV and the kit views of flow/settings.mk.

foreach name {BANK_DEF BANK_SPEF BANK_SDC} {
  if {![file readable $::env($name)]} {
    puts "bank trees: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(BANK_CORNER)
if {$corner ni {slow fast}} {
  puts "bank trees: corner is slow or fast, not '$corner'"
  exit 1
}
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(BANK_DEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
read_spef $::env(BANK_SPEF)

# A clock net without parasitics would give its sinks an early arrival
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
  puts "bank trees: $bare loaded nets have no parasitics"
  exit 1
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Earliest or latest rising arrival of a clock at a pin, from the timer's
# clock paths, without uncertainty
proc clock_arrival {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} continue
    set time [$path arrival]
    if {$found eq "" || [tcl::mathfunc::$side $time $found] == $time} {
      set found [list $time $name]
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set table [open $::env(BANK_TSV) w]
puts $table [join {mode corner sink pin clock late_ns early_ns} \t]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  if {$late eq "" || $early eq ""} continue
  puts $table [join [list $::env(BANK_MODE) $corner [get_full_name [$pin instance]] [get_name $pin] \
    [lindex $late 1] [format %.4f [expr {[lindex $late 0] * 1e9}]] \
    [format %.4f [expr {[lindex $early 0] * 1e9}]]] \t]
  incr count
}
close $table
if {!$count} {
  puts "bank trees: no register clock pin has a clock arrival"
  exit 1
}
puts "bank trees: $count clock pins, $::env(BANK_MODE) at $corner, written to $::env(BANK_TSV)"
