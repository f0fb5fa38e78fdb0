// ============================================================================
// wrapper_harness.sv
// Deep SRAM wrapper from an arbitrary state
// ============================================================================

module wrapper_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        men,
  input logic        wen,
  input logic [9:0]  addr,
  input logic [63:0] din
);

  logic [63:0] dout;

  olr_sram_1p #(
    .WORDS (1024),
    .WIDTH (64)
  ) u_wrapper (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (men),
    .wen   (wen),
    .addr  (addr),
    .din   (din),
    .dout  (dout)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The recorder's request flops share this reset, so no request is made
  // while it is asserted. The wrapper flops themselves start anywhere.
  always_comb begin
    if (!rst_n) begin
      no_request_in_reset : assume (!men);
    end
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic        started = 1'b0;
  logic        reset_last;
  logic [63:0] dout_last;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    reset_last <= !rst_n;
    dout_last  <= dout;
  end

  // A change at this step was loaded at the last edge. That edge must be the
  // second after a read with no operation on the edge between. A reset
  // clears the register, which is the one other change allowed.
  logic read_two_back;
  logic operation_one_back;
  logic history_known;

  assign read_two_back      = u_wrapper.g_macro.u_macro.read[2];
  assign operation_one_back = u_wrapper.g_macro.u_macro.operation[1];
  assign history_known      = u_wrapper.g_macro.u_macro.seen[2];

  always_comb begin
    if (started && history_known && !reset_last && rst_n && dout != dout_last) begin
      load_after_read_only : assert (read_two_back && !operation_one_back);
    end
  end

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  always_comb begin
    if (started && history_known && rst_n) begin
      read_data_loaded : cover (dout != dout_last);
    end
  end

endmodule
