# ==============================================================================
# trunk_report.tcl
# Paths between clock trunks and their unshared clock delay
# ==============================================================================

# Environment: TRUNK_DEF, TRUNK_SPEF, TRUNK_MODE (shift or capture),
# TRUNK_CORNER (slow or fast), TRUNK_SDC, TRUNK_TSV, TRUNK_PATHS (report of
# the paths), SCAN_DOMAINS and the kit views of flow/settings.mk. One corner
# is loaded at a time, as sign-off does.

foreach name {TRUNK_DEF TRUNK_SPEF TRUNK_SDC} {
  if {![file readable $::env($name)]} {
    puts "trunk report: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(TRUNK_CORNER)
if {$corner eq "slow"} {
  set libraries [concat $::env(SLOW_CELL_LIB) $::env(SRAM_SLOW_LIBS)]
} else {
  set libraries [concat $::env(FAST_CELL_LIB) $::env(SRAM_FAST_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}

read_def $::env(TRUNK_DEF)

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
  puts "trunk report: no Liberty view at $corner for [join $untimed {, }]"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
read_spef $::env(TRUNK_SPEF)

# ------------------------------------------------------------------------------
# Parasitics check
# ------------------------------------------------------------------------------

# An unconnected pin gives the net NULL rather than nothing
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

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
  set net [net_of $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare > 0} {
  puts "trunk report: $bare loaded nets have no parasitics"
  exit 1
}

# ------------------------------------------------------------------------------
# Domains by clock root
# ------------------------------------------------------------------------------

# A register belongs to the domain whose clock mux (SCAN_DOMAINS) drives its
# clock net through cells of one input.
set domain_roots [string map {: " "} $::env(SCAN_DOMAINS)]

proc clock_domain {pin} {
  set net [net_of $pin]
  set visited {}
  set domain ""
  while {$net ne ""} {
    set key [get_full_name $net]
    if {[info exists ::net_domain($key)]} {
      set domain $::net_domain($key)
      break
    }
    lappend visited $key
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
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

foreach {name root} $domain_roots {
  set registers($name) {}
}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set domain [clock_domain $clock_pin]
  if {$domain ne ""} {
    lappend registers($domain) [get_cells -of_objects $clock_pin]
  }
}
foreach {name root} $domain_roots {
  if {![llength $registers($name)]} {
    puts "trunk report: no register is clocked from $root"
    exit 1
  }
  puts "trunk report: domain $name, [llength $registers($name)] registers"
}

# ------------------------------------------------------------------------------
# Clock paths of one timing path
# ------------------------------------------------------------------------------

# The launch and capture clock paths are read from the expanded report: pins
# with their arrival, up to the clock pin of the register at each end.
# Times count from the clock edge, so that a falling-edge launch reads as
# latency too.
proc clock_path {lines register} {
  set points {}
  set edge 0.0
  foreach line $lines {
    regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend points [list $pin [expr {$time - $edge}]]
      if {[string first "$register/" $pin] == 0} {
        return $points
      }
    }
  }
  return {}
}

# Register at one end of a path, or the port itself
proc path_end_object {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return [get_ports [get_full_name $pin]]
  }
  get_cells -of_objects $pin
}

# A new report frees the path ends of the last search, so everything is read
# from the path end before the report.
proc path_figures {path_end check} {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set slack     [get_property $path_end slack]
  set from [path_end_object $start_pin]
  set launch  [get_full_name $from]
  set capture [get_full_name [path_end_object $end_pin]]
  set delay_type [expr {$check eq "hold" ? "min" : "max"}]
  sta::redirect_string_begin
  report_checks -path_delay $delay_type -from $from -to $end_pin -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  puts $::paths $text
  set lines [split $text \n]
  set middle [lsearch -regexp $lines {data arrival time}]
  set launch_path  [clock_path [lrange $lines 0 $middle] $launch]
  set capture_path [clock_path [lrange $lines $middle end] $capture]
  set crpr 0.0
  regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr

  # Last pin that both clock paths pass
  set common ""
  set launch_common 0.0
  set capture_common 0.0
  foreach launch_point $launch_path capture_point $capture_path {
    if {$launch_point eq "" || $capture_point eq ""} break
    if {[lindex $launch_point 0] ne [lindex $capture_point 0]} break
    set common [lindex $launch_point 0]
    set launch_common [lindex $launch_point 1]
    set capture_common [lindex $capture_point 1]
  }
  set launch_root  [root_arrival $launch_path]
  set capture_root [root_arrival $capture_path]
  list [format %.4f $slack] [get_full_name $start_pin] [get_full_name $end_pin] \
    [expr {$common eq "" ? "none" : $common}] \
    [latency $launch_path 0] [latency $capture_path 0] \
    [latency $launch_path $launch_common] [latency $capture_path $capture_common] \
    [format %.4f $crpr] $launch_root $capture_root
}

# Arrival at the register from a point of its clock path; none for a port or
# a bound that ignores clock latency
proc latency {points from} {
  if {![llength $points]} { return none }
  format %.4f [expr {[lindex $points end 1] - $from}]
}

# Arrival at the domain's clock mux output, where its trunk starts
proc root_arrival {points} {
  foreach point $points {
    foreach {name root} $::domain_roots {
      if {[string match $root*/X [lindex $point 0]]} {
        return [format %.4f [lindex $point 1]]
      }
    }
  }
  return none
}

set table [open $::env(TRUNK_TSV) w]
set paths [open $::env(TRUNK_PATHS) w]
puts $table [join {mode corner check from to pins endpoints slack_ns startpoint endpoint common_pin \
  launch_latency_ns capture_latency_ns launch_unshared_ns capture_unshared_ns crpr_ns launch_root_ns \
  capture_root_ns} \t]

# One row: the worst path of a check between two groups, and the number of
# endpoints of paths. Inside one domain only the worst path is looked for.
proc report_group {check from_label to_label from to {pins all}} {
  set delay_type [expr {$check eq "hold" ? "min" : "max"}]
  set count [expr {$from_label eq $to_label ? 1 : 100000}]
  set found [find_timing_paths -path_delay $delay_type -from $from -to $to \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [expr {$count == 1 ? "" : [llength $found]}]
  set row [list $::env(TRUNK_MODE) $::corner $check $from_label $to_label $pins $reached]
  if {![llength $found]} {
    lappend row none {} {} none {} {} {} {} {} {} {}
  } else {
    set worst [lindex $found 0]
    foreach path_end $found {
      if {[get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    lappend row {*}[path_figures $worst $check]
  }
  puts $::table [join $row \t]
}

proc data_pins {cells name} {
  get_pins -quiet -of_objects $cells -filter "lib_pin_name == $name"
}

# ------------------------------------------------------------------------------
# Shift: every pair of domains
# ------------------------------------------------------------------------------

if {$::env(TRUNK_MODE) eq "shift"} {
  foreach {launch launch_root} $domain_roots {
    foreach {capture capture_root} $domain_roots {
      if {$launch eq $capture} {
        report_group hold $launch $capture $registers($launch) $registers($capture)
        continue
      }
      report_group hold $launch $capture $registers($launch) $registers($capture)
      report_group hold $launch $capture $registers($launch) [data_pins $registers($capture) SCD] SCD
      report_group hold $launch $capture $registers($launch) [data_pins $registers($capture) D] D
    }
  }

  # The capture-enable bits shift behind gates of their own on clk_shift
  set enable_bits [get_cells u_occ_*.capture_enable*]
  report_group hold scan_in capture_enable [get_ports {scan_in[*]}] $enable_bits
  report_group hold capture_enable capture_enable $enable_bits $enable_bits
  report_group hold capture_enable scan_out $enable_bits [get_ports {scan_out[*]}]

  # Each bit is read by its controller's sequence on the functional clock,
  # bounded by one period of that clock and with no hold requirement
  foreach occ {u_occ_core u_occ_smp} {
    set sequence {}
    foreach cell [get_cells $occ.* -filter "ref_name =~ sg13g2_*df*"] {
      if {![string match *capture_enable* [get_full_name $cell]]} {
        lappend sequence $cell
      }
    }
    report_group setup $occ.capture_enable $occ [get_cells $occ.capture_enable*] $sequence
  }
}

# ------------------------------------------------------------------------------
# Capture: each clock controller
# ------------------------------------------------------------------------------

# The controller's own sequence (capturing, pulse count, the falling-edge
# gate enable and the functional gate), and its capture-enable bit into that
# sequence
if {$::env(TRUNK_MODE) eq "capture"} {
  foreach {domain root} $domain_roots {
    foreach check {hold setup} {
      report_group $check $domain $domain $registers($domain) $registers($domain)
    }
  }

  # The capture-enable bits are not clocked in this mode, so their rows
  # stay empty. Their shift paths are reported in shift mode.
  foreach occ {u_occ_core u_occ_smp} {
    set own [get_cells $occ.* -filter "ref_name =~ sg13g2_*df*"]
    set gate [get_pins $occ.u_func_gate.u_cell/GATE]
    set enable_bit [get_cells $occ.capture_enable*]
    set sequence {}
    foreach cell $own {
      if {![string match *capture_enable* [get_full_name $cell]]} {
        lappend sequence $cell
      }
    }
    foreach check {hold setup} {
      report_group $check $occ $occ $own $sequence
      report_group $check $occ $occ.u_func_gate $own $gate
      report_group $check $occ.capture_enable $occ $enable_bit $sequence
    }
  }
}

close $table
close $paths
puts "trunk report: $::env(TRUNK_MODE) at $corner written to $::env(TRUNK_TSV)"
