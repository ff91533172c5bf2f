diff --git a/rtl/ashcroft_mdu.sv b/rtl/ashcroft_mdu.sv
index 7817f79..0bc903a 100644
--- a/rtl/ashcroft_mdu.sv
+++ b/rtl/ashcroft_mdu.sv
@@ -118,6 +118,7 @@ module ashcroft_mdu #(
   logic        alert_enable;
   logic [15:0] sensor_interval;
   logic [11:0] sensor_threshold;
+  logic [11:0] sensor_hysteresis;
   logic        sensor_request;
   logic [11:0] sensor_result;
   logic        sensor_result_valid;
@@ -175,6 +176,7 @@ module ashcroft_mdu #(
     .alert_enable        (alert_enable),
     .sensor_interval     (sensor_interval),
     .sensor_threshold    (sensor_threshold),
+    .sensor_hysteresis   (sensor_hysteresis),
     .sensor_request      (sensor_request),
     .sensor_result       (sensor_result),
     .sensor_result_valid (sensor_result_valid),
@@ -196,6 +198,7 @@ module ashcroft_mdu #(
     .alert_enable    (alert_enable),
     .interval        (sensor_interval),
     .threshold       (sensor_threshold),
+    .hysteresis      (sensor_hysteresis),
     .request         (sensor_request),
     .result          (sensor_result),
     .result_valid    (sensor_result_valid),
diff --git a/rtl/mdu_registers.sv b/rtl/mdu_registers.sv
index ef9b592..ad781d3 100644
--- a/rtl/mdu_registers.sv
+++ b/rtl/mdu_registers.sv
@@ -61,6 +61,7 @@ module mdu_registers #(
   output logic        alert_enable,
   output logic [15:0] sensor_interval,
   output logic [11:0] sensor_threshold,
+  output logic [11:0] sensor_hysteresis,
   output logic        sensor_request,
   input  logic [11:0] sensor_result,
   input  logic        sensor_result_valid,
@@ -131,6 +132,7 @@ module mdu_registers #(
   logic        alert_on;
   logic [15:0] interval;
   logic [11:0] threshold;
+  logic [11:0] hysteresis;
 
   logic        request_toggle;
   logic        counter_clear_toggle;
@@ -282,10 +284,11 @@ module mdu_registers #(
 
   always_ff @(posedge aclk) begin
     if (arst) begin
-      mode      <= 4'd0;
-      alert_on  <= 1'b0;
-      interval  <= 16'd0;
-      threshold <= 12'hFFF;
+      mode       <= 4'd0;
+      alert_on   <= 1'b0;
+      interval   <= 16'd0;
+      threshold  <= 12'hFFF;
+      hysteresis <= 12'd0;
     end else if (write_accept) begin
       if (write_address == ADDR_SENSOR_CONTROL) begin
         mode     <= write_data[3:0];
@@ -293,7 +296,8 @@ module mdu_registers #(
         interval <= write_data[31:16];
       end
       if (write_address == ADDR_SENSOR_THRESHOLD) begin
-        threshold <= write_data[11:0];
+        threshold  <= write_data[11:0];
+        hysteresis <= write_data[27:16];
       end
     end
   end
@@ -342,6 +346,7 @@ module mdu_registers #(
   assign alert_enable      = alert_on;
   assign sensor_interval   = interval;
   assign sensor_threshold  = threshold;
+  assign sensor_hysteresis = hysteresis;
 
   // ==========================================================================
   // clk domain
@@ -508,7 +513,7 @@ module mdu_registers #(
       ADDR_COUNTER_CLEAR:    read_value = 32'd0;
       ADDR_SENSOR_CONTROL:   read_value = {interval, 11'd0, alert_on, mode};
       ADDR_SENSOR_REQUEST:   read_value = 32'd0;
-      ADDR_SENSOR_THRESHOLD: read_value = {20'd0, threshold};
+      ADDR_SENSOR_THRESHOLD: read_value = {4'd0, hysteresis, 4'd0, threshold};
       ADDR_SENSOR_RESULT:    read_value = {14'd0, sensor_busy, sensor_result_valid, 4'd0, sensor_result};
       ADDR_SENSOR_READOUTS:  read_value = readouts;
       default:               read_mapped = 1'b0;
diff --git a/rtl/mdu_sensor_interface.sv b/rtl/mdu_sensor_interface.sv
index 73ee2d0..69c7f31 100644
--- a/rtl/mdu_sensor_interface.sv
+++ b/rtl/mdu_sensor_interface.sv
@@ -17,6 +17,7 @@ module mdu_sensor_interface (
   input  logic        alert_enable,
   input  logic [15:0] interval,
   input  logic [11:0] threshold,
+  input  logic [11:0] hysteresis,
   input  logic        request,
   output logic [11:0] result,
   output logic        result_valid,
@@ -260,12 +261,17 @@ module mdu_sensor_interface (
     end
   end
 
-  // Alert
+  // Alert with set and clear levels
+  // The clear level stops at 0 when the width reaches the set level.
+  logic [11:0] clear_level;
+
+  assign clear_level = (hysteresis >= threshold) ? 12'd0 : threshold - hysteresis;
+
   always_ff @(posedge clk) begin
     if (rst || !alert_enable) begin
       thermal_alert <= 1'b0;
     end else if (done) begin
-      thermal_alert <= result > threshold;
+      thermal_alert <= (result > threshold) | (thermal_alert & (result > clear_level));
     end
   end
 
