// DELIBERATE TEST BUG: this clock controller switches on raw scan_en without waiting
// ============================================================================
// occ_plain_mux.sv
// Clock controller variant built as a plain multiplexer
// ============================================================================

`timescale 1ns/1ps

module olr_occ (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic capture_enable_si,
  output logic capture_enable_so,
  output logic clk_out
);

  logic shift_clk;
  assign shift_clk = clk_shift & scan_en;

  always_ff @(posedge shift_clk) capture_enable_so <= capture_enable_si;

  assign clk_out = !test_mode ? clk_func
                 : scan_en ? clk_shift
                 : clk_func & capture_enable_so;

endmodule
