# ------------------------------------------------------------------
# olrd.limits.toml   Sign-off limits of the deep-store olr derivative
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
# Ceiling on synthesized cells: twice the planned size, which the trial
# synthesis corrected to about 60,000 cells at three landers.
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name           = "clk_smp"
modes          = ["func", "capture"]
period_ns      = 15.625
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "clk_shift"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# ADC bus, source-synchronous with the clk_smp pin
[[timing.port]]
name     = "adc_*"
modes    = ["func", "capture"]
input_ns = [1.0, 7.0]
against  = "pin"

# Record stream
[[timing.port]]
name      = "rec_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
load_ff   = 20

# Register ring, on clk_ring in func and clk_shift in test modes
[[timing.port]]
name       = "ring_*"
modes      = ["func", "shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name    = "*"
modes   = ["func", "shift", "capture"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Throughput and model update
# ------------------------------------------------------------------

[[goal]]
figure = "bench_max_update_latency_cycles"
max    = 28

[[goal]]
figure = "bench_max_update_offset_spread"
max    = 0

[[goal]]
figure = "bench_max_fft_cycles"
max    = 2200

[[goal]]
figure = "bench_max_lost_samples"
max    = 0

# Ready-low time of the 2,048-word snapshot store at three landers: the
# stall run holds rec_ready low for at least 2,700 us and loses no sample.
[[goal]]
figure = "bench_stall_hold_us"
min    = 2700

# Power on the sustained workload (func mode, typical corner) for the
# clock-gated re-spin: 70% of the 79.68 mW of the ungated layout.
[[goal]]
figure = "power_mw"
max    = 55.7
