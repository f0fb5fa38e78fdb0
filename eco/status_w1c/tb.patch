diff -ru a/tb/olr_tb.sv b/tb/olr_tb.sv
--- a/tb/olr_tb.sv
+++ b/tb/olr_tb.sv
@@ -156,16 +156,15 @@
   real ring_start_ns = 0.0;
   bit  clocks_running = 1'b0;
 
+  // The period is read at every edge, so that a run can slow the core down
   initial begin : core_clock
     real edge_ns;
-    real half_ns;
     wait (clocks_running);
-    half_ns = period_ns * (1.0 + core_ppm * 1.0e-6) / 2.0;
     edge_ns = core_start_ns;
     forever begin
       #(edge_ns - $realtime);
       clk_core = ~clk_core;
-      edge_ns = edge_ns + half_ns;
+      edge_ns = edge_ns + period_ns * (1.0 + core_ppm * 1.0e-6) / 2.0;
     end
   end
 
@@ -182,6 +181,9 @@
     end
   end
 
+  // One phase can be stretched to move the edges against the other clocks
+  real ring_stretch_ns = 0.0;
+
   initial begin : ring_clock
     real edge_ns;
     real half_ns;
@@ -191,7 +193,8 @@
     forever begin
       #(edge_ns - $realtime);
       clk_ring = ~clk_ring;
-      edge_ns = edge_ns + half_ns;
+      edge_ns = edge_ns + half_ns + ring_stretch_ns;
+      ring_stretch_ns = 0.0;
     end
   end
 
@@ -2662,6 +2665,372 @@
   endtask
 
   // ==========================================================================
