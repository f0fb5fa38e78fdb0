// ============================================================================
// rm_1p_1024x64.sv
// Simulation model of the 1024x64 snapshot macro
// ============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [0:1023];
  logic [63:0] word;
  logic [63:0] merged;
  logic        operation_last = 1'b0;

  // A two-state simulator holds no unknown value, so there the read data
  // are driven inverted until the second edge. Data used one edge early
  // then differ from the stored word in every bit.
  logic unknown_probe = 1'bx;
  wire  four_state = $isunknown(unknown_probe);

  assign merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign A_DOUT = !operation_last ? word : four_state ? {64{1'bx}} : ~word;

  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && operation_last) begin
      $error("operation at two consecutive edges, at most one in two cycles is allowed");
    end
    operation_last <= (A_MEN === 1'b1);

    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      memory[A_ADDR] <= merged;
      if (A_REN === 1'b1) word <= merged;
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      word <= memory[A_ADDR];
    end
  end

endmodule
