// ============================================================================
// resampler_banks.sv
// Hold check of each resampler gate bank
// ============================================================================

module resampler_banks
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   mix_valid,
  input logic [LANDER_BITS-1:0] mix_lander,
  input logic                   mix_resamp_load,
  input logic                   proc_valid,
  input logic                   proc_second,
  input logic [LANDER_BITS-1:0] proc_lander,
  input logic [LANDER_BITS-1:0] queue [8],
  input logic signed [15:0]     history_i [LANDERS][4],
  input logic signed [15:0]     history_q [LANDERS][4],
  input logic signed [51:0]     position [LANDERS],
  input logic signed [51:0]     step [LANDERS],
  input logic [31:0]            in_index [LANDERS]
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Reset at the first step
  // --------------------------------------------------------------------------

  logic started = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage enable flags
  // --------------------------------------------------------------------------

  logic       history_hit;
  logic       proc_valid_last;
  logic [1:0] side_load_delayed;
  logic [3:0] mu_load_delayed;
  logic       side_load;
  logic       mu_load;

`ifdef DROP_HISTORY_HIT
  assign side_load = proc_valid && !proc_second;
`else
  assign side_load = (proc_valid && !proc_second) || history_hit;
`endif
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

  // --------------------------------------------------------------------------
  // Stage sources
  // --------------------------------------------------------------------------
  // Every stage register loads unconditionally from registers of the stage
  // before, so it can change only after one of those moved. The stages are
  // therefore checked by tracking which sources may have moved, which keeps
  // the adders and multipliers out of the proof. The stage functions map the
  // reset state to the reset state, so no stage moves just after reset.

  logic [LANDER_BITS+8*16+32-1:0] side_source;
  logic [LANDER_BITS+2+52-1:0]    mu_source;
  logic [LANDER_BITS+8*16+32-1:0] saved_side_source;
  logic [LANDER_BITS+2+52-1:0]    saved_mu_source;
  logic                           stage1_side_moved;
  logic                           stage1_mu_moved;
  logic                           stage2_side_moved;
  logic                           stage2_mu_moved;
  logic                           stage3_side_moved;
  logic                           stage3_mu_moved;
  logic                           stage4_moved;

  assign side_source = {proc_lander,
                        history_i[INDEX_BITS'(proc_lander)][0], history_i[INDEX_BITS'(proc_lander)][1],
                        history_i[INDEX_BITS'(proc_lander)][2], history_i[INDEX_BITS'(proc_lander)][3],
                        history_q[INDEX_BITS'(proc_lander)][0], history_q[INDEX_BITS'(proc_lander)][1],
                        history_q[INDEX_BITS'(proc_lander)][2], history_q[INDEX_BITS'(proc_lander)][3],
                        in_index[INDEX_BITS'(proc_lander)]};
  assign mu_source   = {proc_lander, proc_valid, proc_second, position[INDEX_BITS'(proc_lander)]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_side_source <= '0;
      saved_mu_source   <= '0;
      stage1_side_moved <= 1'b0;
      stage1_mu_moved   <= 1'b0;
      stage2_side_moved <= 1'b0;
      stage2_mu_moved   <= 1'b0;
      stage3_side_moved <= 1'b0;
      stage3_mu_moved   <= 1'b0;
      stage4_moved      <= 1'b0;
    end else begin
      saved_side_source <= side_source;
      saved_mu_source   <= mu_source;
      stage1_side_moved <= checking && side_source != saved_side_source;
      stage1_mu_moved   <= checking && mu_source != saved_mu_source;
      stage2_side_moved <= stage1_side_moved;
      stage2_mu_moved   <= stage1_side_moved || stage1_mu_moved;
      stage3_side_moved <= stage2_side_moved;
      stage3_mu_moved   <= stage2_side_moved || stage2_mu_moved;
      stage4_moved      <= stage3_side_moved || stage3_mu_moved;
    end
  end

  always_comb begin
    if (rst_n && checking) begin
      if (!side_load) begin
        assert (side_source == saved_side_source);
      end
      if (!side_load_delayed[0]) begin
        assert (!stage1_side_moved);
      end
      if (!mu_load_delayed[0]) begin
        assert (!stage1_side_moved && !stage1_mu_moved);
      end
      if (!side_load_delayed[1]) begin
        assert (!stage2_side_moved);
      end
      if (!mu_load_delayed[1]) begin
        assert (!stage2_side_moved && !stage2_mu_moved);
      end
      if (!mu_load_delayed[2]) begin
        assert (!stage3_side_moved && !stage3_mu_moved);
      end
      if (!mu_load_delayed[3]) begin
        assert (!stage4_moved);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue and lander banks
  // --------------------------------------------------------------------------

  localparam int BANKS = 1 + 3 * LANDERS;

  logic [255:0] bank         [BANKS];
  logic         enable       [BANKS];
  logic [255:0] saved_bank   [BANKS];
  logic         saved_enable [BANKS];

  always_comb begin
    bank[0]   = 256'({queue[0], queue[1], queue[2], queue[3], queue[4], queue[5], queue[6], queue[7]});
    enable[0] = mix_valid;

    for (int lander = 0; lander < LANDERS; lander++) begin
      bank[1 + 3 * lander]   = 256'({history_i[lander][0], history_i[lander][1],
                                     history_i[lander][2], history_i[lander][3],
                                     history_q[lander][0], history_q[lander][1],
                                     history_q[lander][2], history_q[lander][3],
                                     in_index[lander]});
      enable[1 + 3 * lander] = mix_valid && mix_lander == LANDER_BITS'(lander);

      bank[2 + 3 * lander]   = 256'(position[lander]);
`ifdef DROP_SLOT
      enable[2 + 3 * lander] = mix_valid && mix_lander == LANDER_BITS'(lander);
`else
      enable[2 + 3 * lander] = (mix_valid && mix_lander == LANDER_BITS'(lander))
                               || (proc_valid && proc_lander == LANDER_BITS'(lander));
`endif

      bank[3 + 3 * lander]   = 256'(step[lander]);
      enable[3 + 3 * lander] = mix_valid && mix_lander == LANDER_BITS'(lander) && mix_resamp_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANKS; index++) begin
      saved_bank[index]   <= bank[index];
      saved_enable[index] <= enable[index];
    end
  end

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      if (rst_n && checking && !saved_enable[index]) begin
        assert (bank[index] == saved_bank[index]);
      end
    end
  end

endmodule

bind olr_resampler resampler_banks u_check (.*);
