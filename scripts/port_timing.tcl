# ==============================================================================
# port_timing.tcl
# Port setup, hold and output times at one corner
# ==============================================================================

# Environment: PORT_DEF, PORT_SPEF (empty for placement estimates),
# PORT_SDC, PORT_CORNER (slow, typ or fast), PORT_TSV, and the kit views of
# flow/settings.mk.

set corner [string toupper $::env(PORT_CORNER)]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(${corner}_CELL_LIB) $::env(SRAM_${corner}_LIBS)] {
  read_liberty $lib
}
read_def $::env(PORT_DEF)

# ------------------------------------------------------------------------------
# Constraints without port budgets
# ------------------------------------------------------------------------------

# Every port delay of the mode is replaced by a zero delay against the same
# clock at the block pin, and the uncertainty is cleared, so that each path
# gives the bare setup, hold or output time that a timing model holds.
set source [open $::env(PORT_SDC)]
set kept [open $::env(PORT_TSV).sdc w]
set inputs {}
set outputs {}
set loads {}
foreach line [split [read $source] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]\s*$} $line -> load port]} {
    dict set loads $port $load
  }
  if {![regexp {^set_(input|output)_delay } $line -> direction]} {
    puts $kept $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] ||
      ![regexp {\[get_ports \{(\S+)\}\]\s*$} $line -> port]} {
    error "unread port delay: $line"
  }
  # A second clock on one port would mix launch and capture clocks below.
  if {[dict exists [set ${direction}s] $port] && [dict get [set ${direction}s] $port] ne $clock} {
    error "$port has delays against several clocks"
  }
  dict set ${direction}s $port $clock
}
close $source
close $kept
read_sdc $::env(PORT_TSV).sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Minimum period of each clock
# ------------------------------------------------------------------------------

# Register paths alone, with the mode's uncertainty and derates, as the
# model's period arcs give it
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [sta::find_clk_min_period $clock 0]
}

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# ------------------------------------------------------------------------------
# Worst path of each port, edge and check
# ------------------------------------------------------------------------------

# Times are taken from the clock edge at the block pin: setup and hold as the
# model's constraint arcs give them, late and early output times as its
# clock-to-output arcs.
proc worst_end {delay args} {
  lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

set out [open $::env(PORT_TSV) w]
puts $out "port\tclock\tarc\tedge\tload_pf\ttime_ns"
dict for {clock period} $periods {
  set time [expr {$period > 0 ? [format %.4f [expr {$period * 1e9}]] : "none"}]
  puts $out "$clock\t$clock\tperiod\trise\t0.0\t$time"
}
foreach {direction arcs} {input {setup max hold min} output {late max early min}} {
  # The chip derates the model's delay arcs with its own factors, but not its
  # constraint arcs, so output times are taken without the block's derates.
  if {$direction eq "output"} {
    unset_timing_derate
  }
  foreach {port clock} [set ${direction}s] {
    set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
    foreach {arc delay} $arcs {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set end [worst_end $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        } else {
          set end [worst_end $delay -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        }
        if {$end eq "" || [$end is_unconstrained]} {
          puts $out "$port\t$clock\t$arc\t$edge\t$load\tnone"
          continue
        }
        set time [switch $arc {
          setup { expr {[$end data_arrival_time] - [$end data_required_time] + [[$end target_clk] period]} }
          hold  { expr {[$end data_required_time] - [$end data_arrival_time]} }
          default { $end data_arrival_time }
        }]
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f" $port $clock $arc $edge $load [expr {$time * 1e9}]]
      }
    }
  }
}
close $out
