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

create_clock -name clk_shift -period 40.0 [get_ports clk_shift]

set_clock_uncertainty -setup 1.2  [get_clocks clk_shift]
set_clock_uncertainty -hold  0.05 [get_clocks clk_shift]

set mode_clocks {clk_shift}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/olr_ports.sdc
source constraints/olr_scan.sdc

# The tester holds the ADC bus and rec_ready still during shift.
set_false_path -from [get_ports {adc_i[*] adc_q[*] rec_ready}]
# The tester ignores the record stream during shift.
set_false_path -to [get_ports {rec_data[*] rec_valid}]
