# ==============================================================================
# olr_func.sdc
# Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: OCCs and the ring mux pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds clk_shift low in functional mode.
set_case_analysis 0 [get_ports clk_shift]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 7.518  [get_ports clk_core]
create_clock -name clk_smp  -period 15.625 [get_ports clk_smp]
create_clock -name clk_ring -period 50.0   [get_ports clk_ring]

set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.469 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.5   [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_core clk_smp clk_ring}]

set mode_clocks {clk_core clk_smp clk_ring}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing is bounded by the shorter of its two clock periods. A Gray
# pointer can step on consecutive source cycles, and its bits must reach the
# synchronisers within one source period to be seen one at a time. The
# handshake levels and held words get the same bound, which is tighter than
# the two destination cycles they need.

# Sample FIFO write pointer and flags into the core synchronisers.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Synchronised crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Sample FIFO read pointer and flags into the clk_smp synchronisers.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Synchronised crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Ring request, held address and data into the core.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Synchronised or held crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Acknowledge, read data and core-ready flag into the ring node.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Synchronised or held crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/olr_ports.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan inputs are not captured outside shift mode. Each scan pin is bounded by
# the inside share of its shift budget instead of a port delay and a false
# path, which would leave the paths into the other domains unbounded.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan outputs are read by the tester in shift mode only, bound as above.
set_max_delay 24.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# The capture-enable bits are cleared by reset and are not clocked while
# clk_shift is low, so scan_out[31] stays low in functional mode.
set_case_analysis 0 [get_ports {scan_out[31]}]
