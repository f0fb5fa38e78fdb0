// ============================================================================
// fft_banks.sv
// Hold of every FFT bank while its enable is low
// ============================================================================

module fft_banks (
  input logic         clk,
  input logic         rst_n,

  input logic         enable_block,
  input logic         running,
  input logic         enable_bottom,
  input logic         enable_top,
  input logic         enable_sum_real,
  input logic         enable_sum_imaginary,
  input logic         enable_result,
  input logic         enable_bin,
  input logic         enable_duration,

  input logic [37:0]  block,
  input logic [144:0] multiply,
  input logic [31:0]  bottom,
  input logic [31:0]  top,
  input logic [98:0]  sum_real,
  input logic [32:0]  sum_imaginary,
  input logic [31:0]  result,
  input logic [39:0]  bin,
  input logic [15:0]  duration
);

  // --------------------------------------------------------------------------
  // Run trail
  // --------------------------------------------------------------------------

  // As in the gated unit. It starts at ones, so that the proof also holds
  // from a state whose pipeline has not yet settled.
  logic [5:1] run_trail = '1;
  logic       enable_multiply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_trail <= '1;
    end else begin
      run_trail <= {run_trail[4:1], running};
    end
  end

  assign enable_multiply = running || (run_trail != '0);

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic         checking = 1'b0;
  logic [8:0]   enable_past;
  logic [37:0]  block_past;
  logic [144:0] multiply_past;
  logic [31:0]  bottom_past;
  logic [31:0]  top_past;
  logic [98:0]  sum_real_past;
  logic [32:0]  sum_imaginary_past;
  logic [31:0]  result_past;
  logic [39:0]  bin_past;
  logic [15:0]  duration_past;

  always_ff @(posedge clk) begin
    checking           <= 1'b1;
    enable_past        <= {enable_block, enable_multiply, enable_bottom, enable_top, enable_sum_real,
                           enable_sum_imaginary, enable_result, enable_bin, enable_duration};
    block_past         <= block;
    multiply_past      <= multiply;
    bottom_past        <= bottom;
    top_past           <= top;
    sum_real_past      <= sum_real;
    sum_imaginary_past <= sum_imaginary;
    result_past        <= result;
    bin_past           <= bin;
    duration_past      <= duration;
  end

  // --------------------------------------------------------------------------
  // Hold checks
  // --------------------------------------------------------------------------

  always_comb begin
    if (checking && rst_n) begin
      if (!enable_past[8]) block_hold         : assert (block == block_past);
      if (!enable_past[7]) multiply_hold      : assert (multiply == multiply_past);
      if (!enable_past[6]) bottom_hold        : assert (bottom == bottom_past);
      if (!enable_past[5]) top_hold           : assert (top == top_past);
      if (!enable_past[4]) sum_real_hold      : assert (sum_real == sum_real_past);
      if (!enable_past[3]) sum_imaginary_hold : assert (sum_imaginary == sum_imaginary_past);
      if (!enable_past[2]) result_hold        : assert (result == result_past);
      if (!enable_past[1]) bin_hold           : assert (bin == bin_past);
      if (!enable_past[0]) duration_hold      : assert (duration == duration_past);
    end
  end

endmodule

// Enables as written in the gated FFT, on the signals of release 1.1
bind olr_fft fft_banks u_banks (
  .clk                  (clk),
  .rst_n                (rst_n),
  .enable_block         (fill_count == 8'hFF),
  .running              (work_state == WORK_RUN),
  .enable_bottom        (tag_valid[3] && !tag_top[3]),
  .enable_top           (tag_valid[3] && tag_top[3]),
  .enable_sum_real      (tag_valid[4] && tag_top[4]),
  .enable_sum_imaginary (tag_valid[5] && tag_top[5]),
  .enable_result        (tag_valid[6] && tag_top[6]),
  .enable_bin           (last_stage && (tag_valid[6] || tag_valid[7])),
  .enable_duration      (fft_done),
  .block                ({blk_end_lander, blk_end_index, fft_lander}),
  .multiply             ({twiddle_exponent_1, twiddle_exponent_2, twiddle_second_1, twiddle_second_2,
                          twiddle_second_3, twiddle_cos, twiddle_sin, twiddle_octant, twiddle_x, twiddle_y,
                          product_x, product_y}),
  .bottom               ({bottom_re, bottom_im}),
  .top                  ({top_re, top_im}),
  .sum_real             ({twiddled_re, top_hold_re, top_hold_im, top_plus2_re, top_plus2_im}),
  .sum_imaginary        (twiddled_im),
  .result               (bottom_hold),
  .bin                  ({bin_addr, bin_re, bin_im}),
  .duration             (fft_cycles_max)
);
