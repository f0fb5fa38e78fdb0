# ==============================================================================
# hold_classes.tcl
# Hold buffers, their endpoints and slack in one mode
# ==============================================================================

# Environment: HOLD_DEF, HOLD_SPEF, HOLD_MODE, HOLD_CORNER (slow or fast),
# HOLD_SDC, HOLD_OUT (prefix of the tables written), SCAN_DOMAINS and the kit
# views of flow/settings.mk. HOLD_REMOVE names a file of hold buffers to take
# out, and HOLD_ENDPOINTS a file of endpoints to time in place of those that
# the hold buffers of the layout serve. One corner is loaded at a time.

set extract [expr {[info exists ::env(HOLD_EXTRACT)] ? $::env(HOLD_EXTRACT) : ""}]
set inputs [expr {$extract eq "" ? {HOLD_DEF HOLD_SPEF HOLD_SDC} : {HOLD_DEF HOLD_SDC}}]
foreach name $inputs {
  if {![file readable $::env($name)]} {
    puts "hold classes: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(HOLD_CORNER)
if {$corner eq "slow"} {
  set libraries [concat $::env(SLOW_CELL_LIB) $::env(SRAM_SLOW_LIBS)]
} else {
  set libraries [concat $::env(FAST_CELL_LIB) $::env(SRAM_FAST_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}

read_def $::env(HOLD_DEF)

# Every cell with a function must have a timing view at this corner, or its
# paths drop out of the reports without a word.
set untimed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend untimed $master
  }
}
if {[llength $untimed]} {
  puts "hold classes: no Liberty view at $corner for [join $untimed {, }]"
  exit 1
}

# ------------------------------------------------------------------------------
# Hold buffers taken out
# ------------------------------------------------------------------------------

# The loads of each buffer move to the net that drives it, and the buffer and
# its output net are deleted. Where the output net is a port's, the driving
# net's pins move to it instead. The SPEF given with HOLD_REMOVE holds the two
# nets of every buffer joined at the buffer's place, so routed wire is kept.
proc move_pins {from to skip} {
  foreach pin [get_pins -of_objects [get_nets $from]] {
    set name [get_full_name $pin]
    if {$name eq $skip} continue
    disconnect_pin $from $name
    connect_pin $to $name
  }
}

set removed 0
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne ""} {
  set list [open $::env(HOLD_REMOVE)]
  set names [split [string trim [read $list]] \n]
  close $list
  foreach name $names {
    set input_net  [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set output_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    set input_port  [llength [get_ports -quiet -of_objects [get_nets $input_net]]]
    set output_port [llength [get_ports -quiet -of_objects [get_nets $output_net]]]
    if {$input_port && $output_port} {
      puts "hold classes: $name joins two ports and can't be taken out"
      exit 1
    }
    if {$output_port} {
      move_pins $input_net $output_net $name/A
      delete_instance $name
      delete_net $input_net
    } else {
      move_pins $output_net $input_net $name/X
      delete_instance $name
      delete_net $output_net
    }
    incr removed
  }
}
puts "hold classes: $removed hold buffers taken out"

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# HOLD_EXTRACT names a SPEF to extract here first with RCX_RULES, so that two
# layouts can be compared on one extraction.
if {$extract ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $extract
  read_spef $extract
} else {
  read_spef $::env(HOLD_SPEF)
}

# ------------------------------------------------------------------------------
# Parasitics check
# ------------------------------------------------------------------------------

# An unconnected pin gives the net NULL rather than nothing
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

# Drivers without parasitics are allowed only where nothing is loaded, such as
# unused Q_N pins and clock leaf buffers left without sinks.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [net_of $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare > 0} {
  puts "hold classes: $bare loaded nets have no parasitics"
  exit 1
}

# ------------------------------------------------------------------------------
# Domains by clock root
# ------------------------------------------------------------------------------

# A pin belongs to the domain whose clock mux (SCAN_DOMAINS) drives its clock
# net through cells of one input (buffers, inverters, delay cells). The OCCs'
# own registers and the capture-enable bits lie behind other cells and get no
# domain.
set domain_roots [string map {: " "} $::env(SCAN_DOMAINS)]

proc clock_domain {pin} {
  set net [net_of $pin]
  set visited {}
  while {$net ne ""} {
    set key [get_full_name $net]
    if {[info exists ::net_domain($key)]} {
      set domain $::net_domain($key)
      break
    }
    lappend visited $key
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set domain ""
      break
    }
    set cell [get_cells -of_objects $driver]
    set domain ""
    foreach {name root} $::domain_roots {
      if {[string match $root* [get_full_name $cell]]} {
        set domain $name
      }
    }
    if {$domain ne ""} break
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [net_of $inputs]
  }
  foreach key $visited {
    set ::net_domain($key) $domain
  }
  return $domain
}

