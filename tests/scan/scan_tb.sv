// ============================================================================
// scan_tb.sv
// Pattern shift through every scan chain
// ============================================================================

`timescale 1ns/100fs

module scan_tb;

  localparam realtime CORE_PERIOD  = 7.518;
  localparam realtime SMP_PERIOD   = 15.625;
  localparam realtime RING_PERIOD  = 50.0;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int      CHAINS       = 32;
  localparam int      EXTRA_BITS   = 64;
  localparam int      MAX_LENGTH   = 1024;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_smp    = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        clk_shift  = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [31:0] scan_in    = '0;
  wire  [31:0] scan_out;
  wire  [63:0] rec_data;
  wire         rec_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  // Functional clocks keep running, as on the tester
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
    .clk_shift      (clk_shift),
    .rst_core_n     (rst_n),
    .rst_smp_n      (rst_n),
    .rst_ring_n     (rst_n),
    .adc_i          (12'h5A3),
    .adc_q          (12'hA5C),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int chain_length [CHAINS];
  int longest    = 0;
  int extra_bits = EXTRA_BITS;

  // Lines of "index length", or of "index domain length first last" as the
  // layout flow writes them; lines starting with # are skipped
  task automatic read_chains(input string path);
    int    file, index, length, fields;
    string line, domain;

    foreach (chain_length[i]) chain_length[i] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain file %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%d %s %d", index, domain, length);
      if (fields != 3) fields = $sscanf(line, "%d %d", index, length) + 1;
      if (fields != 3 || index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH)
        $fatal(1, "bad chain file line: %s", line);
      if (chain_length[index] >= 0) $fatal(1, "chain %0d listed twice", index);
      chain_length[index] = length;
    end
    $fclose(file);

    // A chain the layout leaves as it is may be given on the command line
    if ($value$plusargs("fixed_chain=%d", index) && $value$plusargs("fixed_length=%d", length)) begin
      if (chain_length[index] >= 0 && chain_length[index] != length)
        $fatal(1, "chain %0d is %0d long in the file, %0d given", index, chain_length[index], length);
      chain_length[index] = length;
    end

    foreach (chain_length[i]) begin
      if (chain_length[i] < 0) $fatal(1, "chain %0d missing from %s", i, path);
      if (chain_length[i] > longest) longest = chain_length[i];
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit    pattern  [CHAINS][];
  logic  observed [CHAINS][];
  string vcd_path  = "";
  int    dump_from = -1;

  // Bit k enters before rising edge k; scan_out is read just before each
  // rising edge, so bit k leaves before edge k + length
  task automatic shift(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      if (k == dump_from) begin
        $dumpfile(vcd_path);
        $dumpvars(2, u_dut);
      end
      #(SHIFT_PERIOD / 2 - 1.0);
      foreach (scan_in[i]) observed[i][k] = scan_out[i];
      #1.0;
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_shift = 1'b0;
      if (k + 1 < cycles)
        foreach (scan_in[i]) scan_in[i] = pattern[i][k + 1];
    end
  endtask

  // Latency and polarity at which the observed stream repeats the pattern
  function automatic string find_latency(input int chain, input int cycles);
    for (int delay = 1; delay < cycles - extra_bits / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1;
        for (int k = delay; k < cycles && match; k++)
          if (observed[chain][k] !== (pattern[chain][k - delay] ^ invert)) match = 0;
        if (match) return $sformatf("comes out after %0d%s", delay, invert ? ", inverted" : "");
      end
    end
    return "never comes out";
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string path;
    int    cycles;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    read_chains(path);
    void'($value$plusargs("extra_bits=%d", extra_bits));
    cycles   = longest + extra_bits;
    failures = 0;

    // Pin activity of the netlist cells once every chain holds random bits,
    // for the power of the shift
    if ($value$plusargs("vcd=%s", vcd_path)) dump_from = longest;

    foreach (pattern[i]) begin
      pattern[i]  = new[cycles];
      observed[i] = new[cycles];
      for (int k = 0; k < cycles; k++) pattern[i][k] = $urandom_range(1);
    end

    // Test mode reset through the pins, then shift
    #200;
    rst_n = 1'b1;
    #200;
    foreach (scan_in[i]) scan_in[i] = pattern[i][0];
    shift(cycles);

    for (int i = 0; i < CHAINS; i++) begin
      int length, wrong;
      length = chain_length[i];
      wrong  = 0;
      for (int k = length; k < cycles; k++)
        if (observed[i][k] !== pattern[i][k - length]) wrong++;
      if (wrong == 0) begin
        $display("CHAIN %2d  length %4d  %4d bits compared  pass", i, length, cycles - length);
      end else begin
        failures++;
        $display("CHAIN %2d  length %4d  %4d of %4d bits wrong, pattern %s  FAIL",
                 i, length, wrong, cycles - length, find_latency(i, cycles));
      end
    end

    if (failures == 0) begin
      $display("RESULT PASS  %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("RESULT FAIL  %0d of %0d chains", failures, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
