# ==============================================================================
# changes.eco
# Slip flag set only while recording is enabled
# ==============================================================================

# u_regs.slip_seen <= slip_seen | (slip & record_enable)
gate    eco_slip_set_n  sg13g2_a21oi_1  A1=u_resampler.slip A2=u_regs.record_enable B1=u_regs.slip_seen Y=eco_slip_set_n
gate    eco_slip_set    sg13g2_inv_1    A=eco_slip_set_n Y=eco_slip_set
connect u_regs.slip_seen$_DFF_PP0_/D  eco_slip_set
