# ==============================================================================
# endpoint_slack.tcl
# Worst setup and hold at listed endpoints
# ==============================================================================

# Environment: SLACK_DEF, SLACK_SPEF, SLACK_SDC, SLACK_MODE, SLACK_CORNER
# (slow or fast), SLACK_ENDPOINTS (one INSTANCE/PIN a line, named as in the
# DEF), SLACK_TSV and the kit views of flow/settings.mk. One corner is loaded
# at a time, so that no view takes the other corner's delays. SLACK_PARASITICS
# (spef, the default, or placement) may time a placed DEF on the layout
# stages' own estimate instead of SLACK_SPEF.

set parasitics [expr {[info exists ::env(SLACK_PARASITICS)] && $::env(SLACK_PARASITICS) ne "" ?
                      $::env(SLACK_PARASITICS) : "spef"}]
if {$parasitics ni {spef placement}} {
  puts "endpoint slack: SLACK_PARASITICS is spef or placement, not '$parasitics'"
  exit 1
}
set inputs {SLACK_DEF SLACK_SDC SLACK_ENDPOINTS}
if {$parasitics eq "spef"} {
  lappend inputs SLACK_SPEF
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    puts "endpoint slack: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(SLACK_CORNER)
if {$corner ni {slow fast}} {
  puts "endpoint slack: corner is slow or fast, not '$corner'"
  exit 1
}
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(SLACK_DEF)

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The list is checked before the parasitics are read, so that a wrong name
# fails within seconds.
set source [open $::env(SLACK_ENDPOINTS)]
set lines [split [read $source] \n]
close $source
set endpoints {}
set refused 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^\S+/\S+$} $line]} {
    puts "endpoint slack: unread line '$line' in $::env(SLACK_ENDPOINTS)"
    incr refused
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    puts "endpoint slack: no pin $line in $::env(SLACK_DEF)"
    incr refused
    continue
  }
  lappend endpoints $pin
}
if {$refused} {
  exit 1
}
if {![llength $endpoints]} {
  puts "endpoint slack: no endpoints in $::env(SLACK_ENDPOINTS)"
  exit 1
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

if {$parasitics eq "spef"} {
  read_spef $::env(SLACK_SPEF)

  # Drivers without parasitics are allowed only where nothing is loaded. A
  # SPEF of another layout would otherwise time on bare pins without a word.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare} {
    puts "endpoint slack: $bare loaded nets have no parasitics"
    exit 1
  }
} else {
  # An unplaced cell would be estimated with wires of no length
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
  if {$unplaced} {
    puts "endpoint slack: $unplaced cells of $::env(SLACK_DEF) are not placed"
    exit 1
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst slack over every clock and edge into the pin. A pin that no check
# reaches gives no path, and an unconstrained one fails the run.
proc worst_at {pin delay_type} {
  set found [find_timing_paths -path_delay $delay_type -to $pin -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  set worst [lindex $found 0]
  if {$worst eq "" || [$worst is_unconstrained]} {
    puts "endpoint slack: [get_full_name $pin] has no [expr {$delay_type eq "max" ? "setup" : "hold"}] check"
    exit 1
  }
  format %.4f [get_property $worst slack]
}

set mode $::env(SLACK_MODE)
set rows {}
foreach pin $endpoints {
  lappend rows [list [get_full_name $pin] $mode $corner [worst_at $pin max] [worst_at $pin min]]
}

# Whole design in this mode
set design {}
foreach delay_type {max min} {
  set slack [worst_slack -$delay_type]
  if {abs($slack) > 1e6} {
    puts "endpoint slack: no constrained path for $delay_type delay in $mode"
    exit 1
  }
  lappend design [format %.4f $slack]
}
lappend rows [list all $mode $corner {*}$design]

set table [open $::env(SLACK_TSV) w]
puts $table [join {endpoint mode corner setup_ns hold_ns} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "endpoint slack: [llength $endpoints] endpoints, $mode at $corner, written to $::env(SLACK_TSV)"
