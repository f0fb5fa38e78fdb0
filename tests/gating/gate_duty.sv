// ============================================================================
// gate_duty.sv
// Share of clock edges with each gate open
// ============================================================================

module gate_duty (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  longint open_edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable) begin
      open_edges <= open_edges + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", open_edges, edges);
  end

endmodule

bind olr_clock_gate gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);
