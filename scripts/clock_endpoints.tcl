# ==============================================================================
# clock_endpoints.tcl
# Worst setup path of every endpoint of a clock
# ==============================================================================

# Environment: ENDPOINT_DEF, ENDPOINT_SPEF, ENDPOINT_SDC, ENDPOINT_MODE,
# ENDPOINT_CORNER (slow or fast), ENDPOINT_CLOCK, ENDPOINT_TSV and the kit
# views of flow/settings.mk. One corner is loaded at a time.

foreach name {ENDPOINT_DEF ENDPOINT_SPEF ENDPOINT_SDC} {
  if {![file readable $::env($name)]} {
    puts "clock endpoints: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(ENDPOINT_CORNER)
if {$corner ni {slow fast}} {
  puts "clock endpoints: corner is slow or fast, not '$corner'"
  exit 1
}
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(ENDPOINT_DEF)

# A cell without a timing view drops its paths without a word
set untimed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend untimed $master
  }
}
if {[llength $untimed]} {
  puts "clock endpoints: no Liberty view at $corner for [join $untimed {, }]"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
read_spef $::env(ENDPOINT_SPEF)

# ------------------------------------------------------------------------------
# Parasitics check
# ------------------------------------------------------------------------------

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
  puts "clock endpoints: $bare loaded nets have no parasitics"
  exit 1
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set clock [get_clocks -quiet $::env(ENDPOINT_CLOCK)]
if {![llength $clock]} {
  puts "clock endpoints: no clock $::env(ENDPOINT_CLOCK) in $::env(ENDPOINT_SDC)"
  exit 1
}

# Every path group is searched, so that paths under a maximum delay between
# clocks are listed with the registers of the clock.
set found [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {![llength $found]} {
  puts "clock endpoints: no setup path ends at $::env(ENDPOINT_CLOCK)"
  exit 1
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

set table [open $::env(ENDPOINT_TSV) w]
puts $table [join {mode corner endpoint startpoint launch_clock slack_ns} \t]
set seen {}
foreach path_end $found {
  if {[$path_end is_unconstrained]} continue
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} continue
  dict set seen $end 1
  puts $table [join [list $::env(ENDPOINT_MODE) $corner $end \
    [get_full_name [get_property $path_end startpoint]] \
    [clock_name [get_property $path_end startpoint_clock]] \
    [format %.4f [get_property $path_end slack]]] \t]
}
close $table
puts "clock endpoints: [dict size $seen] endpoints of $::env(ENDPOINT_CLOCK), $::env(ENDPOINT_MODE) at $corner,\
      written to $::env(ENDPOINT_TSV)"
