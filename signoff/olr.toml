# ------------------------------------------------------------------
# olr.toml   Sign-off configuration of the olr receiver block
# ------------------------------------------------------------------

include = "signoff/olr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olr_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/olr_capture.sdc"]

# The OCCs keep their own registers on the free-running functional
# clocks during shift, so shift defines both clocks. They are held to
# their functional limits there.
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name           = "clk_smp"
modes          = ["shift"]
period_ns      = 15.625
uncertainty_ns = [0.05, 0.469]

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The RTL declares the scan ports, reads scan_in[31] and drives
# scan_out[31] through the two capture-enable bits, and ties the other
# scan outputs low. The layout swaps the flops and stitches chains 0 to 30.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains 0 to 30 are added by the layout"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# One [[crossing]] entry for each synchroniser, reset and held bus of the
# sample FIFO, the ring crossing and the OCCs, with modes for the reset
# bypass in test modes.

# ------------------------------------------------------------------
# Capture-mode run of the same testbench
# ------------------------------------------------------------------

# Switches test_mode once, so it stays out of the bench's runs on netlists,
# where the stitched chains would be shifted by its patterns.
[[extra_bench]]
top      = "olr_tb"
files    = ["tb/olr_tb.sv"]
plusargs = ["+test=capture"]
