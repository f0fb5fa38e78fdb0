// ============================================================================
// open_clock_gate.sv
// Clock gate held open for the slot proofs
// ============================================================================

// Every register behind a gate then loads in every cycle. The fields of held
// log requests come from free inputs, so the proofs still cover every value
// they hold in the gated design. Record data are not checked with this model.
module olr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  assign clk_out = clk;

endmodule
