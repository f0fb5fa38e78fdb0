// ============================================================================
// olr_fft.sv
// Block buffers and 256-point in-place FFT
// ============================================================================

// ----------------------------------------------------------------------------
// Arithmetic
// ----------------------------------------------------------------------------
// A buffer word is {re[31:16], im[15:0]}, both 16-bit two's complement.
// Sample m of a block, {dec_i, dec_q}, is written at address bitrev8(m), so
// the bins come out in natural order. Stage s (0 to 7, half = 2^s) runs the
// radix-2 decimation-in-time butterfly on the pair top, top + half:
//
//   t      = b * W,  W = W256^e,  e = j << (7 - s)          j = top mod half
//   wr     = round(32767 * cos(2 pi e / 256))
//   wi     = round(-32767 * sin(2 pi e / 256))              e = 0 to 127
//   top    = sat16((a * 2^15 + t + 2^15) >>> 16)
//   bottom = sat16((a * 2^15 - t + 2^15) >>> 16)
//
// t is exact (33 bits, LSB 2^-15 of a sample), so each stage halves with a
// single round half up and saturates to [-32768, 32767]. After eight stages
// a bin holds X[k] / 256. The twiddles are a 33-entry table of the first
// octant, unfolded by symmetry, and equal the rounded formulas above.
// ----------------------------------------------------------------------------

