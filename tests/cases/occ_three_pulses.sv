// DELIBERATE TEST BUG: this clock controller passes three capture pulses
// ============================================================================
// occ_three_pulses.sv
// Clock controller variant with a wrong pulse count
// ============================================================================

`timescale 1ns/1ps

module olr_occ #(
  parameter int PULSES = 3
) (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic capture_enable_si,
  output logic capture_enable_so,
  output logic clk_out
);

  // Enable bit, clocked only while shifting
  logic shift_clk;
  assign shift_clk = clk_shift & scan_en;

  always_ff @(posedge shift_clk) capture_enable_so <= capture_enable_si;

  // scan_en into the functional clock
  logic [1:0] scan_en_sync;

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) scan_en_sync <= 2'b11;
    else        scan_en_sync <= {scan_en_sync[0], scan_en};
  end

  // Pulse counter and output selection
  logic [2:0] count;
  logic       gate_enable;
  logic       shift_select;

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      gate_enable  <= 1'b0;
      shift_select <= 1'b1;
    end else if (scan_en_sync[1]) begin
      count        <= '0;
      gate_enable  <= 1'b0;
      shift_select <= 1'b1;
    end else begin
      shift_select <= 1'b0;
      if (!shift_select && capture_enable_so && count < PULSES) begin
        count       <= count + 1'b1;
        gate_enable <= 1'b1;
      end else begin
        gate_enable <= 1'b0;
      end
    end
  end

  // Latch-based gate, transparent while the clock is low
  logic gate_latched;

  always_latch begin
    if (!clk_func) gate_latched = gate_enable;
  end

  assign clk_out = !test_mode ? clk_func
                 : shift_select ? clk_shift
                 : clk_func & gate_latched;

endmodule
