// ============================================================================
// recorder_banks.sv
// Hold of every recorder bank while its enable is low
// ============================================================================

module recorder_banks (
  input logic         clk,
  input logic         rst_n,

  input logic         enable_context,
  input logic         enable_gap,
  input logic         enable_skip,
  input logic         enable_overflow,
  input logic         enable_queue,
  input logic         enable_record,

  input logic [61:0]  context_entry,
  input logic [55:0]  gap,
  input logic [18:0]  skip,
  input logic [34:0]  overflow,
  input logic [319:0] queue,
  input logic [63:0]  record
);

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic         checking = 1'b0;
  logic [5:0]   enable_past;
  logic [61:0]  context_entry_past;
  logic [55:0]  gap_past;
  logic [18:0]  skip_past;
  logic [34:0]  overflow_past;
  logic [319:0] queue_past;
  logic [63:0]  record_past;

  always_ff @(posedge clk) begin
    checking           <= 1'b1;
    enable_past        <= {enable_context, enable_gap, enable_skip,
                           enable_overflow, enable_queue, enable_record};
    context_entry_past <= context_entry;
    gap_past           <= gap;
    skip_past          <= skip;
    overflow_past      <= overflow;
    queue_past         <= queue;
    record_past        <= record;
  end

  // --------------------------------------------------------------------------
  // Hold checks
  // --------------------------------------------------------------------------

  always_comb begin
    if (checking && rst_n) begin
      if (!enable_past[5]) context_hold  : assert (context_entry == context_entry_past);
      if (!enable_past[4]) gap_hold      : assert (gap == gap_past);
      if (!enable_past[3]) skip_hold     : assert (skip == skip_past);
      if (!enable_past[2]) overflow_hold : assert (overflow == overflow_past);
      if (!enable_past[1]) queue_hold    : assert (queue == queue_past);
      if (!enable_past[0]) record_hold   : assert (record == record_past);
    end
  end

endmodule

// Enables as written in the gated recorder, on the signals of release 1.1
bind olr_recorder recorder_banks u_banks (
  .clk             (clk),
  .rst_n           (rst_n),
  .enable_context  (context_take),
  .enable_gap      (gap_take),
  .enable_skip     (skip_take),
  .enable_overflow (dec_valid && !overflow_open),
  .enable_queue    (read_valid[2]),
  .enable_record   (out_count != 3'd0),
  .context_entry   ({context_lander, context_kind, context_offset, context_value, context_index}),
  .gap             ({gap_first_held, gap_count_held}),
  .skip            ({skip_lander_held, skip_count_held}),
  .overflow        ({overflow_first, overflow_lander}),
  .queue           ({out_queue[0], out_queue[1], out_queue[2], out_queue[3], out_queue[4]}),
  .record          (rec_data)
);
