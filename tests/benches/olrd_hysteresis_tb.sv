// ============================================================================
// olrd_hysteresis_tb.sv
// Deep store overflow hysteresis exact to one word
// ============================================================================

module olrd_hysteresis_tb;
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
  logic [11:0] adc_i = 12'd200;
  logic [11:0] adc_q = -12'sd100;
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

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_INPUT_INDEX    = 16'h0005;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0007;
  localparam logic [15:0] SCHEDULE_BASE      = 16'h1000;
  localparam logic [15:0] SINCOS_BASE        = 16'h2000;

  localparam logic [7:0]  STATUS_DONE = 8'h01;
  localparam logic [47:0] VALID_WORD  = {SET_VALID_MARK, 40'h0};
  localparam logic [31:0] DEEP_ID     = 32'h4F4C5203;

  localparam real SMP_START_NS  = 3.1;
  localparam real SMP_HALF_NS   = 7.8125;
  localparam real RING_START_NS = 11.0;
  localparam real RING_HALF_NS  = 25.0;
  localparam real SAMPLE_NS     = 125.0;

  // A delay rate of -1/2 gives a resampler step of 1/2, so every input
  // sample makes two resampler outputs and the store fills twice as fast
  // as at rate 0. Each lander then gives one decimated output every 16
  // input samples, and the landers' epochs are staggered so that their
  // outputs arrive one at a time, at least 5 input samples apart.
  localparam logic [47:0] HALF_STEP_RATE = 48'h8000_0000_0000;
  localparam int          OUTPUT_SAMPLES = 16;
  localparam int          STAGGER        = OUTPUT_SAMPLES / LANDERS;
  localparam longint      EPOCH_LEAD     = 96;

  // Store figures of the 2,048-word build
  localparam longint STORE_WORDS = 2048;
  localparam longint RESUME_FREE = 1024;
  localparam longint QUEUE_DEPTH = 6;

  // With rec_ready low the recorder keeps reading until every output
  // queue entry is counted, so six records wait in the queue and one in
  // the output stage. These seven have left the store, and every record
  // taken from the stream afterwards lets exactly one more store read go.
  localparam longint HELD_OUT = QUEUE_DEPTH + 1;

  localparam longint CALIBRATION_SAMPLES = 36;
  localparam longint TAIL_SAMPLES        = 4 * LANDERS;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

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

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [7:0]  answer_status [$];
  logic [47:0] answer_data [$];
  logic [7:0]  returned [0:10];
  int          returned_count = 0;
  bit          listening = 1'b0;

  always @(posedge clk_ring) begin
    if (listening && ring_out_valid === 1'b1) begin
      returned[returned_count] = ring_out_data;
      if (returned_count == 10) begin
        answer_status.push_back(returned[10]);
        answer_data.push_back({returned[9], returned[8], returned[7], returned[6], returned[5],
                               returned[4]});
        returned_count = 0;
      end else begin
        returned_count++;
      end
    end else begin
      returned_count = 0;
    end
  end

  // Each packet is followed by four idle ring cycles, so that no access
  // meets the busy window of the one before.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [47:0] data,
                             output logic [47:0] read_data);
    logic [7:0] packet [0:10];
    int         waited;

    packet[0] = write ? 8'h80 : 8'h00;
    packet[1] = NODE_ADDRESS;
    packet[2] = address[15:8];
    packet[3] = address[7:0];
    for (int position = 0; position < 6; position++) begin
      packet[4 + position] = write ? data[8*position +: 8] : 8'h00;
    end
    packet[10] = 8'h00;

    answer_status.delete();
    answer_data.delete();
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

    waited = 0;
    while (answer_status.size() == 0 && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    read_data = '0;
    if (answer_status.size() == 0) begin
      fail($sformatf("no answer to the access of %h", address));
    end else begin
      read_data = answer_data[0];
      if (answer_status[0] != STATUS_DONE) begin
        fail($sformatf("%s of %h answered %h", write ? "write" : "read", address, answer_status[0]));
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [47:0] data);
    logic [47:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [47:0] data);
    ring_access(1'b0, address, 48'h0, data);
  endtask

  function automatic logic [15:0] word_address(input int lander, input int word);
    return SCHEDULE_BASE + 16'(SET_WORDS * SETS_PER_LANDER * lander + word);
  endfunction

  // ==========================================================================
  // Arrival order
  // ==========================================================================

  // Samples are numbered in the order they reach the recorder: position g
  // is output g / LANDERS of lander g % LANDERS.
  function automatic longint position(input int lander, input longint index);
    return longint'(LANDERS) * index + longint'(lander);
  endfunction

  function automatic int position_lander(input longint place);
    return int'(place % longint'(LANDERS));
  endfunction

  function automatic longint position_index(input longint place);
    return place / longint'(LANDERS);
  endfunction

  function automatic string sample_name(input longint place);
    return $sformatf("lander %0d output %0d", position_lander(place), position_index(place));
  endfunction

  // Input samples from the first epoch to the sample's arrival, less a
  // constant
  function automatic longint arrival_key(input longint place);
    return longint'(OUTPUT_SAMPLES) * position_index(place) + longint'(STAGGER * position_lander(place));
  endfunction

  real arrival_base = 0.0;

  function automatic real arrival_ns(input longint place);
    return arrival_base + real'(arrival_key(place)) * SAMPLE_NS;
  endfunction

  // Midway between the arrival before and this one
  task automatic wait_window(input longint place);
    wait_until((arrival_ns(place - 1) + arrival_ns(place)) / 2.0);
    @(negedge clk_core);
  endtask

  function automatic longint next_window_after(input real time_ns);
    longint place;
    place = 1;
    while ((arrival_ns(place - 1) + arrival_ns(place)) / 2.0 <= time_ns) place++;
    return place;
  endfunction

  // ==========================================================================
  // Record stream
  // ==========================================================================

  bit     checking = 1'b0;
  longint transfers = 0;
  longint samples_taken = 0;
  longint expected_place = 0;
  longint first_lost = -1;
  longint resumed = -1;
  longint last_place = -1;

  // Stream time of each sample while the store is empty
  bit     calibrating = 1'b0;
  real    calibration_offset [$];

  int     epoch_records = 0;
  int     overflow_records = 0;
  int     overflow_lander = -1;
  longint overflow_first = -1;
  longint overflow_lost = -1;
  longint samples_before_overflow = -1;
  longint overflow_mark = -1;

  function automatic void sample_record(input logic [63:0] record);
    int     lander;
    longint index;
    longint place;

    lander = int'(record[61:59]);
    index = longint'(record[58:32]);
    if (lander >= LANDERS) begin
      fail($sformatf("SAMPLE record of lander %0d", lander));
      return;
    end
    place = position(lander, index);
    samples_taken++;

    if (place != expected_place) begin
      fail($sformatf("SAMPLE of %s, expected %s", sample_name(place), sample_name(expected_place)));
    end
    last_place = place;
    expected_place = place + 1;
    if (expected_place == first_lost && resumed >= 0) expected_place = resumed;

    if (calibrating) calibration_offset.push_back($realtime - real'(arrival_key(place)) * SAMPLE_NS);
  endfunction

  function automatic void log_record(input logic [63:0] record);
    if (record[58:56] == 3'd3) begin
      epoch_records++;
    end else begin
      fail($sformatf("LOG record of kind %0d with closed loop off: %h", record[58:56], record));
    end
  endfunction

  function automatic void event_record(input logic [63:0] record);
    if (record[61:58] != 4'd1) begin
      fail($sformatf("EVENT record of sub-type %0d: %h", record[61:58], record));
      return;
    end
    overflow_records++;
    overflow_lander = int'(record[57:55]);
    overflow_first = longint'(record[31:0]);
    overflow_lost = longint'(record[54:32]);
    if (overflow_mark >= 0) samples_before_overflow = samples_taken - overflow_mark;
  endfunction

  always @(posedge clk_core) begin
    if (checking && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      transfers++;
      case (rec_data[63:62])
        2'b01:   sample_record(rec_data);
        2'b10:   log_record(rec_data);
        2'b11:   event_record(rec_data);
        default: fail($sformatf("record of type 00: %h", rec_data));
      endcase
    end
  end

  // Takes exactly count records and leaves rec_ready low. Every one must be
  // a SAMPLE record, because the store count follows from the records taken.
  task automatic take_records(input longint count);
    longint target;
    longint samples_before;
    target = transfers + count;
    samples_before = samples_taken;
    @(negedge clk_core);
    rec_ready = 1'b1;
    while (transfers < target) @(negedge clk_core);
    rec_ready = 1'b0;
    if (samples_taken - samples_before != count) begin
      fail($sformatf("%0d of %0d records taken were SAMPLE records", samples_taken - samples_before,
                     count));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [47:0] data;
    longint      epoch;
    longint      hold_start;
    longint      lower_sample;
    longint      upper_sample;
    real         lowest;
    real         highest;
    real         deadline;

    // Resets from time 0, so that they act on flops from any start. The
    // core reset takes effect only at the first clk_core edge, so the
    // design's assertions are off until then, because from a random start
    // they would judge that edge's state.
    $assertoff;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_core);
    $asserton;
    #500.0;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    checking = 1'b1;
    listening = 1'b1;
    #1000.0;

    // Derivative and counter
    ring_read(REG_ID, data);
    if (data[31:0] != DEEP_ID) fail($sformatf("ID reads %h, expected %h", data[31:0], DEEP_ID));
    ring_read(REG_OVERFLOW_COUNT, data);
    if (data[31:0] != 32'd0) fail($sformatf("OVERFLOW_COUNT reads %0d after reset", data[31:0]));

    // With phase and d1 at 0 the NCO reads only table word 0, so no other
    // word is loaded. The set words that do not name the epoch follow.
    ring_write(SINCOS_BASE, {16'h0, 16'sd32767, 16'sd0});
    for (int lander = 0; lander < LANDERS; lander++) begin
      for (int word = 1; word < SET_WORDS - 1; word++) begin
        ring_write(word_address(lander, word), (word == 6) ? HALF_STEP_RATE : 48'h0);
      end
    end
    ring_write(REG_CONTROL, 48'h100);

    // Staggered epochs
    ring_read(REG_INPUT_INDEX, data);
    epoch = longint'(data[31:0]) + EPOCH_LEAD;
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_write(word_address(lander, 0), 48'(epoch + STAGGER * lander));
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_write(word_address(lander, SET_WORDS - 1), VALID_WORD);
    end
    ring_read(REG_INPUT_INDEX, data);
    if (longint'(data[31:0]) >= epoch) fail("schedule written after its first epoch");

    // Arrival times, from the stream while the store is empty
    calibrating = 1'b1;
    deadline = $realtime + 100000.0;
    while (samples_taken < CALIBRATION_SAMPLES && $realtime < deadline) @(posedge clk_core);
    calibrating = 1'b0;
    if (samples_taken < CALIBRATION_SAMPLES) begin
      fail($sformatf("only %0d SAMPLE records in 100 us", samples_taken));
    end else begin
      lowest = calibration_offset[0];
      highest = calibration_offset[0];
      foreach (calibration_offset[n]) begin
        if (calibration_offset[n] < lowest) lowest = calibration_offset[n];
        if (calibration_offset[n] > highest) highest = calibration_offset[n];
      end
      arrival_base = (lowest + highest) / 2.0;
      $display("arrivals: %0d samples within %0.1f ns of the stagger of %0d input samples",
               calibration_offset.size(), highest - lowest, STAGGER);
      if (highest - lowest > 100.0) fail("samples do not arrive on the planned stagger");
    end
    if (epoch_records != LANDERS) fail($sformatf("%0d epoch LOG records", epoch_records));

    // Hold from a quiet point with every arrived sample taken
    hold_start = next_window_after($realtime + 200.0);
    wait_window(hold_start);
    rec_ready = 1'b0;
    if (expected_place != hold_start) begin
      fail($sformatf("hold starts at %s with %s still to come out", sample_name(hold_start),
                     sample_name(expected_place)));
    end
    first_lost = hold_start + STORE_WORDS + HELD_OUT;
    $display("hold from %s, first loss expected at %s", sample_name(hold_start),
             sample_name(first_lost));

    // Full store with losses, then down to two words above the hysteresis
    wait_until(arrival_ns(first_lost + 2) + 100.0);
    take_records(STORE_WORDS - RESUME_FREE - 2);

    // Free words 1,023 at one arrival
    lower_sample = next_window_after($realtime + 50.0);
    wait_window(lower_sample);
    take_records(1);

    // Free words 1,024 at the next
    upper_sample = lower_sample + 1;
    wait_window(upper_sample);
    take_records(1);
    overflow_mark = samples_taken;
    resumed = upper_sample;
    $display("free words 1023 before %s, 1024 before %s", sample_name(lower_sample),
             sample_name(upper_sample));

    // Drain, and the stored run after the loss
    wait_until(arrival_ns(upper_sample) + 200.0);
    @(negedge clk_core);
    rec_ready = 1'b1;
    deadline = $realtime + 50000.0;
    while (last_place < upper_sample + TAIL_SAMPLES && $realtime < deadline) @(posedge clk_core);
    if (last_place < upper_sample + TAIL_SAMPLES) begin
      fail($sformatf("stream stopped at %s", sample_name(last_place)));
    end

    // OVERFLOW record and counter
    if (overflow_records != 1) begin
      fail($sformatf("%0d OVERFLOW records, expected 1", overflow_records));
    end
    if (overflow_records > 0) begin
      $display("OVERFLOW: lander %0d output %0d, %0d lost", overflow_lander, overflow_first,
               overflow_lost);
      if (overflow_lander != position_lander(first_lost) ||
          overflow_first != position_index(first_lost) ||
          overflow_lost != resumed - first_lost) begin
        fail($sformatf("OVERFLOW gives lander %0d output %0d, %0d lost; expected %s, %0d lost",
                       overflow_lander, overflow_first, overflow_lost, sample_name(first_lost),
                       resumed - first_lost));
      end
      if (samples_before_overflow < 0 || samples_before_overflow > HELD_OUT) begin
        fail($sformatf("OVERFLOW record after %0d SAMPLE records read before it, at most %0d",
                       samples_before_overflow, HELD_OUT));
      end
    end
    ring_read(REG_OVERFLOW_COUNT, data);
    if (longint'(data[31:0]) != resumed - first_lost) begin
      fail($sformatf("OVERFLOW_COUNT reads %0d, expected %0d", data[31:0], resumed - first_lost));
    end

    $display("%0d records, %0d SAMPLE, last %s", transfers, samples_taken, sample_name(last_place));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #3.0e6;
    $display("ERROR watchdog expired at %0.3f us", $realtime / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
