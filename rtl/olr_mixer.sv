// ============================================================================
// olr_mixer.sv
// Complex down-conversion of each lander sample
// ============================================================================

module olr_mixer
  import olr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   nco_valid,
  input  logic [LANDER_BITS-1:0] nco_lander,
  input  logic [15:0]            nco_i,
  input  logic [15:0]            nco_q,
  input  logic [15:0]            nco_cos,
  input  logic [15:0]            nco_sin,
  input  logic                   nco_resamp_load,
  input  logic [31:0]            nco_delay,
  input  logic [47:0]            nco_rate,
  input  logic [31:0]            nco_in_index,

  output logic                   mix_valid,
  output logic [LANDER_BITS-1:0] mix_lander,
  output logic [15:0]            mix_i,
  output logic [15:0]            mix_q,
  output logic                   mix_resamp_load,
  output logic [31:0]            mix_delay,
  output logic [47:0]            mix_rate,
  output logic [31:0]            mix_in_index
);

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  // All values are two's complement.
  //   I' = sat16((I*cos + Q*sin + 2^14) >>> 15)
  //   Q' = sat16((Q*cos - I*sin + 2^14) >>> 15)
  // Products are exact 32-bit values and the sums exact 33-bit values. The
  // shift is arithmetic (floor), so adding 2^14 first rounds half up.
  // sat16 clips to -32768..32767.
  // Stage 1 registers the four products, stage 2 the rounded sums.

  // --------------------------------------------------------------------------
  // Stage 1: products
  // --------------------------------------------------------------------------

  logic signed [31:0]     product_ic;
  logic signed [31:0]     product_qs;
  logic signed [31:0]     product_qc;
  logic signed [31:0]     product_is;
  logic                   stage1_valid;
  logic [LANDER_BITS-1:0] stage1_lander;
  logic                   stage1_resamp_load;
  logic [31:0]            stage1_delay;
  logic [47:0]            stage1_rate;
  logic [31:0]            stage1_in_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic         <= '0;
      product_qs         <= '0;
      product_qc         <= '0;
      product_is         <= '0;
      stage1_valid       <= 1'b0;
      stage1_lander      <= '0;
      stage1_resamp_load <= 1'b0;
      stage1_delay       <= '0;
      stage1_rate        <= '0;
      stage1_in_index    <= '0;
    end else begin
      product_ic         <= $signed(nco_i) * $signed(nco_cos);
      product_qs         <= $signed(nco_q) * $signed(nco_sin);
      product_qc         <= $signed(nco_q) * $signed(nco_cos);
      product_is         <= $signed(nco_i) * $signed(nco_sin);
      stage1_valid       <= nco_valid;
      stage1_lander      <= nco_lander;
      stage1_resamp_load <= nco_resamp_load;
      stage1_delay       <= nco_delay;
      stage1_rate        <= nco_rate;
      stage1_in_index    <= nco_in_index;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums, rounding and saturation
  // --------------------------------------------------------------------------

  localparam logic signed [32:0] HALF = 33'sd16384;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  assign sum_i = 33'(product_ic) + 33'(product_qs) + HALF;
  assign sum_q = 33'(product_qc) - 33'(product_is) + HALF;

  assign shifted_i = sum_i[32:15];
  assign shifted_q = sum_q[32:15];

  always_comb begin
    saturated_i = shifted_i[15:0];
    saturated_q = shifted_q[15:0];
    if (shifted_i > 18'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (shifted_i < -18'sd32768) begin
      saturated_i = 16'sh8000;
    end
    if (shifted_q > 18'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (shifted_q < -18'sd32768) begin
      saturated_q = 16'sh8000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid       <= 1'b0;
      mix_lander      <= '0;
      mix_i           <= '0;
      mix_q           <= '0;
      mix_resamp_load <= 1'b0;
      mix_delay       <= '0;
      mix_rate        <= '0;
      mix_in_index    <= '0;
    end else begin
      mix_valid       <= stage1_valid;
      mix_lander      <= stage1_lander;
      mix_i           <= saturated_i;
      mix_q           <= saturated_q;
      mix_resamp_load <= stage1_resamp_load;
      mix_delay       <= stage1_delay;
      mix_rate        <= stage1_rate;
      mix_in_index    <= stage1_in_index;
    end
  end

endmodule
