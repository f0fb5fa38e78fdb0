// ============================================================================
// nco_banks.sv
// Hold check of each NCO phase bank
// ============================================================================

module nco_banks
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   slot_valid,
  input logic [LANDER_BITS-1:0] slot_lander,
  input logic [47:0]            phase [LANDERS]
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Reset at the first step
  // --------------------------------------------------------------------------

  logic started = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Enables
  // --------------------------------------------------------------------------

  logic        enable       [LANDERS];
  logic        saved_enable [LANDERS];
  logic [47:0] saved_phase  [LANDERS];

  always_comb begin
    for (int lander = 0; lander < LANDERS; lander++) begin
`ifdef NARROW_SELECT
      enable[lander] = slot_valid && slot_lander == LANDER_BITS'(lander);
`else
      enable[lander] = slot_valid && INDEX_BITS'(slot_lander) == INDEX_BITS'(lander);
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Hold checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      saved_phase[lander]  <= phase[lander];
      saved_enable[lander] <= enable[lander];
    end
  end

  always_comb begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (rst_n && checking && !saved_enable[lander]) begin
        assert (phase[lander] == saved_phase[lander]);
      end
    end
  end

endmodule

bind olr_nco nco_banks u_check (.*);
