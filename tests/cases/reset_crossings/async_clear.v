// ============================================================================
// async_clear.v
// Core reset reaching an acknowledge between clock edges
// ============================================================================

module olr (clk_core, rst_core_n, test_mode, scan_en, request, done);
  input  clk_core;
  input  rst_core_n;
  input  test_mode;
  input  scan_en;
  input  request;
  output done;

  wire high;
  wire stage0;
  wire stage1;
  wire state;
  wire finish;

  sg13g2_tiehi tie (.L_HI(high));

  // Synchroniser whose last stage clears the access state directly
  sg13g2_dfrbp_1 \u_rst_core.stage[0] (.CLK(clk_core), .D(high), .RESET_B(rst_core_n), .Q(stage0), .Q_N());
  sg13g2_dfrbp_1 \u_rst_core.stage[1] (.CLK(clk_core), .D(stage0), .RESET_B(rst_core_n), .Q(stage1), .Q_N());
  sg13g2_dfrbp_1 \u_regs.state (.CLK(clk_core), .D(request), .RESET_B(stage1), .Q(state), .Q_N());

  sg13g2_and2_1 finish_gate (.A(state), .B(request), .X(finish));
  sg13g2_dfrbp_1 \u_regs.ack (.CLK(clk_core), .D(finish), .RESET_B(high), .Q(done), .Q_N());
endmodule