proc cell_domain {cell} {
  foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    set domain [clock_domain $clock]
    if {$domain ne ""} { return $domain }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Hold buffers and the endpoints they serve
# ------------------------------------------------------------------------------

# The SRAMs' Liberty marks them as memories, not as macros
proc macro_cell {cell} {
  expr {[get_property $cell is_memory] || [get_property $cell is_macro]}
}

proc timing_endpoint {pin} {
  set cell [get_cells -of_objects $pin]
  expr {[macro_cell $cell] || [get_property $cell is_clock_gate] ||
        [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0}
}

# Loads are followed through combinational cells to the first timing checks
proc served_endpoints {buffer} {
  set found {}
  set queue [get_pins -of_objects $buffer -filter "direction == output"]
  set seen {}
  while {[llength $queue] && [llength $seen] < 200} {
    set queue [lassign $queue pin]
    set net [net_of $pin]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [get_full_name $port]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[timing_endpoint $load]} {
        lappend found [get_full_name $load]
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set name [get_full_name $output]
        if {$name in $seen} continue
        lappend seen $name
        lappend queue $output
      }
    }
  }
  lsort -unique $found
}

if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
  set list [open $::env(HOLD_ENDPOINTS)]
  set endpoints [split [string trim [read $list]] \n]
  close $list
} else {
  set endpoints {}
  set table [open $::env(HOLD_OUT).buffers.tsv w]
  puts $table "buffer\tcell\tarea_um2\tinput_net\toutput_net\toutput_port\tendpoints"
  foreach buffer [get_cells -quiet -filter "name =~ hold*" *] {
    if {![regexp {^hold[0-9]+$} [get_name $buffer]]} continue
    set served [served_endpoints $buffer]
    lappend endpoints {*}$served
    puts $table [join [list [get_name $buffer] [get_property $buffer ref_name] \
      [format %.4f [get_property [get_lib_cells -of_objects $buffer] area]] \
      [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]] \
      [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] \
      [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]] \
      [join $served ,]] \t]
  }
  close $table
}
set endpoints [lsort -unique $endpoints]
if {![llength $endpoints]} {
  puts "hold classes: no hold buffers and no endpoints to time"
  exit 1
}

# ------------------------------------------------------------------------------
# Worst hold path of every endpoint
# ------------------------------------------------------------------------------

proc object_of {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

set table [open $::env(HOLD_OUT).endpoints.tsv w]
puts $table "endpoint\tkind\tpin\tdomain\tslack_ns\tstartpoint\tlaunch_domain"
set timed 0
foreach name $endpoints {
  set object [object_of $name]
  if {$object eq ""} {
    puts "hold classes: endpoint $name is not in the layout"
    exit 1
  }
  if {[llength [get_ports -quiet $name]]} {
    set kind port
    set pin_name $name
    set domain ""
  } else {
    set cell [get_cells -of_objects $object]
    set kind [expr {[macro_cell $cell] ? "macro" : [get_property $cell is_clock_gate] ? "gate" : "register"}]
    set pin_name [get_property $object lib_pin_name]
    set domain [cell_domain $cell]
  }
  set paths [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
  set slack none
  set start ""
  set launch ""
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [format %.4f [get_property $path slack]]
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    if {[llength [get_ports -quiet $start]]} {
      set launch port
    } else {
      set launch [cell_domain [get_cells -of_objects $start_pin]]
    }
    incr timed
  }
  puts $table [join [list $name $kind $pin_name $domain $slack $start $launch] \t]
}
close $table
puts "hold classes: [llength $endpoints] endpoints, $timed with a hold path in $::env(HOLD_MODE) at $corner"
