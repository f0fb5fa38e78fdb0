// ============================================================================
// fft_miter.sv
// Gated FFT against its release 1.1 form
// ============================================================================

module fft_miter
  import olr_pkg::*;
(
  input logic                   rst_n,
  input logic                   dec_valid,
  input logic [LANDER_BITS-1:0] dec_lander,
  input logic [LANDERS-1:0]     lander_loaded,
  input logic [15:0]            dec_i,
  input logic [15:0]            dec_q,
  input logic [31:0]            dec_index,
  input logic [31:0]            dec_in_index,
  input logic [31:0]            buf0_a_dout,
  input logic [31:0]            buf0_b_dout,
  input logic [31:0]            buf1_a_dout,
  input logic [31:0]            buf1_b_dout,
  input logic                   est_rd_valid,
  input logic [7:0]             est_rd_addr_a,
  input logic [7:0]             est_rd_addr_b,
  input logic                   est_release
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

  typedef struct packed {
    logic                   buf0_a_men;
    logic                   buf0_a_wen;
    logic [7:0]             buf0_a_addr;
    logic [31:0]            buf0_a_din;
    logic                   buf0_b_men;
    logic                   buf0_b_wen;
    logic [7:0]             buf0_b_addr;
    logic [31:0]            buf0_b_din;
    logic                   buf1_a_men;
    logic                   buf1_a_wen;
    logic [7:0]             buf1_a_addr;
    logic [31:0]            buf1_a_din;
    logic                   buf1_b_men;
    logic                   buf1_b_wen;
    logic [7:0]             buf1_b_addr;
    logic [31:0]            buf1_b_din;
    logic                   blk_end_valid;
    logic [LANDER_BITS-1:0] blk_end_lander;
    logic [31:0]            blk_end_index;
    logic                   bin_valid;
    logic [7:0]             bin_addr;
    logic [15:0]            bin_re;
    logic [15:0]            bin_im;
    logic                   fft_done;
    logic [LANDER_BITS-1:0] fft_lander;
    logic [31:0]            est_rd_data_a;
    logic [31:0]            est_rd_data_b;
    logic [15:0]            fft_cycles_max;
  } outputs_t;

  outputs_t reference_out;
  outputs_t gated_out;

  olr_fft_reference reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_lander     (dec_lander),
    .lander_loaded  (lander_loaded),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_index      (dec_index),
    .dec_in_index   (dec_in_index),
    .buf0_a_men     (reference_out.buf0_a_men),
    .buf0_a_wen     (reference_out.buf0_a_wen),
    .buf0_a_addr    (reference_out.buf0_a_addr),
    .buf0_a_din     (reference_out.buf0_a_din),
    .buf0_a_dout    (buf0_a_dout),
    .buf0_b_men     (reference_out.buf0_b_men),
    .buf0_b_wen     (reference_out.buf0_b_wen),
    .buf0_b_addr    (reference_out.buf0_b_addr),
    .buf0_b_din     (reference_out.buf0_b_din),
    .buf0_b_dout    (buf0_b_dout),
    .buf1_a_men     (reference_out.buf1_a_men),
    .buf1_a_wen     (reference_out.buf1_a_wen),
    .buf1_a_addr    (reference_out.buf1_a_addr),
    .buf1_a_din     (reference_out.buf1_a_din),
    .buf1_a_dout    (buf1_a_dout),
    .buf1_b_men     (reference_out.buf1_b_men),
    .buf1_b_wen     (reference_out.buf1_b_wen),
    .buf1_b_addr    (reference_out.buf1_b_addr),
    .buf1_b_din     (reference_out.buf1_b_din),
    .buf1_b_dout    (buf1_b_dout),
    .blk_end_valid  (reference_out.blk_end_valid),
    .blk_end_lander (reference_out.blk_end_lander),
    .blk_end_index  (reference_out.blk_end_index),
    .bin_valid      (reference_out.bin_valid),
    .bin_addr       (reference_out.bin_addr),
    .bin_re         (reference_out.bin_re),
    .bin_im         (reference_out.bin_im),
    .fft_done       (reference_out.fft_done),
    .fft_lander     (reference_out.fft_lander),
    .est_rd_valid   (est_rd_valid),
    .est_rd_addr_a  (est_rd_addr_a),
    .est_rd_addr_b  (est_rd_addr_b),
    .est_rd_data_a  (reference_out.est_rd_data_a),
    .est_rd_data_b  (reference_out.est_rd_data_b),
    .est_release    (est_release),
    .fft_cycles_max (reference_out.fft_cycles_max)
  );

  olr_fft gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_lander     (dec_lander),
    .lander_loaded  (lander_loaded),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_index      (dec_index),
    .dec_in_index   (dec_in_index),
    .buf0_a_men     (gated_out.buf0_a_men),
    .buf0_a_wen     (gated_out.buf0_a_wen),
    .buf0_a_addr    (gated_out.buf0_a_addr),
    .buf0_a_din     (gated_out.buf0_a_din),
    .buf0_a_dout    (buf0_a_dout),
    .buf0_b_men     (gated_out.buf0_b_men),
    .buf0_b_wen     (gated_out.buf0_b_wen),
    .buf0_b_addr    (gated_out.buf0_b_addr),
    .buf0_b_din     (gated_out.buf0_b_din),
    .buf0_b_dout    (buf0_b_dout),
    .buf1_a_men     (gated_out.buf1_a_men),
    .buf1_a_wen     (gated_out.buf1_a_wen),
    .buf1_a_addr    (gated_out.buf1_a_addr),
    .buf1_a_din     (gated_out.buf1_a_din),
    .buf1_a_dout    (buf1_a_dout),
    .buf1_b_men     (gated_out.buf1_b_men),
    .buf1_b_wen     (gated_out.buf1_b_wen),
    .buf1_b_addr    (gated_out.buf1_b_addr),
    .buf1_b_din     (gated_out.buf1_b_din),
    .buf1_b_dout    (buf1_b_dout),
    .blk_end_valid  (gated_out.blk_end_valid),
    .blk_end_lander (gated_out.blk_end_lander),
    .blk_end_index  (gated_out.blk_end_index),
    .bin_valid      (gated_out.bin_valid),
    .bin_addr       (gated_out.bin_addr),
    .bin_re         (gated_out.bin_re),
    .bin_im         (gated_out.bin_im),
    .fft_done       (gated_out.fft_done),
    .fft_lander     (gated_out.fft_lander),
    .est_rd_valid   (est_rd_valid),
    .est_rd_addr_a  (est_rd_addr_a),
    .est_rd_addr_b  (est_rd_addr_b),
    .est_rd_data_a  (gated_out.est_rd_data_a),
    .est_rd_data_b  (gated_out.est_rd_data_b),
    .est_release    (est_release),
    .fft_cycles_max (gated_out.fft_cycles_max),
    .scan_en        (1'b0)
  );

  // --------------------------------------------------------------------------
  // Equal outputs and registers
  // --------------------------------------------------------------------------

  // The register pairs are asserted as well, so that the induction starts
  // only from states in which both copies agree.
  always_comb begin
    outputs_equal : assert (gated_out == reference_out);
    assert (gated.fill_sel           == reference.fill_sel);
    assert (gated.fill_count         == reference.fill_count);
    assert (gated.fill_lander        == reference.fill_lander);
    assert (gated.work_state         == reference.work_state);
    assert (gated.cycle              == reference.cycle);
    assert (gated.stage              == reference.stage);
    assert (gated.tag_valid          == reference.tag_valid);
    assert (gated.tag_top            == reference.tag_top);
    assert (gated.twiddle_exponent_1 == reference.twiddle_exponent_1);
    assert (gated.twiddle_exponent_2 == reference.twiddle_exponent_2);
    assert (gated.twiddle_second_1   == reference.twiddle_second_1);
    assert (gated.twiddle_second_2   == reference.twiddle_second_2);
    assert (gated.twiddle_second_3   == reference.twiddle_second_3);
    assert (gated.twiddle_cos        == reference.twiddle_cos);
    assert (gated.twiddle_sin        == reference.twiddle_sin);
    assert (gated.twiddle_octant     == reference.twiddle_octant);
    assert (gated.twiddle_x          == reference.twiddle_x);
    assert (gated.twiddle_y          == reference.twiddle_y);
    assert (gated.bottom_re          == reference.bottom_re);
    assert (gated.bottom_im          == reference.bottom_im);
    assert (gated.top_re             == reference.top_re);
    assert (gated.top_im             == reference.top_im);
    assert (gated.top_hold_re        == reference.top_hold_re);
    assert (gated.top_hold_im        == reference.top_hold_im);
    assert (gated.top_plus2_re       == reference.top_plus2_re);
    assert (gated.top_plus2_im       == reference.top_plus2_im);
    assert (gated.product_x          == reference.product_x);
    assert (gated.product_y          == reference.product_y);
    assert (gated.twiddled_re        == reference.twiddled_re);
    assert (gated.twiddled_im        == reference.twiddled_im);
    assert (gated.bottom_hold        == reference.bottom_hold);
    assert (gated.run_cycles         == reference.run_cycles);
  end

endmodule
