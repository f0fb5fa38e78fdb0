# ------------------------------------------------------------------
# status.sby   STATUS clear against a flag event in one cycle
# ------------------------------------------------------------------

[tasks]
prove
cover
lost

[options]
prove: mode prove
prove: depth 2
# The event and its clear first meet 38 steps after reset, past the 31-cycle
# ready window, so cover and lost need 40 steps
cover: mode cover
cover: depth 40
lost: mode prove
lost: depth 40
lost: expect fail
timeout 600

# Asynchronous resets are taken at clock edges (async2sync, the default)
[engines]
smtbmc yices

# The SYNTHESIS macro is taken away so that the checks of olr_regs are read
[script]
read_slang --top status_harness -U SYNTHESIS -D FORMAL olr_pkg.sv olr_sync.sv olr_reset_sync.sv olr_regs.sv status_harness.sv
prep -top status_harness

[files]
rtl/olr_pkg.sv
rtl/olr_sync.sv
rtl/olr_reset_sync.sv
status_harness.sv
prove: rtl/olr_regs.sv
cover: rtl/olr_regs.sv
lost: olr_regs.sv olr_regs_lost.sv
