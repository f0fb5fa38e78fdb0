# ==============================================================================
# shift_power.tcl
# Power of the scan shift from simulated activity
# ==============================================================================

# Environment: POWER_DEF, POWER_SPEF, POWER_SDC, POWER_VCD, POWER_SCOPE (the
# block instance in the VCD), POWER_REPORT, TYP_CELL_LIB, SRAM_TYP_LIBS and
# the kit LEFs of flow/settings.mk.

foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_VCD} {
  if {![file readable $::env($name)]} {
    puts "shift power: $name $::env($name) can't be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Typical corner, as sign-off reports power
foreach lib [concat $::env(TYP_CELL_LIB) $::env(SRAM_TYP_LIBS)] {
  read_liberty $lib
}

read_def $::env(POWER_DEF)

# A cell without a view at this corner would add no power and give no sign
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  puts "shift power: no typical Liberty view for [join $missing {, }]"
  exit 1
}

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# A scope that matches nothing leaves every net at the default activity, and
# the report would look plausible. Every connected register output must have
# its activity from the VCD. The SRAM read data is left out and stays idle,
# because the kit's SRAM model drives it unknown for part of the shift and the
# VCD reader then annotates none of its nets.
set srams [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]
set outputs 0
set missing 0
set sram_outputs 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[get_full_name [get_cells -of_objects $pin]] in $srams} {
    incr sram_outputs
    continue
  }
  incr outputs
  if {[lindex [get_property $pin activity] 2] ne "vcd"} {
    incr missing
  }
}
puts "register outputs with activity from the VCD: [expr {$outputs - $missing}] of $outputs"
puts "SRAM outputs left idle: $sram_outputs"
if {$missing > 0} {
  puts "shift power: $missing register outputs have no activity from $::env(POWER_VCD)\
        under scope $::env(POWER_SCOPE)"
  exit 1
}

# Toggles per shift cycle, averaged over the Q outputs of the scan flops
set shift_period [expr {[get_property [get_clocks clk_shift] period] * 1e-9}]
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set toggles 0.0
set count 0
foreach pin [get_pins -of_objects $flops -filter "direction == output"] {
  if {[get_property $pin lib_pin_name] ne "Q"} continue
  set toggles [expr {$toggles + [lindex [get_property $pin activity] 0] * $shift_period}]
  incr count
}
set toggle_rate [expr {$count ? $toggles / $count : 0.0}]
puts [format "toggle rate: %.3f per clk_shift cycle over %d scan flop outputs" $toggle_rate $count]
if {$toggle_rate < 0.05} {
  puts "shift power: the scan flops barely toggle, the VCD does not hold a shift"
  exit 1
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_activity_annotation
report_power -digits 4
report_power -digits 4 > $::env(POWER_REPORT)
set report [open $::env(POWER_REPORT) a]
puts $report [format "toggle rate %.3f per clk_shift cycle over %d scan flop outputs" $toggle_rate $count]
puts $report "SRAM outputs left idle: $sram_outputs"
close $report
