# ==============================================================================
# olr_shift.sdc
# Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode: OCCs and the ring mux select their test clock.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core and clk_smp run free during shift, because each OCC synchronises
# scan_en into its functional clock and closes the shift gate from there.
create_clock -name clk_shift -period 40.0   [get_ports clk_shift]
create_clock -name clk_core  -period 7.518  [get_ports clk_core]
create_clock -name clk_smp   -period 15.625 [get_ports clk_smp]

set_clock_uncertainty -setup 1.2   [get_clocks clk_shift]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.469 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_shift clk_core clk_smp}]

# The functional gate of each OCC stays closed while scan_en is high, so
# clk_core and clk_smp stop at its output and reach only the OCC's own
# synchronisers. Without this they would reach every flop through the test
# mux, whose select is a register, and bound every scan data pin to one
# functional period.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
  [get_pins u_occ_core.u_func_gate.u_cell/GCLK]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_smp] \
  [get_pins u_occ_smp.u_func_gate.u_cell/GCLK]

# Only the ring and scan ports carry data in shift mode.
set mode_clocks {clk_shift}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing is bounded by the shorter
# of its two periods and has no hold requirement, because each one ends on an
# OCC synchroniser, a clock gate that changes only while its clock is low, or a
# functional register that shift does not load.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_shift]
# Asynchronous crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_shift]

# OCC scan_en synchronisers and shift gate enables.
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_shift]
# Asynchronous crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_shift]

# Capture-enable bits into the core OCC sequence.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_core]
# Asynchronous crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_core]

# Capture-enable bits into the clk_smp OCC sequence.
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_smp]
# Asynchronous crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_smp]

# The sample FIFO has no crossing in this mode, because clk_core and clk_smp
# stop at the functional gates and the FIFO runs on clk_shift alone.

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/olr_ports.sdc
source constraints/olr_scan.sdc

# Functional inputs are not captured while shifting. The ADC bus and rec_ready
# are bounded by the inside share of their functional budgets instead of a port
# delay and a false path, which would leave their crossings unbounded.
set_max_delay 8.625 -ignore_clock_latency -from [get_ports {adc_i[*] adc_q[*]}]
# Functional inputs are not captured while shifting, bound as above.
set_max_delay 3.818 -ignore_clock_latency -from [get_ports rec_ready]
# The record stream carries no data during shift, bound as above.
set_max_delay 3.818 -ignore_clock_latency -to [get_ports {rec_data[*] rec_valid}]
