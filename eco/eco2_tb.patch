--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -1505,6 +1505,12 @@
   int     bench_readouts  = 0;
   longint power_on_starts = 0;
 
+  // The first readout after each rst_n may wait for the conversion that the
+  // sensor interface starts on its own, so it gets one conversion more
+  bit     first_after_reset = 1'b0;
+
+  always @(posedge rst_n) first_after_reset = 1'b1;
+
   // Request one readout and wait for it, checking its duration
   task automatic sensor_readout(logic [11:0] code, string what);
     logic [31:0] value;
@@ -1512,7 +1518,10 @@
     longint      requested;
     longint      bound;
     int          conversion;
+    int          flush;
     conversion = int'(thermal_sensor_pkg::conversion_cycles);
+    flush      = first_after_reset ? conversion : 0;
+    first_after_reset = 1'b0;
     sensor_code(code);
     starts = sensor_starts();
     write_okay(ADDR_SENSOR_REQUEST, 32'h1);
@@ -1524,7 +1533,7 @@
 
     // Conversion, four sensor_clk periods and four clk cycles, plus the
     // bench's own AXI polling slack of 32 clk cycles
-    bound = longint'((real'(conversion + 4) * 20.0) / period_ns) + 4 + 32;
+    bound = longint'((real'(conversion + flush + 4) * 20.0) / period_ns) + 4 + 32;
     forever begin
       read_value(ADDR_SENSOR_READOUTS, value);
       if (value == bench_readouts) break;
@@ -1537,7 +1546,7 @@
     if (real'(cycle - requested) * period_ns < real'(conversion) * 20.0)
       fail($sformatf("%s: readout complete after %0d cycles, shorter than the conversion", what,
                      cycle - requested));
