// ============================================================================
// olr_path_tb.sv
// Lander path checked bit for bit across epoch loads
// ============================================================================

module olr_path_tb;
  import olr_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_shift = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [11:0] adc_i = 12'd1;
  logic [11:0] adc_q = 12'd0;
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

  localparam logic [15:0] REG_CONTROL     = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_INPUT_INDEX = 16'h0005;
  localparam logic [15:0] SCHEDULE_BASE   = 16'h1000;
  localparam logic [15:0] SINCOS_BASE     = 16'h2000;
  localparam logic [7:0]  STATUS_DONE     = 8'h01;

  localparam int  SETS_USED     = 2;
  localparam int  EPOCH_LEAD    = 520;
  localparam int  EPOCH_SPACING = 480;
  localparam int  TAIL_SAMPLES  = 640;
  localparam int  MAX_OUTPUTS   = 64;
  localparam real WATCHDOG_NS   = 1.5e6;

  localparam longint ONE = 64'sd1 <<< 48;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(15.625 / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #11.0;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Mixer table
  // ==========================================================================

  // With adc_i held at 1 and adc_q at 0 the DC filter settles at exactly
  // 1023 and 0, so the front end sends I = 16 and Q = 0. The mixer output is
  // then floor((cos + 1024) / 2048) and floor((1024 - sin) / 2048), and the
  // table below is the waveform that every lander sees.
  int table_i [0:255];
  int table_q [0:255];

  // Lander 0 steps 64 words a sample through these four I values. At mu
  // 32767 two of every four outputs have a second Horner sum within 32 of
  // its rounding point, so a small error of that rounding moves every
  // decimated output.
  localparam int PERIOD_I [4] = '{-12, -9, -8, 10};

  int unsigned fill_state = 32'h1F2E_3D4C;

  function automatic int fill_value();
    fill_state = fill_state * 32'd1664525 + 32'd1013904223;
    return int'(fill_state[23:16] % 31) - 15;
  endfunction

  function automatic void make_table();
    for (int address = 0; address < 256; address++) begin
      table_i[address] = fill_value();
      table_q[address] = fill_value();
    end
    for (int position = 0; position < 4; position++) begin
      table_i[64 * position] = PERIOD_I[position];
    end
  endfunction

  function automatic logic [31:0] table_word(input int address);
    logic [15:0] cosine;
    logic [15:0] sine;
    cosine = 16'(table_i[address] * 2048);
    sine   = 16'(-table_q[address] * 2048);
    return {cosine, sine};
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Every phase sits one LSB below a table step and every frequency is a
  // whole number of steps, so the address moves one step early as soon as
  // d1[95:48] has grown by one. The first set's d2 and the second set's d3
  // have only low-half bits, so that growth comes only from the carries of
  // the low halves: from the fourth sample with the first set, and from
  // about the 360th with the second. Each lander takes a new rate at its
  // second epoch.
  typedef struct {
    longint      epoch;
    logic [47:0] phase;
    logic [47:0] d1;
    logic [47:0] d2;
    logic [47:0] d3;
    logic [31:0] delay;
    logic [47:0] rate;
  } set_t;

  set_t plan [LANDERS][SETS_USED];

  localparam logic [47:0] LOW_HALF = 48'h0000_FFFF_FFFF;

  function automatic logic [47:0] below_step(input int address);
    return (48'(address + 1) << 40) - 48'd1;
  endfunction

  function automatic void make_plan(input longint index);
    for (int lander = 0; lander < LANDERS; lander++) begin
      plan[lander][0].epoch = index + EPOCH_LEAD + 8 * lander;
      plan[lander][0].d2    = LOW_HALF;
      plan[lander][0].d3    = '0;
      plan[lander][1].epoch = plan[lander][0].epoch + EPOCH_SPACING + 32 * lander;
      plan[lander][1].d2    = '0;
      plan[lander][1].d3    = LOW_HALF;
    end

    // Lander 0: fixed mu of 32767 on the four I values from the fourth sample
    plan[0][0].phase = below_step(255);
    plan[0][0].d1    = 48'd64 << 40;
    plan[0][0].delay = 32'h7FFF_0000;
    plan[0][0].rate  = '0;
    plan[0][1].phase = below_step(17);
    plan[0][1].d1    = 48'd29 << 40;
    plan[0][1].delay = 32'h2345_6789;
    plan[0][1].rate  = 48'h0400_0000_0000;

    plan[1][0].phase = below_step(90);
    plan[1][0].d1    = 48'd37 << 40;
    plan[1][0].delay = 32'h9ABC_DEF0;
    plan[1][0].rate  = 48'h0100_0000_3039;
    plan[1][1].phase = below_step(201);
    plan[1][1].d1    = 48'd11 << 40;
    plan[1][1].delay = 32'h1000_0000;
    plan[1][1].rate  = 48'hFE00_0000_0000;

    plan[2][0].phase = below_step(140);
    plan[2][0].d1    = 48'd23 << 40;
    plan[2][0].delay = 32'h4000_0000;
    plan[2][0].rate  = '0;
    plan[2][1].phase = below_step(3);
    plan[2][1].d1    = 48'd53 << 40;
    plan[2][1].delay = 32'h2000_0000;
    plan[2][1].rate  = 48'hF000_0000_0000;
  endfunction

  function automatic logic [47:0] set_word(input set_t set, input int word);
    case (word)
      0:       return {16'h0, 32'(set.epoch)};
      1:       return set.phase;
      2:       return set.d1;
      3:       return set.d2;
      4:       return set.d3;
      5:       return {16'h0, set.delay};
      6:       return set.rate;
      default: return {SET_VALID_MARK, 40'h0};
    endcase
  endfunction

  // ==========================================================================
  // Reference of the lander path
  // ==========================================================================

  logic [31:0] expected [LANDERS][MAX_OUTPUTS];
  int          expected_count [LANDERS];

  function automatic int saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Cubic Lagrange Farrow in Horner form, coefficients scaled by 6
  function automatic int farrow(input int x0, input int x1, input int x2, input int x3,
                                input longint mu);
    longint c0;
    longint c1;
    longint c2;
    longint c3;
    longint h0;
    longint h1;
    longint h2;
    c0 = 6 * longint'(x1);
    c1 = 6 * longint'(x2) - 2 * longint'(x0) - 3 * longint'(x1) - longint'(x3);
    c2 = 3 * longint'(x0) + 3 * longint'(x2) - 6 * longint'(x1);
    c3 = longint'(x3) - longint'(x0) + 3 * longint'(x1) - 3 * longint'(x2);
    h2 = (c3 * mu + (c2 <<< 16) + 32768) >>> 16;
    h1 = (h2 * mu + (c1 <<< 16) + 32768) >>> 16;
    h0 = (h1 * mu + (c0 <<< 16) + 32768) >>> 16;
    return saturate16((h0 * 43691 + 131072) >>> 18);
  endfunction

  function automatic void reference(input int lander);
    logic [47:0]        phase;
    logic [47:0]        phase_next;
    logic [47:0]        frequency;
    logic signed [95:0] d1;
    logic signed [63:0] d2;
    logic signed [47:0] d3;
    int                 history_i [4];
    int                 history_q [4];
    longint             position;
    longint             step;
    longint             mu;
    longint             sum_i;
    longint             sum_q;
    int                 terms;
    int                 set;
    bit                 active;
    longint             first;
    longint             last;

    expected_count[lander] = 0;
    phase_next = '0;
    d1 = '0;
    d2 = '0;
    d3 = '0;
    for (int tap = 0; tap < 4; tap++) begin
      history_i[tap] = table_i[0];
      history_q[tap] = table_q[0];
    end
    position = ONE;
    step = ONE;
    sum_i = 0;
    sum_q = 0;
    terms = 0;
    active = 1'b0;
    first = plan[lander][0].epoch;
    last = plan[lander][SETS_USED-1].epoch + TAIL_SAMPLES;

    for (longint index = first; index < last; index++) begin
      // NCO and the lander's advance
      set = -1;
      for (int s = 0; s < SETS_USED; s++) begin
        if (plan[lander][s].epoch == index) set = s;
      end
      if (set >= 0) begin
        phase = plan[lander][set].phase;
        frequency = plan[lander][set].d1;
        d1 = {plan[lander][set].d1, 48'd0};
        d2 = {plan[lander][set].d2, 16'd0};
        d3 = plan[lander][set].d3;
      end else begin
        phase = phase_next;
        frequency = d1[95:48];
      end
      phase_next = phase + frequency;
      d1 = d1 + 96'(d2);
      d2 = d2 + 64'(d3);

      // Mixer output into the history
      for (int tap = 0; tap < 3; tap++) begin
        history_i[tap] = history_i[tap+1];
        history_q[tap] = history_q[tap+1];
      end
      history_i[3] = table_i[phase[47:40]];
      history_q[3] = table_q[phase[47:40]];

      // Position and the two output slots
      if (set >= 0) begin
        position = ONE + (longint'(plan[lander][set].delay) <<< 16);
        step = ONE + longint'($signed(plan[lander][set].rate));
        active = 1'b1;
      end
      position = position - ONE;
      for (int slot = 0; slot < 2; slot++) begin
        if (position < ONE) begin
          mu = (position < 0) ? 0 : ((position >>> 32) & 64'hFFFF);
          if (active) begin
            sum_i += farrow(history_i[0], history_i[1], history_i[2], history_i[3], mu);
            sum_q += farrow(history_q[0], history_q[1], history_q[2], history_q[3], mu);
            terms++;
            if (terms == 32) begin
              if (expected_count[lander] < MAX_OUTPUTS) begin
                expected[lander][expected_count[lander]] =
                  {16'(saturate16((sum_i + 16) >>> 5)), 16'(saturate16((sum_q + 16) >>> 5))};
                expected_count[lander]++;
              end
              sum_i = 0;
              sum_q = 0;
              terms = 0;
            end
          end
          position = position + step;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [7:0]  returned_status [$];
  logic [47:0] returned_data [$];
  logic [7:0]  out_bytes [0:10];
  int          out_position = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      out_bytes[out_position] = ring_out_data;
      if (out_position == 10) begin
        returned_status.push_back(out_bytes[10]);
        returned_data.push_back({out_bytes[9], out_bytes[8], out_bytes[7], out_bytes[6],
                                 out_bytes[5], out_bytes[4]});
        out_position = 0;
      end else begin
        out_position++;
      end
    end else begin
      out_position = 0;
    end
  end

  // Four idle cycles after each packet keep writes from meeting a busy node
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

  // Waits for the answers of every packet sent since the queue was cleared
  task automatic ring_answers(input int count, input string what);
    int waited = 0;
    while (returned_status.size() < count && waited < 200) begin
      @(posedge clk_ring);
      waited++;
    end
    if (returned_status.size() < count) begin
      fail($sformatf("%s: %0d of %0d ring packets returned", what, returned_status.size(), count));
      return;
    end
    foreach (returned_status[n]) begin
      if (returned_status[n] != STATUS_DONE) begin
        fail($sformatf("%s: packet %0d answered %h", what, n, returned_status[n]));
      end
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [47:0] data);
    returned_status.delete();
    returned_data.delete();
    repeat (12) @(negedge clk_ring);
    ring_send(1'b0, address, 48'h0);
    ring_answers(1, $sformatf("read %h", address));
    data = (returned_data.size() > 0) ? returned_data[0] : 48'hx;
  endtask

  task automatic load_table();
    returned_status.delete();
    for (int address = 0; address < 256; address++) begin
      ring_send(1'b1, SINCOS_BASE + 16'(address), {16'h0, table_word(address)});
    end
    ring_answers(256, "sine table");
  endtask

  // Words 0 to 6 of every set first, then the valid words
  task automatic load_schedule();
    int count = 0;
    returned_status.delete();
    for (int word = 0; word < 8; word++) begin
      for (int lander = 0; lander < LANDERS; lander++) begin
        for (int set = 0; set < SETS_USED; set++) begin
          ring_send(1'b1, SCHEDULE_BASE + 16'(8 * (lander * SETS_PER_LANDER + set) + word),
                    set_word(plan[lander][set], word));
          count++;
        end
      end
    end
    ring_answers(count, "schedule");
  endtask

  // ==========================================================================
  // Record stream
  // ==========================================================================

  int     compared [LANDERS];
  int     next_output [LANDERS];
  int     epochs_seen [LANDERS];
  bit     checking = 1'b0;

  initial begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      compared[lander] = 0;
      next_output[lander] = 0;
      epochs_seen[lander] = 0;
    end
  end

  function automatic void sample_record(input logic [63:0] record);
    int lander;
    int index;
    lander = int'(record[61:59]);
    index = int'(record[58:32]);
    if (lander >= LANDERS) begin
      fail($sformatf("SAMPLE record of lander %0d", lander));
      return;
    end
    if (index != next_output[lander]) begin
      fail($sformatf("lander %0d output %0d follows %0d", lander, index, next_output[lander] - 1));
    end
    next_output[lander] = index + 1;
    if (index < expected_count[lander]) begin
      compared[lander]++;
      if (record[31:0] != expected[lander][index]) begin
        fail($sformatf("lander %0d output %0d is %h, the reference gives %h", lander, index,
                       record[31:0], expected[lander][index]));
      end
    end
  endfunction

  function automatic void log_record(input logic [63:0] record);
    int lander;
    int set;
    lander = int'(record[61:59]);
    set = int'(record[55:48]);
    if (record[58:56] != 3'd3 || lander >= LANDERS) return;
    if (epochs_seen[lander] >= SETS_USED) begin
      fail($sformatf("lander %0d loaded a third set", lander));
      return;
    end
    if (set != lander * SETS_PER_LANDER + epochs_seen[lander] ||
        longint'(record[31:0]) != plan[lander][epochs_seen[lander]].epoch) begin
      fail($sformatf("lander %0d loaded set %0d at input %0d, planned set %0d at %0d", lander, set,
                     record[31:0], lander * SETS_PER_LANDER + epochs_seen[lander],
                     plan[lander][epochs_seen[lander]].epoch));
    end
    epochs_seen[lander]++;
  endfunction

  always @(posedge clk_core) begin
    if (checking && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      case (rec_data[63:62])
        2'b01:   sample_record(rec_data);
        2'b10:   log_record(rec_data);
        2'b11:   ;
        default: fail($sformatf("record of type 00: %h", rec_data));
      endcase
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit all_compared();
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (compared[lander] < expected_count[lander]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    logic [47:0] data;
    longint      index;

    make_table();

    // Resets, then the scrub and the ring crossing's ready count
    #200.0;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (60) @(posedge clk_core);

    load_table();
    ring_read(REG_INPUT_INDEX, data);
    index = longint'(data[31:0]);
    make_plan(index);
    for (int lander = 0; lander < LANDERS; lander++) reference(lander);
    load_schedule();
    returned_status.delete();
    ring_send(1'b1, REG_CONTROL, 48'h100);
    ring_answers(1, "CONTROL");

    while (!all_compared()) @(posedge clk_core);

    // Epochs on time and no slip
    ring_read(REG_STATUS, data);
    if (data[2:0] != 3'b000) fail($sformatf("STATUS reads %h", data[2:0]));
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (epochs_seen[lander] != SETS_USED) begin
        fail($sformatf("lander %0d logged %0d epoch loads", lander, epochs_seen[lander]));
      end
      if (expected_count[lander] < 20) begin
        fail($sformatf("lander %0d reference holds only %0d outputs", lander, expected_count[lander]));
      end
      $display("lander %0d: %0d outputs compared", lander, compared[lander]);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired at %0.3f us", $realtime / 1000.0);
    for (int lander = 0; lander < LANDERS; lander++) begin
      $display("lander %0d: %0d of %0d outputs compared", lander, compared[lander],
               expected_count[lander]);
    end
    $display("BENCH FAIL");
    $finish;
  end

endmodule
