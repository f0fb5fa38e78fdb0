# ==============================================================================
# reset_crossings.tcl
# Asynchronous reset paths into guarded registers and SRAMs
# ==============================================================================

# Static timing stops a reset at the clear pins it reaches. With the clear
# arcs searched, a path from the reset pin to a data or SRAM input shows a
# register cleared between clock edges in that input's fan-in. Func mode only,
# so the test bypass of the synchronisers is held off.
source flow/load.tcl
if {[string match *.v $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

foreach {clock period} {clk_core 6.667 clk_smp 15.625 clk_ring 50.0} {
  if {[llength [get_ports -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set sta_preset_clear_arcs_enabled 1

set failures {}
set reset [get_ports $::env(RESET_PIN)]
foreach pattern $::env(RESET_TARGETS) {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    lappend failures "$pattern matches no cell"
    continue
  }
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -from $reset -to $pins -unconstrained -path_delay max \
               -group_path_count 1000 -endpoint_path_count 1]
  puts [format "reset %-12s %-40s %5d inputs %5d asynchronous paths" \
          $::env(RESET_PIN) $pattern [llength $pins] [llength $paths]]
  foreach path [lrange $paths 0 9] {
    puts "  reaches [get_full_name [get_property $path endpoint]]"
  }
  if {[llength $paths]} {
    lappend failures "$::env(RESET_PIN) reaches $pattern between clock edges"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "reset crossing check failed: $failure"
  }
  exit 1
}
puts "reset crossing check passed"
