// ============================================================================
// clock_gate_model.sv
// Latch and AND stand-in for the kit gating cell
// ============================================================================

module olr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign clk_out = clk && enable_latched;

endmodule
