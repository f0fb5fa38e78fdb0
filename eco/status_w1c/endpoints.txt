# ==============================================================================
# endpoints.txt
# Register inputs that the change moves or feeds
# ==============================================================================

# Flags that change from hold to write-one-to-clear
u_regs.late_update_seen$_DFF_PP0_/D
u_regs.late_epoch_seen$_DFF_PP0_/D
u_regs.slip_seen$_DFF_PP0_/D

# Acknowledge status and ID read data
u_regs.ack_status\[1\]$_DFFE_PP0P_/D
u_regs.ack_rdata\[0\]$_DFFE_PP0P_/D
u_regs.ack_rdata\[1\]$_DFFE_PP0P_/D

# Event strobes that no longer hold themselves
u_context.late_update$_DFFE_PP0P_/D
u_context.late_epoch$_DFFE_PP0P_/D
u_resampler.slip$_DFFE_PP0P_/D
