// ============================================================================
// recorder_harness.sv
// Recorder and its SRAM wrappers, slots and read return
// ============================================================================

module recorder_harness
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   record_enable,
  input logic                   dec_valid,
  input logic [LANDER_BITS-1:0] dec_lander,
  input logic [15:0]            dec_i,
  input logic [15:0]            dec_q,
  input logic [31:0]            dec_index,
  input logic [31:0]            dec_in_index,
  input logic                   log_valid,
  input logic [LANDER_BITS-1:0] log_lander,
  input logic [2:0]             log_kind,
  input logic [7:0]             log_offset,
  input logic [15:0]            log_value,
  input logic [31:0]            log_index,
  input logic                   gap_valid,
  input logic [31:0]            gap_first,
  input logic [23:0]            gap_count,
  input logic                   skip_valid,
  input logic [LANDER_BITS-1:0] skip_lander,
  input logic [15:0]            skip_count,
  input logic                   log_reserve,
  input logic                   rec_ready
);

  localparam int MACRO_WORDS = STORE_WORDS / 2;

  // Port cycle of a read to the cycle of its queue write
  localparam int RETURN_CYCLES = 3;

  logic                      log_ready;
  logic                      gap_ready;
  logic                      skip_ready;
  logic                      log_space_ok;
  logic                      snap0_men;
  logic                      snap0_wen;
  logic [SNAP_ADDR_BITS-1:0] snap0_addr;
  logic [63:0]               snap0_din;
  logic [63:0]               snap0_dout;
  logic                      snap1_men;
  logic                      snap1_wen;
  logic [SNAP_ADDR_BITS-1:0] snap1_addr;
  logic [63:0]               snap1_din;
  logic [63:0]               snap1_dout;
  logic                      log_ram_men;
  logic                      log_ram_wen;
  logic [7:0]                log_ram_addr;
  logic [63:0]               log_ram_din;
  logic [63:0]               log_ram_dout;
  logic [63:0]               rec_data;
  logic                      rec_valid;
  logic [31:0]               overflow_total;
  logic                      scan_en;

  assign scan_en = 1'b0;

  logic rec_valid_rst_n;

  assign rec_valid_rst_n = rst_n;

  olr_recorder u_recorder (.*);

  olr_sram_1p #(
    .WORDS (MACRO_WORDS),
    .WIDTH (64)
  ) u_snap_ram0 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (snap0_men),
    .wen   (snap0_wen),
    .addr  (snap0_addr),
    .din   (snap0_din),
    .dout  (snap0_dout)
  );

  olr_sram_1p #(
    .WORDS (MACRO_WORDS),
    .WIDTH (64)
  ) u_snap_ram1 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (snap1_men),
    .wen   (snap1_wen),
    .addr  (snap1_addr),
    .din   (snap1_din),
    .dout  (snap1_dout)
  );

  olr_sram_1p #(
    .WIDTH (64)
  ) u_log_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (log_ram_men),
    .wen   (log_ram_wen),
    .addr  (log_ram_addr),
    .din   (log_ram_din),
    .dout  (log_ram_dout)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The base case starts in reset and the induction step from any state.
  // Every input is free after that, samples in consecutive cycles included.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first : assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Macro slots
  // --------------------------------------------------------------------------

  logic snap0_men_last;
  logic snap1_men_last;

  always_ff @(posedge clk) begin
    snap0_men_last <= snap0_men;
    snap1_men_last <= snap1_men;
  end

  logic [1:0] snap_read_port;
  logic       log_read_port;

  assign snap_read_port = {snap1_men & !snap1_wen, snap0_men & !snap0_wen};
  assign log_read_port  = log_ram_men & !log_ram_wen;

  always_comb begin
    if (started && rst_n) begin
      snap0_slot : assert (!(snap0_men && snap0_men_last));
      snap1_slot : assert (!(snap1_men && snap1_men_last));
      one_read_per_cycle : assert (32'(snap_read_port[0]) + 32'(snap_read_port[1]) + 32'(log_read_port) <= 1);
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Reads seen at the SRAM ports, by cycles since the port cycle. Each one
  // must be written into the output queue exactly RETURN_CYCLES later. A
  // store read takes the word its wrapper shows then, and a log read the
  // word its wrapper showed one cycle before, the only cycle it is shown.
  logic [RETURN_CYCLES:1] history_known = '0;
  logic [RETURN_CYCLES:1] read_snap0;
  logic [RETURN_CYCLES:1] read_snap1;
  logic [RETURN_CYCLES:1] read_log;
  logic [63:0]            log_word_last;

  always_ff @(posedge clk) begin
    history_known <= {history_known[RETURN_CYCLES-1:1] & {(RETURN_CYCLES-1){rst_n}}, started & rst_n};
    read_snap0    <= {read_snap0[RETURN_CYCLES-1:1], snap_read_port[0]};
    read_snap1    <= {read_snap1[RETURN_CYCLES-1:1], snap_read_port[1]};
    read_log      <= {read_log[RETURN_CYCLES-1:1], log_read_port};
    log_word_last <= log_ram_dout;
  end

  logic        queue_write;
  logic [63:0] queue_word;
  logic [63:0] log_word;

  // The return pipeline has a stage for the issue cycle and one for each
  // cycle after it, so its last stage is RETURN_CYCLES.
  assign queue_write = u_recorder.read_valid[RETURN_CYCLES];
  assign queue_word  = u_recorder.read_data;
  assign log_word    = log_word_last;

  always_comb begin
    if (started && rst_n && history_known[RETURN_CYCLES]) begin
      return_when_due : assert (queue_write == (read_snap0[RETURN_CYCLES] | read_snap1[RETURN_CYCLES]
                                                | read_log[RETURN_CYCLES]));
      if (read_snap0[RETURN_CYCLES]) store_word_0 : assert (queue_word == snap0_dout);
      if (read_snap1[RETURN_CYCLES]) store_word_1 : assert (queue_word == snap1_dout);
      if (read_log[RETURN_CYCLES])   log_word_due : assert (queue_word == log_word);
    end
  end

endmodule
