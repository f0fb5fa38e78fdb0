# ==============================================================================
# olr_ports.sdc
# Port drivers, loads, derates and budgets
# ==============================================================================

# The sourcing file sets mode_clocks to the clocks that time the ports in its
# mode.

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_data[*] rec_valid}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Reset pins are asynchronous to every clock. Each is bounded to one core
# period, the shortest destination, and has no hold requirement.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]
# Asynchronous reset pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]

# ------------------------------------------------------------------------------
# clk_smp: ADC bus
# ------------------------------------------------------------------------------

if {"clk_smp" in $mode_clocks} {
  set_input_delay -clock clk_smp -max 7.0 [get_ports {adc_i[*] adc_q[*]}]
  set_input_delay -clock clk_smp -min 1.0 [get_ports {adc_i[*] adc_q[*]}]
}

# ------------------------------------------------------------------------------
# clk_core: record stream
# ------------------------------------------------------------------------------

if {"clk_core" in $mode_clocks} {
  set core_outside [at_mean_arrival clk_core]
  set_input_delay  {*}$core_outside -max 3.7 [get_ports rec_ready]
  set_input_delay  {*}$core_outside -min 0.0 [get_ports rec_ready]
  set_output_delay {*}$core_outside -max 3.7 [get_ports {rec_data[*] rec_valid}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data[*] rec_valid}]
}

# ------------------------------------------------------------------------------
# clk_ring and clk_shift: register ring
# ------------------------------------------------------------------------------

foreach {ring_clock ring_budget} {clk_ring 20.0 clk_shift 16.0} {
  if {$ring_clock ni $mode_clocks} continue
  set ring_outside [at_mean_arrival $ring_clock]
  set_input_delay  {*}$ring_outside -max $ring_budget -add_delay [get_ports {ring_in_data[*] ring_in_valid}]
  set_input_delay  {*}$ring_outside -min 0.0          -add_delay [get_ports {ring_in_data[*] ring_in_valid}]
  set_output_delay {*}$ring_outside -max $ring_budget -add_delay [get_ports {ring_out_data[*] ring_out_valid}]
  set_output_delay {*}$ring_outside -min 0.0          -add_delay [get_ports {ring_out_data[*] ring_out_valid}]
}
