# ==============================================================================
# skew_split.tcl
# Skew of each class's worst path, arrival and derate
# ==============================================================================

# Environment: SKEW_DEF, SKEW_SPEF, SKEW_SDC, SKEW_MODE, SKEW_CORNER (slow or
# fast), SKEW_PREFIX (the outputs are PREFIX.tsv, .endpoints.tsv,
# .classes.tsv, .insertion.tsv, .sram.tsv and .paths), PYTHON and the kit
# views of flow/settings.mk. One corner is loaded at a time.

foreach name {SKEW_DEF SKEW_SPEF SKEW_SDC} {
  if {![file readable $::env($name)]} {
    puts "skew split: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(SKEW_CORNER)
if {$corner ni {slow fast}} {
  puts "skew split: corner is slow or fast, not '$corner'"
  exit 1
}
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_CELL_LIB) $::env(SRAM_${corner_name}_LIBS)] {
  read_liberty $lib
}

read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
read_spef $::env(SKEW_SPEF)

set mode   $::env(SKEW_MODE)
set prefix $::env(SKEW_PREFIX)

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
  puts "skew split: $bare loaded nets have no parasitics"
  exit 1
}

set clock [get_clocks -quiet clk_core]
if {![llength $clock]} {
  puts "skew split: no clock clk_core in $::env(SKEW_SDC)"
  exit 1
}

# ------------------------------------------------------------------------------
# Endpoints and the worst of each class
# ------------------------------------------------------------------------------

set table [open $prefix.endpoints.tsv w]
puts $table [join {mode corner endpoint startpoint launch_clock slack_ns} \t]
set seen {}
foreach path_end [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  if {[$path_end is_unconstrained]} continue
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} continue
  dict set seen $end 1
  set launch [get_property $path_end startpoint_clock]
  puts $table [join [list $mode $corner $end [get_full_name [get_property $path_end startpoint]] \
    [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}] \
    [format %.4f [get_property $path_end slack]]] \t]
}
close $table
if {![dict size $seen]} {
  puts "skew split: no setup path ends at clk_core"
  exit 1
}

# The classes are those of the endpoint slack report
if {[catch {exec $::env(PYTHON) [file join [file dirname [info script]] skew_split.py] classes \
              $prefix.endpoints.tsv --out $prefix.classes.tsv 2>@ stderr} message]} {
  puts "skew split: endpoint classes failed: $message"
  exit 1
}
set source [open $prefix.classes.tsv]
set worst [lrange [split [string trimright [read $source] \n] \n] 1 end]
close $source

# ------------------------------------------------------------------------------
# Clock paths of one report
# ------------------------------------------------------------------------------

# The launch clock path runs from the first clock edge to the start
# register's clock pin, the capture clock path from the second edge to the
# last pin before the required time. Times are taken from each edge.
proc clock_paths {report start_inst} {
  set section launch
  set launch {}
  set capture {}
  set in_clock 1
  set crpr 0.0
  set edge 0.0
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[string match "*data required time*" $line]} break
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((.+)\)\s*$} $line -> delay time pin cell]} continue
    set arrival [expr {$time - $edge}]
    if {$section eq "launch"} {
      if {!$in_clock} continue
      lappend launch [list $pin $arrival]
      if {[string equal -length [string length $start_inst/] $start_inst/ $pin]} {
        set in_clock 0
      }
    } else {
      lappend capture [list $pin $arrival]
    }
  }

  # A start at a port or an ideal clock has no launch clock pins
  if {$in_clock || [llength $launch] < 2} {
    set launch {}
  }
  list $launch $capture $crpr
}

# Last pin that both clock paths share, with its launch and capture times
proc common_point {launch capture} {
  set common {}
  foreach item $launch other $capture {
    if {$item eq "" || $other eq "" || [lindex $item 0] ne [lindex $other 0]} break
    set common [list [lindex $item 0] [lindex $item 1] [lindex $other 1]]
  }
  return $common
}

# An endpoint is a register pin or an output port
proc terminal {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] ? $pin : [get_ports $name]}
}

proc report_path {from to} {
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 4
  sta::redirect_string_end
}

# ------------------------------------------------------------------------------
# Clock arrivals at every sink
# ------------------------------------------------------------------------------

# Earliest or latest arrival of the rising edge of clk_core at a pin, from
# the timer's clock paths, without uncertainty. The clock pin list of the
# path is kept with it.
proc clock_arrival {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || [tcl::mathfunc::$side $time [lindex $found 0]] == $time} {
        set found [list $time [lmap item [$path pins] { get_full_name $item }]]
      }
    }
    $paths finish
  }
  return $found
}

