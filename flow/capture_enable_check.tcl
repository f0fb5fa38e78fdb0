# ==============================================================================
# capture_enable_check.tcl
# Capture-enable paths under the flow constraints
# ==============================================================================

source flow/load.tcl
read_db $::env(STAGE_IN)
source flow/wire_rc.tcl
read_sdc $::env(CHECK_SDC)

# Each capture-enable bit feeds its OCC sequence on the functional clock. The
# flow must time these paths, so each needs at least one constrained path.
set failures {}
foreach {occ clock} {u_occ_core clk_core u_occ_smp clk_smp} {
  set paths [find_timing_paths -from [get_cells $occ.capture_enable*] -to [get_clocks $clock] \
               -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend failures "$occ: no timed path from its capture-enable bit into $clock"
    continue
  }
  foreach path $paths {
    puts [format "capture enable  %-10s %-50s slack %7.3f" $occ \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "capture-enable check failed: $failure"
  }
  exit 1
}
puts "capture-enable check passed"
