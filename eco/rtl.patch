diff -ru a/rtl/sre_bank.sv b/rtl/sre_bank.sv
--- a/rtl/sre_bank.sv
+++ b/rtl/sre_bank.sv
@@ -812,9 +812,13 @@
       ahead_count <= '0;
     end else if (dropped_event) begin
       if (stale) begin
-        stale_count <= stale_count + 1'b1;
+        if (stale_count != '1) begin
+          stale_count <= stale_count + 1'b1;
+        end
       end else begin
-        ahead_count <= ahead_count + 1'b1;
+        if (ahead_count != '1) begin
+          ahead_count <= ahead_count + 1'b1;
+        end
       end
     end
   end
diff -ru a/rtl/sre_cfg.sv b/rtl/sre_cfg.sv
--- a/rtl/sre_cfg.sv
+++ b/rtl/sre_cfg.sv
@@ -396,7 +396,7 @@
         sts_valid <= 1'b0;
       end
 
-      if (bad_header) begin
+      if (bad_header && bad_packet_count != '1) begin
         bad_packet_count <= bad_packet_count + 1'b1;
       end
     end
diff -ru a/rtl/sre_event_xbar.sv b/rtl/sre_event_xbar.sv
--- a/rtl/sre_event_xbar.sv
+++ b/rtl/sre_event_xbar.sv
@@ -22,6 +22,7 @@
   logic [NUM_PORTS-1:0] target_full;
   logic [NUM_PORTS-1:0] drop;
   logic [2:0] drop_count;
+  logic [STAT_BITS:0] bad_bank_sum;
 
   // Steer each head to its bank
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
@@ -55,11 +56,16 @@
     end
   end
 
+  // Saturate at the top, also where up to four drops land in one cycle
+  assign bad_bank_sum = {1'b0, bad_bank_count} + (STAT_BITS + 1)'(drop_count);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bad_bank_count <= '0;
+    end else if (bad_bank_sum[STAT_BITS]) begin
+      bad_bank_count <= '1;
     end else begin
-      bad_bank_count <= bad_bank_count + STAT_BITS'(drop_count);
+      bad_bank_count <= bad_bank_sum[STAT_BITS-1:0];
     end
   end
 
diff -ru a/rtl/sre_lane.sv b/rtl/sre_lane.sv
--- a/rtl/sre_lane.sv
+++ b/rtl/sre_lane.sv
@@ -154,7 +154,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       list_errors <= '0;
-    end else if (list_error) begin
+    end else if (list_error && list_errors != '1) begin
       list_errors <= list_errors + 1'b1;
     end
   end
diff -ru a/rtl/sre_mbist.sv b/rtl/sre_mbist.sv
--- a/rtl/sre_mbist.sv
+++ b/rtl/sre_mbist.sv
@@ -44,7 +44,10 @@
     end
   end
 
-  assign start_rise = mode_sample & start_sample & ~start_last;
+  // Cancel a start at the edge that it reaches the controller if the mode
+  // pin is low there. This path from the port is timed like the pin's path
+  // to mode_sample.
+  assign start_rise = mbist_mode & mode_sample & start_sample & ~start_last;
 
   // Sequencer state
   logic running;
