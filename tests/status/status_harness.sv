// ============================================================================
// status_harness.sv
// Register file with free inputs, STATUS clear covers
// ============================================================================

module status_harness
  import olr_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  ring_rst_n_level,
  input logic                  test_mode,
  input logic                  req,
  input logic                  req_we,
  input logic [15:0]           req_addr,
  input logic [47:0]           req_wdata,
  input logic                  tab_sched_ack,
  input logic                  tab_sched_err,
  input logic [47:0]           tab_sched_rdata,
  input logic                  tab_sincos_ack,
  input logic [31:0]           tab_sincos_rdata,
  input logic [31:0]           in_index,
  input logic [31:0]           gap_total,
  input logic [31:0]           overflow_total,
  input logic [31:0]           skipped_total,
  input logic [LANDERS*32-1:0] epoch_status,
  input logic [LANDERS*32-1:0] update_count,
  input logic                  late_update,
  input logic                  late_epoch,
  input logic                  slip,
  input logic [15:0]           fft_cycles_max,
  input logic [15:0]           update_latency_max
);

  logic        ack;
  logic [1:0]  ack_status;
  logic [47:0] ack_rdata;
  logic        core_ready;
  logic        tab_sched_req;
  logic        tab_sincos_req;
  logic        tab_we;
  logic [7:0]  tab_addr;
  logic [47:0] tab_wdata;
  logic        record_enable;
  logic        update_enable;
  logic [4:0]  gain1;
  logic [4:0]  gain2;

  olr_regs u_regs (.*);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // Every run begins in a core reset, as at power-up
  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  logic [2:0] flag_events;
  logic [2:0] quiet_clears;

  assign flag_events = {slip, late_epoch, late_update};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_clears <= 3'b000;
    end else begin
      quiet_clears <= u_regs.status_clear & ~flag_events & u_regs.status_flags[2:0];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cover (u_regs.status_clear[0] && late_update);
      cover (u_regs.status_clear[1] && late_epoch);
      cover (u_regs.status_clear[2] && slip);
      cover ((quiet_clears & ~u_regs.status_flags[2:0]) != 3'b000);
    end
  end

endmodule
