// ============================================================================
// clock_gate_model.sv
// Latch and AND model of the gating cell
// ============================================================================

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_latched;

endmodule
