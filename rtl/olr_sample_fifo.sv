// ============================================================================
// olr_sample_fifo.sv
// Sample FIFO from clk_smp to clk_core
// ============================================================================

module olr_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_full,
  output logic        wr_active,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_active,
  input  logic        test_mode
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Restart handshake
  // --------------------------------------------------------------------------

  // Each side raises its up flag only after the other side has been seen to
  // observe it low, so a reset of any width on one side always reaches the
  // other side, which then clears its own half synchronously. A side is
  // active when it is up, sees the peer up and sees that the peer sees it up.
  logic wr_up;
  logic wr_peer_up;
  logic wr_echo;
  logic rd_up;
  logic rd_peer_up;
  logic rd_echo;

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_wr_peer_up_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_up),
    .q     (wr_peer_up)
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_wr_echo_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_peer_up),
    .q     (wr_echo)
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_rd_peer_up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_up),
    .q     (rd_peer_up)
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rd_echo_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_peer_up),
    .q     (rd_echo)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up <= 1'b0;
    end else if (!wr_echo) begin
      wr_up <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_up <= 1'b0;
    end else if (!rd_echo) begin
      rd_up <= 1'b1;
    end
  end

  // In test mode each side runs alone, so a capture pattern needs no
  // handshake from the other domain
  assign wr_active = wr_up && (test_mode || (wr_peer_up && wr_echo));
  assign rd_active = rd_up && (test_mode || (rd_peer_up && rd_echo));

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [32:0] memory [DEPTH];
  logic [4:0]  wr_binary;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_rd_gray;
  logic        wr_push;

  assign wr_full = (wr_gray == {~wr_rd_gray[4:3], wr_rd_gray[2:0]});
  assign wr_push = wr_active && wr_valid && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 5'd0;
      wr_gray   <= 5'd0;
    end else if (!wr_active) begin
      wr_binary <= 5'd0;
      wr_gray   <= 5'd0;
    end else if (wr_push) begin
      wr_binary <= wr_binary + 5'd1;
      wr_gray   <= (wr_binary + 5'd1) ^ ((wr_binary + 5'd1) >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 33'd0;
      end
    end else if (wr_push) begin
      memory[wr_binary[3:0]] <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronisers
  // --------------------------------------------------------------------------

  // Three stages, one more than the up flags, so a side always goes inactive
  // before it can see the other side's cleared pointer.
  logic [4:0] rd_gray;
  logic [4:0] rd_wr_gray;

  for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
    olr_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (rd_wr_gray[b])
    );

    olr_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (wr_rd_gray[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The head word is copied into a core register, so nothing downstream
  // reads the write-clock array directly. A write reset clears the array at
  // once but reaches this side up to 3 cycles later, so a loaded word is
  // offered only after two more cycles with the write side still seen up.
  logic [4:0] rd_binary;
  logic       rd_empty;
  logic       rd_loaded;
  logic [1:0] rd_settle;
  logic       rd_load;

  assign rd_empty = (rd_gray == rd_wr_gray);
  assign rd_valid = rd_active && rd_loaded && (rd_settle == 2'd2);
  assign rd_load  = rd_active && !rd_empty && (!rd_loaded || (rd_valid && rd_pop));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 5'd0;
      rd_gray   <= 5'd0;
      rd_loaded <= 1'b0;
      rd_settle <= 2'd0;
      rd_data   <= 33'd0;
    end else if (!rd_active) begin
      rd_binary <= 5'd0;
      rd_gray   <= 5'd0;
      rd_loaded <= 1'b0;
      rd_settle <= 2'd0;
    end else if (rd_load) begin
      rd_binary <= rd_binary + 5'd1;
      rd_gray   <= (rd_binary + 5'd1) ^ ((rd_binary + 5'd1) >> 1);
      rd_loaded <= 1'b1;
      rd_settle <= 2'd0;
      rd_data   <= memory[rd_binary[3:0]];
    end else if (rd_valid && rd_pop) begin
      rd_loaded <= 1'b0;
    end else if (rd_loaded && rd_settle != 2'd2) begin
      rd_settle <= rd_settle + 2'd1;
    end
  end

endmodule
