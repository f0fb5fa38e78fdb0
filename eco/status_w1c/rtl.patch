diff -ru a/rtl/olr_context.sv b/rtl/olr_context.sv
--- a/rtl/olr_context.sv
+++ b/rtl/olr_context.sv
@@ -426,6 +426,10 @@
 
       window_fresh <= 1'b0;
 
+      // From release 1.1 the late flags are one-cycle strobes, held in
+      // STATUS by the register file until written clear.
+      late_update  <= 1'b0;
+
       if (blk_end_valid) begin
         window_open      <= 1'b1;
         window_fresh     <= 1'b1;
@@ -496,7 +500,7 @@
           if (window_cancelled && upd_lander == window_lander) begin
             window_cancelled   <= 1'b0;
             window_missed      <= 1'b0;
-            late_update        <= late_update | window_missed;
+            late_update        <= window_missed;
             update_slot_valid  <= 1'b1;
             update_slot_lander <= upd_lander;
             update_slot_kind   <= KIND_CANCELLED;
@@ -914,6 +918,7 @@
         load_age[lander]      <= AGE_OLD;
       end
     end else begin
+      late_epoch <= 1'b0;
       for (int lander = 0; lander < LANDERS; lander++) begin
         logic [SET_BITS-1:0] first_set;
         logic [SET_BITS-1:0] last_set;
diff -ru a/rtl/olr_pkg.sv b/rtl/olr_pkg.sv
--- a/rtl/olr_pkg.sv
+++ b/rtl/olr_pkg.sv
@@ -20,6 +20,6 @@
 
   // Register ring
   parameter logic [7:0] NODE_ADDRESS = 8'h01;
-  parameter logic [31:0] BLOCK_ID    = 32'h4F4C_5201;
+  parameter logic [31:0] BLOCK_ID    = 32'h4F4C_5202;
 
 endpackage
diff -ru a/rtl/olr_regs.sv b/rtl/olr_regs.sv
--- a/rtl/olr_regs.sv
+++ b/rtl/olr_regs.sv
@@ -172,6 +172,7 @@
   logic        is_sincos;
   logic        register_ok;
   logic        register_writable;
+  logic        status_writable;
   logic [31:0] register_rdata;
 
   assign is_schedule = (access_addr[15:8] == 8'h10);
@@ -184,7 +185,7 @@
     finish_rdata  = {16'd0, register_rdata};
     if (state == EXECUTE && !is_schedule && !is_sincos) begin
       finish        = 1'b1;
-      finish_status = (register_ok && (register_writable || !access_we)) ? ACK_DONE : ACK_ERROR;
+      finish_status = (register_ok && (register_writable || status_writable || !access_we)) ? ACK_DONE : ACK_ERROR;
     end else if (state == TABLE && tab_sched_req && tab_sched_ack) begin
       finish        = 1'b1;
       finish_status = tab_sched_err ? ACK_ERROR : ACK_DONE;
@@ -278,6 +279,7 @@
   always_comb begin
     register_ok       = 1'b1;
     register_writable = 1'b0;
+    status_writable   = 1'b0;
     register_rdata    = 32'd0;
     if (access_addr[15:8] != 8'h00) begin
       register_ok = 1'b0;
@@ -293,7 +295,10 @@
           register_writable = 1'b1;
           register_rdata    = {19'd0, gain2, 3'd0, gain1};
         end
-        8'h04: register_rdata = status_flags;
+        8'h04: begin
+          status_writable = 1'b1;
+          register_rdata  = status_flags;
+        end
         8'h05: register_rdata = in_index;
         8'h06: register_rdata = gap_total;
         8'h07: register_rdata = overflow_total;
@@ -341,9 +346,17 @@
   // Status flags
   // --------------------------------------------------------------------------
 
-  logic late_update_seen;
-  logic late_epoch_seen;
-  logic slip_seen;
+  // Write one to clear from release 1.1. A STATUS write clears each flag
+  // whose data bit is 1 and keeps the others. A flag event in the cycle of
+  // its clear wins, so that no event is lost.
+  logic       status_write;
+  logic [2:0] status_clear;
+  logic       late_update_seen;
+  logic       late_epoch_seen;
+  logic       slip_seen;
+
+  assign status_write = (state == EXECUTE) && access_we && register_ok && status_writable;
+  assign status_clear = status_write ? access_wdata[2:0] : 3'b000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -351,11 +364,35 @@
       late_epoch_seen  <= 1'b0;
       slip_seen        <= 1'b0;
     end else begin
-      late_update_seen <= late_update_seen || late_update;
-      late_epoch_seen  <= late_epoch_seen || late_epoch;
-      slip_seen        <= slip_seen || slip;
+      late_update_seen <= (late_update_seen && !status_clear[0]) || late_update;
+      late_epoch_seen  <= (late_epoch_seen && !status_clear[1]) || late_epoch;
+      slip_seen        <= (slip_seen && !status_clear[2]) || slip;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+`ifndef SYNTHESIS
+  // A flag event in the cycle of its clear must leave the flag set
+  logic [2:0] status_met;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_met <= 3'b000;
+    end else begin
+      status_met <= status_clear & {slip, late_epoch, late_update};
+    end
+  end
+
+  always @(posedge clk) begin : check_status_event_wins
+    if (rst_n) begin
+      assert ((status_met & ~status_flags[2:0]) == 3'b000)
+        else $error("olr_regs: a status flag event was lost to its clear");
     end
   end
+`endif
 
   assign status_flags = {29'd0, slip_seen, late_epoch_seen, late_update_seen};
 
diff -ru a/rtl/olr_resampler.sv b/rtl/olr_resampler.sv
--- a/rtl/olr_resampler.sv
+++ b/rtl/olr_resampler.sv
@@ -195,8 +195,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slip <= 1'b0;
-    end else if (slot_slip && active[INDEX_BITS'(proc_lander)]) begin
-      slip <= 1'b1;
+    end else begin
+      slip <= slot_slip && INDEX_BITS'(proc_lander) < INDEX_BITS'(LANDERS) && active[INDEX_BITS'(proc_lander)];
     end
   end
 
