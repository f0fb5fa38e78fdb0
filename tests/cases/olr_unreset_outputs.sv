// DELIBERATE TEST BUG: block stand-in whose control outputs have no reset
// ============================================================================
// olr_unreset_outputs.sv
// Block stand-in with unknown control outputs
// ============================================================================

module olr (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_ring,
  input  logic        clk_shift,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_ring_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Record valid holds its power-up value
  always_ff @(posedge clk_core) begin
    rec_valid <= rec_valid | (adc_i == 12'hFFF);
    rec_data  <= {rec_data[51:0], adc_i};
  end

  // Ring delay line, reset only at its input stage
  logic [8:0] ring_line [12];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) ring_line[0] <= '0;
    else             ring_line[0] <= {ring_in_valid, ring_in_data};
  end

  always_ff @(posedge clk_ring) begin
    for (int i = 1; i < 12; i++) ring_line[i] <= ring_line[i - 1];
  end

  assign {ring_out_valid, ring_out_data} = ring_line[11];
  assign scan_out = '0;

endmodule
