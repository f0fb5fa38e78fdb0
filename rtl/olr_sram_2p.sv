// ============================================================================
// olr_sram_2p.sv
// Two-port 256x32 SRAM with registered read data
// ============================================================================

module olr_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout
);

  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_men & ~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_men & ~b_wen),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data registers
  // The macro's clock-to-output leaves about 1.2 ns of the period, so DOUT
  // goes straight into these flops with no logic in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout <= '0;
      b_dout <= '0;
    end else begin
      a_dout <= a_macro_dout;
      b_dout <= b_macro_dout;
    end
  end

endmodule
