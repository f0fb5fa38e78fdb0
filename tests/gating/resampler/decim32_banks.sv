// ============================================================================
// decim32_banks.sv
// Hold check of each decimator gate bank
// ============================================================================

module decim32_banks
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   rs_valid,
  input logic [LANDER_BITS-1:0] rs_lander,
  input logic                   dec_valid,
  input logic signed [20:0]     sum_i [LANDERS],
  input logic signed [20:0]     sum_q [LANDERS],
  input logic [LANDER_BITS-1:0] dec_lander,
  input logic [15:0]            dec_i,
  input logic [15:0]            dec_q,
  input logic [31:0]            dec_index,
  input logic [31:0]            dec_in_index
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;
  localparam int BANKS      = LANDERS + 1;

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
  // Banks and enables
  // --------------------------------------------------------------------------

  logic [127:0] bank         [BANKS];
  logic         enable       [BANKS];
  logic [127:0] saved_bank   [BANKS];
  logic         saved_enable [BANKS];

  always_comb begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      bank[lander]   = 128'({sum_i[lander], sum_q[lander]});
`ifdef NARROW_SELECT
      enable[lander] = rs_valid && rs_lander == LANDER_BITS'(lander);
`else
      enable[lander] = rs_valid && INDEX_BITS'(rs_lander) == INDEX_BITS'(lander);
`endif
    end

    bank[LANDERS]   = 128'({dec_lander, dec_i, dec_q, dec_index, dec_in_index});
`ifdef LATE_OUTPUT
    enable[LANDERS] = dec_valid;
`else
    enable[LANDERS] = rs_valid;
`endif
  end

  // --------------------------------------------------------------------------
  // Hold checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANKS; index++) begin
      saved_bank[index]   <= bank[index];
      saved_enable[index] <= enable[index];
    end
  end

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      if (rst_n && checking && !saved_enable[index]) begin
        assert (bank[index] == saved_bank[index]);
      end
    end
  end

endmodule

bind olr_decim32 decim32_banks u_check (.*);
