// ============================================================================
// frontend_miter.sv
// Front end against a changed copy, outputs compared
// ============================================================================

module frontend_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        count_rst_n,
  input logic [11:0] adc_i,
  input logic [11:0] adc_q,
  input logic        wr_active,
  input logic        wr_full
);

  logic        reference_valid;
  logic [32:0] reference_data;
  logic        changed_valid;
  logic [32:0] changed_data;

  olr_frontend u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_rst_n (count_rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .wr_active   (wr_active),
    .wr_valid    (reference_valid),
    .wr_data     (reference_data),
    .wr_full     (wr_full)
  );

  olr_frontend_changed u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_rst_n (count_rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .wr_active   (wr_active),
    .wr_valid    (changed_valid),
    .wr_data     (changed_data),
    .wr_full     (wr_full)
  );

  // Both start in reset; the changed copy's flops without reset start free
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n && !count_rst_n);
    assert (changed_valid == reference_valid);
    assert (changed_data == reference_data);
  end

`ifdef INTEG3_LEMMAS
  // --------------------------------------------------------------------------
  // Lemmas for the induction
  // --------------------------------------------------------------------------
  // Updates of each comb stage since the last reset, held at 6. A constant
  // offset of the third integrator reaches comb stage j only in its first
  // j + 1 updates, and the front end sends no output before its fourth.
  localparam logic [2:0] HELD = 3'd6;

  logic [2:0] updates [0:5];
  logic [4:0] stage_valid;

  assign stage_valid = u_reference.comb_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 6; stage++) updates[stage] <= 3'd0;
    end else begin
      if (u_reference.decimate && updates[0] != HELD) updates[0] <= updates[0] + 3'd1;
      for (int stage = 1; stage < 6; stage++) begin
        if (stage_valid[stage - 1] && updates[stage] != HELD) begin
          updates[stage] <= updates[stage] + 3'd1;
        end
      end
    end
  end

  logic [30:0] offset;
  logic [30:0] comb0_diff;
  logic [30:0] delay1_diff;
  logic [30:0] comb1_diff;
  logic [30:0] delay2_diff;
  logic [30:0] comb2_diff;
  logic [30:0] delay3_diff;
  logic [30:0] comb3_diff;

  assign offset      = u_changed.integ3_i - u_reference.integ3_i;
  assign comb0_diff  = u_changed.comb0_i - u_reference.comb0_i;
  assign delay1_diff = u_changed.delay1_i - u_reference.delay1_i;
  assign comb1_diff  = u_changed.comb1_i - u_reference.comb1_i;
  assign delay2_diff = u_changed.delay2_i - u_reference.delay2_i;
  assign comb2_diff  = u_changed.comb2_i - u_reference.comb2_i;
  assign delay3_diff = u_changed.delay3_i - u_reference.delay3_i;
  assign comb3_diff  = u_changed.comb3_i - u_reference.comb3_i;

  always @(*) begin
    if (started) begin
      // Everything off the I comb path is equal
      assert (u_changed.adc_count == u_reference.adc_count);
      assert (u_changed.pin_i == u_reference.pin_i);
      assert (u_changed.pin_q == u_reference.pin_q);
      assert (u_changed.last_i == u_reference.last_i);
      assert (u_changed.last_q == u_reference.last_q);
      assert (u_changed.dc_i == u_reference.dc_i);
      assert (u_changed.dc_q == u_reference.dc_q);
      assert (u_changed.integ1_i == u_reference.integ1_i);
      assert (u_changed.integ2_i == u_reference.integ2_i);
      assert (u_changed.integ1_q == u_reference.integ1_q);
      assert (u_changed.integ2_q == u_reference.integ2_q);
      assert (u_changed.integ3_q == u_reference.integ3_q);
      assert (u_changed.comb_valid == u_reference.comb_valid);
      assert (u_changed.comb_index == u_reference.comb_index);
      assert (u_changed.comb0_q == u_reference.comb0_q);
      assert (u_changed.comb1_q == u_reference.comb1_q);
      assert (u_changed.comb2_q == u_reference.comb2_q);
      assert (u_changed.comb3_q == u_reference.comb3_q);
      assert (u_changed.delay1_q == u_reference.delay1_q);
      assert (u_changed.delay2_q == u_reference.delay2_q);
      assert (u_changed.delay3_q == u_reference.delay3_q);
      assert (u_changed.sample_q == u_reference.sample_q);
      assert (u_changed.sample_index == u_reference.sample_index);
      assert (u_changed.warm_count == u_reference.warm_count);
      assert (u_changed.need_tag == u_reference.need_tag);
      assert (u_changed.tag_pending == u_reference.tag_pending);
      assert (u_changed.data_pending == u_reference.data_pending);

      // Stage counts follow the valid pipeline
      for (int stage = 0; stage < 6; stage++) assert (updates[stage] <= HELD);
      for (int stage = 0; stage < 5; stage++) begin
        assert ((updates[stage] == updates[stage + 1] + {2'd0, stage_valid[stage]}) ||
                (updates[stage] == HELD && updates[stage + 1] >= HELD - 3'd1));
      end

      // The offset through the combs
      assert (comb0_diff  == ((updates[0] >= 3'd1) ? offset : 31'd0));
      assert (delay1_diff == ((updates[1] >= 3'd1) ? offset : 31'd0));
      assert (comb1_diff  == ((updates[1] == 3'd1) ? offset : 31'd0));
      assert (delay2_diff == ((updates[2] == 3'd1) ? offset : 31'd0));
      assert (comb2_diff  == ((updates[2] == 3'd1) ? offset :
                              (updates[2] == 3'd2) ? -offset : 31'd0));
      assert (delay3_diff == ((updates[3] == 3'd1) ? offset :
                              (updates[3] == 3'd2) ? -offset : 31'd0));
      assert (comb3_diff  == ((updates[3] == 3'd1) ? offset :
                              (updates[3] == 3'd2) ? -(offset + offset) :
                              (updates[3] == 3'd3) ? offset : 31'd0));
      if (updates[4] >= 3'd4) assert (u_changed.sample_i == u_reference.sample_i);
      assert ({1'b0, u_reference.warm_count} <= updates[5]);
    end
  end
`endif

endmodule