+  // status
+  // ==========================================================================
+
+  localparam logic [2:0] FLAG_LATE_UPDATE = 3'b001;
+  localparam logic [2:0] FLAG_LATE_EPOCH  = 3'b010;
+  localparam logic [2:0] FLAG_SLIP        = 3'b100;
+
+  // Starts one access; the caller waits for access_request to fall
+  task automatic ring_start(input bit write, input logic [15:0] address, input logic [47:0] data);
+    access_write = write;
+    access_address = address;
+    access_wdata = data;
+    access_burst = 0;
+    access_request = 1'b1;
+  endtask
+
+  task automatic status_write(input logic [47:0] data, input logic [7:0] expected,
+                              input string when);
+    logic [47:0] unused;
+    logic [7:0]  status;
+    ring_access(1'b1, REG_STATUS, data, unused, status);
+    if (status != expected) begin
+      fail($sformatf("%s: STATUS write of %h returned status %h, expected %h", when, data, status,
+                     expected));
+    end
+  endtask
+
+  task automatic status_expect(input logic [2:0] flags, input string when);
+    logic [47:0] data;
+    ring_read(REG_STATUS, data);
+    if (data != {45'h0, flags}) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h", when, data, flags));
+    end
+  endtask
+
+  // Next set of one lander, its start already passed
+  task automatic late_epoch_event(input int lander);
+    longint index;
+    longint epochs [0:MAX_LANDERS-1];
+    read_input_index(index);
+    epochs[lander] = index - 100;
+    write_sets(8'(1 << lander), CONFIG_TONES, epochs);
+    core_cycles(400);
+  endtask
+
+  function automatic int update_record(input int lander);
+    foreach (log_kind[n]) begin
+      if (log_lander[n] == lander && (log_kind[n] == 0 || log_kind[n] == 1)) return n;
+    end
+    return -1;
+  endfunction
+
+  // At this period the rounds fall behind the inputs, so words are dropped
+  // and lander 0 reaches sample n + D before its first update is ready. The
+  // context's own check calls that a fault, which it is at the rated clock,
+  // so assertions are off while the core runs slow.
+  localparam real SLOW_PERIOD_NS = 12.0;
+
+  task automatic late_update_event(input longint first_epoch);
+    real kept;
+    int  found = -1;
+    wait_input(int'(first_epoch) + BLOCK_INPUTS - 100);
+    kept = period_ns;
+    $assertoff;
+    period_ns = SLOW_PERIOD_NS;
+    while (found < 0 && input_estimate < int'(first_epoch) + BLOCK_INPUTS + 1000) begin
+      core_cycles(100);
+      found = update_record(0);
+    end
+    period_ns = kept;
+    core_cycles(20);
+    $asserton;
+    if (found < 0) begin
+      fail("no update record for the first block of lander 0");
+      return;
+    end
+    note($sformatf("lander 0 update: kind %0d, offset %0d, index %0d, %0d GAP records",
+                   log_kind[found], log_offset[found], log_index[found], gap_records));
+    if (log_kind[found] != 1 || log_offset[found] > D) fail("the update of lander 0 was not late");
+    core_cycles(200);
+  endtask
+
+  task automatic read_only_writes();
+    logic [15:0] addresses [$];
+    logic [47:0] value;
+    logic [47:0] again;
+    logic [47:0] unused;
+    logic [7:0]  status;
+    addresses.push_back(REG_ID);
+    addresses.push_back(REG_CONFIG);
+    for (logic [15:0] address = REG_INPUT_INDEX; address <= REG_UPDATE_LATENCY; address++) begin
+      addresses.push_back(address);
+    end
+    for (int lander = 0; lander < LANDERS; lander++) begin
+      addresses.push_back(REG_EPOCH_STATUS + 16'(lander));
+      addresses.push_back(REG_UPDATE_COUNT + 16'(lander));
+    end
+    foreach (addresses[n]) begin
+      ring_read(addresses[n], value);
+      ring_access(1'b1, addresses[n], ~value, unused, status);
+      if (status != STATUS_ERROR) begin
+        fail($sformatf("write to read-only %h returned status %h", addresses[n], status));
+      end
+      ring_read(addresses[n], again);
+      if (addresses[n] != REG_INPUT_INDEX && again != value) begin
+        fail($sformatf("refused write to %h changed it from %h to %h", addresses[n], value, again));
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Flag event and clear in one core cycle
+  // --------------------------------------------------------------------------
+
+  // Last rising edge of clk_smp and falling edge of clk_ring
+  real smp_rise_ns = 0.0;
+  real ring_fall_ns = 0.0;
+
+  always @(posedge clk_smp) smp_rise_ns = $realtime;
+  always @(negedge clk_ring) ring_fall_ns = $realtime;
+
+  // Clocks run at their nominal periods in this run
+  function automatic real ring_fall_after(input real at_ns);
+    return ring_fall_ns + 50.0 * $ceil((at_ns - ring_fall_ns) / 50.0);
+  endfunction
+
+  // Cycles that follow a flag event met by its clear, from the register
+  // file's own check
+  int unsigned status_races = 0;
+
+`ifdef OLR_STATUS_COVER
+  always @(posedge clk_core) begin
+    if (dut.u_regs.status_met != 3'b000) status_races++;
+  end
+`endif
+
+  // The first input word after a restart follows the decimation grid, so
+  // rst_smp_n always rises at this phase of it.
+  localparam int RESTART_PHASE = 4;
+
+  // A set of lander 2 whose start falls into an input gap loads late with
+  // the first word after the restart. A STATUS write clears the flag with
+  // its access point offset_ns after rst_smp_n rises; flag is read after.
+  task automatic race_attempt(input real offset_ns, output bit flag);
+    longint index;
+    longint epochs [0:MAX_LANDERS-1];
+    longint count;
+    logic [47:0] data;
+    int  loads;
+    int  races;
+    real release_ns;
+    real start_ns;
+
+    races = status_races;
+    read_input_index(index);
+    epochs[2] = index + 80;
+    loads = epoch_logs[2];
+    write_sets(8'b100, CONFIG_TONES, epochs);
+    wait_input(int'(epochs[2]) - 8);
+    rst_smp_n = 1'b0;
+    #1;
+
+    // Release on a falling edge of clk_smp, and the packet on a falling
+    // edge of clk_ring that one stretched phase moves into place
+    count = smp_since_count;
+    release_ns = smp_rise_ns + 7.8125;
+    while (release_ns < $realtime + 2500.0 || ((count - 3) & 7) != RESTART_PHASE) begin
+      count++;
+      release_ns = release_ns + 15.625;
+    end
+    start_ns = release_ns + offset_ns - 525.0;
+    while (start_ns < ring_fall_ns + 100.0) begin
+      release_ns = release_ns + 125.0;
+      start_ns = start_ns + 125.0;
+    end
+    ring_stretch_ns = start_ns - ring_fall_ns - 50.0 * $floor((start_ns - ring_fall_ns) / 50.0);
+
+    if (release_ns < start_ns) begin
+      #(release_ns - $realtime);
+      rst_smp_n = 1'b1;
+    end
+    #(start_ns - 5.0 - $realtime);
+    ring_start(1'b1, REG_STATUS, 48'h2);
+    if (release_ns >= start_ns) begin
+      #(release_ns - $realtime);
+      rst_smp_n = 1'b1;
+    end
+    wait (!access_request);
+    if (access_status != STATUS_DONE) begin
+      fail($sformatf("clear at a late load returned status %h", access_status));
+    end
+    core_cycles(600);
+
+    ring_read(REG_STATUS, data);
+    flag = data[1];
+    if (data[47:2] != '0 || data[0] != 1'b0) begin
+      fail($sformatf("STATUS reads %h at a late load", data));
+    end
+    if (status_races != races && !flag) begin
+      fail("the late load met its clear, but the flag reads clear");
+    end
+    if (epoch_logs[2] != loads + 1 || epoch_index[2] <= epochs[2]) begin
+      fail($sformatf("lander 2 set with start %0d: %0d loads, last at %0d", epochs[2],
+                     epoch_logs[2] - loads, epoch_index[2]));
+    end
+    if (flag) begin
+      status_write(48'h2, STATUS_DONE, "clear after the late load");
+      status_expect(3'b000, "clear after the late load");
+    end
+  endtask
+
+  // No port puts a late load and its clear into one core cycle, as each comes through a
+  // synchroniser, so the offset is searched until the register file's check has judged a meeting.
+  localparam int RACE_SEARCH = 16;
+  localparam int RACE_TRIES  = 24;
+
+  task automatic status_race();
+    real low_ns = -1500.0;
+    real high_ns = 5000.0;
+    real offset_ns;
+    bit  flag;
+    int  tries = 0;
+    int  errors_before = errors;
+
+    // The flag stays set when the clear comes first, and is clear when it
+    // comes last. The search stops at its first error.
+    race_attempt(low_ns, flag);
+    if (!flag) fail("a clear long before the late load left the flag clear");
+    if (errors == errors_before) begin
+      race_attempt(high_ns, flag);
+      if (flag) fail("a clear long after the late load left the flag set");
+    end
+    for (int step = 0; step < RACE_SEARCH && high_ns - low_ns > 1.0; step++) begin
+      if (errors != errors_before) break;
+      offset_ns = (low_ns + high_ns) / 2.0;
+      race_attempt(offset_ns, flag);
+      if (flag) low_ns = offset_ns;
+      else high_ns = offset_ns;
+    end
+    if (errors == errors_before) begin
+      note($sformatf("clear and late load meet near an offset of %0.1f ns", low_ns));
+    end
+
+    // Around the boundary, until the RTL counts a meeting
+    while (tries < RACE_TRIES && status_races == 0 && errors == errors_before) begin
+      race_attempt(low_ns - 3.0 + real'(tries % 5), flag);
+      tries++;
+    end
+`ifdef OLR_STATUS_COVER
+    note($sformatf("%0d tries near the boundary, %0d cycles of an event meeting its clear", tries,
+                   status_races));
+    if (status_races == 0) fail("no flag event met its clear in one core cycle");
+`else
+    note("meetings are not counted without OLR_STATUS_COVER; the formal cover of olr_regs stands for them");
+`endif
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset
+  // --------------------------------------------------------------------------
+
+  // The access point of a STATUS write swept in 5 ns steps across the end of
+  // the window. Cycles count from the pin, and the core leaves reset on the
+  // second edge. The node sees the core ready through its own synchroniser,
+  // for which four ring cycles are allowed.
+  localparam int  WINDOW_STEPS    = 69;
+  localparam real WINDOW_START_NS = 180.0;
+  localparam int  WINDOW_CYCLES   = 31 + 2;
+  localparam int  NODE_LAG_CYCLES = 27;
+
+  task automatic status_reset_window();
+    logic [7:0] status;
+    real    offset_ns;
+    real    start_ns;
+    real    access_ns;
+    real    release_ns;
+    longint released;
+    int     cycles;
+    int     first_done = 1 << 30;
+    int     last_error = -1;
+
+    rst_core_n = 1'b0;
+    status_write(48'h7, STATUS_ERROR, "during a core reset");
+    rst_core_n = 1'b1;
+
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+      core_cycles(60);
+      offset_ns = WINDOW_START_NS + 5.0 * real'(step);
+      rst_core_n = 1'b0;
+      start_ns = ring_fall_after($realtime + ((offset_ns > 405.0) ? offset_ns - 405.0 : 20.0));
+      access_ns = start_ns + 525.0;
+      release_ns = access_ns - offset_ns;
+      #(start_ns - 5.0 - $realtime);
+      ring_start(1'b1, REG_STATUS, 48'h7);
+      #(release_ns - $realtime);
+      rst_core_n = 1'b1;
+      released = core_count;
+      #(access_ns - $realtime);
+      cycles = int'(core_count - released);
+      wait (!access_request);
+      status = access_status;
+      clear_stream_state();
+      gap_total = 0;
+      overflow_total = 0;
+
+      if (status == STATUS_DONE) begin
+        if (cycles < first_done) first_done = cycles;
+        if (cycles < WINDOW_CYCLES) begin
+          fail($sformatf("STATUS write done %0d core cycles after the reset pin rose", cycles));
+        end
+      end else if (status == STATUS_ERROR) begin
+        if (cycles > last_error) last_error = cycles;
+      end else begin
+        fail($sformatf("STATUS write %0d core cycles after a core reset: status %h", cycles,
+                       status));
+      end
+    end
+    if (first_done < (1 << 30)) begin
+      note($sformatf("STATUS writes after a core reset: error up to %0d, done from %0d core cycles",
+                     last_error, first_done));
+    end
+    if (first_done > WINDOW_CYCLES + NODE_LAG_CYCLES) fail("no STATUS write done after the window");
+    if (last_error >= WINDOW_CYCLES + NODE_LAG_CYCLES) begin
+      fail("STATUS write refused long after the window");
+    end
+  endtask
+
+  task automatic test_status();
+    longint first_epoch;
+
+    adc_mode = ADC_TONES;
+    bring_up(CONFIG_TONES, CONTROL_UPDATE, first_epoch);
+    ring_expect(REG_ID, 48'h0000_4F4C_5202, "ID of release 1.1");
+    status_expect(3'b000, "after reset");
+
+    // Each flag from its own event
+    late_update_event(first_epoch);
+    status_expect(FLAG_LATE_UPDATE, "after the late update");
+    ring_write(REG_CONTROL, 48'h0);
+    read_only_writes();
+    late_epoch_event(1);
+    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after the late epoch");
+
+    // Writes that clear nothing
+    status_write(48'h0, STATUS_DONE, "write of 0");
+    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of 0");
+    status_write(48'hFFFF_FFFF_FFF8, STATUS_DONE, "write of bits 47:3");
+    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of bits 47:3");
+    status_write({45'h0, FLAG_SLIP}, STATUS_DONE, "write of the slip bit");
+    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a write of the slip bit");
+
+    // Each flag cleared by its own bit, the other kept
+    status_write({45'h0, FLAG_LATE_EPOCH}, STATUS_DONE, "clear of the late epoch");
+    status_expect(FLAG_LATE_UPDATE, "after the clear of the late epoch");
+    late_epoch_event(1);
+    status_expect(FLAG_LATE_UPDATE | FLAG_LATE_EPOCH, "after a second late epoch");
+    status_write({45'h0, FLAG_LATE_UPDATE}, STATUS_DONE, "clear of the late update");
+    status_expect(FLAG_LATE_EPOCH, "after the clear of the late update");
+    status_write({45'h0, FLAG_LATE_EPOCH}, STATUS_DONE, "clear of the last flag");
+    status_expect(3'b000, "after the clear of the last flag");
+
+    status_race();
+    status_reset_window();
+  endtask
+
+  // ==========================================================================
   // Test sequencing
   // ==========================================================================
 
@@ -2748,6 +3117,12 @@
   end
 
   initial begin
+    wait (selected == 13);
+    test_status();
+    test_done = 1'b1;
+  end
+
+  initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2791,6 +3166,7 @@
       "logwait":      selected = 10;
       "gapstall":     selected = 11;
       "residual":     selected = 12;
+      "status":       selected = 13;
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
