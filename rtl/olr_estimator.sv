// ============================================================================
// olr_estimator.sv
// Spectral peak interpolation and model correction
// ============================================================================

// ----------------------------------------------------------------------------
// Arithmetic
// ----------------------------------------------------------------------------
// A bin's magnitude is m = re^2 + im^2, exact and unsigned. The peak k is the
// largest m among the last-stage writes, and the lower address wins a tie.
// With a = m[k-1], b = m[k+1] (addresses modulo 256) and c = m[k]:
//
//   q      = floor(|b - a| * 2^10 / (2 * (2c - a - b)))     restoring, 10 bits
//   q      = 0 if 2c - a - b = 0, and q is limited to 512
//   delta  = q with the sign of b - a, so it rounds toward zero
//   r      = k * 2^10 + delta                               k signed 8 bit
//
// r is 18 bits and wraps, so a peak at -128.5 bins reads as +127.5, which
// is the same frequency. One bin is 2^-13 cycle per input sample, or 2^73
// LSB of d1 per LSB of r:
//
//   corr1  = sext(r) << (73 - gain1)                        96 bits
//   corr2  = sext(r) << (57 - gain2)                        saturated to 64 bits
// ----------------------------------------------------------------------------

module olr_estimator
  import olr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Last-stage writes of the transform
  input  logic                   bin_valid,
  input  logic [7:0]             bin_addr,
  input  logic [15:0]            bin_re,
  input  logic [15:0]            bin_im,
  input  logic                   fft_done,
  input  logic [LANDER_BITS-1:0] fft_lander,

  // Neighbor reads, data three cycles after est_rd_valid
  output logic                   est_rd_valid,
  output logic [7:0]             est_rd_addr_a,
  output logic [7:0]             est_rd_addr_b,
  input  logic [31:0]            est_rd_data_a,
  input  logic [31:0]            est_rd_data_b,
  output logic                   est_release,

  // Settings
  input  logic [4:0]             gain1,
  input  logic [4:0]             gain2,
  input  logic                   update_enable,

  // Log space
  output logic                   log_reserve,
  input  logic                   log_space_ok,

  // Update to the context
  output logic                   upd_valid,
  output logic [LANDER_BITS-1:0] upd_lander,
  output logic [95:0]            upd_corr1,
  output logic [63:0]            upd_corr2,
  output logic [17:0]            upd_residual,

  // Skipped updates
  output logic                   skip_valid,
  output logic [LANDER_BITS-1:0] skip_lander,
  output logic [15:0]            skip_count,
  input  logic                   skip_ready,
  output logic [31:0]            skipped_total,

  output logic [15:0]            update_latency_max,

  input  logic                   scan_en
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Cycles after fft_done (the cycle of the last bin write) at whose end each
  // step is loaded. The update is offered in cycle STEP_OFFER.
  localparam logic [4:0] STEP_PEAK        = 5'd2;
  localparam logic [4:0] STEP_NEIGHBORS  = 5'd6;
  localparam logic [4:0] STEP_SQUARE_LOW  = 5'd7;
  localparam logic [4:0] STEP_SQUARE_HIGH = 5'd8;
  localparam logic [4:0] STEP_LOW         = 5'd9;
  localparam logic [4:0] STEP_DIVIDE      = 5'd10;
  localparam logic [4:0] STEP_QUOTIENT    = 5'd20;
  localparam logic [4:0] STEP_RESIDUAL    = 5'd21;
  localparam logic [4:0] STEP_GAIN        = 5'd22;
  localparam logic [4:0] STEP_OFFER       = 5'd23;

  localparam int LATENCY_LIMIT = 28;

  logic [4:0]             step;
  logic [LANDER_BITS-1:0] lander;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step   <= '0;
      lander <= '0;
    end else begin
      if (fft_done) begin
        step   <= 5'd1;
        lander <= fft_lander;
      end else if (step == STEP_OFFER) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The divider bank opens for steps 8 to 23, a superset of its load steps
  // that needs one gate after the step register.
  logic bin_valid_2;
  logic offer;
  logic clk_neighbors;
  logic clk_center;
  logic clk_peak;
  logic clk_low;
  logic clk_divider;
  logic clk_residual;
  logic clk_update;
  logic clk_latency;

  olr_clock_gate u_gate_neighbors (
    .clk         (clk),
    .enable      (step == STEP_NEIGHBORS),
    .test_enable (scan_en),
    .clk_out     (clk_neighbors)
  );

  olr_clock_gate u_gate_center (
    .clk         (clk),
    .enable      (step == STEP_PEAK),
    .test_enable (scan_en),
    .clk_out     (clk_center)
  );

  olr_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (bin_valid_2 || (step != '0)),
    .test_enable (scan_en),
    .clk_out     (clk_peak)
  );

  olr_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (step == STEP_LOW),
    .test_enable (scan_en),
    .clk_out     (clk_low)
  );

  olr_clock_gate u_gate_divider (
    .clk         (clk),
    .enable      (step[4] || step[3]),
    .test_enable (scan_en),
    .clk_out     (clk_divider)
  );

  olr_clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (step == STEP_RESIDUAL),
    .test_enable (scan_en),
    .clk_out     (clk_residual)
  );

  olr_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (step == STEP_GAIN),
    .test_enable (scan_en),
    .clk_out     (clk_update)
  );

  olr_clock_gate u_gate_latency (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .clk_out     (clk_latency)
  );

  // --------------------------------------------------------------------------
  // Squared magnitudes
  // --------------------------------------------------------------------------

  // The two squarers serve the bin stream and then the two neighbors. The
  // read data is registered first because it crosses from the buffers.
  logic [31:0]        neighbor_low;
  logic [31:0]        neighbor_high;
  logic               square_low;
  logic               square_high;
  logic signed [15:0] square_in_re;
  logic signed [15:0] square_in_im;
  logic [31:0]        square_re;
  logic [31:0]        square_im;
  logic [32:0]        magnitude;
  logic               bin_valid_1;
  logic [7:0]         bin_addr_1;
  logic [7:0]         bin_addr_2;

  always_comb begin
    if (square_low) begin
      square_in_re = neighbor_low[31:16];
      square_in_im = neighbor_low[15:0];
    end else if (square_high) begin
      square_in_re = neighbor_high[31:16];
      square_in_im = neighbor_high[15:0];
    end else begin
      square_in_re = bin_re;
      square_in_im = bin_im;
    end
  end

  always_ff @(posedge clk_neighbors or negedge rst_n) begin
    if (!rst_n) begin
      neighbor_low  <= '0;
      neighbor_high <= '0;
    end else begin
      neighbor_low  <= est_rd_data_a;
      neighbor_high <= est_rd_data_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_low  <= 1'b0;
      square_high <= 1'b0;
      square_re   <= '0;
      square_im   <= '0;
      magnitude   <= '0;
      bin_valid_1 <= 1'b0;
      bin_valid_2 <= 1'b0;
      bin_addr_1  <= '0;
      bin_addr_2  <= '0;
    end else begin
      square_low  <= (step == STEP_SQUARE_LOW - 5'd1);
      square_high <= (step == STEP_SQUARE_HIGH - 5'd1);
      square_re   <= 32'(square_in_re * square_in_re);
      square_im   <= 32'(square_in_im * square_in_im);
      magnitude   <= 33'(square_re) + 33'(square_im);
      bin_valid_1 <= bin_valid;
      bin_valid_2 <= bin_valid_1;
      bin_addr_1  <= bin_addr;
      bin_addr_2  <= bin_addr_1;
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic [32:0] peak_magnitude;
  logic [7:0]  peak_addr;
  logic        peak_take;
  logic [32:0] final_magnitude;
  logic [7:0]  final_addr;
  logic [32:0] center_magnitude;
  logic [7:0]  center_addr;

  assign peak_take       = bin_valid_2 && ((magnitude > peak_magnitude) || ((magnitude == peak_magnitude) && (bin_addr_2 < peak_addr)));
  assign final_magnitude = peak_take ? magnitude : peak_magnitude;
  assign final_addr      = peak_take ? bin_addr_2 : peak_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_valid <= 1'b0;
      est_release  <= 1'b0;
    end else begin
      est_rd_valid <= (step == STEP_PEAK);
      est_release  <= (step == STEP_NEIGHBORS);
    end
  end

  always_ff @(posedge clk_center or negedge rst_n) begin
    if (!rst_n) begin
      center_magnitude <= '0;
      center_addr      <= '0;
      est_rd_addr_a    <= '0;
      est_rd_addr_b    <= '0;
    end else begin
      center_magnitude <= final_magnitude;
      center_addr      <= final_addr;
      est_rd_addr_a    <= final_addr - 8'd1;
      est_rd_addr_b    <= final_addr + 8'd1;
    end
  end

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= '0;
      peak_addr      <= '0;
    end else begin
      if (step == STEP_PEAK) begin
        peak_magnitude <= '0;
        peak_addr      <= '0;
      end else if (peak_take) begin
        peak_magnitude <= magnitude;
        peak_addr      <= bin_addr_2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Numerator and denominator
  // --------------------------------------------------------------------------

  logic [32:0] low_magnitude;
  logic [33:0] curvature;
  logic        high_below_low;
  logic [32:0] difference;

  assign curvature      = {center_magnitude, 1'b0} - 34'(low_magnitude) - 34'(magnitude);
  assign high_below_low = (magnitude < low_magnitude);

  // Both orders are subtracted at once to keep a negation off the path
  assign difference = high_below_low ? low_magnitude - magnitude : magnitude - low_magnitude;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic [34:0] remainder;
  logic [34:0] divisor;
  logic [35:0] remainder_shifted;
  logic        remainder_fits;
  logic [9:0]  quotient;
  logic        negative;

  assign remainder_shifted = {remainder, 1'b0};
  assign remainder_fits    = (remainder_shifted >= 36'(divisor));

  always_ff @(posedge clk_low or negedge rst_n) begin
    if (!rst_n) begin
      low_magnitude <= '0;
    end else begin
      low_magnitude <= magnitude;
    end
  end

  always_ff @(posedge clk_divider or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor   <= '0;
      quotient  <= '0;
      negative  <= 1'b0;
    end else begin
      if (step == STEP_DIVIDE) begin
        remainder <= 35'(difference);
        divisor   <= {curvature, 1'b0};
        quotient  <= '0;
        negative  <= high_below_low;
      end else if (step > STEP_DIVIDE && step <= STEP_QUOTIENT) begin
        remainder <= remainder_fits ? 35'(remainder_shifted - 36'(divisor)) : remainder_shifted[34:0];
        quotient  <= {quotient[8:0], remainder_fits};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residual and gains
  // --------------------------------------------------------------------------

  logic [9:0]         delta_magnitude;
  logic signed [17:0] delta;
  logic signed [17:0] residual;
  logic signed [74:0] corr2_wide;

  assign delta_magnitude = (divisor == '0) ? 10'd0 : ((quotient > 10'd512) ? 10'd512 : quotient);
  assign delta           = negative ? -18'(delta_magnitude) : 18'(delta_magnitude);
  assign corr2_wide      = (75'(residual) <<< 26) <<< (~gain2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= 1'b0;
    end else begin
      offer <= (step == STEP_GAIN);
    end
  end

  always_ff @(posedge clk_residual or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      residual <= $signed({center_addr, 10'd0}) + delta;
    end
  end

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      upd_corr1    <= '0;
      upd_corr2    <= '0;
      upd_residual <= '0;
      upd_lander   <= '0;
    end else begin
      upd_corr1    <= 96'((96'(residual) <<< 42) <<< (~gain1));
      upd_residual <= residual;
      upd_lander   <= lander;
      if (corr2_wide[74:63] == '0 || corr2_wide[74:63] == '1) begin
        upd_corr2 <= corr2_wide[63:0];
      end else if (corr2_wide[74]) begin
        upd_corr2 <= {1'b1, 63'd0};
      end else begin
        upd_corr2 <= {1'b0, {63{1'b1}}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Log reservation
  // --------------------------------------------------------------------------

  // The reservation is decided in the offer cycle itself, because other log
  // entries (epochs, gaps) can take space between any two cycles.
  logic offer_enabled;
  logic skip_event;

  assign offer_enabled = offer && update_enable;
  assign upd_valid     = offer_enabled && log_space_ok;
  assign log_reserve   = offer_enabled && log_space_ok;
  assign skip_event    = offer_enabled && !log_space_ok;

  // --------------------------------------------------------------------------
  // Skipped updates
  // --------------------------------------------------------------------------

  logic [15:0]            skip_pending [LANDERS];
  logic                   skip_load;
  logic [LANDER_BITS-1:0] skip_pick;
  logic [15:0]            skip_pick_count;
  logic                   skip_found;

  // Lowest lander with a count waiting
  always_comb begin
    skip_found      = 1'b0;
    skip_pick       = '0;
    skip_pick_count = '0;
    for (int l = LANDERS - 1; l >= 0; l--) begin
      if (skip_pending[l] != '0) begin
        skip_found      = 1'b1;
        skip_pick       = LANDER_BITS'(l);
        skip_pick_count = skip_pending[l];
      end
    end
  end

  assign skip_load = skip_found && (!skip_valid || skip_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANDERS; l++) begin
        skip_pending[l] <= '0;
      end
      skip_valid    <= 1'b0;
      skip_lander   <= '0;
      skip_count    <= '0;
      skipped_total <= '0;
    end else begin
      for (int l = 0; l < LANDERS; l++) begin
        if (skip_load && (skip_pick == LANDER_BITS'(l))) begin
          skip_pending[l] <= (skip_event && (lander == LANDER_BITS'(l))) ? 16'd1 : 16'd0;
        end else if (skip_event && (lander == LANDER_BITS'(l)) && (skip_pending[l] != '1)) begin
          skip_pending[l] <= skip_pending[l] + 1'b1;
        end
      end

      if (skip_load) begin
        skip_valid  <= 1'b1;
        skip_lander <= skip_pick;
        skip_count  <= skip_pick_count;
      end else if (skip_ready) begin
        skip_valid <= 1'b0;
      end

      if (skip_event && (skipped_total != '1)) begin
        skipped_total <= skipped_total + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update latency
  // --------------------------------------------------------------------------

  // Counts from the last bin write (count 0) to the cycle of upd_valid.
  logic [7:0] latency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
    end else begin
      if (fft_done) begin
        latency_count <= 8'd1;
      end else if (offer) begin
        latency_count <= '0;
      end else if ((latency_count != '0) && (latency_count != '1)) begin
        latency_count <= latency_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_latency or negedge rst_n) begin
    if (!rst_n) begin
      update_latency_max <= '0;
    end else begin
      if (upd_valid && (16'(latency_count) > update_latency_max)) begin
        update_latency_max <= 16'(latency_count);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  update_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_valid |-> (latency_count <= 8'(LATENCY_LIMIT)));
  one_block_at_a_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fft_done |-> (step == '0));
  reserve_with_update : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) log_reserve == upd_valid);
`endif

endmodule
