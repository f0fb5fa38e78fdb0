// ============================================================================
// resampler_compare_tb.sv
// Gated resampler against its release 1.1 form
// ============================================================================

`timescale 1ns/1ps

module resampler_compare_tb;
  import olr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.759 clk = !clk;

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------

  logic                   mix_valid;
  logic [LANDER_BITS-1:0] mix_lander;
  logic [15:0]            mix_i;
  logic [15:0]            mix_q;
  logic                   mix_resamp_load;
  logic [31:0]            mix_delay;
  logic [47:0]            mix_rate;
  logic [31:0]            mix_in_index;

  // --------------------------------------------------------------------------
  // Both forms
  // --------------------------------------------------------------------------

  logic                   gated_valid;
  logic [LANDER_BITS-1:0] gated_lander;
  logic [15:0]            gated_i;
  logic [15:0]            gated_q;
  logic [31:0]            gated_in_index;
  logic                   gated_slip;

  logic                   release_valid;
  logic [LANDER_BITS-1:0] release_lander;
  logic [15:0]            release_i;
  logic [15:0]            release_q;
  logic [31:0]            release_in_index;
  logic                   release_slip;

  olr_resampler u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .mix_valid       (mix_valid),
    .mix_lander      (mix_lander),
    .mix_i           (mix_i),
    .mix_q           (mix_q),
    .mix_resamp_load (mix_resamp_load),
    .mix_delay       (mix_delay),
    .mix_rate        (mix_rate),
    .mix_in_index    (mix_in_index),
    .rs_valid        (gated_valid),
    .rs_lander       (gated_lander),
    .rs_i            (gated_i),
    .rs_q            (gated_q),
    .rs_in_index     (gated_in_index),
    .slip            (gated_slip),
    .scan_en         (1'b0)
  );

  olr_resampler_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .mix_valid       (mix_valid),
    .mix_lander      (mix_lander),
    .mix_i           (mix_i),
    .mix_q           (mix_q),
    .mix_resamp_load (mix_resamp_load),
    .mix_delay       (mix_delay),
    .mix_rate        (mix_rate),
    .mix_in_index    (mix_in_index),
    .rs_valid        (release_valid),
    .rs_lander       (release_lander),
    .rs_i            (release_i),
    .rs_q            (release_q),
    .rs_in_index     (release_in_index),
    .slip            (release_slip)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Rounds of lander samples in consecutive cycles, as the mixer sends them,
  // with landers left out at random and random gaps. A gap of at least two
  // cycles per lander keeps a lander's sample off its own running slots.

  int unsigned cycles = 200000;
  int unsigned seed   = 1;
  int unsigned round_slot;
  int unsigned gap;
  longint      cycle;
  longint      mismatches;
  longint      outputs;
  longint      slips;

  task automatic idle_inputs();
    mix_valid       <= 1'b0;
    mix_lander      <= LANDER_BITS'($urandom);
    mix_i           <= 16'($urandom);
    mix_q           <= 16'($urandom);
    mix_resamp_load <= 1'($urandom);
    mix_delay       <= $urandom;
    mix_rate        <= {16'($urandom), 32'($urandom)};
    mix_in_index    <= $urandom;
  endtask

  task automatic sample_inputs(input int unsigned lander);
    logic [15:0] level;

    // Full-scale samples now and then, so the output saturates
    level           = ($urandom_range(0, 15) == 0) ? 16'hffff : 16'h0fff;
    mix_valid       <= 1'b1;
    mix_lander      <= LANDER_BITS'(lander);
    mix_i           <= 16'($urandom) & level | {16{$urandom_range(0, 1) == 1}} & ~level;
    mix_q           <= 16'($urandom) & level | {16{$urandom_range(0, 1) == 1}} & ~level;
    mix_resamp_load <= ($urandom_range(0, 39) == 0);
    mix_delay       <= $urandom;
    mix_rate        <= {16'($urandom), 32'($urandom)};
    mix_in_index    <= mix_in_index + 32'd1;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    idle_inputs();
    mix_in_index = '0;
    cycle        = 0;
    mismatches   = 0;
    outputs      = 0;
    slips        = 0;

    // Reset with a falling edge, so both forms take it asynchronously
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    round_slot = 0;
    gap        = 0;
    while (cycle < cycles) begin
      @(posedge clk);
      cycle++;

      // Reset in mid-traffic once
      if (cycle == cycles / 2) begin
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end

      if (gap > 0) begin
        gap--;
        idle_inputs();
      end else if (round_slot < LANDERS) begin
        if ($urandom_range(0, 9) != 0) begin
          sample_inputs(round_slot);
        end else begin
          idle_inputs();
        end
        round_slot++;
      end else begin
        idle_inputs();
        round_slot = 0;
        gap        = $urandom_range(2 * LANDERS, 24);
      end
    end

    $display("cycles %0d, valid outputs %0d, slips %0d, mismatching cycles %0d",
             cycle, outputs, slips, mismatches);
    if (mismatches == 0 && outputs > cycles / 64) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
      $error("gated resampler differs from release 1.1 or saw too few outputs");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  // Every output is compared in every cycle, with or without its valid bit.

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (release_valid) begin
        outputs++;
      end
      if (release_slip) begin
        slips++;
      end
      if ({gated_valid, gated_lander, gated_i, gated_q, gated_in_index, gated_slip}
          !== {release_valid, release_lander, release_i, release_q, release_in_index, release_slip}) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("ERROR cycle %0d: gated %b %0d %h %h %h %b, release %b %0d %h %h %h %b", cycle,
                   gated_valid, gated_lander, gated_i, gated_q, gated_in_index, gated_slip,
                   release_valid, release_lander, release_i, release_q, release_in_index, release_slip);
        end
      end
    end
  end

endmodule
