diff -ru a/rtl/mdu_merge_builder.sv b/rtl/mdu_merge_builder.sv
--- a/rtl/mdu_merge_builder.sv
+++ b/rtl/mdu_merge_builder.sv
@@ -575,7 +575,9 @@
     end
   end
 
-  // Loop length from the split register edge to the complete list
+  // Loop length from the split register edge to the complete list, taken
+  // for every CTU but the first of a picture: each of them has a left or an
+  // above neighbour, and its list waits for the decision before it.
   logic [7:0] loop_count;
 
   always_ff @(posedge clk) begin
@@ -595,7 +597,7 @@
         LIST_PREPARE: if (compare) list_state <= LIST_BUILD;
         LIST_BUILD: begin
           list_state <= LIST_DONE;
-          if (next_left_q) begin
+          if (next_left_q || next_above_q) begin
             merge_loop_strobe <= 1'b1;
             merge_loop_cycles <= loop_count + 8'd1;
           end
diff -ru a/rtl/mdu_sensor_interface.sv b/rtl/mdu_sensor_interface.sv
--- a/rtl/mdu_sensor_interface.sv
+++ b/rtl/mdu_sensor_interface.sv
@@ -55,6 +55,7 @@
   logic        request_sync;
   logic        request_seen;
   logic        request_pending;
+  logic        flushing;
   logic        converting;
   logic        done_toggle;
   logic [3:0]  mode_held;
@@ -82,21 +83,39 @@
     .q   (request_sync)
   );
 
+  // A request that arrives during the flush below stays pending until the
+  // flush ends.
   always_ff @(posedge sensor_clk) begin
-    request_seen <= request_sync;
+    if (sensor_rst || !flushing) begin
+      request_seen <= request_sync;
+    end
   end
 
   assign request_pending = request_sync ^ request_seen;
 
+  // Flush after reset
+  // The sensor has no reset and may still be converting for a readout that
+  // started before sensor_rst. The first edge after sensor_rst pulses start,
+  // which the sensor takes if it is idle and ignores if it is converting;
+  // either way one done follows, and it ends the flush unread. No readout
+  // starts before that done.
+  always_ff @(posedge sensor_clk) begin
+    if (sensor_rst) begin
+      flushing <= 1'b1;
+    end else if (sensor_up && sensor_done) begin
+      flushing <= 1'b0;
+    end
+  end
+
   // Conversion tracking
-  // A done that arrives with no conversion of ours in flight is left over
-  // from before a reset and is dropped.
+  // converting never rises during the flush, so a done that arrives with no
+  // conversion of ours in flight is dropped.
   always_ff @(posedge sensor_clk) begin
     if (sensor_rst) begin
       converting  <= 1'b0;
       done_toggle <= 1'b0;
     end else if (request_pending) begin
-      converting  <= 1'b1;
+      converting  <= ~flushing;
     end else if (converting & sensor_done) begin
       converting  <= 1'b0;
       done_toggle <= ~done_toggle;
@@ -120,7 +139,9 @@
     end
   end
 
-  assign sensor_start = request_pending & ~sensor_rst & ~test_mode;
+  // sensor_up is still low on the first edge after sensor_rst
+  assign sensor_start = ((request_pending & ~flushing) | (flushing & ~sensor_up))
+                        & ~sensor_rst & ~test_mode;
   assign sensor_mode  = mode_sensor;
 
   // ==========================================================================
