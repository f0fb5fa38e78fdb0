// ============================================================================
// capture_tb.sv
// At-speed capture per domain against a reference copy
// ============================================================================

`timescale 1ns/100fs

module capture_tb;

  localparam realtime CORE_PERIOD  = 7.518;
  localparam realtime SMP_PERIOD   = 15.625;
  localparam realtime RING_PERIOD  = 50.0;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int      CHAINS       = 32;
  localparam int      SHOWN_MISSES = 10;

  // Tester protocol: clk_shift low at scan_en edges, capture windows
  localparam realtime EDGE_GAP     = 63.0;
  localparam realtime CORE_WINDOW  = 94.0;
  localparam realtime SMP_WINDOW   = 110.0;

  `include "capture_sizes.svh"

  // ==========================================================================
  // Block under test, driven through its pins
  // ==========================================================================

  logic        clk_core       = 1'b0;
  logic        clk_smp        = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        clk_shift      = 1'b0;
  logic        rst_n          = 1'b0;
  logic        scan_en        = 1'b1;
  logic [31:0] scan_in        = '0;
  logic [11:0] adc_i          = '0;
  logic [11:0] adc_q          = '0;
  logic        rec_ready      = 1'b1;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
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
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reference copy
  // ==========================================================================

  // The copy stays in test mode (test_mode high) because test_mode also
  // bypasses the reset synchronisers and runs each side of the sample FIFO
  // alone. Its clock pins stay low and the three clock roots at the mode
  // multiplexers are forced from here, so neither the OCCs nor the scan path
  // take part. Its scan_en is high only for the load edge, so that every
  // functional clock gate passes that edge, and low for the capture edges.
  logic        ref_scan_en    = 1'b0;
  logic        ref_core_root  = 1'b0;
  logic        ref_smp_root   = 1'b0;
  logic        ref_ring_root  = 1'b0;
  wire  [31:0] ref_scan_out;
  wire  [63:0] ref_rec_data;
  wire         ref_rec_valid;
  wire  [7:0]  ref_ring_out_data;
  wire         ref_ring_out_valid;

  olr u_ref (
    .clk_core       (1'b0),
    .clk_smp        (1'b0),
    .clk_ring       (1'b0),
    .clk_shift      (1'b0),
    .rst_core_n     (rst_n),
    .rst_smp_n      (rst_n),
    .rst_ring_n     (rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .rec_data       (ref_rec_data),
    .rec_valid      (ref_rec_valid),
    .rec_ready      (rec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ref_ring_out_data),
    .ring_out_valid (ref_ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (ref_scan_en),
    .scan_in        (32'd0),
    .scan_out       (ref_scan_out)
  );

  // ==========================================================================
  // Flop map and netlist access
  // ==========================================================================

  int    flop_chain    [FLOPS];
  int    flop_position [FLOPS];
  string flop_domain   [FLOPS];
  string flop_name     [FLOPS];
  logic  dut_value     [FLOPS];
  logic  ref_value     [FLOPS];
  logic  ref_load      [FLOPS];
  logic  intended      [FLOPS];
  logic  expected      [FLOPS];
  int    flop_bank     [FLOPS];
  string bank_name     [];
  string bank_domain   [];
  int    bank_pulses   [];
  logic  bank_enabled  [];
  string macro_name    [MACROS];
  int    macro_wrong   [MACROS];
  wire   dut_core_root;
  wire   dut_smp_root;
  wire   dut_ring_root;

  `include "capture_access.svh"

  int chain_length [CHAINS];
  int longest;

  // ==========================================================================
  // Pulse counts at the clock roots of the block under test
  // ==========================================================================

  bit counting    = 0;
  int core_pulses = 0;
  int smp_pulses  = 0;
  int ring_pulses = 0;

  always @(posedge dut_core_root) if (counting) core_pulses++;
  always @(posedge dut_smp_root)  if (counting) smp_pulses++;
  always @(posedge dut_ring_root) if (counting) ring_pulses++;

  // Capture edges of the pattern, which bound the enable samples of a gate
  int capture_edges = 2;

  `include "capture_banks.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit   stream   [CHAINS][];
  logic observed [CHAINS][];

  int loading = -1;

  // Bit k enters before rising edge k and scan_out is read 1 ns before each
  // rising edge, so after a full load the flop at position p holds bit
  // cycles - 1 - p, and the unload shows position length - 1 - j before edge j.
  task automatic shift(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      foreach (scan_in[i]) scan_in[i] = stream[i][k];
      #(SHIFT_PERIOD / 2 - 1.0);
      foreach (scan_in[i]) observed[i][k] = scan_out[i];
      if (loading >= 0 && k > 0) check_order(k);
      #1.0;
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_shift = 1'b0;
    end
    if (loading >= 0) check_order(cycles);
  endtask

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // ==========================================================================
  // Reference next state
  // ==========================================================================

  int reference_wrong;

  function automatic realtime period_of(input string domain);
    return domain == "core" ? CORE_PERIOD : domain == "smp" ? SMP_PERIOD : SHIFT_PERIOD;
  endfunction

  // Each flop's data input after its scan multiplexer is forced for one
  // edge of all three roots. A deposit on the cell output does not reach
  // the state held inside the cell, so the flop would not move on later
  // edges.
  task automatic reference_capture(input string domain, input int edges);
    foreach (ref_load[k]) ref_load[k] = intended[k];
    force_reference_data();
    ref_scan_en = 1'b1;
    #1.0;
    ref_core_root = 1'b1;
    ref_smp_root  = 1'b1;
    ref_ring_root = 1'b1;
    #1.0;
    ref_core_root = 1'b0;
    ref_smp_root  = 1'b0;
    ref_ring_root = 1'b0;
    #1.0;
    release_reference_data();
    ref_scan_en = 1'b0;

    // The load edge also clocked the macros, so their state is taken anew
    // from the block under test, which has not clocked them since the load.
    copy_macros();
    #1.0;
    sample_reference();
    reference_wrong = 0;
    foreach (ref_value[k])
      if (flop_domain[k] != "enable" && ref_value[k] !== intended[k]) reference_wrong++;

    repeat (edges) begin
      case (domain)
        "core":  ref_core_root = 1'b1;
        "smp":   ref_smp_root  = 1'b1;
        default: ref_ring_root = 1'b1;
      endcase
      #(period_of(domain) / 2);
      ref_core_root = 1'b0;
      ref_smp_root  = 1'b0;
      ref_ring_root = 1'b0;
      #(period_of(domain) / 2);
    end

    sample_reference();
    foreach (expected[k]) expected[k] = flop_domain[k] == "enable" ? intended[k] : ref_value[k];
  endtask

  // ==========================================================================
  // Capture in the block under test
  // ==========================================================================

  // scan_en falls EDGE_GAP after the last shift edge and rises after the
  // window. The next shift edge comes EDGE_GAP after that.
  task automatic dut_capture(input string domain, input int ring_edges);
    realtime t_fall, window;

    counting      = 1;
    core_pulses   = 0;
    smp_pulses    = 0;
    ring_pulses   = 0;
    capture_edges = domain == "ring" ? ring_edges : 2;
    foreach (bank_pulses[b]) begin
      bank_pulses[b]  = 0;
      bank_enabled[b] = 1'b0;
    end

    case (domain)
      "core":  window = CORE_WINDOW;
      "smp":   window = SMP_WINDOW;
      default: window = 2 * EDGE_GAP + SHIFT_PERIOD / 2 + (ring_edges - 1) * SHIFT_PERIOD;
    endcase

    t_fall = $realtime + EDGE_GAP;
    wait_until(t_fall);
    sample_bank_enables();
    scan_en = 1'b0;

    if (domain == "ring") begin
      for (int edge_index = 0; edge_index < ring_edges; edge_index++) begin
        wait_until(t_fall + EDGE_GAP + edge_index * SHIFT_PERIOD);
        clk_shift = 1'b1;
        #(SHIFT_PERIOD / 2);
        clk_shift = 1'b0;
      end
    end

    wait_until(t_fall + window);
    scan_en = 1'b1;
    #(EDGE_GAP - SHIFT_PERIOD / 2);
    counting = 0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef struct {
    int compared;
    int captured;
    int changed;
    int load_wrong;
    int reference_wrong;
    int capture_wrong;
    int hold_wrong;
    int macro_wrong;
    int pulses_wrong;
    int banks;
    int banks_low;
    int banks_held;
    int bank_wrong;
    int core_pulses;
    int smp_pulses;
    int ring_pulses;
  } pattern_result_t;

  pattern_result_t result;
  int              shown;
  int              failures;
  int              total_compared;
  int              total_wrong;

  function automatic void miss(input int pattern, input string text);
    if (shown < SHOWN_MISSES) $display("MISS  pattern %0d  %s", pattern, text);
    shown++;
  endfunction

  // A swap of two cells shows in the capture only when their next states
  // differ, so the order is also checked by reading the flop outputs after
  // every shift edge of a load. Each flop that the stream has reached must
  // hold the bit that the chain file places there.
  int order_wrong;

  task automatic check_order(input int edges_done);
    sample_dut();
    foreach (dut_value[k]) begin
      int index = edges_done - 1 - flop_position[k];
      if (index >= 0 && dut_value[k] !== stream[flop_chain[k]][index]) begin
        order_wrong++;
        miss(loading, $sformatf("%b after shift edge %0d, expected %b, chain %0d position %0d  %s",
                                dut_value[k], edges_done, stream[flop_chain[k]][index],
                                flop_chain[k], flop_position[k], flop_name[k]));
      end
    end
  endtask

  task automatic check_unload(input int pattern, input string domain, input int ring_edges);
    foreach (expected[k]) begin
      int   chain   = flop_chain[k];
      logic unload  = observed[chain][chain_length[chain] - 1 - flop_position[k]];
      bit   in_domain = flop_domain[k] == domain;

      result.compared++;
      if (in_domain) begin
        result.captured++;
        if (expected[k] !== intended[k]) result.changed++;
      end
      if ($isunknown(expected[k])) begin
        result.reference_wrong++;
        miss(pattern, $sformatf("reference next state unknown  %s", flop_name[k]));
      end else if (!in_domain && expected[k] !== intended[k]) begin
        result.reference_wrong++;
        miss(pattern, $sformatf("reference moved a flop outside %s  %s", domain, flop_name[k]));
      end
      if (unload !== expected[k]) begin
        if (in_domain) result.capture_wrong++;
        else           result.hold_wrong++;
        miss(pattern, $sformatf("unloaded %b, expected %b (loaded %b), chain %0d position %0d  %s",
                                unload, expected[k], intended[k], chain, flop_position[k],
                                flop_name[k]));
      end
    end

    if (result.changed == 0) begin
      result.capture_wrong++;
      miss(pattern, "the capture changed no flop of the domain");
    end

    result.core_pulses = core_pulses;
    result.smp_pulses  = smp_pulses;
    result.ring_pulses = ring_pulses;
    if (core_pulses != (domain == "core" ? 2 : 0) || smp_pulses != (domain == "smp" ? 2 : 0) ||
        ring_pulses != (domain == "ring" ? ring_edges : 0)) begin
      result.pulses_wrong++;
      miss(pattern, $sformatf("clock root pulses core %0d, smp %0d, ring %0d", core_pulses,
                              smp_pulses, ring_pulses));
    end
  endtask

  // A bank whose gate saw its enable low at every capture edge must keep
  // the loaded value in every flop. The reference copy has the same gates,
  // so this is the only check that a closed gate holds its bank.
  int total_banks_low;
  int total_banks_held;

  task automatic check_banks(input int pattern, input string domain);
    string low = "";

    sample_dut();
    foreach (bank_name[b]) begin
      int changed = 0;

      if (bank_domain[b] != domain) continue;
      result.banks++;
      if (bank_pulses[b] != capture_edges) begin
        result.bank_wrong++;
        miss(pattern, $sformatf("gate of bank %s saw %0d clock pulses, expected %0d", bank_name[b],
                                bank_pulses[b], capture_edges));
      end
      if (bank_enabled[b] !== 1'b0) continue;

      result.banks_low++;
      low = {low, " ", bank_name[b]};
      foreach (flop_bank[k]) begin
        if (flop_bank[k] != b || dut_value[k] === intended[k]) continue;
        changed++;
        miss(pattern, $sformatf("bank %s with its enable low, %b after the capture, loaded %b  %s",
                                bank_name[b], dut_value[k], intended[k], flop_name[k]));
      end
      if (changed == 0) result.banks_held++;
      else              result.bank_wrong += changed;
    end
    if (low != "") $display("      pattern %0d, enable low at every edge:%s", pattern, low);
    total_banks_low  += result.banks_low;
    total_banks_held += result.banks_held;
  endtask

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void report(input int pattern, input string domain, input int edges);
    int wrong = result.load_wrong + result.reference_wrong + result.capture_wrong +
                result.hold_wrong + result.macro_wrong + result.pulses_wrong + result.bank_wrong;
    string pulses = $sformatf("%0d/%0d/%0d", result.core_pulses, result.smp_pulses,
                              result.ring_pulses);
    string banks = $sformatf("%0d/%0d/%0d", result.banks, result.banks_low, result.banks_held);
    $display("CASE  %s %7d %5d %6d %6d %7d  %s %s %5d %9d %7d %5d %6d %5d  %s",
             pad(domain, 6), pattern, edges, result.compared, result.captured, result.changed,
             pad(pulses, 6), pad(banks, 8), result.load_wrong, result.reference_wrong,
             result.capture_wrong, result.hold_wrong, result.macro_wrong, result.bank_wrong,
             wrong == 0 ? "pass" : "FAIL");
    total_compared += result.compared;
    total_wrong    += wrong;
    if (wrong != 0) failures++;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string domain;
    int    patterns, seed, cycles, edges, previous_edges;

    if (!$value$plusargs("domain=%s", domain)) domain = "core";
    if (domain != "core" && domain != "smp" && domain != "ring")
      $fatal(1, "unknown domain %s", domain);
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);

    fill_map();
    bank_name    = new[BANKS];
    bank_domain  = new[BANKS];
    bank_pulses  = new[BANKS];
    bank_enabled = new[BANKS];
    fill_banks();
    fill_macro_names();
    foreach (chain_length[c]) chain_length[c] = 0;
    foreach (flop_chain[k])
      if (flop_position[k] + 1 > chain_length[flop_chain[k]])
        chain_length[flop_chain[k]] = flop_position[k] + 1;
    longest = 0;
    foreach (chain_length[c]) begin
      if (chain_length[c] == 0) $fatal(1, "chain %0d has no flops in the map", c);
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    cycles = longest;
    foreach (stream[c]) begin
      stream[c]   = new[cycles];
      observed[c] = new[cycles];
    end

    $display("      %s %7s %5s %6s %6s %7s  %s %s %5s %9s %7s %5s %6s %5s  %s", pad("domain", 6),
             "pattern", "edges", "flops", "domain", "changed", pad("pulses", 6), pad("banks", 8),
             "load", "reference", "capture", "hold", "macros", "bank", "result");

    // Test mode reset through the pins, known macro contents
    #1.0;
    preload_macros();
    force_reference_roots();
    #200;
    rst_n = 1'b1;
    #200;

    // Each shift loads one pattern and unloads the one before
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      edges = domain == "ring" ? 1 + pattern % 2 : 2;
      foreach (stream[c])
        for (int k = 0; k < cycles; k++) stream[c][k] = $urandom_range(1);
      stream[CHAINS - 1][cycles - 1] = domain == "core";
      stream[CHAINS - 1][cycles - 2] = domain == "smp";

      loading     = pattern < patterns ? pattern : -1;
      order_wrong = 0;
      shift(cycles);

      if (pattern > 0) begin
        check_unload(pattern - 1, domain, previous_edges);
        report(pattern - 1, domain, previous_edges);
      end
      if (pattern == patterns) break;

      // Pattern as loaded, and the pins held through the capture
      result = '{default: 0};
      result.load_wrong = order_wrong;
      foreach (intended[k])
        intended[k] = stream[flop_chain[k]][cycles - 1 - flop_position[k]];
      adc_i         = $urandom;
      adc_q         = $urandom;
      rec_ready     = $urandom_range(1);
      ring_in_data  = $urandom;
      ring_in_valid = $urandom_range(1);

      fork
        reference_capture(domain, edges);
        dut_capture(domain, edges);
      join
      check_banks(pattern, domain);
      result.reference_wrong += reference_wrong;
      if (reference_wrong != 0)
        miss(pattern, $sformatf("%0d reference flops did not take the load", reference_wrong));

      // Macro words and read registers after the capture, before the unload
      // clocks them again
      foreach (macro_wrong[m]) macro_wrong[m] = 0;
      compare_macros();
      foreach (macro_wrong[m]) begin
        result.macro_wrong += macro_wrong[m];
        if (macro_wrong[m] != 0)
          miss(pattern, $sformatf("%0d words or read registers differ in %s", macro_wrong[m],
                                  macro_name[m]));
      end
      previous_edges = edges;
    end

    if (failures == 0 && total_compared > 0) begin
      $display("RESULT PASS  %s, %0d patterns, %0d flop bits compared, %0d banks held %s",
               domain, patterns, total_compared, total_banks_held,
               $sformatf("with their enable low, simulated %0.1f us", $realtime / 1000.0));
    end else begin
      $display("RESULT FAIL  %s, %0d of %0d patterns, %0d misses, %0d of %0d banks held %s",
               domain, failures, patterns, total_wrong, total_banks_held, total_banks_low,
               "with their enable low");
      $error("capture check failed");
    end
    $finish;
  end

endmodule