# The clock controllers' own registers run ahead of the OCC muxes and are no
# sinks of the trees.
proc controller {pin} {
  set name [get_full_name [$pin instance]]
  expr {[string match u_occ_* $name] || [string match u_ring_clk_mux* $name]}
}

proc sinks {} {
  lmap pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    expr {[controller $pin] ? [continue] : $pin}
  }
}

proc insertion {} {
  set latest {}
  foreach pin [sinks] {
    set late [clock_arrival $pin max]
    if {$late eq ""} continue
    if {$latest eq "" || [lindex $late 0] > [lindex $latest 0]} {
      set latest [list [lindex $late 0] [get_full_name $pin]]
    }
  }
  return $latest
}

# ------------------------------------------------------------------------------
# Worst paths with the constraints' derates
# ------------------------------------------------------------------------------

set reports [open $prefix.paths w]
set derated {}
foreach row $worst {
  lassign [split $row \t] class count endpoint startpoint launch_clock slack
  set item [dict create class $class endpoint $endpoint startpoint $startpoint slack $slack]
  if {$launch_clock ne "clk_core" || ![llength [get_pins -quiet $startpoint]]} {
    lappend derated $item
    continue
  }
  set start_cell [get_cells -of_objects [get_pins $startpoint]]
  set start_inst [get_full_name $start_cell]
  set report [report_path $start_cell [terminal $endpoint]]
  puts $reports "== $mode $corner $class (derated)\n$report"
  lassign [clock_paths $report $start_inst] launch capture crpr
  if {![llength $launch] || ![llength $capture]} {
    lappend derated $item
    continue
  }
  dict set item launch_pin [lindex $launch end 0]
  dict set item launch $launch
  dict set item capture $capture
  dict set item crpr $crpr
  lappend derated $item
}

set latest [insertion]

# ------------------------------------------------------------------------------
# The same paths with derate 1.0
# ------------------------------------------------------------------------------

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

set out [open $prefix.tsv w]
puts $out [join {mode corner class endpoint startpoint slack_ns launch_ns capture_ns crpr_ns loss_ns
                 launch_nominal_ns capture_nominal_ns crpr_nominal_ns arrival_ns derate_ns
                 common_pin common_ns launch_below_ns capture_below_ns} \t]
foreach item $derated {
  set row [list $mode $corner [dict get $item class] [dict get $item endpoint] [dict get $item startpoint] \
    [format %.4f [dict get $item slack]]]
  if {![dict exists $item launch]} {
    puts $out [join [concat $row [lrepeat 13 none]] \t]
    continue
  }
  set launch_pin [dict get $item launch_pin]
  set report [report_path [get_pins $launch_pin] [terminal [dict get $item endpoint]]]
  puts $reports "== $mode $corner [dict get $item class] (derate 1.0)\n$report"
  lassign [clock_paths $report [file dirname $launch_pin]] launch capture crpr
  set capture_pin [lindex [dict get $item capture] end 0]
  if {[lindex $launch end 0] ne $launch_pin || [lindex $capture end 0] ne $capture_pin} {
    puts "skew split: [dict get $item class]: the path at derate 1.0 ends at other clock pins"
    exit 1
  }

  # Loss: launch late less capture early, less the pessimism removed
  set launch_late   [lindex [dict get $item launch] end 1]
  set capture_early [lindex [dict get $item capture] end 1]
  set loss      [expr {$launch_late - $capture_early - [dict get $item crpr]}]
  set launch_nominal  [lindex $launch end 1]
  set capture_nominal [lindex $capture end 1]
  set arrival   [expr {$launch_nominal - $capture_nominal - $crpr}]
  set common    [common_point $launch $capture]
  if {$common eq ""} {
    puts "skew split: [dict get $item class]: the clock paths share no pin"
    exit 1
  }
  lassign $common common_pin common_launch common_capture
  puts $out [join [concat $row [lmap value [list $launch_late $capture_early [dict get $item crpr] $loss \
    $launch_nominal $capture_nominal $crpr $arrival [expr {$loss - $arrival}]] { format %.4f $value }] \
    $common_pin [format %.4f $common_launch] [format %.4f [expr {$launch_nominal - $common_launch}]] \
    [format %.4f [expr {$capture_nominal - $common_capture}]]] \t]
}
close $out
close $reports

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

