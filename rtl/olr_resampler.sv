// ============================================================================
// olr_resampler.sv
// Cubic Lagrange Farrow resampler with per-lander delay tracking
// ============================================================================

module olr_resampler
  import olr_pkg::*;
(
  input  logic                   clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                   mix_valid,
  input  logic [LANDER_BITS-1:0] mix_lander,
  input  logic [15:0]            mix_i,
  input  logic [15:0]            mix_q,
  input  logic                   mix_resamp_load,
  input  logic [31:0]            mix_delay,
  input  logic [47:0]            mix_rate,
  input  logic [31:0]            mix_in_index,

  output logic                   rs_valid,
  output logic [LANDER_BITS-1:0] rs_lander,
  output logic [15:0]            rs_i,
  output logic [15:0]            rs_q,
  output logic [31:0]            rs_in_index,
  output logic                   slip,

  input  logic                   scan_en
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  // Position t and step are signed with 4 integer and 48 fraction bits.
  //   epoch load (before the sample's own step): t = 1 + delay * 2^-32,
  //                                              step = 1 + rate * 2^-48
  //   each input sample:  history shifts (x0 oldest, x3 newest), then
  //     slot A: t = t - 1; if t < 1 { output at t; t = t + step }
  //     slot B:            if t < 1 { output at t; t = t + step }
  //   mu = t[47:32] (16-bit unsigned fraction); mu = 0 and slip if t < 0.
  // The Farrow sum uses coefficients scaled by 6, so they are exact integers:
  //   C0 = 6*x1
  //   C1 = 6*x2 - 2*x0 - 3*x1 - x3
  //   C2 = 3*x0 + 3*x2 - 6*x1
  //   C3 = x3 - x0 + 3*x1 - 3*x2
  //   H2 = (C3*mu + C2*2^16 + 2^15) >>> 16
  //   H1 = (H2*mu + C1*2^16 + 2^15) >>> 16
  //   H0 = (H1*mu + C0*2^16 + 2^15) >>> 16
  //   y  = sat16((H0*43691 + 2^17) >>> 18)
  // Shifts are arithmetic (floor), so each step rounds half up. 43691/2^18 is
  // 1/6 within 1.3e-6. sat16 clips to -32768..32767. I and Q are separate.
  // Outputs of a lander start with its first epoch load.

  localparam int TW = 52;
  localparam logic signed [TW-1:0] ONE = TW'(1) << 48;

  // --------------------------------------------------------------------------
  // Lander state
  // --------------------------------------------------------------------------

  // Each lander's elements are written under that lander's own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic signed [15:0]   history_i [LANDERS][4];
  logic signed [15:0]   history_q [LANDERS][4];
  logic signed [TW-1:0] position  [LANDERS];
  logic signed [TW-1:0] step      [LANDERS];
  logic [31:0]          in_index  [LANDERS];
  /* verilator lint_on MULTIDRIVEN */
  logic                 active    [LANDERS];

  // --------------------------------------------------------------------------
  // Input queue of lander numbers
  // --------------------------------------------------------------------------
  // Samples of one round arrive in consecutive cycles and each takes two
  // processing cycles, so the lander numbers wait here.

  logic [LANDER_BITS-1:0] queue [8];
  logic [3:0]             queue_write;
  logic [3:0]             queue_read;
  logic                   queue_empty;
  logic                   queue_pop;

  assign queue_empty = (queue_write == queue_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (mix_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  logic clk_queue;

  olr_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (mix_valid),
    .test_enable (scan_en),
    .clk_out     (clk_queue)
  );

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      queue[queue_write[2:0]] <= mix_lander;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencing
  // --------------------------------------------------------------------------

  logic                   proc_valid;
  logic                   proc_second;
  logic [LANDER_BITS-1:0] proc_lander;

  assign queue_pop = !queue_empty && (!proc_valid || proc_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_valid  <= 1'b0;
      proc_second <= 1'b0;
      proc_lander <= '0;
    end else if (queue_pop) begin
      proc_valid  <= 1'b1;
      proc_second <= 1'b0;
      proc_lander <= queue[queue_read[2:0]];
    end else if (proc_valid && !proc_second) begin
      proc_second <= 1'b1;
    end else begin
      proc_valid  <= 1'b0;
      proc_second <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Position update
  // --------------------------------------------------------------------------

  logic signed [TW-1:0] position_now;
  logic signed [TW-1:0] position_out;
  logic signed [TW-1:0] position_stepped;
  logic signed [TW-1:0] position_next;
  logic                 slot_fire;
  logic                 slot_slip;
  logic [15:0]          slot_mu;

  assign position_now     = position[INDEX_BITS'(proc_lander)];
  assign position_out     = proc_second ? position_now : position_now - ONE;
  assign position_stepped = position_out + step[INDEX_BITS'(proc_lander)];
  assign slot_fire        = proc_valid && (position_out < ONE);
  assign slot_slip        = slot_fire && position_out[TW-1];
  assign slot_mu          = slot_slip ? 16'd0 : position_out[47:32];
  assign position_next    = slot_fire ? position_stepped : position_out;

  // --------------------------------------------------------------------------
  // History, position and step registers
  // --------------------------------------------------------------------------

  logic signed [TW-1:0] load_position;
  logic signed [TW-1:0] load_step;

  assign load_position = ONE + TW'({mix_delay, 16'd0});
  assign load_step     = ONE + TW'($signed(mix_rate));

  // Each lander has its own gates for history, position and step. The
  // position gate also opens on a sample without an epoch load, and the
  // register then holds through its inner condition.
  logic sample_here   [LANDERS];
  logic slot_here     [LANDERS];
  logic clk_history   [LANDERS];
  logic clk_position  [LANDERS];
  logic clk_step      [LANDERS];

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_lander
    assign sample_here[lander] = mix_valid && mix_lander == LANDER_BITS'(lander);
    assign slot_here[lander]   = proc_valid && proc_lander == LANDER_BITS'(lander);

    olr_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (sample_here[lander]),
      .test_enable (scan_en),
      .clk_out     (clk_history[lander])
    );

    olr_clock_gate u_gate_position (
      .clk         (clk),
      .enable      (sample_here[lander] || slot_here[lander]),
      .test_enable (scan_en),
      .clk_out     (clk_position[lander])
    );

    olr_clock_gate u_gate_step (
      .clk         (clk),
      .enable      (sample_here[lander] && mix_resamp_load),
      .test_enable (scan_en),
      .clk_out     (clk_step[lander])
    );

    always_ff @(posedge clk_history[lander] or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < 4; tap++) begin
          history_i[lander][tap] <= '0;
          history_q[lander][tap] <= '0;
        end
        in_index[lander] <= '0;
      end else begin
        history_i[lander][0] <= history_i[lander][1];
        history_i[lander][1] <= history_i[lander][2];
        history_i[lander][2] <= history_i[lander][3];
        history_i[lander][3] <= mix_i;
        history_q[lander][0] <= history_q[lander][1];
        history_q[lander][1] <= history_q[lander][2];
        history_q[lander][2] <= history_q[lander][3];
        history_q[lander][3] <= mix_q;
        in_index[lander]     <= mix_in_index;
      end
    end

    always_ff @(posedge clk_position[lander] or negedge rst_n) begin
      if (!rst_n) begin
        position[lander] <= ONE;
      end else if (sample_here[lander]) begin
        if (mix_resamp_load) begin
          position[lander] <= load_position;
        end
      end else begin
        position[lander] <= position_next;
      end
    end

    always_ff @(posedge clk_step[lander] or negedge rst_n) begin
      if (!rst_n) begin
        step[lander] <= ONE;
      end else begin
        step[lander] <= load_step;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[lander] <= 1'b0;
      end else if (sample_here[lander] && mix_resamp_load) begin
        active[lander] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
    end else begin
      slip <= slot_slip && INDEX_BITS'(proc_lander) < INDEX_BITS'(LANDERS) && active[INDEX_BITS'(proc_lander)];
    end
  end

  // --------------------------------------------------------------------------
  // Stage gate enables
  // --------------------------------------------------------------------------
  // The stage registers load every cycle from the selected lander's history
  // and position, which also move between its slots. Each stage gate opens
  // whenever its source may have moved, so the stages keep the values of an
  // always-clocked pipeline. The coefficient side moves on a new lander or on
  // a history load of the selected one, the mu side also on each slot and the
  // cycle after it, when the position update lands.

  logic       history_hit;
  logic       proc_valid_last;
  logic       side_load;
  logic       mu_load;
  logic [1:0] side_load_delayed;
  logic [3:0] mu_load_delayed;

  assign side_load = (proc_valid && !proc_second) || history_hit;
  assign mu_load   = proc_valid || proc_valid_last || history_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_hit       <= 1'b0;
      proc_valid_last   <= 1'b0;
      side_load_delayed <= '0;
      mu_load_delayed   <= '0;
    end else begin
      history_hit       <= mix_valid && INDEX_BITS'(mix_lander) == INDEX_BITS'(proc_lander);
      proc_valid_last   <= proc_valid;
      side_load_delayed <= {side_load_delayed[0], side_load};
      mu_load_delayed   <= {mu_load_delayed[2:0], mu_load};
    end
  end

  logic clk_stage1;
  logic clk_stage2_side;
  logic clk_stage2_mu;
  logic clk_stage3_side;
  logic clk_stage3_mu;
  logic clk_stage4;
  logic clk_output;

  olr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (side_load),
    .test_enable (scan_en),
    .clk_out     (clk_stage1)
  );

  olr_clock_gate u_gate_stage2_side (
    .clk         (clk),
    .enable      (side_load_delayed[0]),
    .test_enable (scan_en),
    .clk_out     (clk_stage2_side)
  );

  olr_clock_gate u_gate_stage2_mu (
    .clk         (clk),
    .enable      (mu_load_delayed[0]),
    .test_enable (scan_en),
    .clk_out     (clk_stage2_mu)
  );

  olr_clock_gate u_gate_stage3_side (
    .clk         (clk),
    .enable      (side_load_delayed[1]),
    .test_enable (scan_en),
    .clk_out     (clk_stage3_side)
  );

  olr_clock_gate u_gate_stage3_mu (
    .clk         (clk),
    .enable      (mu_load_delayed[1]),
    .test_enable (scan_en),
    .clk_out     (clk_stage3_mu)
  );

  olr_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (mu_load_delayed[2]),
    .test_enable (scan_en),
    .clk_out     (clk_stage4)
  );

  olr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (mu_load_delayed[3]),
    .test_enable (scan_en),
    .clk_out     (clk_output)
  );

  // --------------------------------------------------------------------------
  // Stage 1: Farrow coefficients
  // --------------------------------------------------------------------------

  logic signed [18:0] c3_i;
  logic signed [19:0] c2_i;
  logic signed [19:0] c1_i;
  logic signed [18:0] c0_i;
  logic signed [18:0] c3_q;
  logic signed [19:0] c2_q;
  logic signed [19:0] c1_q;
  logic signed [18:0] c0_q;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [18:0] coeff3(input logic signed [15:0] x0,
                                                input logic signed [15:0] x1,
                                                input logic signed [15:0] x2,
                                                input logic signed [15:0] x3);
    logic signed [19:0] sum;
    sum = 20'(x3) - 20'(x0) + 20'sd3 * (20'(x1) - 20'(x2));
    return sum[18:0];
  endfunction

  function automatic logic signed [19:0] coeff2(input logic signed [15:0] x0,
                                                input logic signed [15:0] x1,
                                                input logic signed [15:0] x2);
    logic signed [20:0] sum;
    sum = 21'sd3 * (21'(x0) + 21'(x2)) - 21'sd6 * 21'(x1);
    return sum[19:0];
  endfunction

  function automatic logic signed [19:0] coeff1(input logic signed [15:0] x0,
                                                input logic signed [15:0] x1,
                                                input logic signed [15:0] x2,
                                                input logic signed [15:0] x3);
    logic signed [20:0] sum;
    sum = 21'sd6 * 21'(x2) - 21'sd2 * 21'(x0) - 21'sd3 * 21'(x1) - 21'(x3);
    return sum[19:0];
  endfunction

  function automatic logic signed [18:0] coeff0(input logic signed [15:0] x1);
    logic signed [19:0] product;
    product = 20'sd6 * 20'(x1);
    return product[18:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [15:0] tap_i [4];
  logic signed [15:0] tap_q [4];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_i[tap] = history_i[INDEX_BITS'(proc_lander)][tap];
      tap_q[tap] = history_q[INDEX_BITS'(proc_lander)][tap];
    end
  end

  logic                   s1_valid;
  logic [LANDER_BITS-1:0] s1_lander;
  logic [31:0]            s1_in_index;
  logic [15:0]            s1_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_mu    <= '0;
    end else begin
      s1_valid <= slot_fire && active[INDEX_BITS'(proc_lander)];
      s1_mu    <= slot_mu;
    end
  end

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_lander   <= '0;
      s1_in_index <= '0;
      c3_i        <= '0;
      c2_i        <= '0;
      c1_i        <= '0;
      c0_i        <= '0;
      c3_q        <= '0;
      c2_q        <= '0;
      c1_q        <= '0;
      c0_q        <= '0;
    end else begin
      s1_lander   <= proc_lander;
      s1_in_index <= in_index[INDEX_BITS'(proc_lander)];
      c3_i        <= coeff3(tap_i[0], tap_i[1], tap_i[2], tap_i[3]);
      c2_i        <= coeff2(tap_i[0], tap_i[1], tap_i[2]);
      c1_i        <= coeff1(tap_i[0], tap_i[1], tap_i[2], tap_i[3]);
      c0_i        <= coeff0(tap_i[1]);
      c3_q        <= coeff3(tap_q[0], tap_q[1], tap_q[2], tap_q[3]);
      c2_q        <= coeff2(tap_q[0], tap_q[1], tap_q[2]);
      c1_q        <= coeff1(tap_q[0], tap_q[1], tap_q[2], tap_q[3]);
      c0_q        <= coeff0(tap_q[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Horner steps
  // --------------------------------------------------------------------------
  // One multiply-add per stage, with the next coefficient and the rounding
  // constant folded into the product sum.

  localparam logic signed [39:0] HALF16 = 40'sd32768;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [21:0] horner(input logic signed [21:0] value,
                                                input logic [15:0]        mu,
                                                input logic signed [19:0] coeff);
    logic signed [39:0] sum;
    // Widen mu before the signed cast. The simulator sign-extended bit 15
    // of {1'b0, mu} where it inlined this function for the gated stages.
    sum = 40'(value) * $signed(40'(mu)) + (40'(coeff) <<< 16) + HALF16;
    return sum[37:16];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic                   s2_valid;
  logic [LANDER_BITS-1:0] s2_lander;
  logic [31:0]            s2_in_index;
  logic [15:0]            s2_mu;
  logic signed [21:0]     h2_i;
  logic signed [21:0]     h2_q;
  logic signed [19:0]     s2_c1_i;
  logic signed [19:0]     s2_c1_q;
  logic signed [18:0]     s2_c0_i;
  logic signed [18:0]     s2_c0_q;

  logic                   s3_valid;
  logic [LANDER_BITS-1:0] s3_lander;
  logic [31:0]            s3_in_index;
  logic [15:0]            s3_mu;
  logic signed [21:0]     h1_i;
  logic signed [21:0]     h1_q;
  logic signed [18:0]     s3_c0_i;
  logic signed [18:0]     s3_c0_q;

  logic                   s4_valid;
  logic [LANDER_BITS-1:0] s4_lander;
  logic [31:0]            s4_in_index;
  logic signed [21:0]     h0_i;
  logic signed [21:0]     h0_q;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Stage 2
  always_ff @(posedge clk_stage2_side or negedge rst_n) begin
    if (!rst_n) begin
      s2_lander   <= '0;
      s2_in_index <= '0;
      s2_c1_i     <= '0;
      s2_c1_q     <= '0;
      s2_c0_i     <= '0;
      s2_c0_q     <= '0;
    end else begin
      s2_lander   <= s1_lander;
      s2_in_index <= s1_in_index;
      s2_c1_i     <= c1_i;
      s2_c1_q     <= c1_q;
      s2_c0_i     <= c0_i;
      s2_c0_q     <= c0_q;
    end
  end

  always_ff @(posedge clk_stage2_mu or negedge rst_n) begin
    if (!rst_n) begin
      s2_mu <= '0;
      h2_i  <= '0;
      h2_q  <= '0;
    end else begin
      s2_mu <= s1_mu;
      h2_i  <= horner(22'(c3_i), s1_mu, c2_i);
      h2_q  <= horner(22'(c3_q), s1_mu, c2_q);
    end
  end

  // Stage 3
  always_ff @(posedge clk_stage3_side or negedge rst_n) begin
    if (!rst_n) begin
      s3_lander   <= '0;
      s3_in_index <= '0;
      s3_c0_i     <= '0;
      s3_c0_q     <= '0;
    end else begin
      s3_lander   <= s2_lander;
      s3_in_index <= s2_in_index;
      s3_c0_i     <= s2_c0_i;
      s3_c0_q     <= s2_c0_q;
    end
  end

  always_ff @(posedge clk_stage3_mu or negedge rst_n) begin
    if (!rst_n) begin
      s3_mu <= '0;
      h1_i  <= '0;
      h1_q  <= '0;
    end else begin
      s3_mu <= s2_mu;
      h1_i  <= horner(h2_i, s2_mu, s2_c1_i);
      h1_q  <= horner(h2_q, s2_mu, s2_c1_q);
    end
  end

  // Stage 4
  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      s4_lander   <= '0;
      s4_in_index <= '0;
      h0_i        <= '0;
      h0_q        <= '0;
    end else begin
      s4_lander   <= s3_lander;
      s4_in_index <= s3_in_index;
      h0_i        <= horner(h1_i, s3_mu, 20'(s3_c0_i));
      h0_q        <= horner(h1_q, s3_mu, 20'(s3_c0_q));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: scale by 1/6 and saturate
  // --------------------------------------------------------------------------

  localparam logic signed [40:0] SIXTH = 41'sd43691;
  localparam logic signed [40:0] HALF18 = 41'sd131072;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [15:0] sixth(input logic signed [21:0] value);
    logic signed [40:0] sum;
    logic signed [22:0] scaled;
    sum    = 41'(value) * SIXTH + HALF18;
    scaled = sum[40:18];
    if (scaled > 23'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -23'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      rs_lander   <= '0;
      rs_in_index <= '0;
      rs_i        <= '0;
      rs_q        <= '0;
    end else begin
      rs_lander   <= s4_lander;
      rs_in_index <= s4_in_index;
      rs_i        <= sixth(h0_i);
      rs_q        <= sixth(h0_q);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always @(posedge clk) begin : check_no_arrival_while_processed
    if (rst_n && (mix_valid && proc_valid)) begin
      assert ((mix_lander != proc_lander))
        else $error("olr_resampler: lander sample arrived while its slots were running");
    end
  end

  always @(posedge clk) begin : check_queue_never_full
    if (rst_n && mix_valid) begin
      assert ((4'(queue_write - queue_read) < 4'd8))
        else $error("olr_resampler: input queue overflow");
    end
  end
`endif

endmodule
