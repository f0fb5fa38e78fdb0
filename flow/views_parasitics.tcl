# ==============================================================================
# views_parasitics.tcl
# Extracted parasitics for the view sessions
# ==============================================================================

# $corners are the corners loaded in the session. A SPEF that leaves a driver
# of any loaded net without parasitics stops the session, because the views
# would then time that net as if it had no wire. Drivers without loads, such
# as the dummy loads of a clock tree, have no wire to extract.
proc load_parasitics {corners} {
  if {$::env(VIEWS_SPEF) eq ""} {
    puts "Warning: no SPEF given, wire delays are placement estimates"
    estimate_parasitics -placement
    return
  }

  foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
  }

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    # An unconnected pin gives the net NULL.
    set ends [expr {$net in {"" NULL} ? 0 :
                    [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$driver ne "" && $ends < 2} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  puts "parasitics: [llength $missing] loaded drivers unannotated, $unloaded drivers without loads"
  if {[llength $missing]} {
    error "$::env(VIEWS_SPEF) leaves drivers without parasitics, such as [lrange $missing 0 4]"
  }
}
