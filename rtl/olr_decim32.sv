// ============================================================================
// olr_decim32.sv
// Per-lander integrate-and-dump decimation by 32
// ============================================================================

module olr_decim32
  import olr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rs_valid,
  input  logic [LANDER_BITS-1:0] rs_lander,
  input  logic [15:0]            rs_i,
  input  logic [15:0]            rs_q,
  input  logic [31:0]            rs_in_index,

  output logic                   dec_valid,
  output logic [LANDER_BITS-1:0] dec_lander,
  output logic [15:0]            dec_i,
  output logic [15:0]            dec_q,
  output logic [31:0]            dec_index,
  output logic [31:0]            dec_in_index,

  input  logic                   scan_en
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  // Each lander sums 32 consecutive resampler outputs exactly in 21 bits.
  //   y = (sum + 16) >>> 5   (arithmetic shift, so rounding is half up)
  // The result always fits 16 bits, so no saturation is needed. dec_index
  // counts the lander's outputs from 0, starting at its first resampler
  // output, and dec_in_index is the input sample index of the 32nd input.

  // Each lander's sums are written under that lander's own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic signed [20:0] sum_i   [LANDERS];
  logic signed [20:0] sum_q   [LANDERS];
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]         count   [LANDERS];
  logic [31:0]        outputs [LANDERS];

  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic               dump;

  assign total_i = sum_i[INDEX_BITS'(rs_lander)] + 21'($signed(rs_i));
  assign total_q = sum_q[INDEX_BITS'(rs_lander)] + 21'($signed(rs_q));
  assign dump    = (count[INDEX_BITS'(rs_lander)] == 5'd31);

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lander = 0; lander < LANDERS; lander++) begin
        count[lander]   <= '0;
        outputs[lander] <= '0;
      end
    end else if (rs_valid) begin
      count[INDEX_BITS'(rs_lander)] <= count[INDEX_BITS'(rs_lander)] + 5'd1;
      if (dump) begin
        outputs[INDEX_BITS'(rs_lander)] <= outputs[INDEX_BITS'(rs_lander)] + 32'd1;
      end
    end
  end

  // Each lander's sums sit behind their own gate. The select compares the
  // index bits only, as the array write does, so a lander number past the
  // last lander opens the same gate that its write reaches.
  logic sum_load [LANDERS];
  logic clk_sum  [LANDERS];

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_lander
    assign sum_load[lander] = rs_valid && INDEX_BITS'(rs_lander) == INDEX_BITS'(lander);

    olr_clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (sum_load[lander]),
      .test_enable (scan_en),
      .clk_out     (clk_sum[lander])
    );

    always_ff @(posedge clk_sum[lander] or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[lander] <= '0;
        sum_q[lander] <= '0;
      end else if (dump) begin
        sum_i[lander] <= '0;
        sum_q[lander] <= '0;
      end else begin
        sum_i[lander] <= total_i;
        sum_q[lander] <= total_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  localparam logic signed [20:0] HALF = 21'sd16;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded_i = total_i + HALF;
  assign rounded_q = total_q + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= rs_valid && dump;
    end
  end

  // The gate opens on every resampler output, because the dump decision is
  // too deep for the gate's enable pin. The dump condition stays inside.
  logic clk_output;

  olr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (rs_valid),
    .test_enable (scan_en),
    .clk_out     (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      dec_lander   <= '0;
      dec_i        <= '0;
      dec_q        <= '0;
      dec_index    <= '0;
      dec_in_index <= '0;
    end else if (dump) begin
      dec_lander   <= rs_lander;
      dec_i        <= rounded_i[20:5];
      dec_q        <= rounded_q[20:5];
      dec_index    <= outputs[INDEX_BITS'(rs_lander)];
      dec_in_index <= rs_in_index;
    end
  end

endmodule
