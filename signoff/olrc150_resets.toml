# ------------------------------------------------------------------
# olrc150_resets.toml   Core reset crossings, for the crossing check
# ------------------------------------------------------------------

include = ["signoff/olrc150.toml"]
name    = "olrc150-resets"

# The core reset reaches the acknowledge of the ring crossing, which only
# the ring reset clears, and the table SRAMs through the core registers in
# their fan-in. Those registers are cleared on a clk_core edge by the third
# flop of the core reset synchroniser, so a write and its acknowledge take
# the same edge or neither. The crossing check lists only the flops that a
# reset pin clears directly, so these entries match no crossing, and make
# reset-crossings checks them on the final netlist.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_regs.ack", "u_regs.ack_status", "u_regs.ack_rdata"]
reason = "acknowledge of the ring crossing; its inputs come from core registers cleared on a clk_core edge by u_rst_core.g_edge.edge_stage"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_sincos_ram.g_macro.u_macro", "u_sched_ram.g_macro.u_macro"]
reason = "sine and schedule SRAM pins; they come from core registers cleared on a clk_core edge by u_rst_core.g_edge.edge_stage"
