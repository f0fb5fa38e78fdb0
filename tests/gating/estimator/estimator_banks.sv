// ============================================================================
// estimator_banks.sv
// Hold of every estimator bank while its enable is low
// ============================================================================

module estimator_banks (
  input logic         clk,
  input logic         rst_n,

  input logic         enable_neighbors,
  input logic         enable_center,
  input logic         enable_peak,
  input logic         enable_low,
  input logic         enable_divider,
  input logic         enable_residual,
  input logic         enable_update,
  input logic         enable_latency,

  input logic [63:0]  neighbors,
  input logic [56:0]  center,
  input logic [40:0]  peak,
  input logic [32:0]  low,
  input logic [80:0]  divider,
  input logic [17:0]  residual,
  input logic [180:0] update,
  input logic [15:0]  latency
);

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic         checking = 1'b0;
  logic [7:0]   enable_past;
  logic [63:0]  neighbors_past;
  logic [56:0]  center_past;
  logic [40:0]  peak_past;
  logic [32:0]  low_past;
  logic [80:0]  divider_past;
  logic [17:0]  residual_past;
  logic [180:0] update_past;
  logic [15:0]  latency_past;

  always_ff @(posedge clk) begin
    checking       <= 1'b1;
    enable_past    <= {enable_neighbors, enable_center, enable_peak, enable_low,
                       enable_divider, enable_residual, enable_update, enable_latency};
    neighbors_past <= neighbors;
    center_past    <= center;
    peak_past      <= peak;
    low_past       <= low;
    divider_past   <= divider;
    residual_past  <= residual;
    update_past    <= update;
    latency_past   <= latency;
  end

  // --------------------------------------------------------------------------
  // Hold checks
  // --------------------------------------------------------------------------

  always_comb begin
    if (checking && rst_n) begin
      if (!enable_past[7]) neighbors_hold : assert (neighbors == neighbors_past);
      if (!enable_past[6]) center_hold    : assert (center == center_past);
      if (!enable_past[5]) peak_hold      : assert (peak == peak_past);
      if (!enable_past[4]) low_hold       : assert (low == low_past);
      if (!enable_past[3]) divider_hold   : assert (divider == divider_past);
      if (!enable_past[2]) residual_hold  : assert (residual == residual_past);
      if (!enable_past[1]) update_hold    : assert (update == update_past);
      if (!enable_past[0]) latency_hold   : assert (latency == latency_past);
    end
  end

endmodule

// Enables as written in the gated estimator, on the signals of release 1.1
bind olr_estimator estimator_banks u_banks (
  .clk              (clk),
  .rst_n            (rst_n),
  .enable_neighbors (step == STEP_NEIGHBORS),
  .enable_center    (step == STEP_PEAK),
  .enable_peak      (bin_valid_2 || (step != '0)),
  .enable_low       (step == STEP_LOW),
  .enable_divider   (step[4] || step[3]),
  .enable_residual  (step == STEP_RESIDUAL),
  .enable_update    (step == STEP_GAIN),
  .enable_latency   (offer),
  .neighbors        ({neighbor_low, neighbor_high}),
  .center           ({center_magnitude, center_addr, est_rd_addr_a, est_rd_addr_b}),
  .peak             ({peak_magnitude, peak_addr}),
  .low              (low_magnitude),
  .divider          ({remainder, divisor, quotient, negative}),
  .residual         (residual),
  .update           ({upd_corr1, upd_corr2, upd_residual, upd_lander}),
  .latency          (update_latency_max)
);
