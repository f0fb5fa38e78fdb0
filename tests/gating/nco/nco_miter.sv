// ============================================================================
// nco_miter.sv
// Gated NCO against its release 1.1 form
// ============================================================================

module nco_miter
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   slot_valid,
  input logic [LANDER_BITS-1:0] slot_lander,
  input logic [15:0]            slot_i,
  input logic [15:0]            slot_q,
  input logic [47:0]            slot_freq,
  input logic                   slot_phase_load,
  input logic [47:0]            slot_phase,
  input logic                   slot_resamp_load,
  input logic [31:0]            slot_delay,
  input logic [47:0]            slot_rate,
  input logic [31:0]            slot_in_index,
  input logic [31:0]            sincos_dout,
  input logic                   tab_sincos_req,
  input logic                   tab_we,
  input logic [7:0]             tab_addr,
  input logic [31:0]            tab_wdata
);

  // --------------------------------------------------------------------------
  // Both forms
  // --------------------------------------------------------------------------

  localparam int OUTPUT_BITS = 1 + 1 + 8 + 32 + 1 + 32 + 1 + LANDER_BITS + 16 * 4 + 1 + 32 + 48 + 32;

  logic [OUTPUT_BITS-1:0] gated_outputs;
  logic [OUTPUT_BITS-1:0] release_outputs;

  olr_nco u_gated (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_valid       (slot_valid),
    .slot_lander      (slot_lander),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_freq        (slot_freq),
    .slot_phase_load  (slot_phase_load),
    .slot_phase       (slot_phase),
    .slot_resamp_load (slot_resamp_load),
    .slot_delay       (slot_delay),
    .slot_rate        (slot_rate),
    .slot_in_index    (slot_in_index),
    .sincos_men       (gated_outputs[0]),
    .sincos_wen       (gated_outputs[1]),
    .sincos_addr      (gated_outputs[9:2]),
    .sincos_din       (gated_outputs[41:10]),
    .sincos_dout      (sincos_dout),
    .tab_sincos_req   (tab_sincos_req),
    .tab_we           (tab_we),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_sincos_ack   (gated_outputs[42]),
    .tab_sincos_rdata (gated_outputs[74:43]),
    .nco_valid        (gated_outputs[75]),
    .nco_lander       (gated_outputs[76 +: LANDER_BITS]),
    .nco_i            (gated_outputs[76 + LANDER_BITS +: 16]),
    .nco_q            (gated_outputs[92 + LANDER_BITS +: 16]),
    .nco_cos          (gated_outputs[108 + LANDER_BITS +: 16]),
    .nco_sin          (gated_outputs[124 + LANDER_BITS +: 16]),
    .nco_resamp_load  (gated_outputs[140 + LANDER_BITS]),
    .nco_delay        (gated_outputs[141 + LANDER_BITS +: 32]),
    .nco_rate         (gated_outputs[173 + LANDER_BITS +: 48]),
    .nco_in_index     (gated_outputs[221 + LANDER_BITS +: 32]),
    .scan_en          (1'b0)
  );

  olr_nco_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_valid       (slot_valid),
    .slot_lander      (slot_lander),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_freq        (slot_freq),
    .slot_phase_load  (slot_phase_load),
    .slot_phase       (slot_phase),
    .slot_resamp_load (slot_resamp_load),
    .slot_delay       (slot_delay),
    .slot_rate        (slot_rate),
    .slot_in_index    (slot_in_index),
    .sincos_men       (release_outputs[0]),
    .sincos_wen       (release_outputs[1]),
    .sincos_addr      (release_outputs[9:2]),
    .sincos_din       (release_outputs[41:10]),
    .sincos_dout      (sincos_dout),
    .tab_sincos_req   (tab_sincos_req),
    .tab_we           (tab_we),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_sincos_ack   (release_outputs[42]),
    .tab_sincos_rdata (release_outputs[74:43]),
    .nco_valid        (release_outputs[75]),
    .nco_lander       (release_outputs[76 +: LANDER_BITS]),
    .nco_i            (release_outputs[76 + LANDER_BITS +: 16]),
    .nco_q            (release_outputs[92 + LANDER_BITS +: 16]),
    .nco_cos          (release_outputs[108 + LANDER_BITS +: 16]),
    .nco_sin          (release_outputs[124 + LANDER_BITS +: 16]),
    .nco_resamp_load  (release_outputs[140 + LANDER_BITS]),
    .nco_delay        (release_outputs[141 + LANDER_BITS +: 32]),
    .nco_rate         (release_outputs[173 + LANDER_BITS +: 48]),
    .nco_in_index     (release_outputs[221 + LANDER_BITS +: 32])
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
      assert (u_gated.ring_state == u_release.ring_state);
      for (int lander = 0; lander < LANDERS; lander++) begin
        assert (u_gated.phase[lander] == u_release.phase[lander]);
      end
      for (int stage = 0; stage < 2; stage++) begin
        assert (u_gated.line_valid[stage] == u_release.line_valid[stage]);
        assert (u_gated.line_lander[stage] == u_release.line_lander[stage]);
        assert (u_gated.line_i[stage] == u_release.line_i[stage]);
        assert (u_gated.line_q[stage] == u_release.line_q[stage]);
        assert (u_gated.line_resamp_load[stage] == u_release.line_resamp_load[stage]);
        assert (u_gated.line_delay[stage] == u_release.line_delay[stage]);
        assert (u_gated.line_rate[stage] == u_release.line_rate[stage]);
        assert (u_gated.line_in_index[stage] == u_release.line_in_index[stage]);
      end
    end
  end

endmodule
