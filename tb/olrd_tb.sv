// ============================================================================
// olrd_tb.sv
// Self-checking testbench of the deep-store receiver
// ============================================================================

module olr_tb;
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

  localparam int MAX_LANDERS = 8;
  localparam int BLOCK_INPUTS = 256 * 32;
  localparam int D = UPDATE_DELAY;
  localparam int FIFO_WORDS = 16;

  // ID of the deep-store derivative
  localparam logic [31:0] DEEP_STORE_ID = 32'h4F4C_5203;

  // Registers
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONFIG         = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_GAINS          = 16'h0003;
  localparam logic [15:0] REG_STATUS         = 16'h0004;
  localparam logic [15:0] REG_INPUT_INDEX    = 16'h0005;
  localparam logic [15:0] REG_GAP_COUNT      = 16'h0006;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0007;
  localparam logic [15:0] REG_SKIPPED_COUNT  = 16'h0008;
  localparam logic [15:0] REG_FFT_CYCLES     = 16'h0009;
  localparam logic [15:0] REG_UPDATE_LATENCY = 16'h000A;
  localparam logic [15:0] REG_EPOCH_STATUS   = 16'h0010;
  localparam logic [15:0] REG_UPDATE_COUNT   = 16'h0020;
  localparam logic [15:0] SCHEDULE_BASE      = 16'h1000;
  localparam logic [15:0] SINCOS_BASE        = 16'h2000;

  localparam logic [31:0] CONTROL_RECORD = 32'h0000_0100;
  localparam logic [31:0] CONTROL_UPDATE = 32'h0000_0200;
  localparam logic [31:0] GAINS_RESET    = 32'h0000_0C04;

  // Ring status byte
  localparam logic [7:0] STATUS_NONE  = 8'h00;
  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_BUSY  = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  // ADC sources
  localparam int ADC_ZERO  = 0;
  localparam int ADC_TONES = 1;
  localparam int ADC_TABLE = 2;
  localparam int ADC_PEAK  = 3;

  // Lander configurations
  localparam int CONFIG_TRANSPARENT = 0;
  localparam int CONFIG_TONES       = 1;
  localparam int CONFIG_RESAMPLE    = 2;
  localparam int CONFIG_TWINS       = 3;

  // ==========================================================================
  // Test selection, figures and errors
  // ==========================================================================

  string test_name = "workload";
  int    errors = 0;
  int    seed = 1;
  real   period_ns = 7.518;
  real   watchdog_ns = 1.0e6;
  bit    watchdog_armed = 1'b0;

  bit finishing = 1'b0;

  function automatic void fail(input string message);
    if (finishing) return;
    errors++;
    $display("ERROR %0t ns: %s", $time, message);
    if (errors >= 20) begin
      finishing = 1'b1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0t ns: %s", $time, message);
  endfunction

  // Deterministic random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_ppm = 0.0;
  real smp_ppm = 0.0;
  real ring_ppm = 0.0;
  real core_start_ns = 0.0;
  real smp_start_ns = 0.0;
  real ring_start_ns = 0.0;
  bit  clocks_running = 1'b0;

  // The period is read at every edge, so that a run can slow the core down
  initial begin : core_clock
    real edge_ns;
    wait (clocks_running);
    edge_ns = core_start_ns;
    forever begin
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
      edge_ns = edge_ns + period_ns * (1.0 + core_ppm * 1.0e-6) / 2.0;
    end
  end

  initial begin : smp_clock
    real edge_ns;
    real half_ns;
    wait (clocks_running);
    half_ns = 15.625 * (1.0 + smp_ppm * 1.0e-6) / 2.0;
    edge_ns = smp_start_ns;
    forever begin
      #(edge_ns - $realtime);
      clk_smp = ~clk_smp;
      edge_ns = edge_ns + half_ns;
    end
  end

  // One phase can be stretched to move the edges against the other clocks
  real ring_stretch_ns = 0.0;

  initial begin : ring_clock
    real edge_ns;
    real half_ns;
    wait (clocks_running);
    half_ns = 50.0 * (1.0 + ring_ppm * 1.0e-6) / 2.0;
    edge_ns = ring_start_ns;
    forever begin
      #(edge_ns - $realtime);
      clk_ring = ~clk_ring;
      edge_ns = edge_ns + half_ns + ring_stretch_ns;
      ring_stretch_ns = 0.0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Nearest whole number of core cycles in a time
  function automatic int cycles_in(input real time_ns);
    return int'($floor(time_ns / period_ns + 0.5));
  endfunction

  // Waits that the sample clock paces were set in cycles of the 133 MHz
  // grade. They keep the same length in time at any other core period.
  localparam real BASE_PERIOD_NS = 7.518;

  function automatic int base_cycles(input int count);
    return cycles_in(real'(count) * BASE_PERIOD_NS);
  endfunction

  // ==========================================================================
  // Vectors from the model
  // ==========================================================================

  localparam int BITEXACT_OUTPUTS = 48;
  localparam int BITEXACT_VARIANTS = 256;
  localparam int BITEXACT_ADC_WORDS = BITEXACT_OUTPUTS * BITEXACT_VARIANTS;

  logic [31:0] sincos_words [0:255];
  logic [23:0] tone_words [0:1023];
  logic [47:0] workload_words [0:39];
  logic [23:0] bitexact_adc [0:BITEXACT_ADC_WORDS-1];
  logic [31:0] bitexact_records [0:LANDERS*BITEXACT_VARIANTS*BITEXACT_OUTPUTS-1];
  logic [31:0] bitexact_delay [0:5];
  logic [31:0] bitexact_cubic [0:BITEXACT_VARIANTS*BITEXACT_OUTPUTS-1];
  logic [47:0] cubic_words [0:5];
  bit          cubic_schedule = 1'b0;

  // Cubic lander of the bit-exact run and its schedule words 1 to 4
  function automatic int cubic_lander();
    return int'(cubic_words[0]);
  endfunction

  function automatic int cubic_first_output();
    return int'(cubic_words[1]);
  endfunction

  function automatic bit is_cubic(input int lander, input int mode);
    return cubic_schedule && mode == CONFIG_TRANSPARENT && lander == cubic_lander();
  endfunction

  function automatic logic [31:0] tone_step(input int lander);
    return workload_words[lander][31:0];
  endfunction

  function automatic logic [47:0] lander_d1(input int lander);
    return workload_words[8 + lander];
  endfunction

  function automatic logic [31:0] lander_delay(input int lander);
    return workload_words[16 + lander][31:0];
  endfunction

  function automatic int lander_residual(input int lander);
    return int'(workload_words[24 + lander][31:0]);
  endfunction

  function automatic logic [47:0] lander_rate(input int lander);
    return workload_words[32 + lander];
  endfunction

  // ==========================================================================
  // ADC source
  // ==========================================================================

  int          adc_mode = ADC_ZERO;
  int          table_position = 0;
  logic [31:0] tone_phase [0:MAX_LANDERS-1];
  longint      smp_since_count = 0;
  int          input_estimate = 0;

  initial begin
    for (int lander = 0; lander < MAX_LANDERS; lander++) begin
      tone_phase[lander] = 32'(lander) * 32'h3000_0000;
    end
  end

  // Three tones on adjacent bins of the transform, the middle one 3% higher.
  // One bin is 976.5625 Hz, or 65536 steps of the 32-bit phase at 64 MHz.
  localparam int          PEAK_FIRST_BIN = -29;
  localparam logic [31:0] BIN_STEP       = 32'd65536;

  function automatic logic [11:0] clip12(input int value);
    if (value > 2047) return 12'sd2047;
    if (value < -2048) return -12'sd2048;
    return value[11:0];
  endfunction

  always @(negedge clk_smp) begin
    int sum_i;
    int sum_q;
    logic [23:0] word;
    case (adc_mode)
      ADC_TONES: begin
        sum_i = 0;
        sum_q = 0;
        for (int lander = 0; lander < LANDERS; lander++) begin
          word = tone_words[tone_phase[lander][31:22]];
          sum_i += int'($signed(word[23:12]));
          sum_q += int'($signed(word[11:0]));
          tone_phase[lander] = tone_phase[lander] + tone_step(lander);
        end
        adc_i <= clip12(sum_i);
        adc_q <= clip12(sum_q);
      end
      ADC_PEAK: begin
        sum_i = 0;
        sum_q = 0;
        for (int tone = 0; tone < 3; tone++) begin
          word = tone_words[tone_phase[tone][31:22]];
          sum_i += int'($signed(word[23:12]));
          sum_q += int'($signed(word[11:0]));
          if (tone == 1) begin
            sum_i += int'($signed(word[23:12])) >>> 5;
            sum_q += int'($signed(word[11:0])) >>> 5;
          end
          tone_phase[tone] = tone_phase[tone] + 32'(PEAK_FIRST_BIN + tone) * BIN_STEP;
        end
        adc_i <= clip12(sum_i);
        adc_q <= clip12(sum_q);
      end
      ADC_TABLE: begin
        if (table_position < BITEXACT_ADC_WORDS) begin
          word = bitexact_adc[table_position];
          adc_i <= word[23:12];
          adc_q <= word[11:0];
          table_position++;
        end else begin
          adc_i <= '0;
          adc_q <= '0;
        end
      end
      default: begin
        adc_i <= '0;
        adc_q <= '0;
      end
    endcase
  end

  // The sample counter restarts with the core reset; this tracks its index
  always @(posedge clk_smp or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_since_count = 0;
    end else begin
      smp_since_count++;
    end
    input_estimate = int'((smp_since_count - 3) >>> 3);
  end

  task automatic wait_input(input int target);
    while (input_estimate < target) @(posedge clk_smp);
  endtask

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  command;
    logic [7:0]  node;
    logic [15:0] address;
    logic [47:0] data;
    logic [7:0]  status;
  } packet_t;

  packet_t ring_returned [$];
  logic [7:0] out_bytes [0:10];
  int  out_position = 0;
  int  ring_partial = 0;
  int  ring_busy_seen = 0;
  bit  ring_reset_window = 1'b0;

  function automatic logic [7:0] packet_byte(input packet_t packet, input int position);
    case (position)
      0:       return packet.command;
      1:       return packet.node;
      2:       return packet.address[15:8];
      3:       return packet.address[7:0];
      10:      return packet.status;
      default: return packet.data[8*(position-4) +: 8];
    endcase
  endfunction

  function automatic packet_t make_packet(input bit write, input logic [7:0] node,
                                          input logic [15:0] address, input logic [47:0] data,
                                          input logic [7:0] status);
    packet_t packet;
    packet.command = write ? 8'h80 : 8'h00;
    packet.node    = node;
    packet.address = address;
    packet.data    = write ? data : 48'h0;
    packet.status  = status;
    return packet;
  endfunction

  task automatic ring_send(input packet_t packet);
    for (int position = 0; position < 11; position++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = packet_byte(packet, position);
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
    end
  endtask

  // Packets leave twelve ring cycles after they arrive
  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      out_bytes[out_position] = ring_out_data;
      if (out_position == 10) begin
        packet_t packet;
        packet.command = out_bytes[0];
        packet.node    = out_bytes[1];
        packet.address = {out_bytes[2], out_bytes[3]};
        packet.data    = {out_bytes[9], out_bytes[8], out_bytes[7], out_bytes[6],
                          out_bytes[5], out_bytes[4]};
        packet.status  = out_bytes[10];
        ring_returned.push_back(packet);
        out_position = 0;
      end else begin
        out_position++;
      end
    end else begin
      if (out_position != 0) begin
        ring_partial++;
        if (!ring_reset_window) fail($sformatf("ring packet cut after %0d bytes", out_position));
      end
      out_position = 0;
    end
  end

  task automatic ring_collect(output packet_t packet, output bit found, input int timeout);
    found = 1'b0;
    for (int cycle = 0; cycle < timeout && !found; cycle++) begin
      if (ring_returned.size() > 0) begin
        packet = ring_returned.pop_front();
        found = 1'b1;
      end else begin
        @(posedge clk_ring);
        #1;
      end
    end
  endtask

  // One process runs every access, so the code exists once in the build
  bit          access_request = 1'b0;
  bit          access_write;
  logic [15:0] access_address;
  logic [47:0] access_wdata;
  logic [47:0] access_rdata;
  logic [7:0]  access_status;
  int          access_burst = 0;

  task automatic ring_access(input bit write, input logic [15:0] address,
                             input logic [47:0] write_data, output logic [47:0] read_data,
                             output logic [7:0] status);
    access_write = write;
    access_address = address;
    access_wdata = write_data;
    access_burst = 0;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_rdata;
    status = access_status;
  endtask

  task automatic single_access();
    packet_t sent;
    packet_t returned;
    bit      found;
    int      tries = 0;
    access_status = STATUS_BUSY;
    access_rdata = '0;
    while (access_status == STATUS_BUSY && tries < 16) begin
      ring_returned.delete();
      sent = make_packet(access_write, NODE_ADDRESS, access_address, access_wdata, STATUS_NONE);
      ring_send(sent);
      ring_idle(1);
      ring_collect(returned, found, 64);
      tries++;
      if (!found) begin
        fail($sformatf("ring access to %h never returned", access_address));
        access_status = 8'hFF;
        return;
      end
      if (returned.command != sent.command || returned.node != sent.node ||
          returned.address != sent.address) begin
        fail($sformatf("ring packet header changed: sent %h got %h", sent, returned));
      end
      if (access_write && returned.data != sent.data) begin
        fail($sformatf("write packet data changed on the way: %h", returned.data));
      end
      access_status = returned.status;
      access_rdata = returned.data;
      if (access_status == STATUS_BUSY) ring_busy_seen++;
    end
    if (access_status == STATUS_BUSY) begin
      fail($sformatf("access to %h busy after %0d tries", access_address, tries));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [47:0] data);
    logic [47:0] unused;
    logic [7:0]  status;
    ring_access(1'b1, address, data, unused, status);
    if (status != STATUS_DONE) begin
      fail($sformatf("write %h := %h returned status %h", address, data, status));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [47:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 48'h0, data, status);
    if (status != STATUS_DONE) begin
      fail($sformatf("read %h returned status %h", address, status));
    end
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [47:0] expected,
                             input string name);
    logic [47:0] data;
    ring_read(address, data);
    if (data != expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Back-to-back packets at the fastest rate; busy ones are sent again
  localparam int BURST_MAX = 1024;
  bit          burst_write [0:BURST_MAX-1];
  logic [15:0] burst_address [0:BURST_MAX-1];
  logic [47:0] burst_data [0:BURST_MAX-1];
  logic [7:0]  burst_status [0:BURST_MAX-1];
  logic [47:0] burst_returned [0:BURST_MAX-1];

  task automatic ring_burst(input int count);
    access_burst = count;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic burst_access(input int count);
    int pending [$];
    int sent [$];
    packet_t returned;
    bit found;
    int rounds = 0;
    for (int n = 0; n < count; n++) pending.push_back(n);
    while (pending.size() > 0 && rounds < 16) begin
      ring_returned.delete();
      sent = pending;
      pending.delete();
      foreach (sent[k]) begin
        ring_send(make_packet(burst_write[sent[k]], NODE_ADDRESS, burst_address[sent[k]],
                              burst_data[sent[k]], STATUS_NONE));
      end
      ring_idle(1);
      foreach (sent[k]) begin
        ring_collect(returned, found, 64);
        if (!found) begin
          fail("burst packet never returned");
          return;
        end
        if (returned.address != burst_address[sent[k]]) begin
          fail($sformatf("burst returned %h in place of %h", returned.address,
                         burst_address[sent[k]]));
        end
        burst_status[sent[k]] = returned.status;
        burst_returned[sent[k]] = returned.data;
        if (returned.status == STATUS_BUSY) begin
          ring_busy_seen++;
          pending.push_back(sent[k]);
        end
      end
      rounds++;
    end
    if (pending.size() > 0) fail("burst packets still busy after 16 rounds");
  endtask

  initial begin : ring_master
    forever begin
      wait (access_request);
      if (access_burst > 0) burst_access(access_burst);
      else single_access();
      access_request = 1'b0;
    end
  end

  // ==========================================================================
  // Record stream
  // ==========================================================================

  int     ready_mode = 0;          // 0 ready, 1 held low, 2 random, 3 set by the test
  int     ready_low_percent = 50;
  logic   held_valid = 1'b0;
  logic [63:0] held_data;
  bit     core_reset_seen = 1'b0;
  bit     allow_overflow = 1'b0;
  bit     stream_checks = 1'b1;

  // Per lander
  bit      sample_seen [0:MAX_LANDERS-1];
  int      sample_last [0:MAX_LANDERS-1];
  int      sample_count [0:MAX_LANDERS-1];
  longint  sample_missing [0:MAX_LANDERS-1];
  int      jump_first [$];
  int      jump_lander [$];
  int      jump_next [$];
  longint  jump_position [$];
  logic [31:0] sample_value [0:MAX_LANDERS-1][0:511];
  int          sample_index [0:MAX_LANDERS-1][0:511];
  longint      sample_cycle [0:MAX_LANDERS-1];
  longint      core_count = 0;

  // Landers that run one set give equal records
  bit          twin_check = 1'b0;
  logic [31:0] twin_value [int];
  int          twin_compared = 0;

  // Log entries
  int      update_logs [0:MAX_LANDERS-1];
  int      cancel_logs [0:MAX_LANDERS-1];
  int      epoch_logs [0:MAX_LANDERS-1];
  int      epoch_set [0:MAX_LANDERS-1];
  longint  epoch_index [0:MAX_LANDERS-1];
  longint  skipped_total = 0;
  int      offset_min = 1 << 30;
  int      offset_max = -1;
  int      log_lander [$];
  int      log_kind [$];
  int      log_offset [$];
  int      log_value [$];
  longint  log_index [$];

  // Events
  longint  gap_total = 0;
  int      gap_records = 0;
  longint  gap_last_missing = 0;
  int      gap_last_count = 0;
  longint  gap_starts [$];
  int      gap_counts [$];
  longint  overflow_total = 0;
  int      overflow_records = 0;
  int      overflow_lander [$];
  int      overflow_first [$];
  longint  overflow_position [$];
  longint  records_total = 0;

  function automatic int total_updates();
    int total = 0;
    for (int lander = 0; lander < LANDERS; lander++) total += update_logs[lander];
    return total;
  endfunction

  function automatic int total_samples();
    int total = 0;
    for (int lander = 0; lander < LANDERS; lander++) total += sample_count[lander];
    return total;
  endfunction

  function automatic void clear_stream_state();
    for (int lander = 0; lander < MAX_LANDERS; lander++) begin
      sample_seen[lander] = 1'b0;
      sample_count[lander] = 0;
      sample_missing[lander] = 0;
      update_logs[lander] = 0;
      cancel_logs[lander] = 0;
      epoch_logs[lander] = 0;
      epoch_set[lander] = -1;
      epoch_index[lander] = -1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Transform and estimator, bit for bit
  // --------------------------------------------------------------------------

  // The bench follows the transform's buffer fill through the SAMPLE
  // records, which carry every decimated sample in production order, and
  // computes each block's residual for the LOG record that answers it.
  bit          residual_check = 1'b0;
  int          fill_lander = 0;
  int          fill_count = 0;
  int          fill_blocks = 0;
  logic [31:0] fill_block [0:255];
  int          residual_expected [0:MAX_LANDERS-1][$];
  int          residuals_compared = 0;

  function automatic int saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int block_residual(input logic [31:0] block [0:255]);
    longint re [0:255];
    longint im [0:255];
    longint magnitude [0:255];
    longint wr;
    longint wi;
    longint t_re;
    longint t_im;
    longint a;
    longint b;
    longint c;
    longint denominator;
    longint quotient;
    int peak;
    int delta;
    int residual;
    logic [7:0] reversed;

    for (int m = 0; m < 256; m++) begin
      reversed = {<<{8'(m)}};
      re[reversed] = longint'($signed(block[m][31:16]));
      im[reversed] = longint'($signed(block[m][15:0]));
    end

    // Radix-2 decimation in time, each stage scaled by 1/2 with one rounding
    for (int stage = 0; stage < 8; stage++) begin
      int half;
      half = 1 << stage;
      for (int top = 0; top < 256; top++) begin
        if ((top & half) == 0) begin
          int bottom;
          int exponent;
          longint top_re;
          longint top_im;
          bottom = top + half;
          exponent = (top % half) << (7 - stage);
          wr = longint'(32767.0 * $cos(2.0 * 3.14159265358979323846 * real'(exponent) / 256.0));
          wi = longint'(-32767.0 * $sin(2.0 * 3.14159265358979323846 * real'(exponent) / 256.0));
          t_re = re[bottom] * wr - im[bottom] * wi;
          t_im = re[bottom] * wi + im[bottom] * wr;
          top_re = re[top];
          top_im = im[top];
          re[top]    = saturate16(((top_re <<< 15) + t_re + 32768) >>> 16);
          im[top]    = saturate16(((top_im <<< 15) + t_im + 32768) >>> 16);
          re[bottom] = saturate16(((top_re <<< 15) - t_re + 32768) >>> 16);
          im[bottom] = saturate16(((top_im <<< 15) - t_im + 32768) >>> 16);
        end
      end
    end

    // Largest magnitude, the lower bin on a tie, and three-bin interpolation
    peak = 0;
    for (int k = 0; k < 256; k++) begin
      magnitude[k] = re[k] * re[k] + im[k] * im[k];
      if (magnitude[k] > magnitude[peak]) peak = k;
    end
    a = magnitude[(peak + 255) % 256];
    b = magnitude[(peak + 1) % 256];
    c = magnitude[peak];
    denominator = 2 * (2 * c - a - b);
    quotient = (denominator == 0) ? 0 : (((b > a) ? b - a : a - b) * 1024) / denominator;
    delta = (b < a) ? -int'(quotient) : int'(quotient);
    residual = ((peak >= 128) ? peak - 256 : peak) * 1024 + delta;
    return int'($signed(residual[17:2]));
  endfunction

  function automatic void follow_fill(input int lander, input int index, input logic [31:0] value);
    if (lander != fill_lander) return;
    if (fill_count == 0 && fill_blocks == 0 && index != 0) begin
      fail($sformatf("first sample of lander 0 in the stream is output %0d, not 0", index));
    end
    fill_block[fill_count] = value;
    fill_count++;
    if (fill_count == 256) begin
      residual_expected[lander].push_back(block_residual(fill_block));
      fill_blocks++;
      fill_count = 0;
      fill_lander = (fill_lander + 1) % LANDERS;
    end
  endfunction

  function automatic void check_residual(input int lander, input int kind, input int value);
    int expected;
    if (residual_expected[lander].size() == 0) begin
      fail($sformatf("LOG record of kind %0d for lander %0d with no block recorded", kind, lander));
      return;
    end
    expected = residual_expected[lander].pop_front();
    residuals_compared++;
    if (value != expected) begin
      fail($sformatf("lander %0d residual field %0d, the transform of its block gives %0d", lander,
                     value, expected));
    end
  endfunction

  function automatic void handle_record(input logic [63:0] record);
    int lander;
    int index;
    records_total++;
    case (record[63:62])
      2'b01: begin
        lander = int'(record[61:59]);
        index = int'(record[58:32]);
        if (lander >= LANDERS) begin
          fail($sformatf("SAMPLE record for lander %0d", lander));
          return;
        end
        if (sample_seen[lander] && index != ((sample_last[lander] + 1) & 32'h07FF_FFFF)) begin
          int missing;
          missing = (index - sample_last[lander] - 1) & 32'h07FF_FFFF;
          sample_missing[lander] += missing;
          jump_first.push_back((sample_last[lander] + 1) & 32'h07FF_FFFF);
          jump_lander.push_back(lander);
          jump_next.push_back(index);
          jump_position.push_back(records_total);
          if (!allow_overflow) begin
            fail($sformatf("lander %0d output index %0d follows %0d", lander, index,
                           sample_last[lander]));
          end
        end
        if (twin_check && lander == 0) begin
          twin_value[index] = record[31:0];
        end else if (twin_check && twin_value.exists(index)) begin
          twin_compared++;
          if (twin_value[index] != record[31:0]) begin
            fail($sformatf("lander %0d output %0d is %h, lander 0 gave %h on the same set", lander,
                           index, record[31:0], twin_value[index]));
          end
          if (lander == LANDERS - 1) twin_value.delete(index);
        end
        if (residual_check) follow_fill(lander, index, record[31:0]);
        sample_value[lander][sample_count[lander] % 512] = record[31:0];
        sample_index[lander][sample_count[lander] % 512] = index;
        sample_cycle[lander] = core_count;
        sample_seen[lander] = 1'b1;
        sample_last[lander] = index;
        sample_count[lander]++;
      end
      2'b10: begin
        int kind;
        int offset;
        lander = int'(record[61:59]);
        kind = int'(record[58:56]);
        offset = int'(record[55:48]);
        if (lander >= LANDERS) fail($sformatf("LOG record for lander %0d", lander));
        log_lander.push_back(lander);
        log_kind.push_back(kind);
        log_offset.push_back(offset);
        log_value.push_back(int'($signed(record[47:32])));
        if (residual_check && (kind == 0 || kind == 1)) begin
          check_residual(lander, kind, int'($signed(record[47:32])));
        end
        log_index.push_back(longint'(record[31:0]));
        case (kind)
          0: begin
            update_logs[lander]++;
            if (offset < offset_min) offset_min = offset;
            if (offset > offset_max) offset_max = offset;
            if (offset != D) fail($sformatf("lander %0d update applied at offset %0d", lander, offset));
          end
          1: begin
            cancel_logs[lander]++;
            if (offset > D && offset != 255) begin
              fail($sformatf("lander %0d cancelled at offset %0d", lander, offset));
            end
          end
          2: skipped_total += longint'(record[47:32]);
          3: begin
            epoch_logs[lander]++;
            epoch_set[lander] = offset;
            epoch_index[lander] = longint'(record[31:0]);
            if (offset / SETS_PER_LANDER != lander || offset >= SETS) begin
              fail($sformatf("lander %0d loaded set %0d", lander, offset));
            end
          end
          default: fail($sformatf("LOG record of kind %0d", kind));
        endcase
      end
      2'b11: begin
        case (record[61:58])
          4'd0: begin
            gap_records++;
            gap_last_count = int'(record[55:32]);
            gap_last_missing = longint'(record[31:0]);
            gap_starts.push_back(gap_last_missing);
            gap_counts.push_back(gap_last_count);
            gap_total += gap_last_count;
            if (gap_last_count == 0) fail("GAP record with a count of zero");
          end
          4'd1: begin
            overflow_records++;
            overflow_total += longint'(record[54:32]);
            overflow_lander.push_back(int'(record[57:55]));
            overflow_first.push_back(int'(record[31:0]));
            overflow_position.push_back(records_total);
            if (!allow_overflow) fail("OVERFLOW record without a stall");
            if (int'(record[57:55]) >= LANDERS) fail("OVERFLOW record for a missing lander");
          end
          default: fail($sformatf("EVENT record of sub-type %0d", record[61:58]));
        endcase
      end
      default: fail($sformatf("record of type 00: %h", record));
    endcase
  endfunction

  always @(negedge rst_core_n) core_reset_seen = 1'b1;

  always @(posedge clk_core) begin
    core_count++;
    if (stream_checks && test_mode === 1'b0 && rst_core_n === 1'b1 && !core_reset_seen &&
        held_valid) begin
      if (rec_valid !== 1'b1) fail("rec_valid fell while rec_ready was low");
      else if (rec_data !== held_data) fail("rec_data changed while rec_ready was low");
    end
    if (rst_core_n === 1'b0 && rec_valid === 1'b1) fail("rec_valid high during core reset");
    core_reset_seen = (rst_core_n !== 1'b1);
    held_valid = (rec_valid === 1'b1) && (rec_ready === 1'b0);
    held_data = rec_data;
    if (test_mode === 1'b0 && rec_valid === 1'b1 && rec_ready === 1'b1) handle_record(rec_data);
  end

  always @(negedge clk_core) begin
    case (ready_mode)
      1:       rec_ready <= 1'b0;
      2:       rec_ready <= (random_range(0, 99) >= ready_low_percent);
      3:       ;
      default: rec_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Bring-up and configuration
  // ==========================================================================

  int next_set [0:MAX_LANDERS-1];

  task automatic apply_resets();
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(100.0 + real'(random_range(0, 1000)) / 10.0);
    rst_smp_n = 1'b1;
    #(real'(random_range(0, 400)) / 10.0);
    rst_ring_n = 1'b1;
    #(real'(random_range(0, 400)) / 10.0);
    rst_core_n = 1'b1;
    clear_stream_state();
    for (int lander = 0; lander < MAX_LANDERS; lander++) next_set[lander] = 0;
  endtask

  task automatic check_identity();
    logic [47:0] data;
    ring_expect(REG_ID, {16'h0, DEEP_STORE_ID}, "ID");
    ring_read(REG_CONFIG, data);
    if (data[3:0] != 4'(LANDERS) || data[15:8] != 8'(D) || data[23:16] != 8'(SETS_PER_LANDER)) begin
      fail($sformatf("CONFIG reads %h", data));
    end
  endtask

  task automatic check_reset_registers();
    logic [47:0] data;
    ring_expect(REG_CONTROL, 48'h0, "CONTROL after reset");
    ring_expect(REG_GAINS, {16'h0, GAINS_RESET}, "GAINS after reset");
    ring_expect(REG_GAP_COUNT, 48'h0, "GAP_COUNT after reset");
    ring_expect(REG_OVERFLOW_COUNT, 48'h0, "OVERFLOW_COUNT after reset");
    ring_expect(REG_SKIPPED_COUNT, 48'h0, "SKIPPED_COUNT after reset");
    ring_expect(REG_FFT_CYCLES, 48'h0, "FFT_CYCLES_MAX after reset");
    ring_expect(REG_UPDATE_LATENCY, 48'h0, "UPDATE_LATENCY_MAX after reset");
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_expect(REG_UPDATE_COUNT + 16'(lander), 48'h0, "UPDATE_COUNT after reset");
      ring_read(REG_EPOCH_STATUS + 16'(lander), data);
      if (data[31:8] != 24'h0 || int'(data[4:0]) != lander * SETS_PER_LANDER) begin
        fail($sformatf("EPOCH_STATUS[%0d] reads %h after reset", lander, data));
      end
    end
  endtask

  task automatic load_sincos(input bit transparent);
    for (int address = 0; address < 256; address++) begin
      burst_write[address] = 1'b1;
      burst_address[address] = SINCOS_BASE + 16'(address);
      burst_data[address] = {16'h0, transparent ? 32'h7FFF_0000 : sincos_words[address]};
    end
    ring_burst(256);
    for (int address = 0; address < 256; address++) begin
      if (burst_status[address] != STATUS_DONE) begin
        fail($sformatf("sincos write %0d status %h", address, burst_status[address]));
      end
    end
  endtask

  task automatic clear_schedule();
    for (int set = 0; set < SETS; set++) begin
      burst_write[set] = 1'b1;
      burst_address[set] = SCHEDULE_BASE + 16'(8 * set + 7);
      burst_data[set] = 48'h0;
    end
    ring_burst(SETS);
    for (int set = 0; set < SETS; set++) begin
      if (burst_status[set] != STATUS_DONE) begin
        fail($sformatf("clearing set %0d returned status %h", set, burst_status[set]));
      end
    end
  endtask

  function automatic logic [47:0] set_word(input int lander, input int mode, input int word,
                                           input longint epoch, input logic [47:0] d1);
    case (word)
      0: return {16'h0, 32'(epoch)};
      1: return is_cubic(lander, mode) ? cubic_words[2] : 48'h0;
      2: return d1;
      3: return is_cubic(lander, mode) ? cubic_words[4] : 48'h0;
      4: return is_cubic(lander, mode) ? cubic_words[5] : 48'h0;
      5: begin
        if (mode == CONFIG_TWINS) return {16'h0, bitexact_delay[0]};
        return {16'h0, (mode == CONFIG_TRANSPARENT) ? bitexact_delay[lander] : lander_delay(lander)};
      end
      6: return (mode == CONFIG_RESAMPLE) ? lander_rate(lander) : 48'h0;
      7: return {SET_VALID_MARK, 40'h0};
      default: return 48'h0;
    endcase
  endfunction

  function automatic logic [47:0] mode_d1(input int lander, input int mode);
    if (is_cubic(lander, mode)) return cubic_words[3];
    return (mode == CONFIG_TRANSPARENT || mode == CONFIG_TWINS) ? 48'h0 : lander_d1(lander);
  endfunction

  function automatic int set_of(input int lander, input int position);
    return lander * SETS_PER_LANDER + (position % SETS_PER_LANDER);
  endfunction

  // Writes the next set of each listed lander, valid word last
  task automatic write_sets(input bit [MAX_LANDERS-1:0] landers, input int mode,
                            input longint epoch [0:MAX_LANDERS-1]);
    int count = 0;
    int set;
    for (int word = 0; word < 8; word++) begin
      for (int lander = 0; lander < LANDERS; lander++) begin
        if (landers[lander]) begin
          set = set_of(lander, next_set[lander]);
          burst_write[count] = 1'b1;
          burst_address[count] = SCHEDULE_BASE + 16'(8 * set + word);
          burst_data[count] = set_word(lander, mode, word, epoch[lander], mode_d1(lander, mode));
          count++;
        end
      end
    end
    ring_burst(count);
    for (int n = 0; n < count; n++) begin
      if (burst_status[n] != STATUS_DONE) begin
        fail($sformatf("schedule write %h returned status %h", burst_address[n], burst_status[n]));
      end
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (landers[lander]) next_set[lander]++;
    end
  endtask

  task automatic read_input_index(output longint index);
    logic [47:0] data;
    ring_read(REG_INPUT_INDEX, data);
    index = longint'(data[31:0]);
  endtask

  // Resets, identity, tables and the first set of every lander
  task automatic bring_up(input int mode, input logic [31:0] control, output longint first_epoch);
    longint epochs [0:MAX_LANDERS-1];
    longint index;
    apply_resets();
    core_cycles(40);
    check_identity();
    check_reset_registers();
    clear_schedule();
    load_sincos(mode == CONFIG_TRANSPARENT && !cubic_schedule);
    read_input_index(index);
    first_epoch = index + 120;
    for (int lander = 0; lander < MAX_LANDERS; lander++) epochs[lander] = first_epoch;
    write_sets('1, mode, epochs);
    ring_write(REG_CONTROL, {16'h0, control});
  endtask

  // ==========================================================================
  // End-of-run register checks
  // ==========================================================================

  task automatic check_counters();
    logic [47:0] data;
    ring_read(REG_GAP_COUNT, data);
    if (longint'(data[31:0]) != gap_total) begin
      fail($sformatf("GAP_COUNT %0d, GAP records add to %0d", data[31:0], gap_total));
    end
    ring_read(REG_OVERFLOW_COUNT, data);
    if (longint'(data[31:0]) != overflow_total) begin
      fail($sformatf("OVERFLOW_COUNT %0d, OVERFLOW records add to %0d", data[31:0], overflow_total));
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_read(REG_UPDATE_COUNT + 16'(lander), data);
      if (int'(data[31:0]) != update_logs[lander]) begin
        fail($sformatf("UPDATE_COUNT[%0d] %0d, update log entries %0d", lander, data[31:0],
                       update_logs[lander]));
      end
      ring_read(REG_EPOCH_STATUS + 16'(lander), data);
      if (int'(data[31:8]) != epoch_logs[lander]) begin
        fail($sformatf("EPOCH_STATUS[%0d] counts %0d loads, epoch log entries %0d", lander,
                       data[31:8], epoch_logs[lander]));
      end
      if (epoch_logs[lander] > 0 && int'(data[4:0]) != epoch_set[lander]) begin
        fail($sformatf("EPOCH_STATUS[%0d] set %0d, last logged set %0d", lander, data[4:0],
                       epoch_set[lander]));
      end
    end
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  // With every lander at one output per input, the next lander's block takes
  // the output of the same round when it comes later in the round.
  function automatic longint next_block_end(input longint block_end, input int lander,
                                            input int next_lander);
    return block_end + BLOCK_INPUTS - ((next_lander > lander) ? 32 : 0);
  endfunction

  task automatic test_workload();
    longint first_epoch;
    longint epochs [0:MAX_LANDERS-1];
    longint block_end;
    logic [47:0] data;
    int updates_wanted;
    int checked = 0;
    int first_lander;
    longint last_epoch [0:MAX_LANDERS-1];
    bit     fresh [0:MAX_LANDERS-1];

    adc_mode = ADC_TONES;
    residual_check = 1'b1;
    bring_up(CONFIG_TONES, CONTROL_RECORD | CONTROL_UPDATE, first_epoch);
    for (int lander = 0; lander < LANDERS; lander++) begin
      last_epoch[lander] = first_epoch;
      fresh[lander] = 1'b1;
    end

    // First update fixes the block grid
    while (log_kind.size() == 0 || total_updates() == 0) begin
      core_cycles(1000);
    end
    block_end = -1;
    foreach (log_kind[n]) begin
      if (log_kind[n] == 0 && block_end < 0) begin
        block_end = log_index[n] - D;
        first_lander = log_lander[n];
      end
    end
    note($sformatf("first update: lander %0d, block end at input %0d", first_lander, block_end));

    // Second epoch of every lander, half a block away from any block end
    for (int lander = 0; lander < LANDERS; lander++) begin
      epochs[lander] = block_end + longint'(BLOCK_INPUTS) * (lander + 1) + BLOCK_INPUTS / 2;
    end
    write_sets('1, CONFIG_TONES, epochs);

    // Two updates per lander
    updates_wanted = 2 * LANDERS;
    while (total_updates() < updates_wanted) begin
      core_cycles(2000);
    end

    // Blocks follow the landers in turn on the expected sample grid
    begin
      longint previous_end = -1;
      int previous_lander = -1;
      foreach (log_kind[n]) begin
        if (log_kind[n] == 0) begin
          if (previous_lander >= 0) begin
            if (log_lander[n] != (previous_lander + 1) % LANDERS) begin
              fail($sformatf("update for lander %0d follows lander %0d", log_lander[n],
                             previous_lander));
            end else if (log_index[n] - D != next_block_end(previous_end, previous_lander,
                                                              log_lander[n])) begin
              fail($sformatf("lander %0d block ends at %0d, expected %0d", log_lander[n],
                             log_index[n] - D,
                             next_block_end(previous_end, previous_lander, log_lander[n])));
            end
          end
          previous_end = log_index[n] - D;
          previous_lander = log_lander[n];
        end
      end
    end

    // Residuals against the carrier offsets, first update after each epoch
    foreach (log_kind[n]) begin
      int lander;
      lander = log_lander[n];
      if (log_kind[n] == 3) begin
        last_epoch[lander] = log_index[n];
        fresh[lander] = 1'b1;
      end else if (log_kind[n] == 0) begin
        longint start;
        start = log_index[n] - D - BLOCK_INPUTS;
        if (fresh[lander] && start >= last_epoch[lander] + 64) begin
          int expected;
          int measured;
          expected = lander_residual(lander) >>> 2;
          measured = log_value[n];
          $display("residual lander %0d block ending %0d: %0d, model %0d (2^-8 bin)", lander,
                   log_index[n] - D, measured, expected);
          if (measured != expected) begin
            fail($sformatf("lander %0d residual %0d, model %0d", lander, measured, expected));
          end
          checked++;
        end
        fresh[lander] = 1'b0;
      end
    end
    if (checked < LANDERS) fail($sformatf("only %0d residuals could be checked", checked));
    if (residuals_compared < updates_wanted) begin
      fail($sformatf("%0d residuals compared with the transform of their blocks", residuals_compared));
    end

    // Stop the loop, let the log drain, then read the figures
    ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD});
    core_cycles(3000);
    check_counters();
    ring_read(REG_STATUS, data);
    if (data[2:0] != 3'b000) fail($sformatf("STATUS reads %h (late or slip)", data));
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (epoch_logs[lander] != 2) fail($sformatf("lander %0d logged %0d epochs", lander,
                                                  epoch_logs[lander]));
      if (epoch_logs[lander] > 0 && epoch_index[lander] != epochs[lander]) begin
        fail($sformatf("lander %0d epoch logged at %0d, scheduled %0d", lander,
                       epoch_index[lander], epochs[lander]));
      end
      if (cancel_logs[lander] != 0) fail($sformatf("lander %0d update cancelled", lander));
    end
    ring_read(REG_FFT_CYCLES, data);
    $display("FIGURE fft_cycles %0d", data[31:0]);
    if (data[31:0] == 0 || data[31:0] > 2200) fail("fft_cycles outside 1..2200");
    ring_read(REG_UPDATE_LATENCY, data);
    $display("FIGURE update_latency_cycles %0d", data[31:0]);
    if (data[31:0] == 0 || data[31:0] > 28) fail("update_latency_cycles outside 1..28");
    $display("FIGURE lost_samples %0d", gap_total + overflow_total);
    if (gap_total + overflow_total != 0) fail("samples were lost");
    $display("FIGURE update_offset_spread %0d", offset_max - offset_min);
    if (offset_max != offset_min) fail("update offsets differ");
    for (int lander = 0; lander < LANDERS; lander++) begin
      $display("lander %0d: %0d updates, %0d epochs", lander, update_logs[lander], epoch_logs[lander]);
    end
    $display("records %0d", records_total);
  endtask

  // ==========================================================================
  // bitexact
  // ==========================================================================

  // The table starts this many clk_smp cycles after the restart, so that the
  // first words sent after it carry table samples and not the zeros before.
  localparam int RESTART_LEAD = 24;

  task automatic test_bitexact();
    longint first_epoch;
    int base [0:MAX_LANDERS-1];
    int variant_found;
    logic [31:0] expected;

    // One lander runs a cubic phase law, the others stay transparent
    adc_mode = ADC_ZERO;
    cubic_schedule = 1'b1;
    bring_up(CONFIG_TRANSPARENT, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 40);

    // Sample side restart, with the table starting as the first words after it are sent
    rst_smp_n = 1'b0;
    #(100.0);
    rst_smp_n = 1'b1;
    repeat (RESTART_LEAD) @(posedge clk_smp);
    @(negedge clk_smp);
    for (int lander = 0; lander < LANDERS; lander++) base[lander] = sample_count[lander];
    table_position = 0;
    adc_mode = ADC_TABLE;

    // Records reach the stream a snapshot half at a time
    for (int lander = 0; lander < LANDERS; lander++) begin
      while (sample_count[lander] < base[lander] + 72 + BITEXACT_OUTPUTS + 8) core_cycles(500);
    end

    // The cubic lander is matched last, at the lead the others found
    variant_found = -1;
    for (int order = 0; order < LANDERS; order++) begin
      int lander;
      bit matched = 1'b0;
      bit cubic;
      string law;
      lander = (cubic_lander() + 1 + order) % LANDERS;
      cubic = (lander == cubic_lander());
      law = cubic ? ", cubic phase law" : "";
      for (int variant = 0; variant < BITEXACT_VARIANTS && !matched; variant++) begin
        if (cubic && variant != variant_found) continue;
        for (int start = base[lander] - 2; start <= base[lander] + 72 && !matched; start++) begin
          bit equal = 1'b1;
          for (int n = 0; n < BITEXACT_OUTPUTS && equal; n++) begin
            if (cubic) expected = bitexact_cubic[variant * BITEXACT_OUTPUTS + n];
            else expected = bitexact_records[(lander * BITEXACT_VARIANTS + variant) * BITEXACT_OUTPUTS + n];
            if (sample_value[lander][(start + n) % 512] != expected) equal = 1'b0;
          end
          if (equal) begin
            matched = 1'b1;
            $display("lander %0d matches model lead %0d from its record %0d (output %0d)%s",
                     lander, variant, start, sample_index[lander][start % 512], law);
            if (variant_found >= 0 && variant % 8 != variant_found % 8) begin
              fail("landers disagree on the front-end decimation phase");
            end
            if (cubic && sample_index[lander][start % 512] != cubic_first_output()) begin
              fail($sformatf("cubic lander matches from output %0d, its phase law assumes %0d",
                             sample_index[lander][start % 512], cubic_first_output()));
            end
            if (!cubic) variant_found = variant;
          end
        end
      end
      if (!matched) begin
        fail($sformatf("lander %0d records match no model sequence", lander));
        for (int n = 0; n < 8; n++) begin
          $display("  lander %0d record %0d: %h", lander, base[lander] + n,
                   sample_value[lander][(base[lander] + n) % 512]);
        end
      end
    end
  endtask

  // ==========================================================================
  // ring
  // ==========================================================================

  // Table writes mixed with set words, then the valid words, all back to back
  task automatic ring_throughput();
    int count = 0;
    int sets = 0;
    int position [0:MAX_LANDERS-1];
    int set_lander [0:63];
    int set_index [0:63];
    longint index;
    longint epoch_of [0:MAX_LANDERS-1][0:15];
    logic [47:0] data;
    int lander;
    int set;

    for (int l = 0; l < MAX_LANDERS; l++) position[l] = 1;
    read_input_index(index);
    for (int word = 0; word < 256; word++) begin
      burst_write[count] = 1'b1;
      burst_address[count] = SINCOS_BASE + 16'(word);
      burst_data[count] = {16'h0, sincos_words[(word + 1) % 256]};
      count++;
      lander = 1 + (word / 16) % (LANDERS - 1);
      if (word % 16 == 15 && position[lander] < SETS_PER_LANDER - 1) begin
        set = set_of(lander, position[lander]);
        epoch_of[lander][position[lander]] = index + 4000 + 48 * longint'(sets);
        for (int w = 0; w < 7; w++) begin
          burst_write[count] = 1'b1;
          burst_address[count] = SCHEDULE_BASE + 16'(8 * set + w);
          burst_data[count] = set_word(lander, CONFIG_TONES, w, epoch_of[lander][position[lander]],
                                       lander_d1(lander));
          count++;
        end
        set_lander[sets] = lander;
        set_index[sets] = set;
        sets++;
        position[lander]++;
      end
    end
    note($sformatf("ring burst of %0d writes", count));
    ring_burst(count);
    for (int n = 0; n < count; n++) begin
      if (burst_status[n] != STATUS_DONE) begin
        fail($sformatf("burst write %h returned status %h", burst_address[n], burst_status[n]));
      end
    end

    // Read back everything at the same rate
    for (int n = 0; n < count; n++) burst_write[n] = 1'b0;
    ring_burst(count);
    for (int n = 0; n < count; n++) begin
      if (burst_status[n] != STATUS_DONE) begin
        fail($sformatf("burst read %h returned status %h", burst_address[n], burst_status[n]));
      end else if (burst_returned[n] != burst_data[n]) begin
        fail($sformatf("%h reads %h, written %h", burst_address[n], burst_returned[n],
                       burst_data[n]));
      end
    end

    // Valid words last, while the loader fetches the sets they release
    read_input_index(index);
    if (index + 200 > epoch_of[1][1]) fail("burst took too long for the scheduled epochs");
    for (int n = 0; n < sets; n++) begin
      burst_write[n] = 1'b1;
      burst_address[n] = SCHEDULE_BASE + 16'(8 * set_index[n] + 7);
      burst_data[n] = {SET_VALID_MARK, 40'h0};
    end
    ring_burst(sets);
    for (int n = 0; n < sets; n++) begin
      if (burst_status[n] != STATUS_DONE) begin
        fail($sformatf("valid word %h returned status %h", burst_address[n], burst_status[n]));
      end
    end
    for (int l = 0; l < MAX_LANDERS; l++) next_set[l] = position[l];

    // Every set loaded at its own epoch
    wait_input(int'(epoch_of[set_lander[sets - 1]][position[set_lander[sets - 1]] - 1]) + 8);
    core_cycles(2000);
    for (int l = 1; l < LANDERS; l++) begin
      if (epoch_logs[l] != position[l]) begin
        fail($sformatf("lander %0d logged %0d epochs for %0d sets", l, epoch_logs[l], position[l]));
      end
      if (epoch_index[l] != epoch_of[l][position[l] - 1]) begin
        fail($sformatf("lander %0d last epoch at %0d, scheduled %0d", l, epoch_index[l],
                       epoch_of[l][position[l] - 1]));
      end
    end
    ring_read(REG_STATUS, data);
    if (data[1] != 1'b0) fail($sformatf("STATUS %h after the burst (late epoch)", data));
  endtask

  // A write to the next set swept across the loader's fetch of that set
  task automatic ring_fetch_sweep();
    longint epoch_now;
    longint epoch_old;
    longint epoch_new;
    longint epochs [0:MAX_LANDERS-1];
    int accepted = 0;
    int refused = 0;
    int set;
    int shadow_set;
    logic [47:0] unused;
    logic [47:0] data;
    logic [7:0] status;
    real lead_ns;

    // Lander 0 has its first set active; the next one waits in the shadow
    read_input_index(epoch_now);
    epoch_now = epoch_now + 200;
    epochs[0] = epoch_now;
    shadow_set = set_of(0, next_set[0]);
    write_sets(8'h01, CONFIG_TONES, epochs);

    for (int point = 0; point < 26; point++) begin
      // Target set, valid while the shadow is still full
      epoch_old = epoch_now + 112;
      epoch_new = epoch_now + 120;
      set = set_of(0, next_set[0]);
      epochs[0] = epoch_old;
      write_sets(8'h01, CONFIG_TONES, epochs);

      // The write's access point falls from 1.6 us before to 1.5 us after the epoch
      lead_ns = 1600.0 - 125.0 * real'(point) + real'(random_range(0, 49));
      if (point >= 24) lead_ns = 4000.0 * real'(point - 22);
      while ((real'(epoch_now) - real'(input_estimate)) * 125.0 > lead_ns + 550.0) begin
        @(posedge clk_smp);
      end
      ring_access(1'b1, SCHEDULE_BASE + 16'(8 * set), {16'h0, 32'(epoch_new)}, unused, status);
      if (status == STATUS_DONE) accepted++;
      else if (status == STATUS_ERROR) refused++;
      else fail($sformatf("sweep write returned status %h", status));

      // The shadow set loads at its own epoch
      wait_input(int'(epoch_now) + 8);
      core_cycles(300);
      if (epoch_set[0] != shadow_set || epoch_index[0] != epoch_now) begin
        fail($sformatf("sweep point %0d: set %0d loaded at %0d, expected set %0d at %0d", point,
                       epoch_set[0], epoch_index[0], shadow_set, epoch_now));
      end

      // The target holds the whole old or the whole new set
      ring_read(SCHEDULE_BASE + 16'(8 * set), data);
      epoch_now = (status == STATUS_DONE) ? epoch_new : epoch_old;
      if (data[31:0] != 32'(epoch_now)) begin
        fail($sformatf("sweep point %0d: status %h but set %0d word 0 reads %0d", point, status,
                       set, data[31:0]));
      end
      shadow_set = set;
    end
    wait_input(int'(epoch_now) + 8);
    core_cycles(300);
    if (epoch_set[0] != shadow_set || epoch_index[0] != epoch_now) begin
      fail($sformatf("last sweep set %0d loaded at %0d, expected at %0d", epoch_set[0],
                     epoch_index[0], epoch_now));
    end
    note($sformatf("fetch sweep: %0d writes accepted, %0d refused", accepted, refused));
    if (accepted == 0 || refused == 0) fail("the sweep did not cross the loader's fetch");

    // A valid set that waits behind a full shadow can still be withdrawn
    epochs[0] = epoch_now + 4000;
    write_sets(8'h01, CONFIG_TONES, epochs);
    set = set_of(0, next_set[0]);
    epochs[0] = epoch_now + 8000;
    write_sets(8'h01, CONFIG_TONES, epochs);
    ring_access(1'b1, SCHEDULE_BASE + 16'(8 * set + 7), 48'h0, unused, status);
    if (status != STATUS_DONE) fail($sformatf("clearing the valid word of waiting set %0d: %h", set,
                                              status));
    ring_access(1'b1, SCHEDULE_BASE + 16'(8 * set), 48'h0, unused, status);
    if (status != STATUS_DONE) fail($sformatf("rewriting withdrawn set %0d: %h", set, status));
  endtask

  task automatic test_ring();
    longint first_epoch;
    logic [47:0] data;
    logic [7:0] status;
    packet_t sent;
    packet_t returned;
    bit found;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 8);

    // Foreign packets and answered packets pass unchanged
    for (int kind = 0; kind < 3; kind++) begin
      ring_returned.delete();
      case (kind)
        0: sent = make_packet(1'b1, 8'h02, REG_CONTROL, 48'h0000_0000_0300, STATUS_NONE);
        1: sent = make_packet(1'b0, NODE_ADDRESS, REG_ID, 48'h0, STATUS_DONE);
        default: sent = make_packet(1'b1, NODE_ADDRESS, REG_GAINS, 48'h0000_0000_1F1F, STATUS_BUSY);
      endcase
      sent.data = 48'h1234_5678_9ABC;
      ring_send(sent);
      ring_idle(2);
      ring_collect(returned, found, 64);
      if (!found || returned.command != sent.command || returned.node != sent.node ||
          returned.address != sent.address || returned.data != sent.data ||
          returned.status != sent.status) begin
        fail($sformatf("passing packet %0d changed: %h, sent %h", kind, returned, sent));
      end
    end
    ring_expect(REG_CONTROL, {16'h0, CONTROL_RECORD}, "CONTROL after foreign packets");
    ring_expect(REG_GAINS, {16'h0, GAINS_RESET}, "GAINS after foreign packets");

    // Unmapped addresses
    ring_access(1'b0, 16'h0100, 48'h0, data, status);
    if (status != STATUS_ERROR) fail($sformatf("read of 0100 returned %h", status));
    ring_access(1'b1, 16'h3000, 48'h5, data, status);
    if (status != STATUS_ERROR) fail($sformatf("write of 3000 returned %h", status));
    ring_access(1'b1, REG_ID, 48'h5, data, status);
    if (status != STATUS_ERROR) fail($sformatf("write of read-only ID returned %h", status));
    ring_access(1'b0, REG_UPDATE_COUNT + 16'(LANDERS), 48'h0, data, status);
    if (status != STATUS_ERROR) fail($sformatf("UPDATE_COUNT of lander %0d returned %h", LANDERS,
                                               status));
    ring_access(1'b0, REG_ID, 48'h0, data, status);
    if (status != STATUS_DONE || data != {16'h0, DEEP_STORE_ID}) fail("ID after refused accesses");

    // A write to the active set is refused
    ring_access(1'b1, SCHEDULE_BASE + 16'(8 * set_of(2, 0) + 2), 48'h1, data, status);
    if (status != STATUS_ERROR) fail($sformatf("write to an active set returned %h", status));

    // Write and read of one register back to back
    burst_write[0] = 1'b1;
    burst_address[0] = REG_GAINS;
    burst_data[0] = 48'h0000_0000_0B05;
    burst_write[1] = 1'b0;
    burst_address[1] = REG_GAINS;
    ring_burst(2);
    if (burst_status[0] != STATUS_DONE || burst_status[1] != STATUS_DONE ||
        burst_returned[1][12:0] != 13'h0B05) begin
      fail($sformatf("GAINS write then read: %h %h %h", burst_status[0], burst_status[1],
                     burst_returned[1]));
    end

    ring_throughput();
    ring_fetch_sweep();
    note($sformatf("busy answers seen: %0d", ring_busy_seen));
    check_counters();
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic check_input_index(input string when);
    longint index;
    int low;
    int high;
    low = input_estimate;
    read_input_index(index);
    high = input_estimate;
    if (index < longint'(low) - 4 || index > longint'(high) + 4) begin
      fail($sformatf("%s: INPUT_INDEX %0d, sample counter says %0d..%0d", when, index, low,
                     high));
    end
  endtask

  task automatic smp_reset_event(input real width_ns);
    longint gaps_before;
    int records_before;
    int index_asserted;
    int index_released;
    gaps_before = gap_total;
    records_before = gap_records;
    #(real'(random_range(0, 3000)));
    index_asserted = input_estimate;
    rst_smp_n = 1'b0;
    #(width_ns);
    rst_smp_n = 1'b1;
    index_released = input_estimate;
    core_cycles(base_cycles(1500));
    if (gap_records > records_before + 1) fail("one smp reset gave several GAP records");
    if (gap_records == records_before) begin
      if (width_ns > 100.0) fail($sformatf("smp reset of %0.0f ns gave no GAP record", width_ns));
    end else begin
      note($sformatf("smp reset %0.0f ns: GAP of %0d from %0d, counter %0d..%0d", width_ns,
                     gap_last_count, gap_last_missing, index_asserted, index_released));
      if (gap_last_missing < index_asserted - 8 || gap_last_missing > index_asserted + 1) begin
        fail($sformatf("GAP starts at %0d, counter at assertion %0d", gap_last_missing,
                       index_asserted));
      end
      if (gap_last_missing + gap_last_count < index_released - 1 ||
          gap_last_missing + gap_last_count > index_released + 8) begin
        fail($sformatf("data resumes at %0d, counter at release %0d",
                       gap_last_missing + gap_last_count, index_released));
      end
    end
    check_input_index("after smp reset");
  endtask

  // A write to GAINS with the ring reset pulsed at one cycle of its life
  task automatic ring_reset_event(input int cycle, input real width_ns, input bit write);
    packet_t sent;
    packet_t returned;
    bit found;
    logic [47:0] gains_old;
    logic [47:0] gains_new;
    logic [47:0] data;
    logic [7:0] status;

    ring_read(REG_GAINS, gains_old);
    gains_new = {35'h0, 5'(random_range(0, 31)), 3'h0, 5'(random_range(0, 31))};
    ring_returned.delete();
    ring_reset_window = 1'b1;
    sent = make_packet(write, NODE_ADDRESS, write ? REG_GAINS : REG_ID, gains_new, STATUS_NONE);
    fork
      begin
        ring_send(sent);
        ring_idle(1);
      end
      begin
        repeat (cycle) @(posedge clk_ring);
        #(real'(random_range(1, 45)));
        rst_ring_n = 1'b0;
        #(width_ns);
        rst_ring_n = 1'b1;
      end
    join
    @(posedge rst_ring_n or posedge clk_ring);
    ring_idle(30);
    ring_reset_window = 1'b0;

    // The packet is answered whole or lost whole
    found = 1'b0;
    while (ring_returned.size() > 0) begin
      returned = ring_returned.pop_front();
      if (returned.address == sent.address) found = 1'b1;
    end
    ring_read(REG_GAINS, data);
    if (write) begin
      if (found && returned.status == STATUS_DONE && data != gains_new) begin
        fail($sformatf("ring reset at cycle %0d: done but GAINS %h", cycle, data));
      end
      if (data != gains_old && data != gains_new) begin
        fail($sformatf("ring reset at cycle %0d: GAINS %h is neither old nor new", cycle, data));
      end
    end else if (data != gains_old) begin
      fail($sformatf("ring reset during a read changed GAINS to %h", data));
    end
    ring_expect(REG_CONTROL, {16'h0, CONTROL_RECORD}, "CONTROL after ring reset");
  endtask

  // Ring access issued right after the ring reset ends
  task automatic ring_reset_first_cycle(input real width_ns);
    logic [47:0] data;
    logic [7:0] status;
    ring_idle(2);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(width_ns);
    rst_ring_n = 1'b1;

    // The synchroniser releases on the second edge; byte 0 comes on the third
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_access(1'b0, REG_ID, 48'h0, data, status);
    if (status == STATUS_DONE && data[31:0] != DEEP_STORE_ID) fail($sformatf("ID reads %h", data));
    if (status != STATUS_DONE && status != STATUS_ERROR) fail($sformatf("first access %h", status));
    ring_expect(REG_ID, {16'h0, DEEP_STORE_ID}, "ID after ring reset");
  endtask

  // A table write with a core reset pulse at one cycle of its life
  task automatic core_reset_event(input int cycle, input real width_ns, input bit write);
    logic [47:0] word_old;
    logic [47:0] word_new;
    logic [47:0] data;
    logic [7:0]  status;
    logic [15:0] address;
    packet_t sent;
    packet_t returned;
    bit found;
    address = SINCOS_BASE + 16'(random_range(0, 255));
    ring_read(address, word_old);
    word_new = {16'h0, random32()};
    ring_returned.delete();
    sent = make_packet(write, NODE_ADDRESS, address, word_new, STATUS_NONE);
    fork
      begin
        ring_send(sent);
        ring_idle(1);
      end
      begin
        repeat (cycle) @(posedge clk_ring);
        #(real'(random_range(1, 45)));
        rst_core_n = 1'b0;
        #(width_ns);
        rst_core_n = 1'b1;
      end
    join
    ring_collect(returned, found, 64);
    if (!found) begin
      fail($sformatf("core reset at ring cycle %0d: the packet never returned", cycle));
      return;
    end

    // Registers answer error for 31 core cycles after the reset
    core_cycles(40);
    ring_read(address, data);
    if (!write) begin
      if (data != word_old) fail($sformatf("core reset during a read changed %h", address));
      if (returned.status == STATUS_DONE && returned.data != word_old) begin
        fail($sformatf("core reset at ring cycle %0d: read done with %h, holds %h", cycle,
                       returned.data, word_old));
      end
      if (returned.status != STATUS_DONE && returned.status != STATUS_ERROR) begin
        fail($sformatf("core reset at ring cycle %0d: read status %h", cycle, returned.status));
      end
      return;
    end
    case (returned.status)
      STATUS_DONE: if (data != word_new) begin
        fail($sformatf("core reset at ring cycle %0d, %0.0f ns: done but %h reads %h, old %h",
                       cycle, width_ns, address, data, word_old));
      end
      STATUS_ERROR: if (data != word_old) begin
        fail($sformatf("core reset at ring cycle %0d, %0.0f ns: error but %h reads %h, new %h",
                       cycle, width_ns, address, data, word_new));
      end
      STATUS_BUSY: if (data != word_old) fail($sformatf("busy but %h reads %h", address, data));
      default: fail($sformatf("core reset at ring cycle %0d: status %h", cycle, returned.status));
    endcase
  endtask

  // A table write with a core reset pulse swept in fine steps across the
  // edge that writes the SRAM and raises the acknowledge. The acknowledge
  // belongs to the ring half, so every pulse must give done with the new
  // word or error with the old one, and the sweep must see both.
  localparam real ACK_SWEEP_START_NS = 45.0;
  localparam real ACK_SWEEP_STEP_NS  = 1.0;
  localparam int  ACK_SWEEP_STEPS    = 60;

  task automatic ack_edge_sweep(input logic [15:0] base, input int words, input string name);
    logic [47:0] word_old;
    logic [47:0] word_new;
    logic [47:0] data;
    logic [15:0] address;
    packet_t sent;
    packet_t returned;
    bit found;
    int done_seen = 0;
    int error_seen = 0;

    for (int step = 0; step < ACK_SWEEP_STEPS; step++) begin
      address = base + 16'(step % words);
      ring_read(address, word_old);
      word_new = {16'h0, random32()};
      ring_returned.delete();
      sent = make_packet(1'b1, NODE_ADDRESS, address, word_new, STATUS_NONE);
      fork
        begin
          ring_send(sent);
          ring_idle(1);
        end
        begin
          // The status byte is taken at the eleventh rising edge
          repeat (11) @(posedge clk_ring);
          #(ACK_SWEEP_START_NS + ACK_SWEEP_STEP_NS * real'(step));
          rst_core_n = 1'b0;
          #((step % 3 == 2) ? 400.0 : 1.0 + real'(step % 3) * 9.0);
          rst_core_n = 1'b1;
        end
      join
      ring_collect(returned, found, 64);
      if (!found) begin
        fail($sformatf("%s sweep step %0d: the packet never returned", name, step));
        continue;
      end
      core_cycles(80);
      ring_read(address, data);
      case (returned.status)
        STATUS_DONE: begin
          done_seen++;
          if (data != word_new) begin
            fail($sformatf("%s sweep step %0d: done but %h reads %h, old %h", name, step, address,
                           data, word_old));
          end
        end
        STATUS_ERROR: begin
          error_seen++;
          if (data != word_old) begin
            fail($sformatf("%s sweep step %0d: error but %h reads %h, new %h", name, step, address,
                           data, word_new));
          end
        end
        default: fail($sformatf("%s sweep step %0d: status %h", name, step, returned.status));
      endcase
    end
    note($sformatf("%s acknowledge sweep: %0d done, %0d error", name, done_seen, error_seen));
    if (done_seen == 0 || error_seen == 0) fail($sformatf("%s sweep missed the acknowledge edge", name));
  endtask

  // A read of GAINS with a ring reset pulse swept in 5 ns steps from its
  // access point across the acknowledge. The ring reset clears the
  // acknowledge at once, so a read of ID right after the release must never
  // be answered with the data of the read it cut.
  localparam int RING_SWEEP_STEPS = 60;

  task automatic ring_ack_sweep();
    logic [47:0] gains;
    logic [47:0] data;
    logic [7:0]  status;
    packet_t sent;
    int done_after = 0;

    gains = {35'h0, 5'h15, 3'h0, 5'h0A};
    ring_write(REG_GAINS, gains);
    for (int step = 0; step < RING_SWEEP_STEPS; step++) begin
      ring_returned.delete();
      ring_reset_window = 1'b1;
      sent = make_packet(1'b0, NODE_ADDRESS, REG_GAINS, 48'h0, STATUS_NONE);
      fork
        begin
          ring_send(sent);
          ring_idle(1);
        end
        begin
          // Byte 3, the read's access point, is taken at the fourth rising edge
          repeat (4) @(posedge clk_ring);
          #(5.0 * real'(step) + 1.0);
          rst_ring_n = 1'b0;
          #((step % 2 == 0) ? 1.0 : 30.0);
          rst_ring_n = 1'b1;
        end
      join
      repeat (2) @(posedge clk_ring);
      ring_access(1'b0, REG_ID, 48'h0, data, status);
      ring_reset_window = 1'b0;
      if (status == STATUS_DONE) begin
        done_after++;
        if (data != {16'h0, DEEP_STORE_ID}) begin
          fail($sformatf("ring sweep step %0d: ID read after the ring reset gives %h", step, data));
        end
      end else if (status != STATUS_ERROR) begin
        fail($sformatf("ring sweep step %0d: ID read after the ring reset gives status %h", step,
                       status));
      end
      ring_idle(4);
    end
    ring_expect(REG_GAINS, gains, "GAINS after the ring reset sweep");
    ring_expect(REG_ID, {16'h0, DEEP_STORE_ID}, "ID after the ring reset sweep");
    note($sformatf("ring acknowledge sweep: %0d of %0d first reads done", done_after,
                   RING_SWEEP_STEPS));
    if (done_after == 0) fail("no read right after a ring reset was answered");
  endtask

  task automatic test_resets();
    longint first_epoch;
    logic [47:0] data;
    logic [7:0] status;
    real widths [0:2];
    int stale_limit;

    widths[0] = 1.0;
    widths[1] = 20.0;
    widths[2] = 10000.0;
    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 100);
    check_input_index("after bring-up");

    // rst_smp_n alone at random phases
    for (int n = 0; n < 9; n++) smp_reset_event(widths[n % 3]);
    ring_expect(REG_CONTROL, {16'h0, CONTROL_RECORD}, "CONTROL after smp resets");

    // rst_ring_n alone, swept over a write and a read
    for (int n = 0; n < 3; n++) ring_reset_first_cycle(widths[n]);
    for (int cycle = 0; cycle < 26; cycle++) begin
      ring_reset_event(cycle, (cycle % 5 == 4) ? widths[2] : widths[cycle % 2], 1'b1);
    end
    for (int cycle = 0; cycle < 26; cycle += 3) ring_reset_event(cycle, widths[1], 1'b0);
    ring_ack_sweep();
    check_input_index("after ring resets");
    check_counters();

    // rst_core_n alone
    for (int n = 0; n < 3; n++) begin
      #(real'(random_range(0, 2000)));
      rst_core_n = 1'b0;
      #(widths[n]);
      if (n == 2) begin
        ring_access(1'b0, REG_ID, 48'h0, data, status);
        if (status != STATUS_ERROR) fail($sformatf("read during core reset returned %h", status));
        ring_access(1'b1, REG_CONTROL, {16'h0, CONTROL_RECORD}, data, status);
        if (status != STATUS_ERROR) fail($sformatf("write during core reset returned %h", status));
      end
      rst_core_n = 1'b1;
      clear_stream_state();
      gap_total = 0;
      overflow_total = 0;
      @(posedge clk_core);
      @(posedge clk_core);
      if (rec_valid === 1'b1) fail("record offered right after core reset");
      ring_access(1'b0, REG_INPUT_INDEX, 48'h0, data, status);
      if (status != STATUS_DONE && status != STATUS_ERROR) fail("first access after core reset");
      check_reset_registers();
      check_input_index("after core reset");

      // Nothing from before the reset may reach the stream
      ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD});
      core_cycles(6000);
      stale_limit = int'(real'(6000) * period_ns / 4000.0) + 2;
      for (int lander = 0; lander < LANDERS; lander++) begin
        if (sample_seen[lander] && sample_last[lander] - sample_count[lander] > stale_limit) begin
          fail($sformatf("lander %0d output index %0d after core reset", lander,
                         sample_last[lander]));
        end
      end
    end
    for (int cycle = 0; cycle < 26; cycle++) core_reset_event(cycle, widths[cycle % 2], 1'b1);
    ack_edge_sweep(SINCOS_BASE, 256, "sine table");
    ack_edge_sweep(SCHEDULE_BASE + 16'(8 * (SETS - 1)), 7, "schedule");
    for (int cycle = 0; cycle < 26; cycle += 2) core_reset_event(cycle, widths[1], 1'b0);
    note($sformatf("busy answers seen: %0d, packets cut by ring resets: %0d", ring_busy_seen,
                   ring_partial));
  endtask

  // ==========================================================================
  // stall
  // ==========================================================================

  // Output period of one lander (32 input samples)
  localparam real OUTPUT_PERIOD_NS = 4000.0;

  // Store, hysteresis, drain time and the hold of the stall run
  localparam int SNAPSHOT_WORDS   = 2048;
  localparam int HYSTERESIS_WORDS = 1024;
  localparam int DRAIN_CYCLES     = 2500;
  localparam int RETURN_EDGES     = 6;
  localparam int STALL_HOLD_US    = 2710;

  // Low time of rec_ready at the pin
  real ready_fall_ns = 0.0;
  real ready_low_ns = 0.0;

  always @(negedge rec_ready) ready_fall_ns = $realtime;
  always @(posedge rec_ready) ready_low_ns = $realtime - ready_fall_ns;

  function automatic real lesser(input real a, input real b);
    return (a < b) ? a : b;
  endfunction

  // Counts the samples that leave after a release until 16 cycles pass
  // without one, and holds the drain to the stream capacity
  task automatic drain_held(input int limit, input real output_period, output int held,
                            output int elapsed);
    int idle = 0;
    int last = 0;
    int previous;
    int bound;
    longint records_start;
    longint records_left;
    held = 0;
    elapsed = 0;
    records_start = records_total;
    records_left = 0;
    while (idle < 16 && elapsed < limit) begin
      previous = total_samples();
      core_cycles(1);
      elapsed++;
      if (total_samples() != previous) begin
        held += total_samples() - previous;
        last = elapsed;
        records_left = records_total - records_start;
        idle = 0;
      end else begin
        idle++;
      end
    end
    if (idle < 16) begin
      fail($sformatf("held records still leaving %0d cycles after the release", elapsed));
    end

    // Every sample written during the drain costs two write slots and its read
    bound = int'($ceil(real'(records_left + RETURN_EDGES) /
                       (1.0 - 3.0 * real'(LANDERS) / output_period)));
    note($sformatf("%0d records left in %0d cycles (%0.3f per cycle), capacity bound %0d cycles",
                   records_left, last, real'(records_left) / real'(last), bound));
    if (last > bound) begin
      fail($sformatf("%0d records took %0d cycles, the stream capacity gives %0d", records_left,
                     last, bound));
    end
  endtask

  task automatic test_stall();
    longint first_epoch;
    logic [47:0] data;
    longint lost;
    longint round_seen;
    longint release_cycle;
    longint calibration_index [0:MAX_LANDERS-1];
    longint calibration_cycle [0:MAX_LANDERS-1];
    int long_stall_cycles;
    int hold_cycles;
    int held_records [0:1];
    real low_ns [0:1];
    int held_wanted;
    int elapsed;
    int ready_low_cycles;
    int short_release_samples;
    int jumps [0:MAX_LANDERS-1];
    int lead;
    int errors_before;
    bit both_harmful;
    real output_period;
    real window;
    real shift;
    real second;
    real margin;
    real best;
    real resumed;

    // Guaranteed ready-low time of the deep store in core cycles, and the
    // hold of the run in whole cycles of at least the stated time
    errors_before = errors;
    output_period = OUTPUT_PERIOD_NS / period_ns;
    ready_low_cycles = cycles_in(OUTPUT_PERIOD_NS) * (SNAPSHOT_WORDS - 2 - 2 * LANDERS) / LANDERS
                       - 260;
    hold_cycles = int'($ceil(real'(STALL_HOLD_US) * 1000.0 / period_ns));
    if (hold_cycles > ready_low_cycles) begin
      fail($sformatf("a hold of %0d us is longer than the ready-low time (%0d cycles)",
                     STALL_HOLD_US, ready_low_cycles));
    end
    held_wanted = LANDERS * (int'($floor(real'(hold_cycles) / output_period)) + 1);

    // Lead of the first hold on the next round. A hold of H cycles takes the
    // most rounds when it starts less than H mod P cycles ahead of one, and
    // the lead keeps both holds inside that range with the widest margin.
    window = real'(hold_cycles) - $floor(real'(hold_cycles) / output_period) * output_period;
    shift = real'(hold_cycles + DRAIN_CYCLES);
    shift = shift - $floor(shift / output_period) * output_period;
    lead = 40;
    best = -1.0;
    for (int candidate = 0; candidate < int'(output_period); candidate++) begin
      second = real'(candidate) - shift;
      if (second < 0.0) second = second + output_period;
      margin = lesser(lesser(real'(candidate), window - real'(candidate)),
                      lesser(second, window - second));
      if (margin > best) begin
        best = margin;
        lead = candidate;
      end
    end
    both_harmful = (best >= 20.0);
    if (!both_harmful) lead = 40;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_RECORD | CONTROL_UPDATE, first_epoch);
    wait_input(int'(first_epoch) + 64);
    core_cycles(DRAIN_CYCLES + random_range(0, 4000));

    // Two holds of the stated time, rec_ready high for exactly the drain
    // time between them
    round_seen = sample_cycle[LANDERS - 1];
    while (sample_cycle[LANDERS - 1] == round_seen) core_cycles(1);
    core_cycles(int'(output_period) - lead);
    note($sformatf("rec_ready low for %0d us (%0d cycles, limit %0d cycles at %0d landers)",
                   STALL_HOLD_US, hold_cycles, ready_low_cycles, LANDERS));
    note($sformatf("two holds %0d cycles apart, the first %0d cycles ahead of a round",
                   DRAIN_CYCLES, lead));
    for (int hold = 0; hold < 2; hold++) begin
      ready_mode = 1;
      core_cycles(hold_cycles);
      ready_mode = 0;
      drain_held((hold == 0) ? DRAIN_CYCLES : 4 * DRAIN_CYCLES, output_period, held_records[hold],
                 elapsed);
      low_ns[hold] = ready_low_ns;
      note($sformatf("hold %0d: %0.0f ns low, %0d records held", hold + 1, low_ns[hold],
                     held_records[hold]));
      if ((hold == 0 || both_harmful) && held_records[hold] < held_wanted) begin
        fail($sformatf("only %0d records held in hold %0d, the hold started at a harmless phase",
                       held_records[hold], hold + 1));
      end
      if (hold == 0) core_cycles(DRAIN_CYCLES - elapsed);
    end
    if (!both_harmful) note("no lead puts both holds before a round, the second is not counted");

    // Every held record left, and the stream keeps pace again
    core_cycles(4000);
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (real'(core_count - sample_cycle[lander]) > 2.0 * output_period) begin
        fail($sformatf("lander %0d has sent no record for %0d cycles after the holds", lander,
                       core_count - sample_cycle[lander]));
      end
    end
    lost = 0;
    for (int lander = 0; lander < LANDERS; lander++) lost += sample_missing[lander];
    ring_read(REG_OVERFLOW_COUNT, data);
    if (overflow_records != 0 || lost != 0 || gap_total != 0 || data[31:0] != 0) begin
      fail($sformatf("samples lost inside the ready-low time: %0d OVERFLOW records, %0d missing",
                     overflow_records, lost));
      fail($sformatf("OVERFLOW_COUNT %0d, GAP records add to %0d", data[31:0], gap_total));
    end else if (errors == errors_before) begin
      $display("FIGURE stall_hold_us %0d", int'($floor(lesser(low_ns[0], low_ns[1]) / 1000.0)));
    end

    // Twice the store, then a release that frees fewer words than the
    // hysteresis, so the store must keep losing samples until the next one
    for (int lander = 0; lander < LANDERS; lander++) begin
      calibration_index[lander] = sample_last[lander];
      calibration_cycle[lander] = sample_cycle[lander];
    end
    allow_overflow = 1'b1;
    long_stall_cycles = int'(2.0 * real'(SNAPSHOT_WORDS) * OUTPUT_PERIOD_NS / real'(LANDERS) /
                             period_ns);
    ready_mode = 1;
    core_cycles(long_stall_cycles);
    short_release_samples = total_samples();
    ready_mode = 0;
    core_cycles(HYSTERESIS_WORDS - 64);
    ready_mode = 1;
    short_release_samples = total_samples() - short_release_samples;
    core_cycles(4 * int'(output_period));
    release_cycle = core_count;
    ready_mode = 0;
    core_cycles(2 * HYSTERESIS_WORDS);
    ready_mode = 2;
    core_cycles(20000);
    ready_mode = 0;

    // Run on until an update has been applied and logged
    while (total_updates() == 0) begin
      core_cycles(2000);
    end
    core_cycles(3000);

    lost = 0;
    for (int lander = 0; lander < LANDERS; lander++) lost += sample_missing[lander];
    note($sformatf("OVERFLOW records %0d, lost %0d, missing in the SAMPLE stream %0d",
                   overflow_records, overflow_total, lost));
    if (overflow_records != 1) fail($sformatf("%0d OVERFLOW records for one loss", overflow_records));
    if (overflow_total != lost) fail("OVERFLOW count differs from the samples missing");
    foreach (overflow_first[n]) begin
      bit matched = 1'b0;
      foreach (jump_first[k]) begin
        if (jump_lander[k] == overflow_lander[n] && jump_first[k] == overflow_first[n]) matched = 1'b1;
      end
      if (!matched) fail($sformatf("OVERFLOW names lander %0d index %0d, no gap starts there",
                                   overflow_lander[n], overflow_first[n]));
    end

    // Each lander resumes once, behind the OVERFLOW record, with the first
    // output made after the hysteresis was free again
    errors_before = errors;
    for (int lander = 0; lander < LANDERS; lander++) jumps[lander] = 0;
    foreach (jump_lander[k]) begin
      jumps[jump_lander[k]]++;
      resumed = real'(calibration_cycle[jump_lander[k]]) +
                real'(jump_next[k] - calibration_index[jump_lander[k]]) * output_period;
      note($sformatf("lander %0d resumed at output %0d, made %0.0f cycles after the release",
                     jump_lander[k], jump_next[k], resumed - real'(release_cycle)));
      if (overflow_position.size() > 0 && jump_position[k] < overflow_position[0]) begin
        fail($sformatf("lander %0d resumed ahead of the OVERFLOW record", jump_lander[k]));
      end
      if (resumed < real'(release_cycle)) begin
        fail($sformatf("lander %0d output %0d stored with fewer than %0d words free",
                       jump_lander[k], jump_next[k], HYSTERESIS_WORDS));
      end
      if (resumed > real'(release_cycle + HYSTERESIS_WORDS - short_release_samples + 64) +
                    output_period) begin
        fail($sformatf("lander %0d output %0d stored later than the hysteresis allows",
                       jump_lander[k], jump_next[k]));
      end
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (jumps[lander] != 1) fail($sformatf("lander %0d resumed %0d times", lander, jumps[lander]));
    end
    if (errors == errors_before) begin
      note($sformatf("%0d samples left in the short release, none stored before the last one",
                     short_release_samples));
    end

    ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD});
    core_cycles(2000);
    check_counters();
    ring_read(REG_STATUS, data);
    if (data[0] != 1'b0) fail("late update during the stall");
  endtask

  // ==========================================================================
  // epoch_window
  // ==========================================================================

  task automatic test_epoch_window();
    longint first_epoch;
    longint block_end;
    longint epochs [0:MAX_LANDERS-1];
    int lander;
    int offsets [1:3];
    bit [MAX_LANDERS-1:0] landers;
    logic [47:0] data;

    offsets[1] = 6;
    offsets[2] = D / 2;
    offsets[3] = D - 6;
    adc_mode = ADC_TONES;
    residual_check = 1'b1;
    bring_up(CONFIG_TONES, CONTROL_RECORD | CONTROL_UPDATE, first_epoch);

    // Blocks start with the first epoch and take the landers in turn
    block_end = first_epoch + BLOCK_INPUTS;
    landers = '0;
    for (int k = 1; k <= 3; k++) begin
      lander = (k - 1) % LANDERS;
      if (k > 1) block_end = next_block_end(block_end, (k - 2) % LANDERS, lander);
      landers[lander] = 1'b1;
      epochs[lander] = block_end + offsets[k];
    end
    write_sets(landers, CONFIG_TONES, epochs);
    wait_input(int'(block_end + D + 200));
    core_cycles(3000);

    for (int k = 1; k <= 3; k++) begin
      bit cancelled = 1'b0;
      lander = (k - 1) % LANDERS;
      foreach (log_kind[n]) begin
        if (log_lander[n] == lander && log_kind[n] == 1) begin
          cancelled = 1'b1;
          $display("lander %0d: cancelled at offset %0d (epoch at %0d), index %0d", lander,
                   log_offset[n], offsets[k], log_index[n]);
          if (log_offset[n] < offsets[k] - 3 || log_offset[n] > offsets[k] + 3) begin
            fail($sformatf("lander %0d cancellation offset %0d, epoch at %0d", lander,
                           log_offset[n], offsets[k]));
          end
          if (log_index[n] != epochs[lander]) begin
            fail($sformatf("lander %0d cancellation index %0d, epoch %0d", lander, log_index[n],
                           epochs[lander]));
          end
        end
      end
      if (!cancelled) fail($sformatf("lander %0d: update not cancelled", lander));
      if (update_logs[lander] != 0) fail($sformatf("lander %0d: update applied", lander));
      if (epoch_index[lander] != epochs[lander]) fail($sformatf("lander %0d epoch logged at %0d",
                                                                lander, epoch_index[lander]));
    end
    if (residuals_compared < 3) begin
      fail($sformatf("%0d residuals compared with the transform of their blocks", residuals_compared));
    end
    ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD});
    core_cycles(2000);
    check_counters();
  endtask

  // ==========================================================================
  // resample
  // ==========================================================================

  task automatic test_resample();
    longint first_epoch;
    int start [0:MAX_LANDERS-1];
    int span [0:MAX_LANDERS-1];
    int reference;
    real rate;
    real expected;
    logic [47:0] data;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_RESAMPLE, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 200);

    // Progress counted where the stream holds every lander in production order
    reference = LANDERS - 1;
    while (sample_count[reference] < 8) core_cycles(500);
    for (int lander = 0; lander < LANDERS; lander++) start[lander] = sample_last[lander];
    while (sample_last[reference] < start[reference] + 64) core_cycles(500);
    for (int lander = 0; lander < LANDERS; lander++) span[lander] = sample_last[lander] - start[lander];
    for (int lander = 0; lander < LANDERS; lander++) begin
      rate = real'($signed(lander_rate(lander))) / 281474976710656.0;
      expected = real'(span[reference]) / (1.0 + rate);
      $display("lander %0d: rate %0.4f, %0d outputs, expected %0.1f", lander, rate, span[lander],
               expected);
      if (real'(span[lander]) < expected - 2.0 || real'(span[lander]) > expected + 2.0) begin
        fail($sformatf("lander %0d produced %0d outputs, expected %0.1f", lander, span[lander],
                       expected));
      end
    end
    ring_read(REG_STATUS, data);
    if (data[2] != 1'b0) fail("resampler slip seen");
    far_epoch();
  endtask

  // ==========================================================================
  // reset4
  // ==========================================================================

  int unknown_seen = 0;
  bit unknown_check = 1'b0;

  always @(posedge clk_core) begin
    if (unknown_check && ($isunknown(rec_valid) || (rec_valid === 1'b1 && $isunknown(rec_data)))) begin
      unknown_seen++;
      if (unknown_seen < 4) fail($sformatf("record stream unknown: %b %h", rec_valid, rec_data));
    end
  end

  always @(posedge clk_ring) begin
    if (unknown_check && ($isunknown(ring_out_valid) || $isunknown(ring_out_data))) begin
      unknown_seen++;
      if (unknown_seen < 4) fail($sformatf("ring output unknown: %b %h", ring_out_valid,
                                           ring_out_data));
    end
  end

  task automatic test_reset4();
    longint first_epoch;
    note("four-state check; a two-state simulator sees no unknown value, so it passes there");
    adc_mode = ADC_TONES;
    apply_resets();
    core_cycles(2);
    unknown_check = 1'b1;
    bring_up(CONFIG_TRANSPARENT, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 64);
    for (int n = 0; n < 3; n++) begin
      unknown_check = 1'b0;
      #(real'(random_range(0, 1000)));
      case (n)
        0: rst_smp_n = 1'b0;
        1: rst_ring_n = 1'b0;
        default: rst_core_n = 1'b0;
      endcase
      #(200.0);
      rst_smp_n = 1'b1;
      rst_ring_n = 1'b1;
      rst_core_n = 1'b1;
      core_cycles(2);
      unknown_check = 1'b1;
      repeat (3) @(posedge clk_ring);
      core_cycles(40);
      if (n == 2) clear_stream_state();
      ring_expect(REG_ID, {16'h0, DEEP_STORE_ID}, "ID after reset");
      core_cycles(3000);
    end
    if (unknown_seen != 0) fail($sformatf("%0d cycles with unknown outputs", unknown_seen));
  endtask

  // ==========================================================================
  // logfull
  // ==========================================================================

  // GAP records from short sample resets fill the log while rec_ready is low,
  // so the first block's update finds no reservation and is skipped. A full
  // log would hold the next GAP record and stop the rounds, so it is left
  // just short of full.
  task automatic test_logfull();
    longint first_epoch;
    logic [47:0] data;
    int pulses = 0;
    int skipped_records = 0;
    int pulse_target = 266 - LANDERS;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_UPDATE, first_epoch);
    allow_overflow = 1'b1;
    ready_mode = 1;
    // About a dozen records leave the log for the stream's output queue, one
    // more than with 512 words, so 266 records put the log between the
    // reservation limit (252) and full.
    while (pulses < pulse_target) begin
      core_cycles(base_cycles(random_range(300, 340)));
      rst_smp_n = 1'b0;
      #(20.0);
      rst_smp_n = 1'b1;
      pulses++;
    end

    // Past the first block end and its update point; models stand still in gaps
    ring_read(REG_GAP_COUNT, data);
    wait_input(int'(first_epoch) + BLOCK_INPUTS + int'(data[31:0]) + D + 100);
    core_cycles(500);
    ring_read(REG_SKIPPED_COUNT, data);
    note($sformatf("%0d smp resets, SKIPPED_COUNT %0d before the drain", pulses, data[31:0]));
    if (data[31:0] == 0) fail("no update was skipped with the log full");
    ring_read(REG_UPDATE_COUNT, data);
    if (data[31:0] != 0) fail($sformatf("UPDATE_COUNT[0] %0d with the log full", data[31:0]));

    ready_mode = 0;
    core_cycles(4000);
    foreach (log_kind[n]) if (log_kind[n] == 2) skipped_records++;
    note($sformatf("GAP records %0d, skipped records %0d, skipped total %0d", gap_records,
                   skipped_records, skipped_total));
    ring_read(REG_SKIPPED_COUNT, data);
    if (longint'(data[31:0]) != skipped_total) begin
      fail($sformatf("SKIPPED_COUNT %0d, skipped records add to %0d", data[31:0], skipped_total));
    end
    if (skipped_records == 0) fail("no LOG record of kind 2 after the drain");
    if (gap_records != pulses) fail($sformatf("%0d GAP records for %0d resets", gap_records, pulses));
    check_counters();
  endtask

  // ==========================================================================
  // logwait
  // ==========================================================================

  // With rec_ready low, GAP records fill the log to just below the
  // reservation limit. The update of lander 0 still gets its two entries, and
  // epoch loads of landers 1 and 2 then take the last unreserved entries and
  // wait, one in the recorder and one in the context, so the update record
  // waits behind them. A load in the update window of lander 1 comes while it
  // still waits.
  localparam int LOGWAIT_GAPS = 255;

  task automatic sample_reset_pulse();
    rst_smp_n = 1'b0;
    #(20.0);
    rst_smp_n = 1'b1;
  endtask

  task automatic test_logwait();
    longint index;
    longint epoch_start;
    longint block_end [0:1];
    longint epochs [0:MAX_LANDERS-1];
    longint waiting_loads [$];
    int loads [0:MAX_LANDERS-1];
    int updates_seen = 0;
    int waiting_logged = 0;
    bit window_logged = 1'b0;
    longint window_load;
    logic [47:0] data;

    adc_mode = ADC_TONES;
    ready_mode = 1;
    apply_resets();
    core_cycles(40);
    check_identity();
    clear_schedule();
    load_sincos(1'b1);
    ring_write(REG_CONTROL, {16'h0, CONTROL_UPDATE});

    // Log filled before the first epoch, so blocks start on a known sample
    for (int pulse = 0; pulse < LOGWAIT_GAPS; pulse++) begin
      core_cycles(base_cycles(random_range(200, 240)));
      sample_reset_pulse();
    end
    core_cycles(base_cycles(400));

    // The update of lander 0 is logged at n + D, with bit 6 of that index set
    read_input_index(index);
    epoch_start = index + 800;
    while ((epoch_start + BLOCK_INPUTS - 1 + D) % 128 < 68 ||
           (epoch_start + BLOCK_INPUTS - 1 + D) % 128 > 124) begin
      epoch_start++;
    end
    block_end[0] = epoch_start + BLOCK_INPUTS - 1;
    block_end[1] = next_block_end(block_end[0], 0, 1);
    for (int lander = 0; lander < MAX_LANDERS; lander++) begin
      epochs[lander] = epoch_start;
      loads[lander] = 1;
    end
    write_sets('1, CONFIG_TWINS, epochs);

    // Loads between the offer of lander 0's update and its application
    for (int k = 0; k < 3; k++) begin
      epochs[1] = block_end[0] + 131 + 4 * k;
      waiting_loads.push_back(epochs[1]);
      loads[1]++;
      if (k < 2) begin
        epochs[2] = block_end[0] + 133 + 4 * k;
        waiting_loads.push_back(epochs[2]);
        loads[2]++;
      end
      write_sets((k < 2) ? 8'b110 : 8'b010, CONFIG_TWINS, epochs);
    end

    // Load inside the update window of lander 1, and a later one that
    // replaces its waiting record
    epochs[1] = block_end[1] + D / 2;
    window_load = epochs[1];
    loads[1]++;
    write_sets(8'b010, CONFIG_TWINS, epochs);
    epochs[1] = block_end[1] + D - 20;
    loads[1]++;
    write_sets(8'b010, CONFIG_TWINS, epochs);
    wait_input(int'(block_end[1]) + D + 40);
    core_cycles(200);

    ready_mode = 0;
    core_cycles(4000);

    // The waiting update record leaves with its own index
    foreach (log_kind[n]) begin
      if (log_kind[n] == 0) begin
        updates_seen++;
        if (log_lander[n] != 0 || log_index[n] != block_end[0] + D) begin
          fail($sformatf("update of lander %0d logged at %0d, expected lander 0 at %0d",
                         log_lander[n], log_index[n], block_end[0] + D));
        end
      end
      if (log_kind[n] == 3) begin
        foreach (waiting_loads[k]) if (log_index[n] == waiting_loads[k]) waiting_logged++;
        if (log_lander[n] == 1 && log_index[n] == window_load) window_logged = 1'b1;
      end
    end
    note($sformatf("%0d updates logged, %0d of %0d epoch loads in the window logged, %0d skipped",
                   updates_seen, waiting_logged, waiting_loads.size(), skipped_total));
    if (updates_seen != 1) fail($sformatf("%0d update records, expected 1", updates_seen));

    // A replaced record shows that the context still held records back at
    // the load in the window of lander 1
    if (window_logged) fail("the epoch record of the load in the window of lander 1 was logged");
    if (skipped_total == 0) fail("the update of lander 1 was not skipped");
    ring_read(REG_SKIPPED_COUNT, data);
    if (longint'(data[31:0]) != skipped_total) begin
      fail($sformatf("SKIPPED_COUNT %0d, skipped records add to %0d", data[31:0], skipped_total));
    end
    if (gap_records != LOGWAIT_GAPS) begin
      fail($sformatf("%0d GAP records for %0d resets", gap_records, LOGWAIT_GAPS));
    end
    ring_read(REG_GAP_COUNT, data);
    if (longint'(data[31:0]) != gap_total) begin
      fail($sformatf("GAP_COUNT %0d, GAP records add to %0d", data[31:0], gap_total));
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_read(REG_UPDATE_COUNT + 16'(lander), data);
      if (int'(data[31:0]) != update_logs[lander]) begin
        fail($sformatf("UPDATE_COUNT[%0d] %0d, update records %0d", lander, data[31:0],
                       update_logs[lander]));
      end
      ring_read(REG_EPOCH_STATUS + 16'(lander), data);
      if (int'(data[31:8]) != loads[lander]) begin
        fail($sformatf("EPOCH_STATUS[%0d] counts %0d loads, %0d scheduled", lander, data[31:8],
                       loads[lander]));
      end
      if (epoch_set[lander] != int'(data[4:0]) || epoch_index[lander] != epochs[lander]) begin
        fail($sformatf("lander %0d last epoch record set %0d at %0d, active set %0d from %0d",
                       lander, epoch_set[lander], epoch_index[lander], data[4:0], epochs[lander]));
      end
    end
  endtask

  // ==========================================================================
  // gapstall
  // ==========================================================================

  // With rec_ready low the log fills with GAP records. Once it is full, GAP
  // records wait, first in the recorder and then in the context, and the tag
  // word of the next gap waits behind them, which stops the rounds. The FIFO
  // fills and drops words meanwhile. After the drain the rounds catch up on
  // the words held in the FIFO while every lander runs one set, so the
  // landers' records must stay equal.
  localparam int GAPSTALL_FILL = 250;

  task automatic read_index_pair(output longint first, output longint second);
    read_input_index(first);
    core_cycles(base_cycles(200));
    read_input_index(second);
  endtask

  task automatic test_gapstall();
    longint index;
    longint epoch_start;
    longint epochs [0:MAX_LANDERS-1];
    longint stalled;
    longint later;
    longint processed;
    longint resumed;
    int pulses = 0;
    int stall_gap = -1;
    int gap_seen = 0;
    int outputs;
    logic [47:0] data;

    adc_mode = ADC_TONES;
    ready_mode = 1;
    apply_resets();
    core_cycles(40);
    check_identity();
    clear_schedule();
    load_sincos(1'b1);
    read_input_index(index);
    epoch_start = index + 400;
    for (int lander = 0; lander < MAX_LANDERS; lander++) epochs[lander] = epoch_start;
    write_sets('1, CONFIG_TWINS, epochs);
    wait_input(int'(epoch_start) + 40);

    // Gaps until the rounds stop, which needs a full log
    while (pulses < GAPSTALL_FILL) begin
      core_cycles(base_cycles(random_range(200, 240)));
      sample_reset_pulse();
      pulses++;
    end
    stalled = -1;
    while (stalled < 0 && pulses < GAPSTALL_FILL + 20) begin
      core_cycles(base_cycles(300));
      sample_reset_pulse();
      pulses++;
      core_cycles(base_cycles(300));
      read_index_pair(index, later);
      if (index == later) stalled = later;
    end
    note($sformatf("rounds stopped at index %0d after %0d gaps", stalled, pulses));
    if (stalled < 0) fail("the rounds never stopped behind a waiting GAP record");
    if (pulses < 256) fail($sformatf("the rounds stopped after %0d gaps, with room left in the log",
                                     pulses));

    // The FIFO fills and drops words while the rounds stay stopped
    core_cycles(base_cycles(3000));
    read_input_index(later);
    if (later != stalled) fail($sformatf("INPUT_INDEX moved from %0d to %0d during the stall",
                                         stalled, later));
    ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD});
    twin_check = 1'b1;
    ready_mode = 0;
    core_cycles(base_cycles(8000));

    // Every gap reported, the stall's lost samples in the GAP record after it
    note($sformatf("%0d GAP records for %0d resets, %0d samples; %0d records compared between landers",
                   gap_records, pulses, gap_total, twin_compared));
    if (gap_records != pulses + 1) begin
      fail($sformatf("%0d GAP records, expected %0d resets and one for the words dropped",
                     gap_records, pulses));
    end
    foreach (gap_starts[n]) begin
      if (gap_starts[n] == stalled + 1) stall_gap = n;
    end
    if (stall_gap < 0 || stall_gap + 1 >= gap_starts.size()) begin
      fail($sformatf("no GAP record starts at %0d, after the last sample before the stall",
                     stalled + 1));
    end else begin
      resumed = gap_starts[stall_gap] + gap_counts[stall_gap];
      processed = gap_starts[stall_gap + 1] - resumed;
      note($sformatf("stall: data resumed at %0d, %0d words from the FIFO, then a gap of %0d from %0d",
                     resumed, processed, gap_counts[stall_gap + 1], gap_starts[stall_gap + 1]));
      if (processed != FIFO_WORDS) begin
        fail($sformatf("%0d samples between the stall's GAP records, the FIFO holds %0d",
                       processed, FIFO_WORDS));
      end
    end
    if (twin_compared < 2 * (LANDERS - 1)) fail("too few records to compare between landers");
    ring_read(REG_GAP_COUNT, data);
    if (longint'(data[31:0]) != gap_total) begin
      fail($sformatf("GAP_COUNT %0d, GAP records add to %0d", data[31:0], gap_total));
    end
    check_input_index("after the stall");

    // Inputs processed since the epoch against lander 0's outputs. The
    // outputs are counted before the read, because records that arrive
    // while the ring returns the packet come from inputs after its access
    // point.
    outputs = sample_last[0] + 1;
    read_input_index(index);
    processed = index + 1 - epoch_start - gap_total;
    note($sformatf("%0d inputs processed, lander 0 at output %0d", processed, outputs - 1));
    if (processed < 32 * longint'(outputs) || processed > 32 * longint'(outputs) + 40) begin
      fail($sformatf("%0d inputs processed but lander 0 has given %0d outputs", processed,
                     outputs));
    end
  endtask

  // ==========================================================================
  // residual
  // ==========================================================================

  // Three tones on adjacent bins give nearly equal magnitudes there, so the
  // interpolation turns a small error of the transform into a large change
  // of the residual. The bins lie in the negative half, where the last stage
  // uses the twiddles of the fourth octant.
  localparam int RESIDUAL_BLOCKS = 2;

  task automatic test_residual();
    longint index;
    longint epochs [0:MAX_LANDERS-1];
    logic [47:0] data;

    for (int tone = 0; tone < 3; tone++) tone_phase[tone] = 32'(tone) * 32'h5000_0000;
    adc_mode = ADC_PEAK;
    residual_check = 1'b1;
    apply_resets();
    core_cycles(40);
    check_identity();
    clear_schedule();
    load_sincos(1'b1);
    ring_write(REG_CONTROL, {16'h0, CONTROL_RECORD | CONTROL_UPDATE});
    read_input_index(index);
    for (int lander = 0; lander < MAX_LANDERS; lander++) epochs[lander] = index + 400;
    write_sets('1, CONFIG_TWINS, epochs);

    while (residuals_compared < RESIDUAL_BLOCKS) core_cycles(2000);
    note($sformatf("%0d residuals compared, the last %0d", residuals_compared,
                   log_value[log_value.size() - 1]));
    ring_read(REG_STATUS, data);
    if (data[2:0] != 3'b000) fail($sformatf("STATUS reads %h (late or slip)", data));
  endtask

  // ==========================================================================
  // far epoch
  // ==========================================================================

  // A set whose epoch start lies 2^30 inputs ahead is fetched into the
  // shadow but must not load for the rest of the run.
  task automatic far_epoch();
    longint index;
    longint epochs [0:MAX_LANDERS-1];
    logic [47:0] status_before [0:MAX_LANDERS-1];
    logic [47:0] status_after;
    logic [47:0] data;

    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_read(REG_EPOCH_STATUS + 16'(lander), status_before[lander]);
    end
    read_input_index(index);
    for (int lander = 0; lander < LANDERS; lander++) begin
      epochs[lander] = (index + 64'h4000_0000 + 300) & 64'hFFFF_FFFF;
    end
    write_sets('1, CONFIG_RESAMPLE, epochs);
    wait_input(int'(index) + 900);
    core_cycles(500);
    for (int lander = 0; lander < LANDERS; lander++) begin
      ring_read(REG_EPOCH_STATUS + 16'(lander), status_after);
      if (status_after[31:0] != status_before[lander][31:0]) begin
        fail($sformatf("lander %0d set with epoch %0d loaded: EPOCH_STATUS %h, before %h",
                     lander, epochs[lander], status_after, status_before[lander]));
      end
      if (epoch_logs[lander] != 1) begin
        fail($sformatf("lander %0d logged %0d epochs", lander, epoch_logs[lander]));
      end
    end
    ring_read(REG_STATUS, data);
    if (data[1] != 1'b0) fail($sformatf("STATUS %h after the far epochs (late epoch)", data));
  endtask

  // ==========================================================================
  // capture
  // ==========================================================================

  // Scan protocol at 25 MHz. clk_shift stays low for 70 ns around every
  // scan_en edge, so the OCCs see scan_en settle before any shift pulse.
  // This run is kept out of the release bench because the final netlist has
  // stitched chains, which a shift would scramble.
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real SCAN_EDGE_NS  = 70.0;

  int capture_changes = 0;
  bit capture_window = 1'b0;

  always @(rec_data) if (capture_window) capture_changes++;

  task automatic shift_pulse();
    #(SHIFT_HALF_NS / 2.0);
    clk_shift = 1'b1;
    #(SHIFT_HALF_NS);
    clk_shift = 1'b0;
    #(SHIFT_HALF_NS / 2.0);
  endtask

  // Unloads chain 31 while two marker bits and the new smp and core bits
  // go in; the markers come out after two shifts.
  task automatic scan_load(input bit core_enable, input bit smp_enable,
                           input bit old_core, input bit old_smp, input string when);
    logic [3:0] shifted;
    logic [3:0] seen;
    shifted = {1'b1, 1'b0, smp_enable, core_enable};
    #(SCAN_EDGE_NS);
    scan_en = 1'b1;
    #(SCAN_EDGE_NS);
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      seen[bit_index] = scan_out[31];
      scan_in[31] = shifted[bit_index];
      shift_pulse();
    end
    #(SCAN_EDGE_NS);
    scan_en = 1'b0;
    if (seen !== {old_smp, old_core, 2'b10}) begin
      fail($sformatf("%s: chain 31 gives %b, expected smp %b, core %b, then markers 10", when,
                     seen, old_smp, old_core));
    end
  endtask

  // One capture window; the ring pattern puts a clk_shift pulse in its middle
  task automatic capture_window_run(input bit ring_pulse, input int expected, input string when);
    capture_changes = 0;
    capture_window = 1'b1;
    rec_ready = 1'b1;
    scan_in[31] = 1'b1;
    #(100.0);
    if (ring_pulse) shift_pulse();
    #(100.0);
    rec_ready = 1'b0;
    capture_window = 1'b0;
    scan_in[31] = 1'b0;
    if (capture_changes != expected) begin
      fail($sformatf("%s: record stream moved %0d times, expected %0d", when, capture_changes,
                     expected));
    end
  endtask

  // A functional start leaves records waiting, then the run stays in test mode
  task automatic test_capture();
    longint first_epoch;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_RECORD, first_epoch);
    wait_input(int'(first_epoch) + 40);
    ready_mode = 1;
    core_cycles(base_cycles(6000));
    if (rec_valid !== 1'b1) fail("no record waits for the capture patterns");

    // Test mode with clk_shift, scan_en and rec_ready low
    ready_mode = 3;
    @(negedge clk_core);
    rec_ready = 1'b0;
    test_mode = 1'b1;
    #(200.0);

    // Each core pattern takes exactly two records, since every pulse of the
    // OCC accepts one; smp and ring patterns take none.
    scan_load(1'b1, 1'b0, 1'b0, 1'b0, "first load");
    capture_window_run(1'b0, 2, "first core pattern");
    scan_load(1'b1, 1'b0, 1'b1, 1'b0, "second load");
    capture_window_run(1'b0, 2, "second core pattern");
    scan_load(1'b0, 1'b1, 1'b1, 1'b0, "smp load");
    capture_window_run(1'b0, 0, "smp pattern");
    scan_load(1'b0, 1'b0, 1'b0, 1'b1, "ring load");
    capture_window_run(1'b1, 0, "ring pattern");
    scan_load(1'b1, 1'b0, 1'b0, 1'b0, "load after the ring pattern");
    capture_window_run(1'b0, 2, "third core pattern");
    scan_load(1'b0, 1'b0, 1'b1, 1'b0, "last unload");
    if (rec_valid !== 1'b1) fail("the backlog ran out during the patterns");
  endtask

  // ==========================================================================
  // status
  // ==========================================================================

  localparam logic [2:0] FLAG_LATE_UPDATE = 3'b001;
  localparam logic [2:0] FLAG_LATE_EPOCH  = 3'b010;
  localparam logic [2:0] FLAG_SLIP        = 3'b100;

  // Starts one access; the caller waits for access_request to fall
  task automatic ring_start(input bit write, input logic [15:0] address, input logic [47:0] data);
    access_write = write;
    access_address = address;
    access_wdata = data;
    access_burst = 0;
    access_request = 1'b1;
  endtask

  task automatic status_write(input logic [47:0] data, input logic [7:0] expected,
                              input string when);
    logic [47:0] unused;
    logic [7:0]  status;
    ring_access(1'b1, REG_STATUS, data, unused, status);
    if (status != expected) begin
      fail($sformatf("%s: STATUS write of %h returned status %h, expected %h", when, data, status,
                     expected));
    end
  endtask

  task automatic status_expect(input logic [2:0] flags, input string when);
    logic [47:0] data;
    ring_read(REG_STATUS, data);
    if (data != {45'h0, flags}) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", when, data, flags));
    end
  endtask

  // Next set of one lander, its start already passed
  task automatic late_epoch_event(input int lander);
    longint index;
    longint epochs [0:MAX_LANDERS-1];
    read_input_index(index);
    epochs[lander] = index - 100;
    write_sets(8'(1 << lander), CONFIG_TONES, epochs);
    core_cycles(400);
  endtask

  function automatic int update_record(input int lander);
    foreach (log_kind[n]) begin
      if (log_lander[n] == lander && (log_kind[n] == 0 || log_kind[n] == 1)) return n;
    end
    return -1;
  endfunction

  // At this period the rounds fall behind the inputs, so words are dropped
  // and lander 0 reaches sample n + D before its first update is ready. The
  // context's own check calls that a fault, which it is at the rated clock,
  // so assertions are off while the core runs slow.
  localparam real SLOW_PERIOD_NS = 12.0;

  task automatic late_update_event(input longint first_epoch);
    real kept;
    int  found = -1;
    wait_input(int'(first_epoch) + BLOCK_INPUTS - 100);
    kept = period_ns;
    $assertoff;
    period_ns = SLOW_PERIOD_NS;
    while (found < 0 && input_estimate < int'(first_epoch) + BLOCK_INPUTS + 1000) begin
      core_cycles(100);
      found = update_record(0);
    end
    period_ns = kept;
    core_cycles(20);
    $asserton;
    if (found < 0) begin
      fail("no update record for the first block of lander 0");
      return;
    end
    note($sformatf("lander 0 update: kind %0d, offset %0d, index %0d, %0d GAP records",
                   log_kind[found], log_offset[found], log_index[found], gap_records));
    if (log_kind[found] != 1 || log_offset[found] > D) fail("the update of lander 0 was not late");
    core_cycles(200);
  endtask

  task automatic read_only_writes();
    logic [15:0] addresses [$];
    logic [47:0] value;
    logic [47:0] again;
    logic [47:0] unused;
    logic [7:0]  status;
    addresses.push_back(REG_ID);
    addresses.push_back(REG_CONFIG);
    for (logic [15:0] address = REG_INPUT_INDEX; address <= REG_UPDATE_LATENCY; address++) begin
      addresses.push_back(address);
    end
    for (int lander = 0; lander < LANDERS; lander++) begin
      addresses.push_back(REG_EPOCH_STATUS + 16'(lander));
      addresses.push_back(REG_UPDATE_COUNT + 16'(lander));
    end
    foreach (addresses[n]) begin
      ring_read(addresses[n], value);
      ring_access(1'b1, addresses[n], ~value, unused, status);
      if (status != STATUS_ERROR) begin
        fail($sformatf("write to read-only %h returned status %h", addresses[n], status));
      end
      ring_read(addresses[n], again);
      if (addresses[n] != REG_INPUT_INDEX && again != value) begin
        fail($sformatf("refused write to %h changed it from %h to %h", addresses[n], value, again));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Flag event and clear in one core cycle
  // --------------------------------------------------------------------------

  // Last rising edge of clk_smp and falling edge of clk_ring
  real smp_rise_ns = 0.0;
  real ring_fall_ns = 0.0;

  always @(posedge clk_smp) smp_rise_ns = $realtime;
  always @(negedge clk_ring) ring_fall_ns = $realtime;

  // Clocks run at their nominal periods in this run
  function automatic real ring_fall_after(input real at_ns);
    return ring_fall_ns + 50.0 * $ceil((at_ns - ring_fall_ns) / 50.0);
  endfunction

  // Cycles that follow a flag event met by its clear, from the register
  // file's own check
  int unsigned status_races = 0;

`ifdef OLR_STATUS_COVER
  always @(posedge clk_core) begin
    if (dut.u_regs.status_met != 3'b000) status_races++;
  end
`endif

  // The first input word after a restart follows the decimation grid, so
  // rst_smp_n always rises at this phase of it.
  localparam int RESTART_PHASE = 4;

  // A set of lander 2 whose start falls into an input gap loads late with
  // the first word after the restart. A STATUS write clears the flag with
  // its access point offset_ns after rst_smp_n rises; flag is read after.
  task automatic race_attempt(input real offset_ns, output bit flag);
    longint index;
    longint epochs [0:MAX_LANDERS-1];
    longint count;
    logic [47:0] data;
    int  loads;
    int  races;
    real release_ns;
    real start_ns;

    races = status_races;
    read_input_index(index);
    epochs[2] = index + 80;
    loads = epoch_logs[2];
    write_sets(8'b100, CONFIG_TONES, epochs);
    wait_input(int'(epochs[2]) - 8);
    rst_smp_n = 1'b0;
    #1;

    // Release on a falling edge of clk_smp, and the packet on a falling
    // edge of clk_ring that one stretched phase moves into place
    count = smp_since_count;
    release_ns = smp_rise_ns + 7.8125;
    while (release_ns < $realtime + 2500.0 || ((count - 3) & 7) != RESTART_PHASE) begin
      count++;
      release_ns = release_ns + 15.625;
    end
    start_ns = release_ns + offset_ns - 525.0;
    while (start_ns < ring_fall_ns + 100.0) begin
      release_ns = release_ns + 125.0;
      start_ns = start_ns + 125.0;
    end
    ring_stretch_ns = start_ns - ring_fall_ns - 50.0 * $floor((start_ns - ring_fall_ns) / 50.0);

    if (release_ns < start_ns) begin
      #(release_ns - $realtime);
      rst_smp_n = 1'b1;
    end
    #(start_ns - 5.0 - $realtime);
    ring_start(1'b1, REG_STATUS, 48'h2);
    if (release_ns >= start_ns) begin
      #(release_ns - $realtime);
      rst_smp_n = 1'b1;
    end
    wait (!access_request);
    if (access_status != STATUS_DONE) begin
      fail($sformatf("clear at a late load returned status %h", access_status));
    end
    core_cycles(600);

    ring_read(REG_STATUS, data);
    flag = data[1];
    if (data[47:2] != '0 || data[0] != 1'b0) begin
      fail($sformatf("STATUS reads %h at a late load", data));
    end
    if (status_races != races && !flag) begin
      fail("the late load met its clear, but the flag reads clear");
    end
    if (epoch_logs[2] != loads + 1 || epoch_index[2] <= epochs[2]) begin
      fail($sformatf("lander 2 set with start %0d: %0d loads, last at %0d", epochs[2],
                     epoch_logs[2] - loads, epoch_index[2]));
    end
    if (flag) begin
      status_write(48'h2, STATUS_DONE, "clear after the late load");
      status_expect(3'b000, "clear after the late load");
    end
  endtask

  // No port puts a late load and its clear into one core cycle, as each comes through a
  // synchroniser, so the offset is searched until the register file's check has judged a meeting.
  localparam int RACE_SEARCH = 16;
  localparam int RACE_TRIES  = 24;

  task automatic status_race();
    real low_ns = -1500.0;
    real high_ns = 5000.0;
    real offset_ns;
    bit  flag;
    int  tries = 0;
    int  errors_before = errors;

    // The flag stays set when the clear comes first, and is clear when it
    // comes last. The search stops at its first error.
    race_attempt(low_ns, flag);
    if (!flag) fail("a clear long before the late load left the flag clear");
    if (errors == errors_before) begin
      race_attempt(high_ns, flag);
      if (flag) fail("a clear long after the late load left the flag set");
    end
    for (int step = 0; step < RACE_SEARCH && high_ns - low_ns > 1.0; step++) begin
      if (errors != errors_before) break;
      offset_ns = (low_ns + high_ns) / 2.0;
      race_attempt(offset_ns, flag);
      if (flag) low_ns = offset_ns;
      else high_ns = offset_ns;
    end
    if (errors == errors_before) begin
      note($sformatf("clear and late load meet near an offset of %0.1f ns", low_ns));
    end

    // Around the boundary, until the RTL counts a meeting
    while (tries < RACE_TRIES && status_races == 0 && errors == errors_before) begin
      race_attempt(low_ns - 3.0 + real'(tries % 5), flag);
      tries++;
    end
`ifdef OLR_STATUS_COVER
    note($sformatf("%0d tries near the boundary, %0d cycles of an event meeting its clear", tries,
                   status_races));
    if (status_races == 0) fail("no flag event met its clear in one core cycle");
`else
    note("meetings are not counted without OLR_STATUS_COVER; the formal cover of olr_regs stands for them");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The access point of a STATUS write swept in 5 ns steps across the end of
  // the window. Cycles count from the pin, and the core leaves reset on the
  // second edge. The node sees the core ready through its own synchroniser,
  // for which four ring cycles are allowed.
  localparam int  WINDOW_STEPS    = 69;
  localparam real WINDOW_START_NS = 180.0;
  localparam int  WINDOW_CYCLES   = 31 + 2;
  localparam real NODE_LAG_NS     = 4.0 * 50.0;

  task automatic status_reset_window();
    logic [7:0] status;
    real    offset_ns;
    real    start_ns;
    real    access_ns;
    real    release_ns;
    longint released;
    int     cycles;
    int     first_done = 1 << 30;
    int     last_error = -1;
    int     node_lag_cycles;

    node_lag_cycles = cycles_in(NODE_LAG_NS);

    rst_core_n = 1'b0;
    status_write(48'h7, STATUS_ERROR, "during a core reset");
    rst_core_n = 1'b1;

    for (int step = 0; step < WINDOW_STEPS; step++) begin
      core_cycles(60);
      offset_ns = WINDOW_START_NS + 5.0 * real'(step);
      rst_core_n = 1'b0;
      start_ns = ring_fall_after($realtime + ((offset_ns > 405.0) ? offset_ns - 405.0 : 20.0));
      access_ns = start_ns + 525.0;
      release_ns = access_ns - offset_ns;
      #(start_ns - 5.0 - $realtime);
      ring_start(1'b1, REG_STATUS, 48'h7);
      #(release_ns - $realtime);
      rst_core_n = 1'b1;
      released = core_count;
      #(access_ns - $realtime);
      cycles = int'(core_count - released);
      wait (!access_request);
      status = access_status;
      clear_stream_state();
      gap_total = 0;
      overflow_total = 0;

      if (status == STATUS_DONE) begin
        if (cycles < first_done) first_done = cycles;
        if (cycles < WINDOW_CYCLES) begin
          fail($sformatf("STATUS write done %0d core cycles after the reset pin rose", cycles));
        end
      end else if (status == STATUS_ERROR) begin
        if (cycles > last_error) last_error = cycles;
      end else begin
        fail($sformatf("STATUS write %0d core cycles after a core reset: status %h", cycles,
                       status));
      end
    end
    if (first_done < (1 << 30)) begin
      note($sformatf("STATUS writes after a core reset: error up to %0d, done from %0d core cycles",
                     last_error, first_done));
    end
    if (first_done > WINDOW_CYCLES + node_lag_cycles) fail("no STATUS write done after the window");
    if (last_error >= WINDOW_CYCLES + node_lag_cycles) begin
      fail("STATUS write refused long after the window");
    end
  endtask

  task automatic test_status();
    longint first_epoch;

    adc_mode = ADC_TONES;
    bring_up(CONFIG_TONES, CONTROL_UPDATE, first_epoch);
    ring_expect(REG_ID, 48'h0000_4F4C_5203, "ID of the deep-store derivative");
    status_expect(3'b000, "after reset");

    // Each flag from its own event
    late_update_event(first_epoch);
    status_expect(FLAG_LATE_UPDATE, "after the late update");
    ring_write(REG_CONTROL, 48'h0);
    read_only_writes();
    late_epoch_event(1);
    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after the late epoch");

    // Writes that clear nothing
    status_write(48'h0, STATUS_DONE, "write of 0");
    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of 0");
    status_write(48'hFFFF_FFFF_FFF8, STATUS_DONE, "write of bits 47:3");
    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of bits 47:3");
    status_write({45'h0, FLAG_SLIP}, STATUS_DONE, "write of the slip bit");
    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of the slip bit");

    // Each flag cleared by its own bit, the other kept
    status_write({45'h0, FLAG_LATE_EPOCH}, STATUS_DONE, "clear of the late epoch");
    status_expect(FLAG_LATE_UPDATE, "after the clear of the late epoch");
    late_epoch_event(1);
    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a second late epoch");
    status_write({45'h0, FLAG_LATE_UPDATE}, STATUS_DONE, "clear of the late update");
    status_expect(FLAG_LATE_EPOCH, "after the clear of the late update");
    status_write({45'h0, FLAG_LATE_EPOCH}, STATUS_DONE, "clear of the last flag");
    status_expect(3'b000, "after the clear of the last flag");

    status_race();
    status_reset_window();
  endtask

  // ==========================================================================
  // Test sequencing
  // ==========================================================================

  // Each test runs in a process of its own
  int selected = -1;
  bit test_done = 1'b0;

  initial begin
    wait (selected == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_resets();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_ring();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_stall();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_epoch_window();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_resample();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_bitexact();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_reset4();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_logfull();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_capture();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_logwait();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_gapstall();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_residual();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 13);
    test_status();
    test_done = 1'b1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;

    $readmemh("tb/vectors/sincos.hex", sincos_words);
    $readmemh("tb/vectors/tone.hex", tone_words);
    $readmemh("tb/vectors/workload.hex", workload_words);
    $readmemh("tb/vectors/bitexact_adc.hex", bitexact_adc);
    $readmemh("tb/vectors/bitexact_records.hex", bitexact_records);
    $readmemh("tb/vectors/bitexact_delay.hex", bitexact_delay);
    $readmemh("tb/vectors/bitexact_cubic.hex", bitexact_cubic);
    $readmemh("tb/vectors/bitexact_cubic_words.hex", cubic_words);

    core_start_ns = real'(random_range(0, 7000)) / 1000.0;
    smp_start_ns = real'(random_range(0, 15000)) / 1000.0;
    ring_start_ns = real'(random_range(0, 49000)) / 1000.0;

    case (test_name)
      "workload": watchdog_ns = 14.0e6;
      "stall":    watchdog_ns = 16.0e6;
      "bitexact": watchdog_ns = 2.0e6;
      "epoch_window": watchdog_ns = 6.0e6;
      "logwait":      watchdog_ns = 5.0e6;
      default:    watchdog_ns = 4.0e6;
    endcase
    watchdog_armed = 1'b1;

    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     selected = 0;
      "resets":       selected = 1;
      "ring":         selected = 2;
      "stall":        selected = 3;
      "epoch_window": selected = 4;
      "resample":     selected = 5;
      "bitexact":     selected = 6;
      "reset4":       selected = 7;
      "logfull":      selected = 8;
      "capture":      selected = 9;
      "logwait":      selected = 10;
      "gapstall":     selected = 11;
      "residual":     selected = 12;
      "status":       selected = 13;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Clocks apart by 200 ppm sweep their phases through each other
    if (test_name == "workload") begin
      core_ppm = 100.0;
      smp_ppm = -100.0;
      ring_ppm = 37.0;
    end
    clocks_running = 1'b1;
    if (selected >= 0) wait (test_done);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    $display("ERROR watchdog expired after %0.0f ns in %s", watchdog_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
