// ============================================================================
// context_hold.sv
// Hold check of one register bank
// ============================================================================

module context_hold #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic [WIDTH-1:0] state
);

  logic             started = 1'b0;
  logic             enable_before;
  logic [WIDTH-1:0] state_before;

  always @(posedge clk) begin
    started       <= 1'b1;
    enable_before <= enable;
    state_before  <= state;
  end

  // Reset in the first cycle only
  always @(posedge clk) begin
    if (started) begin
      assume (rst_n);
    end else begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    if (started && rst_n && !enable_before) begin
      assert (state == state_before);
    end
  end

endmodule
