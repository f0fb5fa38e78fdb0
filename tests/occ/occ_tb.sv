// ============================================================================
// occ_tb.sv
// Pulse counts and widths of both clock controllers
// ============================================================================

`timescale 1ns/100fs

`ifndef OCC_MODULE
`define OCC_MODULE olr_occ
`endif

// ============================================================================
// Edge recorder
// ============================================================================

module occ_probe (
  input logic clk,
  input logic armed
);

  realtime edge_time[$];
  logic    edge_level[$];
  int      unknown_count;
  realtime first_unknown;

  always @(clk) begin
    if ($isunknown(clk)) begin
      if (armed) begin
        if (unknown_count == 0) first_unknown = $realtime;
        unknown_count++;
      end
    end else begin
      edge_time.push_back($realtime);
      edge_level.push_back(clk);
    end
  end

  // Rising edges strictly inside (t_start, t_end), every phase bounded by
  // edges within [t_start, t_end]
  function automatic void measure(
    input  realtime t_start,
    input  realtime t_end,
    output int      pulses,
    output realtime high_min,
    output realtime high_max,
    output realtime low_min,
    output realtime phase_min
  );
    realtime slack = 0.001;
    realtime previous_time;
    logic    previous_level;
    bit      have_previous = 0;

    pulses    = 0;
    high_min  = 1.0e9;
    high_max  = 0.0;
    low_min   = 1.0e9;
    phase_min = 1.0e9;

    foreach (edge_time[i]) begin
      if (edge_time[i] < t_start - slack || edge_time[i] > t_end + slack) continue;
      if (edge_level[i] && edge_time[i] > t_start + slack && edge_time[i] < t_end - slack)
        pulses++;
      if (have_previous && previous_level !== edge_level[i]) begin
        realtime width = edge_time[i] - previous_time;
        if (width < phase_min) phase_min = width;
        if (previous_level) begin
          if (width < high_min) high_min = width;
          if (width > high_max) high_max = width;
        end else if (width < low_min) begin
          low_min = width;
        end
      end
      previous_time  = edge_time[i];
      previous_level = edge_level[i];
      have_previous  = 1;
    end
  endfunction

endmodule

// ============================================================================
// Bench
// ============================================================================

module occ_tb;

  // Clock periods (ns). The core period is that of the grade under test.
`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 7.518
`endif
  localparam realtime CORE_PERIOD   = `CORE_PERIOD_NS;
  localparam realtime SMP_PERIOD    = 15.625;
  localparam realtime SHIFT_PERIOD  = 40.0;
  localparam realtime CORE_START    = 1.3;
  localparam realtime SMP_START     = 2.9;

  // Tester protocol: clk_shift low at scan_en edges, shortest window
  localparam realtime EDGE_GAP      = 63.0;
  localparam realtime MIN_WINDOW    = 94.0;

  localparam int      BURST_PULSES  = 4;
  localparam realtime RING_PULSE_AT = 100.0;

  // ==========================================================================
  // Stimulus and DUTs
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_smp    = 1'b0;
  logic clk_shift  = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n  = 1'b0;
  logic scan_in    = 1'b0;
  logic armed      = 1'b0;
  wire  enable_link;
  wire  scan_out;
  wire  core_out;
  wire  smp_out;

  initial begin
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(SMP_START);
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2);
    end
  end

`ifdef OCC_BLOCK

  // Whole block, chain 31 carrying the two enable bits
  logic [31:0] scan_in_bus;
  wire  [31:0] scan_out_bus;
  wire  [63:0] rec_data;
  wire  [7:0]  ring_out_data;
  wire         rec_valid;
  wire         ring_out_valid;

  assign scan_in_bus = {scan_in, 31'b0};
  assign scan_out    = scan_out_bus[31];

  olr u_dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_ring       (1'b0),
    .clk_shift      (clk_shift),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_ring_n     (rst_core_n),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in_bus),
    .scan_out       (scan_out_bus)
  );

  // A flat netlist keeps the names of the kit cells at the mode muxes but
  // not the names of the nets between them
