// ============================================================================
// olr_reset_sync.sv
// Reset synchroniser with test bypass
// ============================================================================

module olr_reset_sync #(
  parameter bit ASSERT_ON_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic [1:0] stage;
  logic       rst_n_sync;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // With ASSERT_ON_EDGE the domain enters reset on the edge after the pin
  // falls as well, so that no register or SRAM strobe of the domain changes
  // between edges and an access on that edge completes whole.
  if (ASSERT_ON_EDGE) begin : g_edge
    logic edge_stage;

    always_ff @(posedge clk) begin
      edge_stage <= stage[1];
    end

    assign rst_n_sync = edge_stage;
  end else begin : g_level
    assign rst_n_sync = stage[1];
  end

  // The pin drives the domain directly during scan test
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

  // Asserted with the pin, for a port that must fall at once
  assign rst_n_early = test_mode ? rst_n_in : stage[1];

endmodule
