# ==============================================================================
# timing_classes.tcl
# Worst paths by clock, NCO loop and model update
# ==============================================================================

# Environment: TIMING_DEF, TIMING_SPEF, TIMING_MODE, TIMING_CORNER (slow or
# fast), TIMING_SDC, TIMING_TSV, TIMING_PATHS (reports of the five worst
# paths of each check), TIMING_ESTIMATOR (the estimator's RTL, for its step
# count) and the kit views of flow/settings.mk. One corner is loaded at a time.
# Optional: TIMING_PARASITICS (spef, the default, or placement, which times a
# placed DEF on the layout stages' own estimate and needs no TIMING_SPEF),
# TIMING_READS (a table of every SRAM read port) and TIMING_ENDPOINTS (every
# clk_core endpoint with its worst setup path).

proc optional {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set parasitics [optional TIMING_PARASITICS spef]
if {$parasitics ni {spef placement}} {
  puts "timing classes: TIMING_PARASITICS is spef or placement, not '$parasitics'"
  exit 1
}
set inputs {TIMING_DEF TIMING_SDC TIMING_ESTIMATOR}
if {$parasitics eq "spef"} {
  lappend inputs TIMING_SPEF
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    puts "timing classes: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set corner $::env(TIMING_CORNER)
if {$corner eq "slow"} {
  set libraries [concat $::env(SLOW_CELL_LIB) $::env(SRAM_SLOW_LIBS)]
} else {
  set libraries [concat $::env(FAST_CELL_LIB) $::env(SRAM_FAST_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}

read_def $::env(TIMING_DEF)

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
  puts "timing classes: no Liberty view at $corner for [join $untimed {, }]"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# An unconnected pin gives the net NULL rather than nothing
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

if {$parasitics eq "spef"} {
  source $::env(RC_SCRIPT)
  read_spef $::env(TIMING_SPEF)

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
    puts "timing classes: $bare loaded nets have no parasitics"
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
  if {$unplaced > 0} {
    puts "timing classes: $unplaced cells of $::env(TIMING_DEF) are not placed"
    exit 1
  }
  source flow/wire_rc.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set mode $::env(TIMING_MODE)
set table [open $::env(TIMING_TSV) w]
puts $table [join {mode corner class check slack_ns failing startpoint endpoint} \t]

# Worst path of a check between two sets, with the number of endpoints below
# zero. A report frees the path ends of the last search, so every figure is
# read before the next one.
proc report_class {class check args} {
  set delay_type [expr {$check eq "hold" ? "min" : "max"}]
  set found [find_timing_paths -path_delay $delay_type {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    puts $::table [join [list $::mode $::corner $class $check none 0 {} {}] \t]
    return
  }
  set worst [lindex $found 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end   [get_full_name [get_property $worst endpoint]]
  set failing 0
  if {$slack < 0} {
    set failing [llength [find_timing_paths -path_delay $delay_type {*}$args -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  }
  puts $::table [join [list $::mode $::corner $class $check [format %.4f $slack] $failing $start $end] \t]
}

proc cells {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_cells -quiet $pattern]
  }
  if {![llength $found]} {
    puts "timing classes: no cell matches $patterns"
    exit 1
  }
  return $found
}

# ------------------------------------------------------------------------------
# Whole mode and each clock
# ------------------------------------------------------------------------------

foreach check {setup hold} {
  set delay_type [expr {$check eq "hold" ? "min" : "max"}]
  puts $table [join [list $mode $corner tns $check \
    [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay_type]]] {} {} {}] \t]
  report_class all $check
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    report_class $clock $check -to [get_clocks $clock]
  }
}

# ------------------------------------------------------------------------------
# NCO phase accumulate
# ------------------------------------------------------------------------------

# The phase of the slot's lander is selected, used and replaced by its sum
# with the slot frequency in one cycle.
set phase [cells {u_nco.phase*}]
foreach check {setup hold} {
  report_class nco_phase_loop $check -from $phase -to $phase
  report_class nco_phase_select $check -from [cells {u_context.slot_lander* u_context.slot_valid*}] -to $phase
  report_class nco_phase_any $check -to $phase
}

# ------------------------------------------------------------------------------
# rec_ready into the recorder
# ------------------------------------------------------------------------------

# The live ready steers the output stage (its clock gate, the data and valid
# flops) and the transfer counts. Shift mode bounds the port by a maximum
# delay instead of an input delay.
set ready [get_ports rec_ready]
foreach check {setup hold} {
  report_class rec_ready_output_stage $check -from $ready \
    -to [cells {u_recorder.rec_data* u_recorder.rec_valid* u_recorder.u_gate_record.*}]
  report_class rec_ready_credit $check -from $ready \
    -to [cells {u_recorder.credit* u_recorder.out_count* u_recorder.out_read_slot*}]
}

# ------------------------------------------------------------------------------
# Model update loop
# ------------------------------------------------------------------------------

# Steps of the estimator from the last bin to the offer, each a set of
# registers loaded in its own cycle, then the pending set in the context. The
# neighbor addresses are registered again in u_fft, wherever they go.
set stages {
  peak_search        {u_estimator.magnitude* u_estimator.peak_* u_estimator.bin_*}
                     {u_estimator.peak_* u_estimator.center_* u_estimator.est_rd_*}
  neighbor_address   {u_estimator.est_rd_addr_*}
                     {}
  buffer_read        {u_fft_buf0.u_macro u_fft_buf1.u_macro}
                     {u_fft_buf0.*dout* u_fft_buf1.*dout*}
  neighbor_data      {u_fft_buf0.*dout* u_fft_buf1.*dout*}
                     {u_estimator.neighbor_*}
  squares            {u_estimator.neighbor_* u_estimator.square_low* u_estimator.square_high*}
                     {u_estimator.square_re* u_estimator.square_im*}
  magnitude          {u_estimator.square_re* u_estimator.square_im*}
                     {u_estimator.magnitude*}
  numerator          {u_estimator.magnitude* u_estimator.low_magnitude* u_estimator.center_magnitude*}
                     {u_estimator.low_magnitude* u_estimator.divisor* u_estimator.negative* u_estimator.remainder*}
  divider            {u_estimator.remainder* u_estimator.divisor* u_estimator.quotient*}
                     {u_estimator.remainder* u_estimator.quotient*}
  residual           {u_estimator.quotient* u_estimator.divisor* u_estimator.negative* u_estimator.center_addr*}
                     {u_estimator.residual*}
  gains              {u_estimator.residual* u_estimator.lander*}
                     {u_estimator.upd_*}
  step_control       {u_estimator.step*}
                     {u_estimator.*}
  offer              {u_estimator.offer* u_estimator.upd_*}
                     {u_context.*}
}
if {$mode eq "func"} {
  foreach check {setup hold} {
    foreach {stage from to} $stages {
      set ends [expr {[llength $to] ? [list -to [cells $to]] : {}}]
      report_class update_$stage $check -from [cells $from] {*}$ends
    }
  }
}

# Cycles from the last bin write to the offer, from the estimator's schedule
set source [open $::env(TIMING_ESTIMATOR)]
set rtl [read $source]
close $source
if {![regexp {STEP_OFFER\s*=\s*5'd(\d+)} $rtl -> offer_step]} {
  puts "timing classes: no STEP_OFFER in $::env(TIMING_ESTIMATOR)"
  exit 1
}
puts $table [join [list $mode $corner update_cycles count $offer_step {} {} {}] \t]

close $table

# ------------------------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------------------------

# Worst read of every SRAM data output port. The distance runs from the
# output pin to the capturing register's data pin (Manhattan, pin centres).
# Clock arrivals are the mean of early and late, and the offset is the
# register's arrival less the SRAM's, so a positive offset gives the read
# time.
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean_clock {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set reads_file [optional TIMING_READS]
if {$reads_file ne ""} {
  set dbu [[ord::get_db_block] getDefUnits]
  set reads [open $reads_file w]
  puts $reads [join {mode corner sram port slack_ns failing output endpoint distance_um farthest_um
                     sram_clock_ns register_clock_ns offset_ns} \t]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set sram [$inst getName]
    foreach port {A B} {
      set outputs [get_pins -quiet $sram/${port}_DOUT*]
      if {![llength $outputs]} continue
      set failing [llength [find_timing_paths -path_delay max -through $outputs -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]

      # Each output by its own worst path. A search frees the paths of the
      # last one, so only names and numbers are kept.
      set worst {}
      set farthest 0.0
      foreach output $outputs {
        set path [lindex [find_timing_paths -path_delay max -through $output -group_path_count 1] 0]
        if {$path eq ""} continue
        set slack    [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set clock    [get_full_name [get_property $path endpoint_clock_pin]]
        lassign [pin_centre $output] x0 y0
        lassign [pin_centre $endpoint] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $output] [get_full_name $endpoint] $distance $clock]
        }
      }
      if {$worst eq ""} continue

      lassign $worst slack output endpoint distance clock
      set sram_clock [mean_clock [get_pins $sram/${port}_CLK]]
      set register_clock [mean_clock [get_pins $clock]]
      puts $reads [join [list $mode $corner $sram $port [format %.4f $slack] $failing $output $endpoint \
        [format %.1f $distance] [format %.1f $farthest] [format %.4f $sram_clock] \
        [format %.4f $register_clock] [format %.4f [expr {$register_clock - $sram_clock}]]] \t]
    }
  }
  close $reads
}

# ------------------------------------------------------------------------------
# Every clk_core endpoint
# ------------------------------------------------------------------------------

# One row for each endpoint, its worst setup path over every path group, in
# the columns of the endpoint tables.
set endpoints_file [optional TIMING_ENDPOINTS]
if {$endpoints_file ne ""} {
  set listed [open $endpoints_file w]
  puts $listed [join {mode corner endpoint startpoint launch_clock slack_ns} \t]
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    if {[$path_end is_unconstrained]} continue
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end]} continue
    dict set seen $end 1
    set launch [get_property $path_end startpoint_clock]
    puts $listed [join [list $mode $corner $end [get_full_name [get_property $path_end startpoint]] \
      [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}] \
      [format %.4f [get_property $path_end slack]]] \t]
  }
  close $listed
  if {![dict size $seen]} {
    puts "timing classes: no setup path ends at clk_core"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Five worst paths of each check
# ------------------------------------------------------------------------------

set reports [open $::env(TIMING_PATHS) w]
foreach check {setup hold} {
  set delay_type [expr {$check eq "hold" ? "min" : "max"}]
  set worst {}
  foreach path_end [lrange [find_timing_paths -path_delay $delay_type -group_path_count 5 \
                             -endpoint_path_count 1 -sort_by_slack] 0 4] {
    set start_pin [get_property $path_end startpoint]
    set start [expr {[llength [get_ports -quiet [get_full_name $start_pin]]] ?
                     [get_ports [get_full_name $start_pin]] : [get_cells -of_objects $start_pin]}]
    lappend worst [list $start [get_property $path_end endpoint]]
  }
  foreach pair $worst {
    lassign $pair start end
    sta::redirect_string_begin
    report_checks -path_delay $delay_type -from $start -to $end -fields {slew cap} -digits 3
    puts $reports "== $mode $corner $check"
    puts $reports [sta::redirect_string_end]
  }
}
close $reports
puts "timing classes: $mode at $corner written to $::env(TIMING_TSV)"
