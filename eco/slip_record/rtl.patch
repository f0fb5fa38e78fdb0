--- a/rtl/olr_regs.sv
+++ b/rtl/olr_regs.sv
@@ -353,7 +353,7 @@
     end else begin
       late_update_seen <= late_update_seen || late_update;
       late_epoch_seen  <= late_epoch_seen || late_epoch;
-      slip_seen        <= slip_seen || slip;
+      slip_seen        <= slip_seen || (slip && record_enable);
     end
   end
 
