// ============================================================================
// area_unit_missing.v
// Netlist with one unit only, refused by the area count
// ============================================================================

module olr (clk_core, rst_core_n, phase_out);
 input clk_core;
 input rst_core_n;
 output phase_out;

 wire phase_next;

 sg13g2_dfrbp_1 \u_nco.phase[0][0]$_DFF_PN0_  (.CLK(clk_core), .D(phase_next), .RESET_B(rst_core_n), .Q(phase_out));
 sg13g2_inv_1 _000001_ (.A(phase_out), .Y(phase_next));
endmodule
