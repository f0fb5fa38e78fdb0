# ==============================================================================
# olr_flow.sdc
# Implementation constraints, all modes at once
# ==============================================================================

# test_mode and scan_en are left free, so that clk_shift and the functional
# clocks reach the flops together and shift paths get hold repair. Sign-off
# times each mode apart, with both held by case analysis.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core  -period 7.518  [get_ports clk_core]
create_clock -name clk_smp   -period 15.625 [get_ports clk_smp]
create_clock -name clk_ring  -period 50.0   [get_ports clk_ring]
create_clock -name clk_shift -period 40.0   [get_ports clk_shift]

# The capture-enable bits take clk_shift through gates of their own. Naming
# that branch keeps their paths into the OCC sequences out of the false path
# from clk_shift below.
create_generated_clock -name clk_capture_enable -source [get_ports clk_shift] -divide_by 1 \
  [get_pins {u_occ_core.u_enable_gate.u_cell/GCLK u_occ_smp.u_enable_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.469 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.5   [get_clocks clk_ring]
set_clock_uncertainty -setup 1.2   [get_clocks {clk_shift clk_capture_enable}]
set_clock_uncertainty -hold  0.05  [all_clocks]

set mode_clocks {clk_core clk_smp clk_ring clk_shift}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every pair of functional clocks is bounded by the shorter of its two
# periods, as the functional mode bounds it, with no hold requirement. A
# functional clock into clk_shift keeps one clk_shift period. Here the two
# share every flop, and the pair also takes paths to the scan outputs that no
# mode times, because shift stops the functional clocks at the OCCs.
foreach launch $mode_clocks {
  foreach capture $mode_clocks {
    if {$launch eq $capture} continue
    set period [get_property [get_clocks $capture] period]
    if {$capture ne "clk_shift"} {
      set period [expr {min([get_property [get_clocks $launch] period], $period)}]
    }
    set_max_delay $period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# test_mode is static through a whole test session.
set_false_path -from [get_ports test_mode]

# Capture-enable bits into the OCC sequences, bounded as in shift mode
foreach capture {clk_core clk_smp} {
  set_max_delay [get_property [get_clocks $capture] period] -ignore_clock_latency \
    -from [get_clocks clk_capture_enable] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks clk_capture_enable] -to [get_clocks $capture]
}

# Every other path from clk_shift into a functional clock is false. At a flop
# the OCC or the ring multiplexer passes one of the two clocks, and a capture
# pattern pulses one domain only.
set_false_path -from [get_clocks clk_shift] -to [get_clocks {clk_core clk_smp clk_ring}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/olr_ports.sdc
source constraints/olr_scan.sdc

# The OCCs also sample scan_en on their free-running functional clocks. A zero
# delay against each keeps those synchroniser inputs timed.
set_input_delay -clock clk_core -add_delay 0.0 [get_ports scan_en]
set_input_delay -clock clk_smp  -add_delay 0.0 [get_ports scan_en]

# These delays are for setup only. Behind the tree they would ask about 2 ns
# of hold at every scan enable pin, which no mode has, because every mode
# holds scan_en by case analysis.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_core clk_smp}]
