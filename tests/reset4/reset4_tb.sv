// ============================================================================
// reset4_tb.sv
// Known control outputs after each domain reset
// ============================================================================

`timescale 1ns/100fs

module reset4_tb;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime SMP_PERIOD  = 15.625;
  localparam realtime RING_PERIOD = 50.0;

  // ==========================================================================
  // Block and stimulus
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_smp    = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [11:0] adc_i      = '0;
  logic [11:0] adc_q      = '0;
  logic        rec_ready  = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  wire  [63:0] rec_data;
  wire         rec_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [31:0] scan_out;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  initial begin
    #4.1;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  olr u_dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_ring       (clk_ring),
    .clk_shift      (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_ring_n     (rst_ring_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // ADC samples and record stream back pressure
  always @(negedge clk_smp) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
  end

  always @(negedge clk_core) rec_ready <= ($urandom_range(3) != 0);

  // Read of the ID register, one byte per ring cycle
  task automatic ring_read_id();
    logic [7:0] packet[11] = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00,
                               8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[i]) begin
      @(negedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data  <= packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  endtask

  // ==========================================================================
  // Checks, armed at the first release of each domain
  // ==========================================================================

  // scan_out is left out on purpose. In functional mode a netlist drives it
  // from the last flop of each chain, which may hold datapath values, for
  // example products of the sine table before the ring has loaded it.

  bit core_armed = 0;
  bit ring_armed = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int records      = 0;
  int ring_bytes   = 0;

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(rec_valid) || (rec_valid === 1'b1 && $isunknown(rec_data))) begin
        if (core_unknown < 5)
          $display("MISS  t=%0.3f rec_valid=%b rec_data=%h", $realtime, rec_valid, rec_data);
        core_unknown++;
      end
      if (rec_valid === 1'b1 && rec_ready) records++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        if (ring_unknown < 5)
          $display("MISS  t=%0.3f ring_out_valid=%b ring_out_data=%h",
                   $realtime, ring_out_valid, ring_out_data);
        ring_unknown++;
      end
      if (ring_out_valid === 1'b1) ring_bytes++;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int total_unknown = 0;

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // One line per case, counters restart
  function automatic void report(input string name);
    $display("CASE  %s rec checks %4d unknown %4d  ring checks %3d unknown %3d  records %4d  ring bytes %3d  %s",
             pad(name, 14), core_samples, core_unknown, ring_samples, ring_unknown, records,
             ring_bytes, core_unknown + ring_unknown == 0 ? "pass" : "FAIL");
    total_unknown += core_unknown + ring_unknown;
    if (core_samples == 0 || ring_samples == 0) total_unknown++;
    core_samples = 0;
    ring_samples = 0;
    core_unknown = 0;
    ring_unknown = 0;
    records      = 0;
    ring_bytes   = 0;
  endfunction

  task automatic pulse_reset(input string domain, input realtime width);
    #($urandom_range(1000) / 100.0);
    case (domain)
      "core": rst_core_n = 1'b0;
      "smp":  rst_smp_n  = 1'b0;
      "ring": rst_ring_n = 1'b0;
    endcase
    #(width);
    case (domain)
      "core": rst_core_n = 1'b1;
      "smp":  rst_smp_n  = 1'b1;
      "ring": rst_ring_n = 1'b1;
    endcase
  endtask

  initial begin
    // All domains from power-up, released one after another
    #200;
    rst_smp_n = 1'b1;
    #23;
    rst_core_n = 1'b1;
    core_armed = 1'b1;
    #31;
    rst_ring_n = 1'b1;
    ring_armed = 1'b1;
    ring_read_id();
    #600;
    report("power_up");

    // Each domain alone, in traffic
    pulse_reset("core", 40.0);
    ring_read_id();
    #500;
    report("core_alone");

    pulse_reset("smp", 40.0);
    #700;
    report("smp_alone");

    pulse_reset("ring", 120.0);
    ring_read_id();
    #500;
    report("ring_alone");

    // Short pulses, less than one cycle of each clock
    pulse_reset("core", 2.0);
    pulse_reset("smp", 2.0);
    pulse_reset("ring", 2.0);
    ring_read_id();
    #500;
    report("short_pulses");

    if (total_unknown == 0) begin
      $display("RESULT PASS  simulated %0.2f us", $realtime / 1000.0);
    end else begin
      $display("RESULT FAIL  %0d samples unknown", total_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
