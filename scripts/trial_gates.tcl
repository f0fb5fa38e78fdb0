# ==============================================================================
# trial_gates.tcl
# Clock gates of release 2.0 on a gate-free placement
# ==============================================================================

source flow/back_end_load.tcl
load_back_end

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# Register names keep the netlist's escaped brackets, which are dropped
# before matching.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Each bank is a unit, a bank name and a pattern on the register names inside
# the unit. Lander banks are repeated for every lander found in the context.
set landers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_context\.d1\[([0-9]+)\]\[} [plain_name $inst] -> lander]} {
    dict set landers $lander 1
  }
}
set landers [lsort -integer [dict keys $landers]]
puts "trial gates: landers [join $landers {, }]"

set banks {}
foreach lander $landers {
  lappend banks \
    [list u_context   phase_$lander        "^(d1|d2|d3)\\\[$lander\\\]\\\["] \
    [list u_context   shadow_phase_$lander "^shadow_(phase|d1|d2|d3)\\\[$lander\\\]\\\["] \
    [list u_context   shadow_delay_$lander "^shadow_(rate|delay|epoch)\\\[$lander\\\]\\\["] \
    [list u_context   schedule_$lander     "^(load_index|updates|epoch_loads)\\\[$lander\\\]\\\["] \
    [list u_resampler history_$lander      "^history_\[iq\]\\\[$lander\\\]\\\["] \
    [list u_resampler position_$lander     "^(position|step|in_index)\\\[$lander\\\]\\\["]
}
lappend banks \
  [list u_context   pending          {^pending_(corr1|corr2|residual)\[}] \
  [list u_resampler coefficients     {^c[0-3]_[iq]\[}] \
  [list u_resampler horner           {^h[0-2]_[iq]\[}] \
  [list u_resampler coefficient_pipe {^s[23]_c[01]_[iq]\[}] \
  [list u_mixer     input            {^mix_(delay|in_index|rate|i|q)\[}] \
  [list u_mixer     products         {^product_(ic|is|qc|qs)\[}] \
  [list u_mixer     stage            {^stage1_(delay|in_index|rate)\[}] \
  [list u_recorder  context          {^context_(index|value|offset)\[}] \
  [list u_recorder  held             {^(gap_count|gap_first|skip_count)_held\[}] \
  [list u_recorder  overflow         {^overflow_(count|first|total)\[}] \
  [list u_estimator update           {^upd_(corr1|corr2|residual)\[}] \
  [list u_estimator divider          {^(divisor|remainder|quotient)\[}] \
  [list u_estimator magnitudes       {^(center|low|peak)_magnitude\[|^neighbor_(high|low)\[}] \
  [list u_estimator squares          {^(square_re|square_im|magnitude)\[}] \
  [list u_estimator skips            {^(skip_pending\[[0-9]+\]|skipped_total|skip_count)\[}] \
  [list u_fft       butterfly        {^(top|bottom)_(re|im|hold|hold_re|hold_im|plus2_re|plus2_im)\[}] \
  [list u_fft       twiddled         {^twiddled_(re|im)\[}] \
  [list u_fft       products         {^product_[xy]\[}] \
  [list u_fft       twiddles         {^twiddle_(x|y|cos|sin)\[}] \
  [list u_fft       bins             {^(bin_re|bin_im|blk_end_index)\[}]
foreach slot {0 1 2 3 4} {
  lappend banks [list u_recorder out_queue_$slot "^out_queue\\\[$slot\\\]\\\["]
}

# ------------------------------------------------------------------------------
# SRAM port registers
# ------------------------------------------------------------------------------

# A register that drives an SRAM input or takes an SRAM output, directly or
# through the buffers that repair strung on its net, stays on the ungated
# clock.
proc through_buffers {iterms direction depth} {
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[$inst isBlock]} { return 1 }
      if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [lmap term [$inst getITerms] {
          expr {($direction eq "out" ? [$term isOutputSignal] : [$term isInputSignal]) ? $term : [continue]}
        }]
        if {[through_buffers $next $direction [expr {$depth - 1}]]} { return 1 }
      }
    }
  }
  return 0
}

proc sram_port_register {inst} {
  set outputs [lmap name {Q Q_N} { set term [$inst findITerm $name]; expr {$term eq "NULL" ? [continue] : $term} }]
  set inputs  [list [$inst findITerm D]]
  expr {[through_buffers $outputs out 6] || [through_buffers $inputs in 6]}
}

# ------------------------------------------------------------------------------
# Bank registers
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  if {![regexp {^([a-z0-9_]+)\.(.*)$} [plain_name $inst] -> unit rest]} continue
  lappend registers [list $inst $unit $rest]
}

set port_registers {}
foreach register $registers {
  set inst [lindex $register 0]
  if {[sram_port_register $inst]} {
    dict set port_registers [$inst getName] 1
  }
}
puts "trial gates: [dict size $port_registers] SRAM port registers in the units"

set ports 0
set gated {}
foreach bank $banks {
  lassign $bank unit name pattern
  set members {}
  foreach register $registers {
    lassign $register inst register_unit rest
    if {$register_unit ne $unit || ![regexp $pattern $rest]} continue
    if {[dict exists $gated [$inst getName]]} continue
    if {[dict exists $port_registers [$inst getName]]} {
      incr ports
      continue
    }
    lappend members $inst
    dict set gated [$inst getName] 1
  }
  set bank_members($unit.$name) $members
}
puts "trial gates: $ports SRAM port registers matched by banks and left ungated"

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set unit_totals {}
foreach register $registers {
  dict incr unit_totals [lindex $register 1]
}

set count 0
set unit_gated {}
foreach bank $banks {
  lassign $bank unit name
  set members $bank_members($unit.$name)
  if {[llength $members] < 16 || [llength $members] > 300} {
    puts "stage check failed: bank $unit.$name has [llength $members] registers"
    exit 1
  }

  set clock_nets [lsort -unique [lmap inst $members { [[$inst findITerm CLK] getNet] getName }]]
  if {[llength $clock_nets] != 1} {
    puts "stage check failed: bank $unit.$name spans clock nets $clock_nets"
    exit 1
  }
  set clock_net [$block findNet [lindex $clock_nets 0]]

  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]

  # The enable comes from the nearest ungated register of the unit, so that
  # the gating check is timed over a local path.
  set source ""
  set nearest ""
  foreach register $registers {
    lassign $register inst register_unit
    if {$register_unit ne $unit || [dict exists $gated [$inst getName]]} continue
    if {[dict exists $port_registers [$inst getName]]} continue
    if {[[$inst findITerm Q] getNet] eq "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set source $inst
    }
  }

  set gate [odb::dbInst_create $block $gate_master $unit.u_gate_$name.u_cell]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block $unit.u_gate_$name.gated_clock]
  $gated_net setSigType CLOCK
  [$gate findITerm CLK]  connect $clock_net
  [$gate findITerm GCLK] connect $gated_net
  [$gate findITerm GATE] connect [[$source findITerm Q] getNet]
  [$gate findITerm SCE]  connect $scan_enable
  foreach inst $members {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $gated_net
  }
  dict incr unit_gated $unit [llength $members]
  incr count
  puts [format "  %-36s %4d registers, enable from %s" [$gate getName] [llength $members] [$source getName]]
}

global_connect
join_channel_groups
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------

set total 0
set total_gated 0
foreach unit [lsort [dict keys $unit_gated]] {
  set all [dict get $unit_totals $unit]
  set part [dict get $unit_gated $unit]
  incr total $all
  incr total_gated $part
  puts [format "trial gates: %-12s %5d of %5d registers gated (%.0f%%)" $unit $part $all [expr {100.0 * $part / $all}]]
}
puts [format "trial gates: %d gates, %d of %d registers gated (%.0f%%)" $count $total_gated $total \
  [expr {100.0 * $total_gated / $total}]]

save_design
