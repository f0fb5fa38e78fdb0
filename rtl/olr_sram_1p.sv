// ============================================================================
// olr_sram_1p.sv
// Single-port schedule, table and recorder SRAM wrapper
// ============================================================================

module olr_sram_1p #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WORDS = 256,
  /* verilator lint_on UNUSEDPARAM */
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             men,
  input  logic             wen,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic             ren;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] bit_mask;

  assign ren      = men & ~wen;
  assign bit_mask = '1;

  // --------------------------------------------------------------------------
  // Kit macro, chosen by width
  // --------------------------------------------------------------------------
  // Every branch uses the block name g_macro, so the macro is always found as
  // <wrapper>/g_macro/u_macro.

  if (WIDTH == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // Clock to output of the macro leaves about 1.2 ns at the slow corner, so
  // the macro output goes straight into this register with no logic between.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
