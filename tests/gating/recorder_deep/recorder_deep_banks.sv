// ============================================================================
// recorder_deep_banks.sv
// Hold of the deep log return bank
// ============================================================================

module recorder_deep_banks
  import olr_pkg::*;
(
  input  logic                      reset_release,
  input  logic                      record_enable,
  input  logic                      dec_valid,
  input  logic [LANDER_BITS-1:0]    dec_lander,
  input  logic [15:0]               dec_i,
  input  logic [15:0]               dec_q,
  input  logic [31:0]               dec_index,
  input  logic [31:0]               dec_in_index,
  input  logic                      log_valid,
  input  logic [LANDER_BITS-1:0]    log_lander,
  input  logic [2:0]                log_kind,
  input  logic [7:0]                log_offset,
  input  logic [15:0]               log_value,
  input  logic [31:0]               log_index,
  input  logic                      gap_valid,
  input  logic [31:0]               gap_first,
  input  logic [23:0]               gap_count,
  input  logic                      skip_valid,
  input  logic [LANDER_BITS-1:0]    skip_lander,
  input  logic [15:0]               skip_count,
  input  logic                      log_reserve,
  input  logic [63:0]               snap0_dout,
  input  logic [63:0]               snap1_dout,
  input  logic [63:0]               log_ram_dout,
  input  logic                      rec_ready,

  output logic                      log_ready,
  output logic                      gap_ready,
  output logic                      skip_ready,
  output logic                      log_space_ok,
  output logic                      snap0_men,
  output logic                      snap0_wen,
  output logic [SNAP_ADDR_BITS-1:0] snap0_addr,
  output logic [63:0]               snap0_din,
  output logic                      snap1_men,
  output logic                      snap1_wen,
  output logic [SNAP_ADDR_BITS-1:0] snap1_addr,
  output logic [63:0]               snap1_din,
  output logic                      log_ram_men,
  output logic                      log_ram_wen,
  output logic [7:0]                log_ram_addr,
  output logic [63:0]               log_ram_din,
  output logic [63:0]               rec_data,
  output logic                      rec_valid,
  output logic [31:0]               overflow_total
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // The core reset changes only on a clock edge, as behind its synchroniser.
  // A reset between edges clears the bank with its gate shut, which the
  // hold check does not count as a load.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= reset_release;
  end

  // --------------------------------------------------------------------------
  // Recorder
  // --------------------------------------------------------------------------

  olr_recorder recorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid_rst_n (rst_n),
    .record_enable  (record_enable),
    .dec_valid      (dec_valid),
    .dec_lander     (dec_lander),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_index      (dec_index),
    .dec_in_index   (dec_in_index),
    .log_valid      (log_valid),
    .log_lander     (log_lander),
    .log_kind       (log_kind),
    .log_offset     (log_offset),
    .log_value      (log_value),
    .log_index      (log_index),
    .log_ready      (log_ready),
    .gap_valid      (gap_valid),
    .gap_first      (gap_first),
    .gap_count      (gap_count),
    .gap_ready      (gap_ready),
    .skip_valid     (skip_valid),
    .skip_lander    (skip_lander),
    .skip_count     (skip_count),
    .skip_ready     (skip_ready),
    .log_reserve    (log_reserve),
    .log_space_ok   (log_space_ok),
    .snap0_men      (snap0_men),
    .snap0_wen      (snap0_wen),
    .snap0_addr     (snap0_addr),
    .snap0_din      (snap0_din),
    .snap0_dout     (snap0_dout),
    .snap1_men      (snap1_men),
    .snap1_wen      (snap1_wen),
    .snap1_addr     (snap1_addr),
    .snap1_din      (snap1_din),
    .snap1_dout     (snap1_dout),
    .log_ram_men    (log_ram_men),
    .log_ram_wen    (log_ram_wen),
    .log_ram_addr   (log_ram_addr),
    .log_ram_din    (log_ram_din),
    .log_ram_dout   (log_ram_dout),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .overflow_total (overflow_total),
    .scan_en        (1'b0)
  );

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  // The enable is taken at the gate's own pin, so the check follows the
  // expression that the RTL gives it.
  logic        checking = 1'b0;
  logic        enable_past;
  logic [63:0] return_past;

  always_ff @(posedge clk) begin
    checking    <= 1'b1;
    enable_past <= recorder.g_deep.u_gate_return.enable;
    return_past <= recorder.g_deep.log_return;
  end

  // --------------------------------------------------------------------------
  // Hold check
  // --------------------------------------------------------------------------

  always_comb begin
    if (checking && rst_n && !enable_past) begin
      return_hold : assert (recorder.g_deep.log_return == return_past);
    end
  end

endmodule
