# ==============================================================================
# olr_scan.sdc
# Scan ports on clk_shift
# ==============================================================================

# Sourced after olr_ports.sdc, in every set of constraints that defines
# clk_shift.

set scan_outside [at_mean_arrival clk_shift]
set_input_delay  {*}$scan_outside -max 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]
