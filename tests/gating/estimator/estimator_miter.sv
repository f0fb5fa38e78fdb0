// ============================================================================
// estimator_miter.sv
// Gated estimator against its release 1.1 form
// ============================================================================

module estimator_miter
  import olr_pkg::*;
(
  input logic                   rst_n,
  input logic                   bin_valid,
  input logic [7:0]             bin_addr,
  input logic [15:0]            bin_re,
  input logic [15:0]            bin_im,
  input logic                   fft_done,
  input logic [LANDER_BITS-1:0] fft_lander,
  input logic [31:0]            est_rd_data_a,
  input logic [31:0]            est_rd_data_b,
  input logic [4:0]             gain1,
  input logic [4:0]             gain2,
  input logic                   update_enable,
  input logic                   log_space_ok,
  input logic                   skip_ready
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // Both copies start in reset
  always_comb begin
    if (first) begin
      reset_first : assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Both forms
  // --------------------------------------------------------------------------

  localparam int OUT_BITS = 1 + 8 + 8 + 1 + 1 + 1 + LANDER_BITS + 96 + 64 + 18
                          + 1 + LANDER_BITS + 16 + 32 + 16;

  logic [OUT_BITS-1:0] reference_out;
  logic [OUT_BITS-1:0] gated_out;

  olr_estimator_reference reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .bin_valid          (bin_valid),
    .bin_addr           (bin_addr),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .fft_done           (fft_done),
    .fft_lander         (fft_lander),
    .est_rd_valid       (reference_out[0]),
    .est_rd_addr_a      (reference_out[8:1]),
    .est_rd_addr_b      (reference_out[16:9]),
    .est_rd_data_a      (est_rd_data_a),
    .est_rd_data_b      (est_rd_data_b),
    .est_release        (reference_out[17]),
    .gain1              (gain1),
    .gain2              (gain2),
    .update_enable      (update_enable),
    .log_reserve        (reference_out[18]),
    .log_space_ok       (log_space_ok),
    .upd_valid          (reference_out[19]),
    .upd_lander         (reference_out[20 +: LANDER_BITS]),
    .upd_corr1          (reference_out[20 + LANDER_BITS +: 96]),
    .upd_corr2          (reference_out[116 + LANDER_BITS +: 64]),
    .upd_residual       (reference_out[180 + LANDER_BITS +: 18]),
    .skip_valid         (reference_out[198 + LANDER_BITS]),
    .skip_lander        (reference_out[199 + LANDER_BITS +: LANDER_BITS]),
    .skip_count         (reference_out[199 + 2 * LANDER_BITS +: 16]),
    .skip_ready         (skip_ready),
    .skipped_total      (reference_out[215 + 2 * LANDER_BITS +: 32]),
    .update_latency_max (reference_out[247 + 2 * LANDER_BITS +: 16])
  );

  olr_estimator gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .bin_valid          (bin_valid),
    .bin_addr           (bin_addr),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .fft_done           (fft_done),
    .fft_lander         (fft_lander),
    .est_rd_valid       (gated_out[0]),
    .est_rd_addr_a      (gated_out[8:1]),
    .est_rd_addr_b      (gated_out[16:9]),
    .est_rd_data_a      (est_rd_data_a),
    .est_rd_data_b      (est_rd_data_b),
    .est_release        (gated_out[17]),
    .gain1              (gain1),
    .gain2              (gain2),
    .update_enable      (update_enable),
    .log_reserve        (gated_out[18]),
    .log_space_ok       (log_space_ok),
    .upd_valid          (gated_out[19]),
    .upd_lander         (gated_out[20 +: LANDER_BITS]),
    .upd_corr1          (gated_out[20 + LANDER_BITS +: 96]),
    .upd_corr2          (gated_out[116 + LANDER_BITS +: 64]),
    .upd_residual       (gated_out[180 + LANDER_BITS +: 18]),
    .skip_valid         (gated_out[198 + LANDER_BITS]),
    .skip_lander        (gated_out[199 + LANDER_BITS +: LANDER_BITS]),
    .skip_count         (gated_out[199 + 2 * LANDER_BITS +: 16]),
    .skip_ready         (skip_ready),
    .skipped_total      (gated_out[215 + 2 * LANDER_BITS +: 32]),
    .update_latency_max (gated_out[247 + 2 * LANDER_BITS +: 16]),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Equal outputs and registers
  // --------------------------------------------------------------------------

  // The register pairs are asserted as well, so that the induction starts
  // only from states in which both copies agree.
  always_comb begin
    outputs_equal : assert (gated_out == reference_out);
    assert (gated.step             == reference.step);
    assert (gated.lander           == reference.lander);
    assert (gated.neighbor_low     == reference.neighbor_low);
    assert (gated.neighbor_high    == reference.neighbor_high);
    assert (gated.square_low       == reference.square_low);
    assert (gated.square_high      == reference.square_high);
    assert (gated.square_re        == reference.square_re);
    assert (gated.square_im        == reference.square_im);
    assert (gated.magnitude        == reference.magnitude);
    assert (gated.bin_valid_1      == reference.bin_valid_1);
    assert (gated.bin_valid_2      == reference.bin_valid_2);
    assert (gated.bin_addr_1       == reference.bin_addr_1);
    assert (gated.bin_addr_2       == reference.bin_addr_2);
    assert (gated.peak_magnitude   == reference.peak_magnitude);
    assert (gated.peak_addr        == reference.peak_addr);
    assert (gated.center_magnitude == reference.center_magnitude);
    assert (gated.center_addr      == reference.center_addr);
    assert (gated.low_magnitude    == reference.low_magnitude);
    assert (gated.remainder        == reference.remainder);
    assert (gated.divisor          == reference.divisor);
    assert (gated.quotient         == reference.quotient);
    assert (gated.negative         == reference.negative);
    assert (gated.residual         == reference.residual);
    assert (gated.offer            == reference.offer);
    assert (gated.skip_pending     == reference.skip_pending);
    assert (gated.latency_count    == reference.latency_count);
  end

endmodule
