// ============================================================================
// olr_frontend.sv
// ADC input, DC removal, CIC decimation by 8
// ============================================================================

module olr_frontend
  import olr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        wr_active,
  output logic        wr_valid,
  output logic [32:0] wr_data,
  input  logic        wr_full
);

  // --------------------------------------------------------------------------
  // ADC sample counter
  // --------------------------------------------------------------------------

  // Cleared by the core reset only, so the sample index runs on through an
  // smp reset and the core can count the samples lost meanwhile.
  logic [34:0] adc_count;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      adc_count <= 35'd0;
    end else begin
      adc_count <= adc_count + 35'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic signed [11:0] pin_i;
  logic signed [11:0] pin_q;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i  <= 12'sd0;
      pin_q  <= 12'sd0;
      last_i <= 12'sd0;
      last_q <= 12'sd0;
    end else begin
      pin_i  <= adc_i;
      pin_q  <= adc_q;
      last_i <= pin_i;
      last_q <= pin_q;
    end
  end

  // --------------------------------------------------------------------------
  // DC removal
  // --------------------------------------------------------------------------

  // y[n] = x[n] - x[n-1] + y[n-1] - (y[n-1] >>> 10), 12 integer and 10
  // fraction bits, wrapping
  logic signed [21:0] dc_i;
  logic signed [21:0] dc_q;
  logic signed [21:0] dc_i_next;
  logic signed [21:0] dc_q_next;
  logic signed [12:0] step_i;
  logic signed [12:0] step_q;

  assign step_i    = 13'(pin_i) - 13'(last_i);
  assign step_q    = 13'(pin_q) - 13'(last_q);
  assign dc_i_next = 22'(step_i <<< 10) + dc_i - (dc_i >>> 10);
  assign dc_q_next = 22'(step_q <<< 10) + dc_q - (dc_q >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i <= 22'sd0;
      dc_q <= 22'sd0;
    end else begin
      dc_i <= dc_i_next;
      dc_q <= dc_q_next;
    end
  end

  // --------------------------------------------------------------------------
  // CIC integrators
  // --------------------------------------------------------------------------

  // Three stages of R = 8 grow the 22-bit input by 9 bits
  localparam int CIC_WIDTH = 31;

  logic signed [CIC_WIDTH-1:0] integ1_i;
  logic signed [CIC_WIDTH-1:0] integ2_i;
  logic signed [CIC_WIDTH-1:0] integ3_i;
  logic signed [CIC_WIDTH-1:0] integ1_q;
  logic signed [CIC_WIDTH-1:0] integ2_q;
  logic signed [CIC_WIDTH-1:0] integ3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ1_i <= '0;
      integ2_i <= '0;
      integ3_i <= '0;
      integ1_q <= '0;
      integ2_q <= '0;
      integ3_q <= '0;
    end else begin
      integ1_i <= integ1_i + CIC_WIDTH'(dc_i);
      integ2_i <= integ2_i + integ1_i;
      integ3_i <= integ3_i + integ2_i;
      integ1_q <= integ1_q + CIC_WIDTH'(dc_q);
      integ2_q <= integ2_q + integ1_q;
      integ3_q <= integ3_q + integ2_q;
    end
  end

  // --------------------------------------------------------------------------
  // CIC combs at the decimated rate
  // --------------------------------------------------------------------------

  // One comb stage a cycle, the sample and its index travel together
  logic                        decimate;
  logic [4:0]                  comb_valid;
  logic [31:0]                 comb_index;
  logic signed [CIC_WIDTH-1:0] comb0_i;
  logic signed [CIC_WIDTH-1:0] comb1_i;
  logic signed [CIC_WIDTH-1:0] comb2_i;
  logic signed [CIC_WIDTH-1:0] comb3_i;
  logic signed [CIC_WIDTH-1:0] delay1_i;
  logic signed [CIC_WIDTH-1:0] delay2_i;
  logic signed [CIC_WIDTH-1:0] delay3_i;
  logic signed [CIC_WIDTH-1:0] comb0_q;
  logic signed [CIC_WIDTH-1:0] comb1_q;
  logic signed [CIC_WIDTH-1:0] comb2_q;
  logic signed [CIC_WIDTH-1:0] comb3_q;
  logic signed [CIC_WIDTH-1:0] delay1_q;
  logic signed [CIC_WIDTH-1:0] delay2_q;
  logic signed [CIC_WIDTH-1:0] delay3_q;

  assign decimate = (adc_count[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 5'd0;
      comb_index <= 32'd0;
      comb0_i    <= '0;
      comb1_i    <= '0;
      comb2_i    <= '0;
      comb3_i    <= '0;
      delay1_i   <= '0;
      delay2_i   <= '0;
      delay3_i   <= '0;
      comb0_q    <= '0;
      comb1_q    <= '0;
      comb2_q    <= '0;
      comb3_q    <= '0;
      delay1_q   <= '0;
      delay2_q   <= '0;
      delay3_q   <= '0;
    end else begin
      comb_valid <= {comb_valid[3:0], decimate};
      if (decimate) begin
        comb_index <= adc_count[34:3];
        comb0_i    <= integ3_i;
        comb0_q    <= integ3_q;
      end
      if (comb_valid[0]) begin
        comb1_i  <= comb0_i - delay1_i;
        delay1_i <= comb0_i;
        comb1_q  <= comb0_q - delay1_q;
        delay1_q <= comb0_q;
      end
      if (comb_valid[1]) begin
        comb2_i  <= comb1_i - delay2_i;
        delay2_i <= comb1_i;
        comb2_q  <= comb1_q - delay2_q;
        delay2_q <= comb1_q;
      end
      if (comb_valid[2]) begin
        comb3_i  <= comb2_i - delay3_i;
        delay3_i <= comb2_i;
        comb3_q  <= comb2_q - delay3_q;
        delay3_q <= comb2_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain removal and rounding
  // --------------------------------------------------------------------------

  // Shift by 15: 9 for the CIC gain of 512 and 6 to reach 16 bits (12
  // integer and 4 fraction bits). Round half up, and saturate the one
  // positive value that rounds out of range.
  localparam int SHIFT = 15;

  logic signed [CIC_WIDTH-SHIFT:0] scaled_i;
  logic signed [CIC_WIDTH-SHIFT:0] scaled_q;
  logic signed [15:0]              sample_i;
  logic signed [15:0]              sample_q;
  logic [31:0]                     sample_index;

  assign scaled_i = (CIC_WIDTH-SHIFT+1)'(((CIC_WIDTH+1)'(comb3_i) + (CIC_WIDTH+1)'(1 <<< (SHIFT - 1))) >>> SHIFT);
  assign scaled_q = (CIC_WIDTH-SHIFT+1)'(((CIC_WIDTH+1)'(comb3_q) + (CIC_WIDTH+1)'(1 <<< (SHIFT - 1))) >>> SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= 16'sd0;
      sample_q     <= 16'sd0;
      sample_index <= 32'd0;
    end else if (comb_valid[3]) begin
      sample_i     <= (scaled_i > 17'sh07FFF) ? 16'sh7FFF : scaled_i[15:0];
      sample_q     <= (scaled_q > 17'sh07FFF) ? 16'sh7FFF : scaled_q[15:0];
      sample_index <= comb_index;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write control
  // --------------------------------------------------------------------------

  // A tag word with the index of the next data word goes first after every
  // start and after every word dropped on a full FIFO. A core reset restarts
  // the sample counter at any phase, so the comb delays hold a sample from an
  // uneven interval: the first three outputs after each start are not sent.
  logic [1:0] warm_count;
  logic need_tag;
  logic tag_pending;
  logic data_pending;
  logic push_done;

  assign push_done = wr_valid && !wr_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count   <= 2'd0;
      need_tag     <= 1'b1;
      tag_pending  <= 1'b0;
      data_pending <= 1'b0;
      wr_valid     <= 1'b0;
      wr_data      <= 33'd0;
    end else if (!wr_active) begin
      warm_count   <= 2'd0;
      need_tag     <= 1'b1;
      tag_pending  <= 1'b0;
      data_pending <= 1'b0;
      wr_valid     <= 1'b0;
    end else begin
      tag_pending  <= 1'b0;
      data_pending <= 1'b0;
      wr_valid     <= 1'b0;
      if (comb_valid[4] && warm_count != 2'd3) begin
        warm_count <= warm_count + 2'd1;
      end else if (comb_valid[4]) begin
        tag_pending  <= need_tag;
        data_pending <= !need_tag;
        wr_valid     <= 1'b1;
        wr_data      <= need_tag ? {1'b1, sample_index} : {1'b0, sample_i, sample_q};
      end else if (tag_pending) begin
        if (push_done) begin
          need_tag     <= 1'b0;
          data_pending <= 1'b1;
          wr_valid     <= 1'b1;
          wr_data      <= {1'b0, sample_i, sample_q};
        end
      end else if (data_pending) begin
        if (!push_done) begin
          need_tag <= 1'b1;
        end
      end
    end
  end

endmodule