-    if (sensor_starts() != starts + 1)
+    if (sensor_starts() < starts + 1 || sensor_starts() > starts + 1 + (flush != 0))
       fail($sformatf("%s: %0d sensor starts for one request", what, sensor_starts() - starts));
     read_expect(ADDR_SENSOR_RESULT, {14'h0, 2'b01, 4'h0, code}, {what, ", SENSOR_RESULT"});
   endtask
@@ -1553,13 +1562,15 @@
   endtask
 
   // Rising edges of start seen by the model, recorded in clk cycles
-  longint start_cycles [$];
-  longint seen_starts = 0;
+  longint     start_cycles [$];
+  logic [3:0] start_modes [$];
+  longint     seen_starts = 0;
 
   always @(negedge clk) begin
     if (sensor_starts() != seen_starts) begin
       seen_starts = sensor_starts();
       start_cycles.push_back(cycle);
+      start_modes.push_back(thermal_sensor_pkg::last_mode);
     end
   end
 
@@ -1594,9 +1605,12 @@
     axi_strict = 1'b0;
     read_expect(ADDR_SENSOR_READOUTS, 32'h0, {what, ", SENSOR_READOUTS after a short rst_n"});
     axi_strict = 1'b1;
+
+    // The sensor is idle, so it takes the interface's own start
     ticks(3000);
-    if (sensor_starts() != starts)
-      fail($sformatf("%s: %0d sensor starts after a short rst_n", what, sensor_starts() - starts));
+    if (sensor_starts() != starts + 1)
+      fail($sformatf("%s: %0d sensor starts after a short rst_n, expected 1", what,
+                     sensor_starts() - starts));
     read_expect(ADDR_SENSOR_READOUTS, 32'h0, {what, ", no stale readout"});
     read_expect(ADDR_SENSOR_RESULT, 32'h0, {what, ", SENSOR_RESULT"});
     read_value(ADDR_STATUS, value);
@@ -2081,6 +2095,140 @@
     check_counters("end");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // sensor_reset
+  // ---------------------------------------------------------------------------
+
+  // Sensor starts after one clk cycle and up to another
+  function automatic int starts_between(longint from_cycle, longint to_cycle);
+    int count;
+    count = 0;
+    foreach (start_cycles[i])
+      if (start_cycles[i] > from_cycle && start_cycles[i] <= to_cycle) count++;
+    return count;
+  endfunction
+
+  // Index in start_cycles of the last of those starts, -1 for none
+  function automatic int last_start(longint from_cycle, longint to_cycle);
+    int found;
+    found = -1;
+    foreach (start_cycles[i])
+      if (start_cycles[i] > from_cycle && start_cycles[i] <= to_cycle) found = i;
+    return found;
+  endfunction
+
+  task automatic run_sensor_reset();
+    longint      first_request;
+    longint      pulse;
+    longint      second_request;
+    longint      complete;
+    longint      bound;
+    int          conversion;
+    int          first_start;
+    int          own_start;
+    watchdog = cycle + 100_000;
+    sensor_conversion(8);
+    sensor_code(12'h800);
+    conversion = int'(thermal_sensor_pkg::conversion_cycles);
+
+    // Every readout sets the alert
+    write_okay(ADDR_SENSOR_THRESHOLD, 32'h100);
+    write_okay(ADDR_SENSOR_CONTROL, 32'h15);
+
+    // Any conversion under way ends first, so that the first readout has a
+    // conversion of its own when rst_n comes
+    ticks(1000);
+
+    // First readout in mode 5, then mode A for the next
+    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
+    first_request = write_cycle;
+    write_okay(ADDR_SENSOR_CONTROL, 32'h1A);
+
+    // A 40 ps pulse is enough: the reset synchronizers assert at once and
+    // hold the unit in reset until the sensor side's release comes back. The
+    // second request is offered inside that reset and taken at the release.
+    while (cycle < first_request + 16) @(negedge clk);
+    pulse = cycle;
+    rst_n = 1'b0;
+    #0.04;
+    rst_n = 1'b1;
+    core_counters_cleared();
+    ticks(RESET_SETTLE);
+    axi_strict = 1'b0;
+    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
+    axi_strict = 1'b1;
+    second_request = write_cycle;
+    $display("sensor_reset: second request taken %0d cycles after the rst_n pulse",
+             second_request - pulse);
+
+    // The conversion of the first readout is still running
+    first_start = last_start(first_request, second_request);
+    if (first_start < 0 || real'(second_request - start_cycles[first_start]) * period_ns
+                           >= real'(conversion) * 20.0)
+      fail("sensor_reset: no conversion under way at the second request, the test lost its point");
+
+    read_expect(ADDR_SENSOR_RESULT, 32'h0002_0000, "sensor_reset, busy after the second request");
+
+    // Twice the conversion, four sensor_clk periods and four clk cycles
+    bound = longint'((real'(2 * conversion + 4) * 20.0) / period_ns) + 4;
+    while (thermal_alert !== 1'b1) begin
+      @(negedge clk);
+      if (cycle - second_request > bound) begin
+        fail($sformatf("sensor_reset: second readout not complete %0d cycles after its request (bound %0d)",
+                       cycle - second_request, bound));
+        break;
+      end
+    end
+    complete = cycle;
+    $display("sensor_reset: second readout complete %0d cycles after its request, %0d sensor starts between",
+             complete - second_request, starts_between(second_request, complete));
+    if (real'(complete - second_request) * period_ns < real'(conversion) * 20.0)
+      fail($sformatf("sensor_reset: second readout complete %0d cycles after its request, shorter than the conversion",
+                     complete - second_request));
+    read_expect(ADDR_SENSOR_READOUTS, 32'h1, "sensor_reset, SENSOR_READOUTS");
+    read_expect(ADDR_SENSOR_RESULT, 32'h0001_0800, "sensor_reset, SENSOR_RESULT");
+    read_expect(ADDR_STATUS, 32'h0001_0000, "sensor_reset, STATUS");
+    read_expect(ADDR_SENSOR_CONTROL, 32'h1A, "sensor_reset, SENSOR_CONTROL kept through rst_n");
+
+    // A start of its own in mode A, with at most the interface's own start
+    // after the reset beside it
+    own_start = last_start(second_request, complete);
+    if (own_start < 0)
+      fail("sensor_reset: no sensor start between the second request and its completion");
+    else if (start_modes[own_start] !== 4'hA)
+      fail($sformatf("sensor_reset: second readout converted in mode %h, SENSOR_CONTROL[3:0] is A",
+                     start_modes[own_start]));
+    if (starts_between(second_request, complete) > 2)
+      fail($sformatf("sensor_reset: %0d sensor starts for the second request",
+                     starts_between(second_request, complete)));
+
+    // Nothing more starts or completes
+    ticks(2000);
+    if (starts_between(complete, cycle) != 0)
+      fail($sformatf("sensor_reset: %0d sensor starts after the second readout",
+                     starts_between(complete, cycle)));
+    read_expect(ADDR_SENSOR_READOUTS, 32'h1, "sensor_reset, no later readout");
+    check_alert(1'b1, "sensor_reset, alert kept");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // merge_narrow
+  // ---------------------------------------------------------------------------
+
+  // Run first after power-on, so that MERGE_LOOP_MAX holds this picture's
+  // loop alone
+  task automatic run_merge_narrow();
+    int loop;
+    watchdog = cycle + 200_000;
+
+    // One CTU wide and two rows high, searched one row deep
+    set_traffic(0, 0, 0, 0, 0);
+    play('{"narrow"}, 150_000);
+    check_counters("merge_narrow");
+    check_merge_loop("merge_narrow", loop);
+    $display("merge_narrow: MERGE_LOOP_MAX %0d", loop);
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -2094,18 +2242,24 @@
     power_on();
 
     case (test)
-      "workload":   run_workload();
-      "stalls":     run_stalls();
-      "partial":    run_pictures('{"partial", "edge", "lam_max"});
-      "pan":        run_pictures('{"pan"});
-      "temporal":   run_pictures('{"temporal", "wide"});
-      "core_reset": run_core_reset();
-      "axi_reset":  run_axi_reset();
-      "registers":  run_registers();
-      "sensor":     run_sensor();
-      "alert":      run_alert();
-      "counters":   run_counters();
-      default:      fail($sformatf("unknown run +test=%s", test));
+      "workload":     run_workload();
+      "stalls":       run_stalls();
+      "partial":      run_pictures('{"partial", "edge", "lam_max"});
+      "pan":          begin
+                        run_merge_narrow();
+                        run_pictures('{"pan"});
+                      end
+      "temporal":     run_pictures('{"temporal", "wide"});
+      "core_reset":   run_core_reset();
+      "axi_reset":    run_axi_reset();
+      "registers":    run_registers();
+      "sensor":       begin
+                        run_sensor();
+                        run_sensor_reset();
+                      end
+      "alert":        run_alert();
+      "counters":     run_counters();
+      default:        fail($sformatf("unknown run +test=%s", test));
     endcase
 
     // Nothing more may arrive once every expected picture is done
