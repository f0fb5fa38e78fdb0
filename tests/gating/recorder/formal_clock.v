// ============================================================================
// formal_clock.v
// Core clock and first step for the miters
// ============================================================================

// Read by the plain Verilog reader, which takes the solver's own step as a
// clock. The clock toggles in every step, so that the solver cannot stall it.
module formal_clock (
  output reg clk,
  output reg first
);

  initial clk   = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

endmodule
