// ============================================================================
// recorder_seed.sv
// Scripted start of the recorder before free inputs
// ============================================================================

// The first SEED_CYCLES cycles are a fixed run from reset: a sample in every
// second cycle, and rec_ready low until READY_FROM. The formal script
// simulates that run and takes its end state as the start of a short search
// with free inputs, so every trace found is one from reset.
module recorder_seed
  import olr_pkg::*;
#(
  parameter int SEED_CYCLES = 100,
  parameter int READY_FROM  = 0,
  parameter int COVER       = 0
) (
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

  localparam int RESET_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  logic [15:0] cycle = 16'd0;
  logic        scripted;

  assign scripted = (cycle < 16'(SEED_CYCLES));

  always_ff @(posedge clk) begin
    if (scripted) begin
      cycle <= cycle + 16'd1;
    end
  end

  logic script_reset_n;
  logic script_sample;
  logic script_ready;

  assign script_reset_n = (cycle >= 16'(RESET_CYCLES));
  assign script_sample  = script_reset_n & !cycle[0];
  assign script_ready   = (cycle >= 16'(READY_FROM));

  // --------------------------------------------------------------------------
  // Recorder
  // --------------------------------------------------------------------------

  recorder_harness u_harness (
    .clk           (clk),
    .rst_n         (scripted ? script_reset_n : rst_n),
    .record_enable (scripted ? 1'b1 : record_enable),
    .dec_valid     (scripted ? script_sample : dec_valid),
    .dec_lander    (dec_lander),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_index     (dec_index),
    .dec_in_index  (dec_in_index),
    .log_valid     (scripted ? 1'b0 : log_valid),
    .log_lander    (log_lander),
    .log_kind      (log_kind),
    .log_offset    (log_offset),
    .log_value     (log_value),
    .log_index     (log_index),
    .gap_valid     (scripted ? 1'b0 : gap_valid),
    .gap_first     (gap_first),
    .gap_count     (gap_count),
    .skip_valid    (scripted ? 1'b0 : skip_valid),
    .skip_lander   (skip_lander),
    .skip_count    (skip_count),
    .log_reserve   (scripted ? 1'b0 : log_reserve),
    .rec_ready     (scripted ? script_ready : rec_ready)
  );

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  // At the release the store holds exactly half, so the read and write
  // pointers have the same parity, and a sample in that cycle meets the
  // read on its macro. The write that waits comes in a cycle after the
  // release.
  logic                  store_full;
  logic                  release_now;
  logic [1:0]            release_recent = 2'b00;
  logic                  release_write_meets_read;
  logic                  release_write_waits;
  logic                  last_word_read;
  logic                  last_word_write_waits;
  logic [STORE_BITS-1:0] last_word;

  assign store_full  = u_harness.u_recorder.store_full;
  assign release_now = u_harness.u_recorder.store_dropping & u_harness.u_recorder.store_half_free;

  always_ff @(posedge clk) begin
    release_recent <= {release_recent[0], release_now};
  end

  assign release_write_meets_read = release_now & u_harness.u_recorder.sample_write
                                  & u_harness.u_recorder.read_blocked;
  assign release_write_waits      = (|release_recent) & u_harness.u_recorder.write_hold;

  assign last_word             = '1;
  assign last_word_read        = u_harness.u_recorder.snap_read
                               & (u_harness.u_recorder.store_read_addr == last_word);
  assign last_word_write_waits = u_harness.u_recorder.write_hold
                               & (u_harness.u_recorder.store_write_addr == last_word);

  always_comb begin
    if (!scripted) begin
      case (COVER)
        1: full_store : cover (store_full);
        2: begin
          release_write_first : cover (release_write_meets_read);
          release_with_write_waiting : cover (release_write_waits);
        end
        3: begin
          wrap_read : cover (last_word_read);
          wrap_write_waiting : cover (last_word_write_waits);
        end
        default: ;
      endcase
    end
  end

endmodule
