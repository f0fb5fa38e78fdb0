// ============================================================================
// olr_clock_gate.sv
// Latch-based clock gate, kit cell wrapper
// ============================================================================

module olr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (clk_out),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
