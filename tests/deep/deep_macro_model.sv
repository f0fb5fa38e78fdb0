// ============================================================================
// deep_macro_model.sv
// Abstract 1024x64 macro with free read data
// ============================================================================

// Stands in for the kit macro in the wrapper proof. A_DOUT is free in every
// step, so no property can lean on the macro's data. The model keeps its own
// record of the operations it took, which the checks read.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] free_data;

  assign A_DOUT = free_data;

  // --------------------------------------------------------------------------
  // Operations taken
  // --------------------------------------------------------------------------

  // Index 0 is the last edge, 1 the edge before it, 2 the one before that.
  // A history entry counts only once its edge has been seen.
  logic [2:0] seen = 3'b000;
  logic [2:0] operation;
  logic [2:0] read;

  always_ff @(posedge A_CLK) begin
    seen      <= {seen[1:0], 1'b1};
    operation <= {operation[1:0], A_MEN};
    read      <= {read[1:0], A_MEN & A_REN};
  end

  // --------------------------------------------------------------------------
  // One operation in two cycles
  // --------------------------------------------------------------------------

  always_comb begin
    if (seen[0]) begin
      no_back_to_back : assert (!(A_MEN && operation[0]));
    end
  end

endmodule