`ifdef OCC_BLOCK_NETLIST
  assign core_out    = u_dut.\u_occ_core.u_mode_mux.u_cell .X;
  assign smp_out     = u_dut.\u_occ_smp.u_mode_mux.u_cell .X;
  assign enable_link = 1'bz;
  localparam bit LINK_VISIBLE = 1'b0;
`else
  assign core_out    = u_dut.core_clk;
  assign smp_out     = u_dut.smp_clk;
  assign enable_link = u_dut.capture_enable_link;
  localparam bit LINK_VISIBLE = 1'b1;
`endif

`else

  // Capture-enable bits chained as at the block top
  `OCC_MODULE u_occ_core (
    .clk_func          (clk_core),
    .clk_shift         (clk_shift),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_core_n),
    .capture_enable_si (scan_in),
    .capture_enable_so (enable_link),
    .clk_out           (core_out)
  );

  `OCC_MODULE u_occ_smp (
    .clk_func          (clk_smp),
    .clk_shift         (clk_shift),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_smp_n),
    .capture_enable_si (enable_link),
    .capture_enable_so (scan_out),
    .clk_out           (smp_out)
  );

  localparam bit LINK_VISIBLE = 1'b1;

`endif

  occ_probe probe_core      (.clk(core_out),  .armed(armed));
  occ_probe probe_smp       (.clk(smp_out),   .armed(armed));
  occ_probe probe_core_func (.clk(clk_core),  .armed(armed));
  occ_probe probe_smp_func  (.clk(clk_smp),   .armed(armed));

  // ==========================================================================
  // Capture-enable bits must not move outside shift
  // ==========================================================================

  bit hold_enables = 0;
  int enable_moves = 0;

  always @(enable_link or scan_out) begin
    if (hold_enables && LINK_VISIBLE) enable_moves++;
  end

  always @(scan_out) begin
    if (hold_enables && !LINK_VISIBLE) enable_moves++;
  end

  // ==========================================================================
  // Per-case results
  // ==========================================================================

  typedef struct {
    string   name;
    int      requests;
    int      core_pulses_min, core_pulses_max;
    int      smp_pulses_min,  smp_pulses_max;
    realtime core_high_min,   core_high_max, core_phase_min;
    realtime smp_high_min,    smp_high_max,  smp_phase_min;
    int      misses;
  } case_result_t;

  case_result_t results[$];
  case_result_t current;
  int           total_misses = 0;
  bit           verbose;

  // Zero-delay runs give exact widths; a timed netlist needs a wider band
  realtime      TOLERANCE = 0.005;

  function automatic void open_case(input string name);
    current = '{name: name, requests: 0,
                core_pulses_min: 1 << 30, core_pulses_max: -1,
                smp_pulses_min: 1 << 30,  smp_pulses_max: -1,
                core_high_min: 1.0e9, core_high_max: 0.0, core_phase_min: 1.0e9,
                smp_high_min: 1.0e9,  smp_high_max: 0.0,  smp_phase_min: 1.0e9,
                misses: 0};
  endfunction

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void miss(input string text);
    current.misses++;
    total_misses++;
    if (current.misses <= 10) $display("MISS  %s t=%0.3f  %s", pad(current.name, 16), $realtime, text);
  endfunction

  function automatic void close_case();
    string core_pulses, smp_pulses, core_high, smp_high, core_phase, smp_phase;
    if (current.requests == 0) miss("no capture request in this case");
    results.push_back(current);
    core_pulses = $sformatf("%0d..%0d", current.core_pulses_min, current.core_pulses_max);
    smp_pulses  = $sformatf("%0d..%0d", current.smp_pulses_min, current.smp_pulses_max);
    core_high   = current.core_high_max > 0.0
                ? $sformatf("%0.4f..%0.4f", current.core_high_min, current.core_high_max) : "-";
    smp_high    = current.smp_high_max > 0.0
                ? $sformatf("%0.4f..%0.4f", current.smp_high_min, current.smp_high_max) : "-";
    core_phase  = current.core_phase_min < 1.0e8
                ? $sformatf("%9.4f", current.core_phase_min) : "        -";
    smp_phase   = current.smp_phase_min < 1.0e8
                ? $sformatf("%9.4f", current.smp_phase_min) : "        -";
    $display("CASE  %s %6d  %s %s %s  %s %s %s  %s",
             pad(current.name, 16), current.requests,
             pad(core_pulses, 10), pad(core_high, 16), core_phase,
             pad(smp_pulses, 10), pad(smp_high, 16), smp_phase,
             current.misses == 0 ? "pass" : $sformatf("FAIL (%0d)", current.misses));
  endfunction

  // ==========================================================================
  // Window checks
  // ==========================================================================

  // Capture pulses: count, full width, and every phase at least half a period
  function automatic void check_capture(
    input string   domain,
    input realtime t_start,
    input realtime t_end,
    input int      expected,
    input realtime period
  );
    int      pulses;
    realtime high_min, high_max, low_min, phase_min;

    if (domain == "core")
      probe_core.measure(t_start, t_end, pulses, high_min, high_max, low_min, phase_min);
    else
      probe_smp.measure(t_start, t_end, pulses, high_min, high_max, low_min, phase_min);

    if (verbose)
      $display("      %s window %0.3f..%0.3f pulses %0d high %0.4f..%0.4f low %0.4f",
               pad(domain, 4), t_start, t_end, pulses, high_min, high_max, low_min);

    if (pulses != expected)
      miss($sformatf("%s: %0d capture pulses, expected %0d", domain, pulses, expected));
    if (pulses > 0 && (high_min < period / 2 - TOLERANCE || high_max > period / 2 + TOLERANCE))
      miss($sformatf("%s: capture pulse high %0.3f..%0.3f ns, expected %0.3f",
                     domain, high_min, high_max, period / 2));
    if (phase_min < period / 2 - TOLERANCE)
      miss($sformatf("%s: phase of %0.3f ns in capture", domain, phase_min));

    if (domain == "core") begin
      if (pulses < current.core_pulses_min) current.core_pulses_min = pulses;
      if (pulses > current.core_pulses_max) current.core_pulses_max = pulses;
      if (pulses > 0 && high_min < current.core_high_min) current.core_high_min = high_min;
      if (pulses > 0 && high_max > current.core_high_max) current.core_high_max = high_max;
      if (phase_min < current.core_phase_min) current.core_phase_min = phase_min;
    end else begin
      if (pulses < current.smp_pulses_min) current.smp_pulses_min = pulses;
      if (pulses > current.smp_pulses_max) current.smp_pulses_max = pulses;
      if (pulses > 0 && high_min < current.smp_high_min) current.smp_high_min = high_min;
      if (pulses > 0 && high_max > current.smp_high_max) current.smp_high_max = high_max;
      if (phase_min < current.smp_phase_min) current.smp_phase_min = phase_min;
    end
  endfunction

  // Shift pulses: each clk_shift pulse passes whole
  function automatic void check_shift(
    input string   where,
    input realtime t_start,
    input realtime t_end,
    input int      expected
  );
    int      pulses;
    realtime high_min, high_max, low_min, phase_min;

    probe_core.measure(t_start, t_end, pulses, high_min, high_max, low_min, phase_min);
    if (pulses != expected || high_min < SHIFT_PERIOD / 2 - TOLERANCE ||
        high_max > SHIFT_PERIOD / 2 + TOLERANCE)
      miss($sformatf("core: %s shift burst gave %0d pulses, high %0.3f..%0.3f",
                     where, pulses, high_min, high_max));

    probe_smp.measure(t_start, t_end, pulses, high_min, high_max, low_min, phase_min);
    if (pulses != expected || high_min < SHIFT_PERIOD / 2 - TOLERANCE ||
        high_max > SHIFT_PERIOD / 2 + TOLERANCE)
      miss($sformatf("smp: %s shift burst gave %0d pulses, high %0.3f..%0.3f",
                     where, pulses, high_min, high_max));
  endfunction

  // ==========================================================================
  // Tester actions
  // ==========================================================================

  function automatic realtime next_rise(input realtime t, input realtime start,
                                        input realtime period);
    int cycles = $ceil((t - start) / period);
    return start + cycles * period;
  endfunction

  function automatic realtime phase_of(input realtime t, input realtime start,
                                       input realtime period);
    realtime phase = t - next_rise(t, start, period);
    return phase < -0.0001 ? phase + period : 0.0;
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Pulses start with a rising edge and end on the last falling edge. The
  // last two bits shifted in land in the core and smp enable bits.
  task automatic shift_burst(input int pulses, input bit enable_core, input bit enable_smp);
    for (int i = 0; i < pulses; i++) begin
      if (i == pulses - 2)      scan_in = enable_smp;
      else if (i == pulses - 1) scan_in = enable_core;
      else                      scan_in = $urandom_range(1);
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_shift = 1'b0;
      if (i < pulses - 1) #(SHIFT_PERIOD / 2);
    end
  endtask

  // One capture request with scan_en falling at fall_time
  task automatic capture_request(
    input bit      enable_core,
    input bit      enable_smp,
    input realtime fall_time,
    input realtime window,
    input realtime gap_before,
    input realtime gap_after,
    input bit      ring_pulse
  );
    realtime burst_length = BURST_PULSES * SHIFT_PERIOD - SHIFT_PERIOD / 2;
    realtime t_burst, t_last_shift, t_rise, t_next_shift;

    t_burst = fall_time - gap_before - burst_length;
    if (t_burst < $realtime) $fatal(1, "request scheduled in the past");
    wait_until(t_burst);
    shift_burst(BURST_PULSES, enable_core, enable_smp);
    t_last_shift = $realtime;

    if ((LINK_VISIBLE && enable_link !== enable_core) || scan_out !== enable_smp)
      miss($sformatf("enable bits %b%b after shift, expected %b%b",
                     enable_link, scan_out, enable_core, enable_smp));

    // Opposite values at scan_in catch any clocking of the enable bits
    scan_in      = ~enable_core;
    enable_moves = 0;
    hold_enables = 1;

    wait_until(fall_time);
    scan_en = 1'b0;
    t_rise  = fall_time + window;
    if (verbose)
      $display("      fall at %0.3f, %0.4f after a clk_core rise, %0.4f after a clk_smp rise",
               fall_time, phase_of(fall_time, CORE_START, CORE_PERIOD),
               phase_of(fall_time, SMP_START, SMP_PERIOD));

    if (ring_pulse) begin
      wait_until(fall_time + RING_PULSE_AT);
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_shift = 1'b0;
    end

    wait_until(t_rise);
    scan_en = 1'b1;
    t_next_shift = t_rise + gap_after;
    wait_until(t_next_shift);
    hold_enables = 0;

    if (enable_moves != 0)
      miss($sformatf("enable bits moved %0d times during capture", enable_moves));
    if ((LINK_VISIBLE && enable_link !== enable_core) || scan_out !== enable_smp)
      miss($sformatf("enable bits %b%b after capture, expected %b%b",
                     enable_link, scan_out, enable_core, enable_smp));

    shift_burst(BURST_PULSES, $urandom_range(1), $urandom_range(1));

    check_shift("first", t_burst - 1.0, t_last_shift, BURST_PULSES);
    check_shift("next", t_next_shift - 1.0, $realtime, BURST_PULSES);
    check_capture("core", t_last_shift, t_next_shift, enable_core ? 2 : 0, CORE_PERIOD);
    check_capture("smp",  t_last_shift, t_next_shift, enable_smp  ? 2 : 0, SMP_PERIOD);
    current.requests++;
  endtask

  // scan_en fall swept over one period of the reference clock
  task automatic sweep(
    input string   name,
    input string   reference,
    input realtime window,
    input int      steps
  );
    realtime period = reference == "core" ? CORE_PERIOD : SMP_PERIOD;
    realtime start  = reference == "core" ? CORE_START  : SMP_START;
    realtime lead   = BURST_PULSES * SHIFT_PERIOD + EDGE_GAP + 10.0;

    open_case(name);
    for (int step = 0; step < steps; step++) begin
      realtime fall_time = next_rise($realtime + lead, start, period) + step * period / steps;
      capture_request(1'b1, 1'b1, fall_time, window, EDGE_GAP, EDGE_GAP, 1'b0);
    end
    close_case();
  endtask

  // One pattern type with a ring clk_shift pulse inside the window
  task automatic ring_case(
    input string name,
    input bit    enable_core,
    input bit    enable_smp,
    input int    steps
  );
    realtime lead = BURST_PULSES * SHIFT_PERIOD + EDGE_GAP + 10.0;

    open_case(name);
    for (int step = 0; step < steps; step++) begin
      realtime fall_time = next_rise($realtime + lead, SMP_START, SMP_PERIOD)
                         + step * SMP_PERIOD / steps;
      capture_request(enable_core, enable_smp, fall_time, 250.0, EDGE_GAP, EDGE_GAP, 1'b1);
    end
    close_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int steps;

  // A short run still makes one request per case
  function automatic int share(input int divisor);
    return steps / divisor > 0 ? steps / divisor : 1;
  endfunction

  initial begin
    realtime t_start, t_func_end, fall_time;
    int      pulses, reference_pulses;
    realtime high_min, high_max, low_min, phase_min;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("steps=%d", steps)) steps = 100;
    void'($value$plusargs("tolerance=%f", TOLERANCE));

    $display("      %s %6s  %s %s %9s  %s %s %9s  %s",
             pad("case", 16), "reqs", pad("core", 10), pad("core high", 16), "min phase",
             pad("smp", 10), pad("smp high", 16), "min phase", "result");

    // Reset, then functional mode with scan inputs toggling
    #50;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    #20;
    armed = 1'b1;
    open_case("func");
    t_start = $realtime;
    repeat (50) begin
      scan_en   = $urandom_range(1);
      scan_in   = $urandom_range(1);
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_shift = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
    t_func_end = $realtime;
    probe_core_func.measure(t_start, t_func_end, reference_pulses, high_min, high_max,
                            low_min, phase_min);
    probe_core.measure(t_start, t_func_end, pulses, high_min, high_max, low_min, phase_min);
    if (pulses != reference_pulses || phase_min < CORE_PERIOD / 2 - TOLERANCE ||
        high_max > CORE_PERIOD / 2 + TOLERANCE)
      miss($sformatf("core: %0d pulses of %0d in func mode, high %0.3f..%0.3f, phase %0.3f",
                     pulses, reference_pulses, high_min, high_max, phase_min));
    current.core_pulses_min = pulses;
    current.core_pulses_max = pulses;
    current.core_high_min   = high_min;
    current.core_high_max   = high_max;
    current.core_phase_min  = phase_min;
    probe_smp_func.measure(t_start, t_func_end, reference_pulses, high_min, high_max,
                           low_min, phase_min);
    probe_smp.measure(t_start, t_func_end, pulses, high_min, high_max, low_min, phase_min);
    if (pulses != reference_pulses || phase_min < SMP_PERIOD / 2 - TOLERANCE ||
        high_max > SMP_PERIOD / 2 + TOLERANCE)
      miss($sformatf("smp: %0d pulses of %0d in func mode, high %0.3f..%0.3f, phase %0.3f",
                     pulses, reference_pulses, high_min, high_max, phase_min));
    current.smp_pulses_min = pulses;
    current.smp_pulses_max = pulses;
    current.smp_high_min   = high_min;
    current.smp_high_max   = high_max;
    current.smp_phase_min  = phase_min;
    current.requests = 1;
    close_case();

    // Enter test mode with clk_shift low. test_mode is static on the
    // tester, so the phases around this change are not judged.
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    test_mode = 1'b1;
    #(2 * SHIFT_PERIOD);
    t_start = $realtime;

    // scan_en fall swept over each functional period at the shortest gaps
    sweep("core_w94",   "core", MIN_WINDOW, steps);
    sweep("smp_w94",    "smp",  MIN_WINDOW, steps);
    sweep("core_w120",  "core", 120.0,      steps);
    sweep("smp_w120",   "smp",  120.0,      steps);
    sweep("core_w400",  "core", 400.0,      share(4));
    sweep("smp_w400",   "smp",  400.0,      share(4));
    sweep("smp_w2000",  "smp",  2000.0,     share(10));

    // Single-domain patterns
    open_case("core_only");
    for (int step = 0; step < share(4); step++) begin
      fall_time = next_rise($realtime + 300.0, CORE_START, CORE_PERIOD) + step * CORE_PERIOD * 4 / steps;
      capture_request(1'b1, 1'b0, fall_time, MIN_WINDOW, EDGE_GAP, EDGE_GAP, 1'b0);
    end
    close_case();
    open_case("smp_only");
    for (int step = 0; step < share(4); step++) begin
      fall_time = next_rise($realtime + 300.0, SMP_START, SMP_PERIOD) + step * SMP_PERIOD * 4 / steps;
      capture_request(1'b0, 1'b1, fall_time, MIN_WINDOW, EDGE_GAP, EDGE_GAP, 1'b0);
    end
    close_case();

    // clk_shift stopped for microseconds around the window
    open_case("shift_stopped");
    for (int step = 0; step < 8; step++) begin
      fall_time = next_rise($realtime + 1500.0, SMP_START, SMP_PERIOD) + step * SMP_PERIOD / 8;
      capture_request(1'b1, 1'b1, fall_time, 300.0, 1000.0, 2000.0, 1'b0);
    end
    close_case();

    // Ring clk_shift pulse inside the window, per pattern type
    ring_case("ring_pattern",  1'b0, 1'b0, share(4));
    ring_case("core_ring",     1'b1, 1'b0, share(4));
    ring_case("smp_ring",      1'b0, 1'b1, share(4));

    // Every phase in test mode, switches included
    open_case("test_mode_all");
    probe_core.measure(t_start, $realtime, pulses, high_min, high_max, low_min, phase_min);
    current.core_pulses_min = pulses;
    current.core_pulses_max = pulses;
    current.core_high_min   = high_min;
    current.core_high_max   = high_max;
    current.core_phase_min  = phase_min;
    if (phase_min < CORE_PERIOD / 2 - TOLERANCE)
      miss($sformatf("core: phase of %0.3f ns in test mode", phase_min));
    probe_smp.measure(t_start, $realtime, pulses, high_min, high_max, low_min, phase_min);
    current.smp_pulses_min = pulses;
    current.smp_pulses_max = pulses;
    current.smp_high_min   = high_min;
    current.smp_high_max   = high_max;
    current.smp_phase_min  = phase_min;
    if (phase_min < SMP_PERIOD / 2 - TOLERANCE)
      miss($sformatf("smp: phase of %0.3f ns in test mode", phase_min));
    if (probe_core.unknown_count != 0)
      miss($sformatf("core: output X or Z %0d times, first at %0.3f",
                     probe_core.unknown_count, probe_core.first_unknown));
    if (probe_smp.unknown_count != 0)
      miss($sformatf("smp: output X or Z %0d times, first at %0.3f",
                     probe_smp.unknown_count, probe_smp.first_unknown));
    current.requests = 1;
    close_case();

    if (total_misses == 0) begin
      $display("RESULT PASS  %0d cases, simulated %0.1f us", results.size(), $realtime / 1000.0);
    end else begin
      $display("RESULT FAIL  %0d misses", total_misses);
      $error("clock controller check failed");
    end
    $finish;
  end

endmodule
