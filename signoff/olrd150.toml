# ------------------------------------------------------------------
# olrd150.toml   Sign-off configuration of the deep-store derivative at 150 MHz
# ------------------------------------------------------------------

include = ["signoff/olrd150.limits.toml", "signoff/olrd_block.toml"]
design  = "design_d150.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olr150_func.sdc", "constraints/olr_deep_store.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olr150_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/olr150_capture.sdc", "constraints/olr_deep_store.sdc"]

# The OCCs keep their own registers on the free-running functional
# clocks during shift, so shift defines both clocks. They are held to
# their functional limits there.
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_smp"
modes          = ["shift"]
period_ns      = 15.625
uncertainty_ns = [0.05, 0.469]

