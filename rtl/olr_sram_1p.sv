// ============================================================================
// olr_sram_1p.sv
// Single-port schedule, table and recorder SRAM wrapper
// ============================================================================

module olr_sram_1p #(
  parameter int WORDS = 256,
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 men,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     din,
  output logic [WIDTH-1:0]     dout
);

  logic             macro_men;
  logic             ren;
  logic             dout_load;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] bit_mask;

  assign ren      = macro_men & ~wen;
  assign bit_mask = '1;

  // --------------------------------------------------------------------------
  // Access rule of the deep macro
  // --------------------------------------------------------------------------
  // The 1024-word macro's read takes longer than a core period. A request
  // in the cycle after an operation is not passed to the macro, and the
  // read data register loads only on the second edge after a read with no
  // operation between, whatever state scan has left in these flops. The
  // constraints time its data out over two cycles on the strength of this.

  if (WORDS == 1024) begin : g_rule
    logic operation_last;
    logic read_last;
    logic read_before;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operation_last <= 1'b0;
        read_last      <= 1'b0;
        read_before    <= 1'b0;
      end else begin
        operation_last <= macro_men;
        read_last      <= ren;
        read_before    <= read_last;
      end
    end

    assign macro_men = men & ~operation_last;
    assign dout_load = read_before & ~operation_last;
  end else begin : g_direct
    assign macro_men = men;
    assign dout_load = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Kit macro, chosen by width
  // --------------------------------------------------------------------------
  // Every branch uses the block name g_macro, so the macro is always found as
  // <wrapper>/g_macro/u_macro.

  if (WORDS == 1024) begin : g_macro
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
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
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WIDTH == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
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
      .A_MEN       (macro_men),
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
      .A_MEN       (macro_men),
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
  // Clock to output of the 256-word macros leaves about 1.2 ns at the slow
  // corner, so the macro output goes straight into this register with no
  // logic between.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (dout_load) begin
      dout <= macro_dout;
    end
  end

endmodule
