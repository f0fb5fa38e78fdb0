// ============================================================================
// olr_occ.sv
// On-chip clock controller for scan capture
// ============================================================================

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

  // --------------------------------------------------------------------------
  // Reset and scan enable in the functional clock
  // --------------------------------------------------------------------------

  logic occ_rst_n;
  logic scan_en_sync;

  olr_reset_sync u_rst (
    .clk       (clk_func),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (occ_rst_n),
    .rst_n_early ()
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk   (clk_func),
    .rst_n (occ_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // --------------------------------------------------------------------------
  // Capture enable bit
  // --------------------------------------------------------------------------

  // Clocked by clk_shift only while scan_en is high, so the bit shifts with
  // its chain and holds through the capture window.
  logic enable_clk;
  logic capture_enable;

  olr_clock_gate u_enable_gate (
    .clk         (clk_shift),
    .enable      (scan_en),
    .test_enable (1'b0),
    .clk_out     (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= capture_enable_si;
    end
  end

  assign capture_enable_so = capture_enable;

  // --------------------------------------------------------------------------
  // Capture sequence
  // --------------------------------------------------------------------------

  logic       capturing;
  logic       holding;
  logic [1:0] pulse_count;
  logic       func_gate_open;

  always_ff @(posedge clk_func or negedge occ_rst_n) begin
    if (!occ_rst_n) begin
      capturing   <= 1'b0;
      holding     <= 1'b0;
      pulse_count <= 2'd0;
    end else if (!test_mode) begin
      capturing   <= 1'b0;
      holding     <= 1'b0;
      pulse_count <= 2'd0;
    end else if (capturing) begin
      pulse_count <= pulse_count + {1'b0, func_gate_open};
      if (pulse_count == 2'd2 && !func_gate_open) begin
        capturing <= 1'b0;
        holding   <= 1'b1;
      end
    end else if (holding) begin
      if (scan_en_sync) begin
        holding <= 1'b0;
      end
    end else if (!scan_en_sync) begin
      capturing   <= capture_enable;
      holding     <= !capture_enable;
      pulse_count <= 2'd0;
    end
  end

  // The functional gate opens and closes on falling edges, so every pulse
  // it passes has the full high phase of clk_func.
  always_ff @(negedge clk_func or negedge occ_rst_n) begin
    if (!occ_rst_n) begin
      func_gate_open <= 1'b0;
    end else begin
      func_gate_open <= capturing && (pulse_count != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates and selection
  // --------------------------------------------------------------------------

  // Timing assumption: shift_enable is combinational from the scan_en pin and
  // clk_func flops, and it may change only while clk_shift is low. The tester
  // holds clk_shift low from 4 clk_smp periods (63 ns) before to 4 periods
  // after each scan_en edge, and scan_en_sync follows scan_en within 3
  // clk_func periods (47 ns at clk_smp), so the gate's latch is transparent
  // at every change and no shift pulse is cut. The capture window of at
  // least 7 clk_smp periods (110 ns) lets the synchroniser see scan_en fall
  // and the second capture edge reach the flops before scan_en rises.
  logic shift_enable;
  logic func_gated;
  logic shift_gated;
  logic test_clk;

  assign shift_enable = test_mode && scan_en && scan_en_sync && !capturing;

  olr_clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (func_gate_open),
    .test_enable (1'b0),
    .clk_out     (func_gated)
  );

  olr_clock_gate u_shift_gate (
    .clk         (clk_shift),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .clk_out     (shift_gated)
  );

  // capturing changes only while both gates are closed
  olr_clock_mux u_test_mux (
    .clk0    (shift_gated),
    .clk1    (func_gated),
    .select  (capturing),
    .clk_out (test_clk)
  );

  // Functional mode passes clk_func through this one cell
  olr_clock_mux u_mode_mux (
    .clk0    (clk_func),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
