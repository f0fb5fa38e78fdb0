// ============================================================================
// olr_schedule_tb.sv
// Lander turn and schedule withdrawal seen at the ports
// ============================================================================

module olr_schedule_tb;
  import olr_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_shift = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  olr dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_ring       (clk_ring),
    .clk_shift      (clk_shift),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] REG_CONTROL      = 16'h0002;
  localparam logic [15:0] REG_INPUT_INDEX  = 16'h0005;
  localparam logic [15:0] REG_EPOCH_STATUS = 16'h0010;
  localparam logic [15:0] REG_UPDATE_COUNT = 16'h0020;
  localparam logic [15:0] SCHEDULE_BASE    = 16'h1000;
  localparam logic [15:0] SINCOS_BASE      = 16'h2000;

  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  localparam real SMP_START_NS  = 3.1;
  localparam real SMP_HALF_NS   = 7.8125;
  localparam real RING_START_NS = 11.0;
  localparam real RING_HALF_NS  = 25.0;
  localparam real SAMPLE_NS     = 125.0;

  localparam int BLOCK_SAMPLES = 8192;
  localparam int DECIMATION    = 32;

  localparam logic [47:0] VALID_WORD = {SET_VALID_MARK, 40'h0};

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every edge is placed at its absolute time, so that the bench can compute
  // the sample and ring edges ahead without rounding drift.
  real    period_ns = 7.518;
  longint core_edges = 0;
  longint smp_edges = 0;
  longint ring_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      core_edges++;
      #(core_edges * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      smp_edges++;
      #(SMP_START_NS + smp_edges * SMP_HALF_NS - $realtime);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    forever begin
      ring_edges++;
      #(RING_START_NS + ring_edges * RING_HALF_NS - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  function automatic real smp_rise_after(input real time_ns);
    longint count;
    count = longint'($ceil((time_ns - SMP_START_NS - SMP_HALF_NS) / (2.0 * SMP_HALF_NS)));
    return SMP_START_NS + real'(2 * count + 1) * SMP_HALF_NS;
  endfunction

  function automatic real ring_rise_nearest(input real time_ns);
    longint count;
    count = longint'($floor((time_ns - RING_START_NS - RING_HALF_NS) / (2.0 * RING_HALF_NS) + 0.5));
    return RING_START_NS + real'(2 * count + 1) * RING_HALF_NS;
  endfunction

  function automatic real distance(input real first, input real second);
    return (first > second) ? first - second : second - first;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [7:0]  answer_status [$];
  logic [47:0] answer_data [$];
  logic [7:0]  out_bytes [0:10];
  int          out_position = 0;
  bit          listening = 1'b0;

  always @(posedge clk_ring) begin
    if (listening && ring_out_valid === 1'b1) begin
      out_bytes[out_position] = ring_out_data;
      if (out_position == 10) begin
        answer_status.push_back(out_bytes[10]);
        answer_data.push_back({out_bytes[9], out_bytes[8], out_bytes[7], out_bytes[6],
                               out_bytes[5], out_bytes[4]});
        out_position = 0;
      end else begin
        out_position++;
      end
    end else begin
      out_position = 0;
    end
  end

  // Byte 0 is driven at the next falling edge of clk_ring, so byte 10 is
  // taken on the eleventh rising edge after that.
  task automatic ring_send(input bit write, input logic [15:0] address, input logic [47:0] data);
    logic [7:0] packet [0:10];
    packet[0] = write ? 8'h80 : 8'h00;
    packet[1] = NODE_ADDRESS;
    packet[2] = address[15:8];
    packet[3] = address[7:0];
    for (int position = 0; position < 6; position++) begin
      packet[4 + position] = write ? data[8*position +: 8] : 8'h00;
    end
    packet[10] = 8'h00;
    for (int position = 0; position < 11; position++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[position];
    end
    repeat (4) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
    end
  endtask

  task automatic ring_wait(input int count);
    int waited = 0;
    while (answer_status.size() < count && waited < 40 + 15 * count) begin
      @(posedge clk_ring);
      waited++;
    end
  endtask

  // One packet, and its own answer
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [47:0] data,
                             output logic [7:0] status, output logic [47:0] read_data);
    answer_status.delete();
    answer_data.delete();
    ring_send(write, address, data);
    ring_wait(1);
    status = (answer_status.size() > 0) ? answer_status[0] : 8'h00;
    read_data = (answer_data.size() > 0) ? answer_data[0] : '0;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [47:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 48'h0, status, data);
    if (status != STATUS_DONE) fail($sformatf("read of %h answered %h", address, status));
  endtask

  // Writes queued here are sent back to back, and every one must be done.
  logic [15:0] batch_address [$];
  logic [47:0] batch_data [$];

  task automatic ring_flush(input string what);
    int count;
    int refused;
    int first;
    count = batch_address.size();
    answer_status.delete();
    answer_data.delete();
    foreach (batch_address[n]) ring_send(1'b1, batch_address[n], batch_data[n]);
    ring_wait(count);
    refused = count - answer_status.size();
    first = answer_status.size();
    for (int n = answer_status.size() - 1; n >= 0; n--) begin
      if (answer_status[n] != STATUS_DONE) begin
        refused++;
        first = n;
      end
    end
    if (refused > 0) begin
      fail($sformatf("%s: %0d of %0d writes not done, the first to %h answered %h", what, refused,
                     count, batch_address[first],
                     (first < answer_status.size()) ? answer_status[first] : 8'h00));
    end
    batch_address.delete();
    batch_data.delete();
  endtask

  function automatic void queue_write(input logic [15:0] address, input logic [47:0] data);
    batch_address.push_back(address);
    batch_data.push_back(data);
  endfunction

  function automatic logic [15:0] word_address(input int set, input int word);
    return SCHEDULE_BASE + 16'(SET_WORDS * set + word);
  endfunction

  // ==========================================================================
  // ADC tones
  // ==========================================================================

  // One tone a lander, in cycles per input sample. Each lander's d1 lies a
  // third of a bin above its tone.
  localparam real TONE [3]      = '{0.015, -0.0275, 0.04};
  localparam real AMPLITUDE     = 300.0;
  localparam real BIN           = 1.0 / 8192.0;
  localparam real TWO_PI        = 6.283185307179586;

  real         tone_phase [3] = '{0.0, 0.0, 0.0};
  int unsigned noise_state = 32'h2545_F491;
  bit          tones_on = 1'b0;

  function automatic int rounded(input real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int noise();
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    return int'(noise_state[27:23]) - 16;
  endfunction

  always @(negedge clk_smp) begin : tone_source
    real sum_i;
    real sum_q;
    if (tones_on) begin
      sum_i = 0.0;
      sum_q = 0.0;
      for (int lander = 0; lander < 3; lander++) begin
        sum_i += AMPLITUDE * $cos(TWO_PI * tone_phase[lander]);
        sum_q += AMPLITUDE * $sin(TWO_PI * tone_phase[lander]);
        tone_phase[lander] += TONE[lander] / 8.0;
        tone_phase[lander] -= $floor(tone_phase[lander]);
      end
      adc_i = 12'(rounded(sum_i) + noise());
      adc_q = 12'(rounded(sum_q) + noise());
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The resets fall at time 0, ahead of the first clock edge, so that the
  // asynchronous clears act on flops from any start, and are held across
  // the first edges of every clock.
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #500.0;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    listening = 1'b1;
    #1000.0;
  endtask

  // ==========================================================================
  // Run: a lander with no schedule
  // ==========================================================================

  localparam int EPOCH_LEAD = 400;

  // Each lander is corrected once every LANDERS blocks of 8,192 input
  // samples, so lander 0's second update is due within LANDERS + 1 blocks of
  // the epoch, and lander 2's first before it. Each turn may wait for one
  // more decimated output (32 samples), the update follows its block by D
  // (140 samples), and the polls of the counters are at most 256 samples
  // apart.
  localparam int UPDATE_BOUND = (LANDERS + 1) * (BLOCK_SAMPLES + DECIMATION) + UPDATE_DELAY + 256;
  localparam real POLL_NS     = 20000.0;

  function automatic logic [47:0] tone_set_word(input int lander, input logic [31:0] epoch,
                                                input int word);
    case (word)
      0:       return {16'h0, epoch};
      2:       return 48'(longint'((TONE[lander] + BIN / 3.0) * 2.0 ** 48));
      5:       return 48'h0000_4000_0000;
      7:       return VALID_WORD;
      default: return 48'h0;
    endcase
  endfunction

  task automatic run_unscheduled();
    logic [47:0] data;
    logic [31:0] epoch;
    logic [31:0] index;
    int          updates [3];
    int          ahead;
    bit          finished;

    tones_on = 1'b1;
    start_up();

    // Sine table
    for (int address = 0; address < 256; address++) begin
      queue_write(SINCOS_BASE + 16'(address),
                  {16'h0, 16'(rounded(32767.0 * $cos(TWO_PI * address / 256.0))),
                          16'(rounded(32767.0 * $sin(TWO_PI * address / 256.0)))});
    end
    ring_flush("sine table");

    // Sets of landers 0 and 2 only
    ring_read(REG_INPUT_INDEX, data);
    epoch = data[31:0] + EPOCH_LEAD;
    for (int word = 0; word < SET_WORDS - 1; word++) begin
      queue_write(word_address(0, word), tone_set_word(0, epoch, word));
      queue_write(word_address(2 * SETS_PER_LANDER, word), tone_set_word(2, epoch, word));
    end
    queue_write(word_address(0, SET_WORDS - 1), VALID_WORD);
    queue_write(word_address(2 * SETS_PER_LANDER, SET_WORDS - 1), VALID_WORD);
    ring_flush("schedule");

    queue_write(REG_CONTROL, 48'h300);
    ring_flush("CONTROL");

    // Update counters
    finished = 1'b0;
    while (!finished) begin
      #(POLL_NS);
      ring_read(REG_INPUT_INDEX, data);
      index = data[31:0];
      ahead = int'(signed'(index - epoch));
      for (int lander = 0; lander < 3; lander++) begin
        ring_read(REG_UPDATE_COUNT + 16'(lander), data);
        updates[lander] = int'(data[31:0]);
      end
      if (updates[1] != 0) begin
        fail($sformatf("lander 1 has no set but UPDATE_COUNT[1] reads %0d", updates[1]));
        finished = 1'b1;
      end else if (updates[0] >= 2 && updates[2] >= 1) begin
        $display("input %0d, %0d samples after the epoch: UPDATE_COUNT %0d %0d %0d",
                 index, ahead, updates[0], updates[1], updates[2]);
        finished = 1'b1;
      end else if (ahead >= UPDATE_BOUND) begin
        fail($sformatf("input %0d, %0d samples after the epoch (bound %0d): UPDATE_COUNT %0d %0d %0d, %s",
                       index, ahead, UPDATE_BOUND, updates[0], updates[1], updates[2],
                       "expected at least 2, 0 and 1"));
        finished = 1'b1;
      end
    end

    // Epoch loads
    for (int lander = 0; lander < 3; lander++) begin
      ring_read(REG_EPOCH_STATUS + 16'(lander), data);
      $display("EPOCH_STATUS[%0d]: set %0d, %0d loads", lander, data[4:0], data[31:8]);
      if (lander != 1 && (data[31:8] != 24'd1 || int'(data[4:0]) != lander * SETS_PER_LANDER)) begin
        fail($sformatf("lander %0d shows set %0d after %0d loads, expected its first set once",
                       lander, data[4:0], data[31:8]));
      end
      if (lander == 1 && data[31:8] != 24'd0) begin
        fail($sformatf("lander 1 shows %0d loads without a set", data[31:8]));
      end
    end
  endtask

  // ==========================================================================
  // Run: withdrawal of the next set
  // ==========================================================================

  // Each attempt starts from a core reset, so that the input sample index
  // restarts at 0 and the load of set 0 falls at a known time. Landers 1 and
  // 2 hold a set in their shadows with a far start, so that after the load
  // the loader polls only lander 0's next set.
  localparam int     FIRST_EPOCH = 64;
  localparam int     NEXT_EPOCH  = 88;
  localparam int     FAR_EPOCH   = 1 << 30;
  localparam int     ATTEMPTS    = 40;
  localparam real    SWEEP_NS    = 1000.0;

  // The coarse step is one clk_ring period. The fine step is twice the
  // finest placement that the reset release gives (3.125 ns, from 50 ns
  // against 15.625 ns).
  localparam real    COARSE_STEP_NS = 50.0;
  localparam real    FINE_STEP_NS   = 6.25;

  int attempts_done = 0;
  int attempts_error = 0;
  int done_loaded = 0;

  function automatic logic [47:0] plain_set_word(input int epoch, input int word);
    case (word)
      0:       return {16'h0, 32'(epoch)};
      7:       return VALID_WORD;
      default: return 48'h0;
    endcase
  endfunction

  // The sample counter leaves reset on the second clk_smp edge after the
  // pin rises and takes sample n at the count 8n + 7. The nominal load of
  // set 0 is the edge that takes sample FIRST_EPOCH, and the real one
  // follows by the sample FIFO's crossing into clk_core.
  function automatic real nominal_load(input real first_edge_ns);
    return first_edge_ns + real'(8 * FIRST_EPOCH + 8) * 2.0 * SMP_HALF_NS;
  endfunction

  task automatic withdraw_attempt(input int attempt, input real offset_ns, output logic [7:0] status);
    real         first_edge;
    real         release_edge;
    real         load;
    real         access;
    real         best_error;
    real         candidate_load;
    real         candidate_access;
    logic [47:0] data;
    logic [47:0] epoch_status;
    string       outcome;

    // The core reset is released before the clk_smp edge that brings the
    // clear's access point (byte 10) closest to the wanted offset from the
    // load.
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    first_edge = smp_rise_after($realtime + 100.0);
    best_error = 1.0e9;
    release_edge = first_edge;
    load = 0.0;
    access = 0.0;
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      candidate_load = nominal_load(first_edge + real'(edge_index) * 2.0 * SMP_HALF_NS);
      candidate_access = ring_rise_nearest(candidate_load + offset_ns);
      if (distance(candidate_access - candidate_load, offset_ns) < best_error) begin
        best_error = distance(candidate_access - candidate_load, offset_ns);
        release_edge = first_edge + real'(edge_index) * 2.0 * SMP_HALF_NS;
        load = candidate_load;
        access = candidate_access;
      end
    end
    wait_until(release_edge - 2.0 * SMP_HALF_NS + 4.0);
    rst_core_n = 1'b1;

    // Valid marks, far sets first
    #1000.0;
    queue_write(word_address(SETS_PER_LANDER, SET_WORDS - 1), VALID_WORD);
    queue_write(word_address(2 * SETS_PER_LANDER, SET_WORDS - 1), VALID_WORD);
    queue_write(word_address(0, SET_WORDS - 1), VALID_WORD);
    queue_write(word_address(1, SET_WORDS - 1), VALID_WORD);
    ring_flush($sformatf("attempt %0d valid marks", attempt));

    // Timed clear of set 1
    if (access - 540.0 < $realtime) begin
      fail($sformatf("attempt %0d starts its clear too late", attempt));
    end
    wait_until(access - 540.0);
    ring_access(1'b1, word_address(1, SET_WORDS - 1), 48'h0, status, data);

    // Set 1 starts 3 us after set 0, which is well after the latest clear.
    wait_until(load + real'(NEXT_EPOCH - FIRST_EPOCH) * SAMPLE_NS + 1000.0);
    ring_read(REG_EPOCH_STATUS, epoch_status);

    if (epoch_status[31:8] == 24'd0) begin
      fail($sformatf("attempt %0d: set 0 never loaded (EPOCH_STATUS[0] %h)", attempt,
                     epoch_status[31:0]));
      outcome = "no load";
    end else if (status == STATUS_DONE) begin
      attempts_done++;
      outcome = "done";
      if (epoch_status[4:0] != 5'd0 || epoch_status[31:8] != 24'd1) begin
        done_loaded++;
        outcome = "done, loaded";
        fail($sformatf("attempt %0d: clear at %0.1f ns answered done, set %0d loaded (%0d loads)",
                       attempt, access - load, epoch_status[4:0], epoch_status[31:8]));
      end

      // Rewrite of set 1
      for (int word = 0; word < SET_WORDS - 1; word++) begin
        queue_write(word_address(1, word), plain_set_word(NEXT_EPOCH, word));
      end
      ring_flush($sformatf("attempt %0d rewrite of set 1", attempt));
      ring_read(REG_EPOCH_STATUS, epoch_status);
      if (outcome == "done" && (epoch_status[4:0] != 5'd0 || epoch_status[31:8] != 24'd1)) begin
        fail($sformatf("attempt %0d: set %0d loaded after the clear and rewrite of set 1", attempt,
                       epoch_status[4:0]));
      end
    end else if (status == STATUS_ERROR) begin
      attempts_error++;
      outcome = "error";
      if (epoch_status[4:0] != 5'd1 || epoch_status[31:8] != 24'd2) begin
        outcome = "error, not loaded";
        fail($sformatf("attempt %0d: clear at %0.1f ns answered error, EPOCH_STATUS[0] set %0d, %0d loads",
                       attempt, access - load, epoch_status[4:0], epoch_status[31:8]));
      end
    end else begin
      outcome = "other";
      fail($sformatf("attempt %0d: clear answered %h", attempt, status));
    end
    $display("attempt %2d  clear at %7.1f ns from the nominal load  %s", attempt, access - load,
             outcome);
  endtask

  task automatic run_withdraw();
    logic [7:0] status;
    real        offset;
    real        last_done;
    real        first_error;
    bit         boundary;
    int         attempt;

    start_up();

    // Words 0 to 6 survive core resets, so they are written once.
    for (int word = 0; word < SET_WORDS - 1; word++) begin
      queue_write(word_address(0, word), plain_set_word(FIRST_EPOCH, word));
      queue_write(word_address(1, word), plain_set_word(NEXT_EPOCH, word));
      queue_write(word_address(SETS_PER_LANDER, word), plain_set_word(FAR_EPOCH, word));
      queue_write(word_address(2 * SETS_PER_LANDER, word), plain_set_word(FAR_EPOCH, word));
    end
    ring_flush("schedule words");

    // Coarse steps run up to the first clear answered error, which marks
    // the moment that the loader took set 1.
    attempt = 0;
    offset = -SWEEP_NS;
    last_done = offset;
    first_error = offset;
    boundary = 1'b0;
    while (!boundary && attempt < ATTEMPTS && offset <= SWEEP_NS) begin
      withdraw_attempt(attempt, offset, status);
      if (status == STATUS_ERROR) begin
        boundary = 1'b1;
        first_error = offset;
      end else if (status == STATUS_DONE) begin
        last_done = offset;
      end
      attempt++;
      offset += COARSE_STEP_NS;
    end

    // Fine steps run from just below the last clear answered done up to
    // the first error, where a clear can meet the poll of set 1.
    if (boundary && first_error > last_done) begin
      offset = last_done - 2.0 * FINE_STEP_NS;
      while (attempt < ATTEMPTS && offset < first_error) begin
        if (offset != last_done) begin
          withdraw_attempt(attempt, offset, status);
          attempt++;
        end
        offset += FINE_STEP_NS;
      end
    end

    // Remaining coarse steps
    offset = first_error + COARSE_STEP_NS;
    while (attempt < ATTEMPTS && offset <= SWEEP_NS) begin
      withdraw_attempt(attempt, offset, status);
      attempt++;
      offset += COARSE_STEP_NS;
    end

    $display("loader took set 1 between %0.1f and %0.1f ns after the nominal load", last_done,
             first_error);
    $display("withdraw: %0d attempts, %0d answered done, %0d answered error, %0d done and loaded",
             attempt, attempts_done, attempts_error, done_loaded);
    if (!boundary || attempts_done == 0) fail("the sweep did not reach both outcomes");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string test_name = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "unscheduled": run_unscheduled();
      "withdraw":    run_withdraw();
      default:       fail($sformatf("no run named '%s'", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1.0;
    if (test_name == "withdraw") #2.0e6;
    else #1.2e7;
    $display("ERROR watchdog expired at %0.3f us", $realtime / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
