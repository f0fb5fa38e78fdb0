// ============================================================================
// decim32_miter.sv
// Gated decimator against its release 1.1 form
// ============================================================================

module decim32_miter
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   rs_valid,
  input logic [LANDER_BITS-1:0] rs_lander,
  input logic [15:0]            rs_i,
  input logic [15:0]            rs_q,
  input logic [31:0]            rs_in_index
);

  // --------------------------------------------------------------------------
  // Both forms
  // --------------------------------------------------------------------------

  localparam int OUTPUT_BITS = 1 + LANDER_BITS + 16 + 16 + 32 + 32;

  logic [OUTPUT_BITS-1:0] gated_outputs;
  logic [OUTPUT_BITS-1:0] release_outputs;

  olr_decim32 u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .rs_valid     (rs_valid),
    .rs_lander    (rs_lander),
    .rs_i         (rs_i),
    .rs_q         (rs_q),
    .rs_in_index  (rs_in_index),
    .dec_valid    (gated_outputs[0]),
    .dec_lander   (gated_outputs[1 +: LANDER_BITS]),
    .dec_i        (gated_outputs[1 + LANDER_BITS +: 16]),
    .dec_q        (gated_outputs[17 + LANDER_BITS +: 16]),
    .dec_index    (gated_outputs[33 + LANDER_BITS +: 32]),
    .dec_in_index (gated_outputs[65 + LANDER_BITS +: 32]),
    .scan_en      (1'b0)
  );

  olr_decim32_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .rs_valid     (rs_valid),
    .rs_lander    (rs_lander),
    .rs_i         (rs_i),
    .rs_q         (rs_q),
    .rs_in_index  (rs_in_index),
    .dec_valid    (release_outputs[0]),
    .dec_lander   (release_outputs[1 +: LANDER_BITS]),
    .dec_i        (release_outputs[1 + LANDER_BITS +: 16]),
    .dec_q        (release_outputs[17 + LANDER_BITS +: 16]),
    .dec_index    (release_outputs[33 + LANDER_BITS +: 32]),
    .dec_in_index (release_outputs[65 + LANDER_BITS +: 32])
  );

  // --------------------------------------------------------------------------
  // Reset before the first clock edge
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Every output is compared. The registers are compared too, because the
  // induction needs both forms in step.

  always_comb begin
    if (started) begin
      assert (gated_outputs == release_outputs);
      for (int lander = 0; lander < LANDERS; lander++) begin
        assert (u_gated.sum_i[lander] == u_release.sum_i[lander]);
        assert (u_gated.sum_q[lander] == u_release.sum_q[lander]);
        assert (u_gated.count[lander] == u_release.count[lander]);
        assert (u_gated.outputs[lander] == u_release.outputs[lander]);
      end
    end
  end

endmodule
