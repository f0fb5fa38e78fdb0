// ============================================================================
// recorder_deep_miter.sv
// Gated deep recorder against its return register reference
// ============================================================================

module recorder_deep_miter
  import olr_pkg::*;
#(
  parameter bit RETURN_EVERY_EDGE = 1'b0
)
(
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
  input logic [63:0]            snap0_dout,
  input logic [63:0]            snap1_dout,
  input logic [63:0]            log_ram_dout,
  input logic                   rec_ready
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

  // Both copies start in reset
  always_comb begin
    if (first) begin
      reset_first : assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Both forms
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                      log_ready;
    logic                      gap_ready;
    logic                      skip_ready;
    logic                      log_space_ok;
    logic                      snap0_men;
    logic                      snap0_wen;
    logic [SNAP_ADDR_BITS-1:0] snap0_addr;
    logic [63:0]               snap0_din;
    logic                      snap1_men;
    logic                      snap1_wen;
    logic [SNAP_ADDR_BITS-1:0] snap1_addr;
    logic [63:0]               snap1_din;
    logic                      log_ram_men;
    logic                      log_ram_wen;
    logic [7:0]                log_ram_addr;
    logic [63:0]               log_ram_din;
    logic [63:0]               rec_data;
    logic                      rec_valid;
    logic [31:0]               overflow_total;
  } outputs_t;

  outputs_t reference_out;
  outputs_t gated_out;

  olr_recorder_reference reference (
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
    .log_ready      (reference_out.log_ready),
    .gap_valid      (gap_valid),
    .gap_first      (gap_first),
    .gap_count      (gap_count),
    .gap_ready      (reference_out.gap_ready),
    .skip_valid     (skip_valid),
    .skip_lander    (skip_lander),
    .skip_count     (skip_count),
    .skip_ready     (reference_out.skip_ready),
    .log_reserve    (log_reserve),
    .log_space_ok   (reference_out.log_space_ok),
    .snap0_men      (reference_out.snap0_men),
    .snap0_wen      (reference_out.snap0_wen),
    .snap0_addr     (reference_out.snap0_addr),
    .snap0_din      (reference_out.snap0_din),
    .snap0_dout     (snap0_dout),
    .snap1_men      (reference_out.snap1_men),
    .snap1_wen      (reference_out.snap1_wen),
    .snap1_addr     (reference_out.snap1_addr),
    .snap1_din      (reference_out.snap1_din),
    .snap1_dout     (snap1_dout),
    .log_ram_men    (reference_out.log_ram_men),
    .log_ram_wen    (reference_out.log_ram_wen),
    .log_ram_addr   (reference_out.log_ram_addr),
    .log_ram_din    (reference_out.log_ram_din),
    .log_ram_dout   (log_ram_dout),
    .rec_data       (reference_out.rec_data),
    .rec_valid      (reference_out.rec_valid),
    .rec_ready      (rec_ready),
    .overflow_total (reference_out.overflow_total),
    .scan_en        (1'b0)
  );

  olr_recorder gated (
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
    .log_ready      (gated_out.log_ready),
    .gap_valid      (gap_valid),
    .gap_first      (gap_first),
    .gap_count      (gap_count),
    .gap_ready      (gated_out.gap_ready),
    .skip_valid     (skip_valid),
    .skip_lander    (skip_lander),
    .skip_count     (skip_count),
    .skip_ready     (gated_out.skip_ready),
    .log_reserve    (log_reserve),
    .log_space_ok   (gated_out.log_space_ok),
    .snap0_men      (gated_out.snap0_men),
    .snap0_wen      (gated_out.snap0_wen),
    .snap0_addr     (gated_out.snap0_addr),
    .snap0_din      (gated_out.snap0_din),
    .snap0_dout     (snap0_dout),
    .snap1_men      (gated_out.snap1_men),
    .snap1_wen      (gated_out.snap1_wen),
    .snap1_addr     (gated_out.snap1_addr),
    .snap1_din      (gated_out.snap1_din),
    .snap1_dout     (snap1_dout),
    .log_ram_men    (gated_out.log_ram_men),
    .log_ram_wen    (gated_out.log_ram_wen),
    .log_ram_addr   (gated_out.log_ram_addr),
    .log_ram_din    (gated_out.log_ram_din),
    .log_ram_dout   (log_ram_dout),
    .rec_data       (gated_out.rec_data),
    .rec_valid      (gated_out.rec_valid),
    .rec_ready      (rec_ready),
    .overflow_total (gated_out.overflow_total),
    .scan_en        (1'b0)
  );

  // --------------------------------------------------------------------------
  // Equal outputs and registers
  // --------------------------------------------------------------------------

  // Last stage of the deep read return
  localparam int         RETURN_LAST = 3;
  localparam logic [1:0] SOURCE_LOG  = 2'd0;

  // The register pairs are asserted as well, so that the induction starts
  // only from states in which both copies agree.
  always_comb begin
    outputs_equal : assert (gated_out == reference_out);
    assert (gated.store_write_addr == reference.store_write_addr);
    assert (gated.store_read_addr  == reference.store_read_addr);
    assert (gated.store_count      == reference.store_count);
    assert (gated.store_dropping   == reference.store_dropping);
    assert (gated.held_write       == reference.held_write);
    assert (gated.held_addr        == reference.held_addr);
    assert (gated.overflow_open    == reference.overflow_open);
    assert (gated.overflow_first   == reference.overflow_first);
    assert (gated.overflow_lander  == reference.overflow_lander);
    assert (gated.overflow_count   == reference.overflow_count);
    assert (gated.context_full     == reference.context_full);
    assert (gated.context_lander   == reference.context_lander);
    assert (gated.context_kind     == reference.context_kind);
    assert (gated.context_offset   == reference.context_offset);
    assert (gated.context_value    == reference.context_value);
    assert (gated.context_index    == reference.context_index);
    assert (gated.gap_full         == reference.gap_full);
    assert (gated.gap_first_held   == reference.gap_first_held);
    assert (gated.gap_count_held   == reference.gap_count_held);
    assert (gated.skip_full        == reference.skip_full);
    assert (gated.skip_lander_held == reference.skip_lander_held);
    assert (gated.skip_count_held  == reference.skip_count_held);
    assert (gated.log_write_addr   == reference.log_write_addr);
    assert (gated.log_read_addr    == reference.log_read_addr);
    assert (gated.log_count        == reference.log_count);
    assert (gated.log_reserved     == reference.log_reserved);
    assert (gated.read_valid       == reference.read_valid);
    assert (gated.read_source      == reference.read_source);
    assert (gated.credit           == reference.credit);
    assert (gated.out_count        == reference.out_count);
    assert (gated.out_write_slot   == reference.out_write_slot);
    assert (gated.out_read_slot    == reference.out_read_slot);
    assert (gated.out_queue        == reference.out_queue);
  end

  // Source code 3 is never issued. Stating it keeps the induction from
  // starting with a log return that no gate enable announced.
  always_comb begin
    for (int k = 0; k <= RETURN_LAST; k++) begin
      assert (gated.read_source[k] != 2'd3);
    end
  end

  // A return register loaded on every edge agrees with the gated one only in
  // the cycle in which the log return is read out of it.
  always_comb begin
    if (!RETURN_EVERY_EDGE) begin
      return_equal : assert (gated.g_deep.log_return == reference.g_deep.log_return);
    end else if (gated.read_valid[RETURN_LAST] && gated.read_source[RETURN_LAST] == SOURCE_LOG) begin
      return_read_equal : assert (gated.g_deep.log_return == reference.g_deep.log_return);
    end
  end

endmodule