set nominal [insertion]
set out [open $prefix.insertion.tsv w]
puts $out [join {mode corner sinks insertion_ns latest_sink insertion_nominal_ns latest_nominal_sink} \t]
puts $out [join [list $mode $corner [llength [sinks]] [format %.4f [lindex $latest 0]] [lindex $latest 1] \
  [format %.4f [lindex $nominal 0]] [lindex $nominal 1]] \t]
close $out

# ------------------------------------------------------------------------------
# SRAM clock pins against the registers of their taps
# ------------------------------------------------------------------------------

# Arrivals are the mean of early and late at derate 1.0. A sink belongs to
# the tap whose cell or copy its clock path passes.
proc tap_of {pins} {
  foreach pin $pins {
    if {[regexp {^clock_tap_(\d+)(_copy(_\d+)?)?/X$} $pin -> tap]} {
      return $tap
    }
  }
  return ""
}

proc mean_arrival {pin} {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  list [expr {([lindex $late 0] + [lindex $early 0]) / 2}] [lindex $late 1]
}

set srams {}
foreach pin [sinks] {
  set found [mean_arrival $pin]
  if {$found eq ""} continue
  lassign $found time pins
  set tap [tap_of $pins]
  if {$tap eq ""} continue
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend srams [list [get_full_name $pin] $tap $time $pins]
  } else {
    lappend tap_times($tap) $time
    lappend tap_depth($tap) [expr {[lsearch -regexp $pins {^clock_tap_\d+(_copy(_\d+)?)?/X$}] / 2}]
  }
}

# Cells from the tap output down to each SRAM pin, with the nets they drive
set paths {}
set nets {}
foreach sram $srams {
  lassign $sram name tap time pins
  set at [lsearch -regexp $pins {^clock_tap_\d+(_copy(_\d+)?)?/X$}]
  set cells {}
  foreach item [lrange $pins 0 $at] {
    set object [get_pins $item]
    if {[get_property $object direction] ne "output"} continue
    set net [get_full_name [get_nets -of_objects $object]]
    lappend cells [list [get_full_name [$object instance]] [get_property [$object instance] ref_name] $net]
    lappend nets $net
  }
  lappend paths [list [lindex $pins $at] [lreverse $cells]]
}

# Routed lengths come from the DEF's wires
set names [open $prefix.sram_nets.txt w]
puts $names [join [lsort -unique $nets] \n]
close $names
if {[catch {exec $::env(PYTHON) [file join [file dirname [info script]] skew_split.py] wires \
              $::env(SKEW_DEF) $prefix.sram_nets.txt 2>@ stderr} lengths]} {
  puts "skew split: wire lengths failed: $lengths"
  exit 1
}
foreach line [split $lengths \n] {
  lassign [split $line \t] net length
  set wire($net) $length
}

set out [open $prefix.sram.tsv w]
puts $out [join {mode corner sram_pin tap pin_ns tap_ns branch_pin branch_ns registers register_ns lead_ns
                 sram_below_ns register_below_ns register_levels cells wire_um} \t]
foreach sram $srams path $paths {
  lassign $sram name tap time pins
  lassign $path tap_pin cells
  set registers [llength $tap_times($tap)]
  set register_time [expr {[tcl::mathop::+ {*}$tap_times($tap)] / $registers}]
  set levels [expr {double([tcl::mathop::+ {*}$tap_depth($tap)]) / $registers}]
  set tap_time [lindex [mean_arrival [get_pins $tap_pin]] 0]

  # The SRAM buffer's input net parts from the registers' tree at its driver
  set branch_pin [lindex $pins 3]
  set branch_time [lindex [mean_arrival [get_pins $branch_pin]] 0]
  set total 0.0
  set listed {}
  foreach cell $cells {
    lassign $cell inst master net
    lappend listed [format "%s (%s, %.0f um)" $inst $master $wire($net)]
    set total [expr {$total + $wire($net)}]
  }
  puts $out [join [list $mode $corner $name $tap [format %.4f $time] [format %.4f $tap_time] $branch_pin \
    [format %.4f $branch_time] $registers [format %.4f $register_time] [format %.4f [expr {$register_time - $time}]] \
    [format %.4f [expr {$time - $branch_time}]] [format %.4f [expr {$register_time - $branch_time}]] \
    [format %.2f $levels] [join $listed {, }] [format %.1f $total]] \t]
}
close $out
puts "skew split: $mode at $corner written to $prefix.tsv"