module olr_fft
  import olr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Decimated samples
  input  logic                   dec_valid,
  input  logic [LANDER_BITS-1:0] dec_lander,
  input  logic [LANDERS-1:0]     lander_loaded,
  input  logic [15:0]            dec_i,
  input  logic [15:0]            dec_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            dec_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            dec_in_index,

  // Buffer 0
  output logic                   buf0_a_men,
  output logic                   buf0_a_wen,
  output logic [7:0]             buf0_a_addr,
  output logic [31:0]            buf0_a_din,
  input  logic [31:0]            buf0_a_dout,
  output logic                   buf0_b_men,
  output logic                   buf0_b_wen,
  output logic [7:0]             buf0_b_addr,
  output logic [31:0]            buf0_b_din,
  input  logic [31:0]            buf0_b_dout,

  // Buffer 1
  output logic                   buf1_a_men,
  output logic                   buf1_a_wen,
  output logic [7:0]             buf1_a_addr,
  output logic [31:0]            buf1_a_din,
  input  logic [31:0]            buf1_a_dout,
  output logic                   buf1_b_men,
  output logic                   buf1_b_wen,
  output logic [7:0]             buf1_b_addr,
  output logic [31:0]            buf1_b_din,
  input  logic [31:0]            buf1_b_dout,

  // Block end to the context
  output logic                   blk_end_valid,
  output logic [LANDER_BITS-1:0] blk_end_lander,
  output logic [31:0]            blk_end_index,

  // Last-stage writes
  output logic                   bin_valid,
  output logic [7:0]             bin_addr,
  output logic [15:0]            bin_re,
  output logic [15:0]            bin_im,
  output logic                   fft_done,
  output logic [LANDER_BITS-1:0] fft_lander,

  // Estimator reads
  input  logic                   est_rd_valid,
  input  logic [7:0]             est_rd_addr_a,
  input  logic [7:0]             est_rd_addr_b,
  output logic [31:0]            est_rd_data_a,
  output logic [31:0]            est_rd_data_b,
  input  logic                   est_release,

  output logic [15:0]            fft_cycles_max,

  input  logic                   scan_en
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A pair read from cycle k is written back at k+8 (top) and k+9 (bottom),
  // so the last write of a stage lands in the next stage's cycle 0, one
  // cycle ahead of that stage's first read.
  localparam int STAGE_CYCLES = 263;
  localparam int WRITE_OFFSET = 7;

  typedef enum logic [1:0] {
    WORK_IDLE,
    WORK_RUN,
    WORK_HOLD
  } work_state_t;

  // --------------------------------------------------------------------------
  // Block filling
  // --------------------------------------------------------------------------

  logic                   fill_sel;
  logic [7:0]             fill_count;
  logic [LANDER_BITS-1:0] fill_lander;
  logic [LANDER_BITS-1:0] fill_lander_next;
  logic                   fill_write;
  logic [7:0]             fill_addr;
  logic [31:0]            fill_data;
  logic                   block_full;
  logic                   fill_pass;
  logic                   work_free;
  logic                   start;

  work_state_t            work_state;

  assign fill_write       = dec_valid && (dec_lander == fill_lander);
  assign fill_addr        = {fill_count[0], fill_count[1], fill_count[2], fill_count[3],
                             fill_count[4], fill_count[5], fill_count[6], fill_count[7]};
  assign fill_data        = {dec_i, dec_q};
  assign fill_lander_next = (fill_lander == LANDER_BITS'(LANDERS - 1)) ? '0 : fill_lander + 1'b1;
  assign block_full       = fill_write && (fill_count == 8'hFF);

  // The turn passes over a lander with no epoch load since the core reset,
  // because it makes no samples and would hold up the other landers.
  always_comb begin
    fill_pass = 1'b0;
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (fill_lander == LANDER_BITS'(lander) && !lander_loaded[lander]) begin
        fill_pass = (fill_count == 8'd0);
      end
    end
  end
  assign work_free        = (work_state == WORK_IDLE) || ((work_state == WORK_HOLD) && est_release);
  assign start            = block_full && work_free;

  // A full block whose partner buffer is still busy is dropped and the next
  // lander refills the same buffer. A block takes about 136,000 cycles to
  // fill, against about 2,150 for transform and estimate, so this is a guard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sel      <= 1'b0;
      fill_count    <= '0;
      fill_lander   <= '0;
      blk_end_valid <= 1'b0;
    end else begin
      blk_end_valid <= start;
      if (fill_write) begin
        fill_count <= fill_count + 1'b1;
      end
      if (block_full || fill_pass) begin
        fill_lander <= fill_lander_next;
      end
      if (start) begin
        fill_sel <= ~fill_sel;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transform sequencer
  // --------------------------------------------------------------------------

  logic [8:0] cycle;
  logic [2:0] stage;
  logic       last_stage;
  logic       stage_end;

  logic [6:0] read_pair;
  logic [7:0] read_low_mask;
  logic [7:0] read_top;
  logic [7:0] read_bottom;
  logic       read_issue;
  logic [7:0] read_addr;
  logic [6:0] twiddle_shifted;

  logic [6:0] write_pair;
  logic [7:0] write_top;
  logic [7:0] write_bottom;

  assign last_stage = (stage == 3'd7);
  assign stage_end  = (cycle == 9'(STAGE_CYCLES - 1));

  // Read side
  assign read_issue      = (work_state == WORK_RUN) && !cycle[8];
  assign read_pair       = cycle[7:1];
  assign read_low_mask   = (8'd1 << stage) - 8'd1;
  assign read_top        = ({1'b0, read_pair} & read_low_mask) | (({1'b0, read_pair} & ~read_low_mask) << 1);
  assign read_bottom     = read_top | (8'd1 << stage);
  assign read_addr       = cycle[0] ? read_top : read_bottom;
  assign twiddle_shifted = 7'(({1'b0, read_pair} & read_low_mask) << (3'd7 - stage));

  // Write side, same pair order seven cycles later
  assign write_pair   = 7'((cycle - 9'(WRITE_OFFSET)) >> 1);
  assign write_top    = ({1'b0, write_pair} & read_low_mask) | (({1'b0, write_pair} & ~read_low_mask) << 1);
  assign write_bottom = write_top | (8'd1 << stage);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state  <= WORK_IDLE;
      cycle       <= '0;
      stage       <= '0;
    end else begin
      case (work_state)
        WORK_IDLE: begin
          if (start) begin
            work_state  <= WORK_RUN;
            cycle       <= '0;
            stage       <= '0;
          end
        end
        WORK_RUN: begin
          if (stage_end) begin
            cycle <= '0;
            stage <= stage + 1'b1;
            if (last_stage) begin
              work_state <= WORK_HOLD;
            end
          end else begin
            cycle <= cycle + 1'b1;
          end
        end
        WORK_HOLD: begin
          if (start) begin
            work_state  <= WORK_RUN;
            cycle       <= '0;
            stage       <= '0;
          end else if (est_release) begin
            work_state <= WORK_IDLE;
          end
        end
        default: begin
          work_state <= WORK_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly tags
  // --------------------------------------------------------------------------

  // Entry n belongs to the read issued n cycles earlier
  logic [7:1] tag_valid;
  logic [7:1] tag_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_top   <= '0;
    end else begin
      tag_valid <= {tag_valid[6:1], read_issue};
      tag_top   <= {tag_top[6:1], cycle[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The twiddle and product pipeline runs on for five cycles after a
  // transform, and after reset, until it holds the values of cycle 0 of
  // stage 0. Its gate stays open for those cycles, so that it holds exactly
  // what the ungated pipeline would. This is why run_trail resets to ones.
  logic [5:1] run_trail;
  logic       clk_block;
  logic       clk_multiply;
  logic       clk_bottom;
  logic       clk_top;
  logic       clk_sum_real;
  logic       clk_sum_imaginary;
  logic       clk_result;
  logic       clk_bin;
  logic       clk_duration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_trail <= '1;
    end else begin
      run_trail <= {run_trail[4:1], work_state == WORK_RUN};
    end
  end

  olr_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (fill_count == 8'hFF),
    .test_enable (scan_en),
    .clk_out     (clk_block)
  );

  olr_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      ((work_state == WORK_RUN) || (run_trail != '0)),
    .test_enable (scan_en),
    .clk_out     (clk_multiply)
  );

  olr_clock_gate u_gate_bottom (
    .clk         (clk),
    .enable      (tag_valid[3] && !tag_top[3]),
    .test_enable (scan_en),
    .clk_out     (clk_bottom)
  );

  olr_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (tag_valid[3] && tag_top[3]),
    .test_enable (scan_en),
    .clk_out     (clk_top)
  );

  olr_clock_gate u_gate_sum_real (
    .clk         (clk),
    .enable      (tag_valid[4] && tag_top[4]),
    .test_enable (scan_en),
    .clk_out     (clk_sum_real)
  );

  olr_clock_gate u_gate_sum_imaginary (
    .clk         (clk),
    .enable      (tag_valid[5] && tag_top[5]),
    .test_enable (scan_en),
    .clk_out     (clk_sum_imaginary)
  );

  olr_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (tag_valid[6] && tag_top[6]),
    .test_enable (scan_en),
    .clk_out     (clk_result)
  );

  olr_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (last_stage && (tag_valid[6] || tag_valid[7])),
    .test_enable (scan_en),
    .clk_out     (clk_bin)
  );

  olr_clock_gate u_gate_duration (
    .clk         (clk),
    .enable      (fft_done),
    .test_enable (scan_en),
    .clk_out     (clk_duration)
  );

  // --------------------------------------------------------------------------
  // Block end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_block or negedge rst_n) begin
    if (!rst_n) begin
      blk_end_lander <= '0;
      blk_end_index  <= '0;
      fft_lander     <= '0;
    end else begin
      if (start) begin
        blk_end_lander <= fill_lander;
        blk_end_index  <= dec_in_index;
        fft_lander     <= fill_lander;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle table
  // --------------------------------------------------------------------------

  function automatic logic [29:0] twiddle_base(input logic [5:0] index);
    logic [29:0] base;
    case (index)
      6'd0 :   base = {15'd32767, 15'd0    };
      6'd1 :   base = {15'd32757, 15'd804  };
      6'd2 :   base = {15'd32728, 15'd1608 };
      6'd3 :   base = {15'd32678, 15'd2410 };
      6'd4 :   base = {15'd32609, 15'd3212 };
      6'd5 :   base = {15'd32521, 15'd4011 };
      6'd6 :   base = {15'd32412, 15'd4808 };
      6'd7 :   base = {15'd32285, 15'd5602 };
      6'd8 :   base = {15'd32137, 15'd6393 };
      6'd9 :   base = {15'd31971, 15'd7179 };
      6'd10:   base = {15'd31785, 15'd7962 };
      6'd11:   base = {15'd31580, 15'd8739 };
      6'd12:   base = {15'd31356, 15'd9512 };
      6'd13:   base = {15'd31113, 15'd10278};
      6'd14:   base = {15'd30852, 15'd11039};
      6'd15:   base = {15'd30571, 15'd11793};
      6'd16:   base = {15'd30273, 15'd12539};
      6'd17:   base = {15'd29956, 15'd13279};
      6'd18:   base = {15'd29621, 15'd14010};
      6'd19:   base = {15'd29268, 15'd14732};
      6'd20:   base = {15'd28898, 15'd15446};
      6'd21:   base = {15'd28510, 15'd16151};
      6'd22:   base = {15'd28105, 15'd16846};
      6'd23:   base = {15'd27683, 15'd17530};
      6'd24:   base = {15'd27245, 15'd18204};
      6'd25:   base = {15'd26790, 15'd18868};
      6'd26:   base = {15'd26319, 15'd19519};
      6'd27:   base = {15'd25832, 15'd20159};
      6'd28:   base = {15'd25329, 15'd20787};
      6'd29:   base = {15'd24811, 15'd21403};
      6'd30:   base = {15'd24279, 15'd22005};
      6'd31:   base = {15'd23731, 15'd22594};
      default: base = {15'd23170, 15'd23170};
    endcase
    return base;
  endfunction

  // Exponent e at the read issue, table at k+3, (wx, wy) at k+4 and k+5
  logic [6:0]  twiddle_exponent_1;
  logic [6:0]  twiddle_exponent_2;
  logic        twiddle_second_1;
  logic        twiddle_second_2;
  logic        twiddle_second_3;
  logic [5:0]  twiddle_index;
  logic [14:0] twiddle_cos;
  logic [14:0] twiddle_sin;
  logic [1:0]  twiddle_octant;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [15:0] twiddle_x;
  logic [15:0] twiddle_y;

  assign twiddle_index = twiddle_exponent_2[5] ? 6'd32 - {1'b0, twiddle_exponent_2[4:0]} : {1'b0, twiddle_exponent_2[4:0]};

  // Octant unfolding
  always_comb begin
    case (twiddle_octant)
      2'd0: begin
        twiddle_re = {1'b0, twiddle_cos};
        twiddle_im = -{1'b0, twiddle_sin};
      end
      2'd1: begin
        twiddle_re = {1'b0, twiddle_sin};
        twiddle_im = -{1'b0, twiddle_cos};
      end
      2'd2: begin
        twiddle_re = -{1'b0, twiddle_sin};
        twiddle_im = -{1'b0, twiddle_cos};
      end
      default: begin
        twiddle_re = -{1'b0, twiddle_cos};
        twiddle_im = -{1'b0, twiddle_sin};
      end
    endcase
  end

  // The second cycle of a pair gets the parts swapped, so that the two
  // multipliers see (wr, wi) and then (wi, wr) with no mux on their inputs.
  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_exponent_1 <= '0;
      twiddle_exponent_2 <= '0;
      twiddle_second_1   <= 1'b0;
      twiddle_second_2   <= 1'b0;
      twiddle_second_3   <= 1'b0;
      twiddle_cos        <= '0;
      twiddle_sin        <= '0;
      twiddle_octant     <= '0;
      twiddle_x          <= '0;
      twiddle_y          <= '0;
    end else begin
      twiddle_exponent_1 <= twiddle_shifted;
      twiddle_exponent_2 <= twiddle_exponent_1;
      twiddle_second_1   <= cycle[0];
      twiddle_second_2   <= twiddle_second_1;
      twiddle_second_3   <= twiddle_second_2;
      {twiddle_cos, twiddle_sin} <= twiddle_base(twiddle_index);
      twiddle_octant     <= twiddle_exponent_2[6:5];
      twiddle_x          <= twiddle_second_3 ? twiddle_im : twiddle_re;
      twiddle_y          <= twiddle_second_3 ? twiddle_re : twiddle_im;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly datapath
  // --------------------------------------------------------------------------

  logic [31:0]        work_dout;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] top_hold_re;
  logic signed [15:0] top_hold_im;
  logic signed [16:0] top_plus2_re;
  logic signed [16:0] top_plus2_im;
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;
  logic signed [32:0] twiddled_re;
  logic signed [32:0] twiddled_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] sum_top_re;
  logic signed [33:0] sum_top_im;
  logic signed [33:0] sum_bottom_re;
  logic signed [33:0] sum_bottom_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        result_top;
  logic [31:0]        result_bottom;
  logic [31:0]        bottom_hold;

  // Takes the sum already shifted right by 16
  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic [15:0] result;
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      result = value[15:0];
    end else if (value[17]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7FFF;
    end
    return result;
  endfunction

  assign work_dout = fill_sel ? buf0_a_dout : buf1_a_dout;

  assign sum_top_re    = (34'(top_hold_re) <<< 15) + 34'(twiddled_re);
  assign sum_top_im    = (34'(top_hold_im) <<< 15) + 34'(twiddled_im);
  assign sum_bottom_re = (34'(top_plus2_re) <<< 15) - 34'(twiddled_re);
  assign sum_bottom_im = (34'(top_plus2_im) <<< 15) - 34'(twiddled_im);
  assign result_top    = {saturate(sum_top_re[33:16]), saturate(sum_top_im[33:16])};
  assign result_bottom = {saturate(sum_bottom_re[33:16]), saturate(sum_bottom_im[33:16])};

  // Products run every cycle: k+4 gives (br*wr, bi*wi), k+5 (br*wi, bi*wr).
  // twiddled_* hold b*W + 2^15, so that one add gives the rounded top and
  // (a+2)*2^15 minus it gives the rounded bottom.
  always_ff @(posedge clk_bottom or negedge rst_n) begin
    if (!rst_n) begin
      bottom_re <= '0;
      bottom_im <= '0;
    end else begin
      bottom_re <= work_dout[31:16];
      bottom_im <= work_dout[15:0];
    end
  end

  always_ff @(posedge clk_top or negedge rst_n) begin
    if (!rst_n) begin
      top_re <= '0;
      top_im <= '0;
    end else begin
      top_re <= work_dout[31:16];
      top_im <= work_dout[15:0];
    end
  end

  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= '0;
      product_y <= '0;
    end else begin
      product_x <= bottom_re * $signed(twiddle_x);
      product_y <= bottom_im * $signed(twiddle_y);
    end
  end

  always_ff @(posedge clk_sum_real or negedge rst_n) begin
    if (!rst_n) begin
      twiddled_re  <= '0;
      top_hold_re  <= '0;
      top_hold_im  <= '0;
      top_plus2_re <= '0;
      top_plus2_im <= '0;
    end else begin
      twiddled_re  <= 33'(product_x) - 33'(product_y) + 33'sd32768;
      top_hold_re  <= top_re;
      top_hold_im  <= top_im;
      top_plus2_re <= 17'(top_re) + 17'sd2;
      top_plus2_im <= 17'(top_im) + 17'sd2;
    end
  end

  always_ff @(posedge clk_sum_imaginary or negedge rst_n) begin
    if (!rst_n) begin
      twiddled_im <= '0;
    end else begin
      twiddled_im <= 33'(product_x) + 33'(product_y) + 33'sd32768;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      bottom_hold <= '0;
    end else begin
      bottom_hold <= result_bottom;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer ports
  // --------------------------------------------------------------------------

  logic        write_top_issue;
  logic        write_bottom_issue;
  logic        write_issue;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        work_a_men;
  logic [7:0]  work_a_addr;
  logic        work_b_men;
  logic        work_b_wen;
  logic [7:0]  work_b_addr;

  assign write_top_issue    = tag_valid[6] && tag_top[6];
  assign write_bottom_issue = tag_valid[7] && tag_top[7];
  assign write_issue        = write_top_issue || write_bottom_issue;
  assign write_addr         = write_top_issue ? write_top : write_bottom;
  assign write_data         = write_top_issue ? result_top : bottom_hold;

  assign work_a_men  = read_issue || est_rd_valid;
  assign work_a_addr = read_issue ? read_addr : est_rd_addr_a;
  assign work_b_men  = write_issue || est_rd_valid;
  assign work_b_wen  = write_issue;
  assign work_b_addr = write_issue ? write_addr : est_rd_addr_b;

  // Port A only reads
  assign buf0_a_wen = 1'b0;
  assign buf0_a_din = '0;
  assign buf1_a_wen = 1'b0;
  assign buf1_a_din = '0;

  // Every macro input comes from a flop; fill_sel = 0 means buffer 0 fills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf0_a_men  <= 1'b0;
      buf0_a_addr <= '0;
      buf0_b_men  <= 1'b0;
      buf0_b_wen  <= 1'b0;
      buf0_b_addr <= '0;
      buf0_b_din  <= '0;
      buf1_a_men  <= 1'b0;
      buf1_a_addr <= '0;
      buf1_b_men  <= 1'b0;
      buf1_b_wen  <= 1'b0;
      buf1_b_addr <= '0;
      buf1_b_din  <= '0;
    end else begin
      // buffer 0
      buf0_a_men <= fill_sel && work_a_men;
      if (fill_sel && work_a_men) begin
        buf0_a_addr <= work_a_addr;
      end
      buf0_b_men <= fill_sel ? work_b_men : fill_write;
      buf0_b_wen <= fill_sel ? work_b_wen : fill_write;
      if (fill_sel && work_b_men) begin
        buf0_b_addr <= work_b_addr;
        buf0_b_din  <= write_data;
      end else if (!fill_sel && fill_write) begin
        buf0_b_addr <= fill_addr;
        buf0_b_din  <= fill_data;
      end

      // buffer 1
      buf1_a_men <= !fill_sel && work_a_men;
      if (!fill_sel && work_a_men) begin
        buf1_a_addr <= work_a_addr;
      end
      buf1_b_men <= !fill_sel ? work_b_men : fill_write;
      buf1_b_wen <= !fill_sel ? work_b_wen : fill_write;
      if (!fill_sel && work_b_men) begin
        buf1_b_addr <= work_b_addr;
        buf1_b_din  <= write_data;
      end else if (fill_sel && fill_write) begin
        buf1_b_addr <= fill_addr;
        buf1_b_din  <= fill_data;
      end
    end
  end

  assign est_rd_data_a = fill_sel ? buf0_a_dout : buf1_a_dout;
  assign est_rd_data_b = fill_sel ? buf0_b_dout : buf1_b_dout;

  // --------------------------------------------------------------------------
  // Bin stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      fft_done  <= 1'b0;
    end else begin
      bin_valid <= write_issue && last_stage;
      fft_done  <= (work_state == WORK_RUN) && last_stage && stage_end;
    end
  end

  always_ff @(posedge clk_bin or negedge rst_n) begin
    if (!rst_n) begin
      bin_addr <= '0;
      bin_re   <= '0;
      bin_im   <= '0;
    end else begin
      if (write_issue && last_stage) begin
        bin_addr <= write_addr;
        bin_re   <= write_data[31:16];
        bin_im   <= write_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transform duration
  // --------------------------------------------------------------------------

  // Counts from the first read at the buffer to the last bin write.
  logic [11:0] run_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= '0;
    end else begin
      if (start) begin
        run_cycles <= '0;
      end else if (work_state == WORK_RUN) begin
        run_cycles <= run_cycles + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_duration or negedge rst_n) begin
    if (!rst_n) begin
      fft_cycles_max <= '0;
    end else begin
      if (16'(run_cycles) > fft_cycles_max) begin
        fft_cycles_max <= 16'(run_cycles);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  property no_shared_address(men_a, men_b, addr_a, addr_b);
    @(posedge clk) disable iff (rst_n !== 1'b1) !(men_a && men_b && (addr_a == addr_b));
  endproperty

  buf0_ports_apart : assert property (no_shared_address(buf0_a_men, buf0_b_men, buf0_a_addr, buf0_b_addr));
  buf1_ports_apart : assert property (no_shared_address(buf1_a_men, buf1_b_men, buf1_a_addr, buf1_b_addr));

  estimator_reads_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) est_rd_valid |-> (work_state == WORK_HOLD));
  release_when_held    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) est_release |-> (work_state == WORK_HOLD));
  no_block_dropped     : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) block_full |-> work_free);
`endif

endmodule
