// ============================================================================
// olr_clk_test_mux.sv
// Ring clock selection for scan test
// ============================================================================

module olr_clk_test_mux (
  input  logic clk_ring,
  input  logic clk_shift,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static during a test, so no glitch protection is needed
  olr_clock_mux u_mux (
    .clk0    (clk_ring),
    .clk1    (clk_shift),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
