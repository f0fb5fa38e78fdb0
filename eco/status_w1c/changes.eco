# ==============================================================================
# changes.eco
# STATUS write-one-to-clear and ID revision
# ==============================================================================

# Late update, late epoch and slip become one-cycle strobes. Their registers
# no longer hold themselves: late update D = window_missed && branch taken,
# late epoch D = any lander's late load, slip D = late slot of an active lander.
gate    eco_strobe_one       sg13g2_inv_1     Y=eco_strobe_one
connect _097866_/B1          eco_strobe_one
connect _097455_/A           eco_strobe_one
connect _093336_/B1          spare_u_context_33_tie0_net

# STATUS write: EXECUTE, access_we, address 0x0004
# _012271_ is addr[7:0] == 0x04, _013638_ EXECUTE with addr[15:8] == 0,
# _004969_ !(EXECUTE && access_we)
gate    eco_status_addr_n    sg13g2_nand2_1   A=_012271_ B=_013638_ Y=eco_status_addr_n
gate    eco_status_write     sg13g2_nor2_1    A=eco_status_addr_n B=_004969_ Y=eco_status_write

# Flags: D = !(keep_n && event_n), keep_n = !(flag && !clear)
gate    eco_clear0_n         sg13g2_nand2_1   A=eco_status_write B=u_regs.access_wdata[0] Y=eco_clear0_n
gate    eco_keep0_n          sg13g2_nand2_1   A=u_regs.late_update_seen B=eco_clear0_n Y=eco_keep0_n
connect _066683_/A           eco_keep0_n

gate    eco_clear1_n         sg13g2_nand2_1   A=eco_status_write B=u_regs.access_wdata[1] Y=eco_clear1_n
gate    eco_keep1_n          sg13g2_nand2_1   A=u_regs.late_epoch_seen B=eco_clear1_n Y=eco_keep1_n
connect _059308_/A           eco_keep1_n

gate    eco_clear2_n         sg13g2_nand2_1   A=eco_status_write B=u_regs.access_wdata[2] Y=eco_clear2_n
gate    eco_keep2_n          sg13g2_nand2_1   A=u_regs.slip_seen B=eco_clear2_n Y=eco_keep2_n
connect _067490_/A           eco_keep2_n

# Acknowledge status: done for a STATUS write taken by the ring half
gate    eco_ack_error_n      sg13g2_inv_1     A=_034940_ Y=eco_ack_error_n
gate    eco_ack_error        sg13g2_a21oi_1   A1=eco_status_write A2=u_regs.u_req_held_sync.stage[2] B1=eco_ack_error_n Y=eco_ack_error
connect u_regs.ack_status[1]$_DFFE_PP0P_/D  eco_ack_error

# ID 0x4F4C5202: bits 1:0 of a read of 0x0000 taken by the ring half invert
# _013809_ is EXECUTE with addr[15:8] == 0 and req held, _012227_ addr[7:0] != 0
gate    eco_id_finish_n      sg13g2_inv_1     A=_013809_ Y=eco_id_finish_n
gate    eco_id_read          sg13g2_nor2_1    A=_012227_ B=eco_id_finish_n Y=eco_id_read
gate    eco_id_bit0          sg13g2_xor2_1    A=_034953_ B=eco_id_read X=eco_id_bit0
gate    eco_id_bit1          sg13g2_xor2_1    A=_034986_ B=eco_id_read X=eco_id_bit1
connect u_regs.ack_rdata[0]$_DFFE_PP0P_/D  eco_id_bit0
connect u_regs.ack_rdata[1]$_DFFE_PP0P_/D  eco_id_bit1
