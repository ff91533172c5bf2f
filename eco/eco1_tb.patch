--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -1444,7 +1444,7 @@
     check_written(ADDR_TEMPORAL_DIST, 32'h80, 32'h80, "TEMPORAL_DIST");
     check_written(ADDR_SENSOR_CONTROL, 32'hFFFF_FFFF, 32'hFFFF_001F, "SENSOR_CONTROL fields");
     check_written(ADDR_SENSOR_CONTROL, 32'h0, 32'h0, "SENSOR_CONTROL");
-    check_written(ADDR_SENSOR_THRESHOLD, 32'hFFFF_F123, 32'h123, "SENSOR_THRESHOLD field");
+    check_written(ADDR_SENSOR_THRESHOLD, 32'hFFFF_F123, 32'h0FFF_0123, "SENSOR_THRESHOLD fields");
     check_written(ADDR_SENSOR_THRESHOLD, 32'hFFF, 32'hFFF, "SENSOR_THRESHOLD");
 
     // Strobes and protection are ignored
@@ -1746,6 +1746,279 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // alert
+  // ---------------------------------------------------------------------------
+
+  function automatic logic [31:0] alert_levels(logic [11:0] set, logic [11:0] width);
+    return {4'h0, width, 4'h0, set};
+  endfunction
+
+  task automatic alert_readout(logic [11:0] code, bit want, string what);
+    sensor_readout(code, what);
+    check_alert(want, what);
+  endtask
+
+  // Alert set above the set level, then readouts in turn, each with the
+  // alert it must leave
+  task automatic alert_case(logic [11:0] set, logic [11:0] width, logic [11:0] codes [$],
+                            bit wants [$]);
+    string what;
+    write_okay(ADDR_SENSOR_THRESHOLD, alert_levels(set, width));
+    foreach (codes[i]) begin
+      what = $sformatf("set level 0x%03h, width 0x%03h, readout %0d of 0x%03h", set, width, i,
+                       codes[i]);
+      alert_readout(codes[i], wants[i], what);
+    end
+  endtask
+
+  task automatic wait_sensor_start(longint starts, string what);
+    longint start;
+    start = cycle;
+    while (sensor_starts() == starts) begin
+      @(negedge clk);
+      if (cycle - start > 2000) begin
+        fail($sformatf("%s: no sensor start within 2000 cycles", what));
+        return;
+      end
+    end
+  endtask
+
+  // A SENSOR_THRESHOLD write answered while the readout is in flight,
+  // either at once or within the last two sensor_clk periods of the
+  // conversion. Busy read after the response shows that the readout had
+  // not completed.
+  task automatic threshold_during_readout(logic [11:0] code, logic [31:0] levels, bit late,
+                                          bit want, string what);
+    logic [31:0] value;
+    longint      starts;
+    longint      edges;
+    int          conversion;
+    conversion = int'(thermal_sensor_pkg::conversion_cycles);
+    sensor_code(code);
+    starts = sensor_starts();
+    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
+    bench_readouts++;
+    wait_sensor_start(starts, what);
+    edges = sensor_edges();
+    if (late)
+      while (sensor_edges() < edges + longint'(conversion) - 2) @(negedge clk);
+    write_okay(ADDR_SENSOR_THRESHOLD, levels);
+    read_value(ADDR_SENSOR_RESULT, value);
+    if (value[17] !== 1'b1)
+      fail($sformatf("%s: SENSOR_RESULT 0x%08h after the write, the readout was no longer in flight",
+                     what, value));
+    wait_readouts(bench_readouts, 20_000, what);
+    read_expect(ADDR_SENSOR_RESULT, {14'h0, 2'b01, 4'h0, code}, {what, ", SENSOR_RESULT"});
+    check_alert(want, what);
+    read_expect(ADDR_SENSOR_THRESHOLD, levels, {what, ", SENSOR_THRESHOLD"});
+  endtask
+
+  // With the sampling interval running. The code changes just after a
+  // readout completes, some 400 cycles before the next conversion ends.
+  task automatic sampled_readout(logic [11:0] code, bit want, string what);
+    logic [31:0] count;
+    read_value(ADDR_SENSOR_READOUTS, count);
+    sensor_code(code);
+    wait_readouts(count + 1, 5000, what);
+    read_expect(ADDR_SENSOR_RESULT, {14'h0, 2'b01, 4'h0, code}, {what, ", SENSOR_RESULT"});
+    check_alert(want, what);
+  endtask
+
+  task automatic alert_core_reset();
+    longint starts;
+
+    // Alert held between the levels by sampled readouts
+    write_okay(ADDR_SENSOR_THRESHOLD, 32'h0200_0800);
+    write_okay(ADDR_SENSOR_CONTROL, 32'h0002_0013);
+    sampled_readout(12'h900, 1'b1, "rst_n, sampled above the set level");
+    sampled_readout(12'h700, 1'b1, "rst_n, sampled between the levels");
+
+    // rst_n with a readout in flight and a read waiting through it
+    starts = sensor_starts();
+    sensor_code(12'h700);
+    wait_sensor_start(starts, "rst_n");
+    ticks(40);
+    rst_n = 1'b0;
+    ticks(30);
+    axi_strict = 1'b0;
+    held_done  = 1'b0;
+    fork
+      begin
+        axi_read(ADDR_SENSOR_THRESHOLD, held_value, held_resp);
+        held_done = 1'b1;
+      end
+    join_none
+    ticks(10);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    core_counters_cleared();
+    wait (held_done);
+    axi_strict = 1'b1;
+    if (held_resp !== OKAY || held_value !== 32'h0200_0800)
+      fail($sformatf("rst_n: SENSOR_THRESHOLD read through the reset gave 0x%08h %s, expected 0x02000800 OKAY",
+                     held_value, resp_name(held_resp)));
+    check_alert(1'b0, "rst_n, alert after the release");
+    read_expect(ADDR_SENSOR_THRESHOLD, 32'h0200_0800, "rst_n, SENSOR_THRESHOLD kept");
+    read_expect(ADDR_SENSOR_CONTROL, 32'h0002_0013, "rst_n, SENSOR_CONTROL kept");
+    read_expect(ADDR_SENSOR_READOUTS, 32'h0, "rst_n, SENSOR_READOUTS");
+
+    // Hysteresis from a cleared alert, with the kept levels
+    sampled_readout(12'h700, 1'b0, "rst_n, sampled between the levels after the reset");
+    sampled_readout(12'h900, 1'b1, "rst_n, sampled above the set level after the reset");
+    sampled_readout(12'h700, 1'b1, "rst_n, sampled between the levels after the reset");
+    sampled_readout(12'h600, 1'b0, "rst_n, sampled at the clear level after the reset");
+
+    // Interval stopped, no readout left in flight
+    write_okay(ADDR_SENSOR_CONTROL, 32'h10);
+    ticks(1000);
+    read_value(ADDR_SENSOR_READOUTS, held_value);
+    bench_readouts = int'(held_value);
+  endtask
+
+  task automatic alert_axi_reset();
+    logic [31:0] count;
+    longint      starts;
+
+    write_okay(ADDR_SENSOR_THRESHOLD, 32'h0200_0800);
+    write_okay(ADDR_SENSOR_CONTROL, 32'h0002_0013);
+    sampled_readout(12'h900, 1'b1, "aresetn, sampled above the set level");
+    sampled_readout(12'h700, 1'b1, "aresetn, sampled between the levels");
+
+    // aresetn with a readout in flight and a SENSOR_THRESHOLD write response
+    // pending
+    read_value(ADDR_SENSOR_READOUTS, count);
+    starts = sensor_starts();
+    sensor_code(12'h6A0);
+    wait_sensor_start(starts, "aresetn");
+    atick();
+    s_axi_awaddr  = ADDR_SENSOR_THRESHOLD;
+    s_axi_wdata   = 32'h0300_0900;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    aticks(2);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    aticks(2);
+    if (s_axi_bvalid !== 1'b1) fail("aresetn: no write response pending before the reset");
+
+    aresetn = 1'b0;
+    aticks(30);
+    if (thermal_alert !== 1'b0)
+      fail($sformatf("aresetn: thermal_alert %b with SENSOR_CONTROL at its reset value",
+                     thermal_alert));
+    s_axi_bready = 1'b1;
+    axi_strict = 1'b0;
+    held_done  = 1'b0;
+    fork
+      begin
+        axi_read(ADDR_SENSOR_THRESHOLD, held_value, held_resp);
+        held_done = 1'b1;
+      end
+    join_none
+    aticks(4);
+    aresetn = 1'b1;
+    wait (held_done);
+    axi_strict = 1'b1;
+    if (held_resp !== OKAY || held_value !== 32'h0000_0FFF)
+      fail($sformatf("aresetn: first read after the reset gave SENSOR_THRESHOLD 0x%08h %s, expected 0x00000FFF OKAY",
+                     held_value, resp_name(held_resp)));
+    repeat (40) begin
+      atick();
+      if (s_axi_bvalid === 1'b1) fail("aresetn: write response from before the reset offered");
+    end
+    s_axi_bready = 1'b0;
+    read_expect(ADDR_SENSOR_THRESHOLD, 32'h0000_0FFF, "aresetn, SENSOR_THRESHOLD");
+    read_expect(ADDR_SENSOR_CONTROL, 32'h0, "aresetn, SENSOR_CONTROL");
+
+    // The readout in flight completes and no other starts
+    wait_readouts(count + 1, 5000, "aresetn, readout in flight");
+    ticks(2000);
+    read_expect(ADDR_SENSOR_READOUTS, count + 1, "aresetn, SENSOR_READOUTS");
+    read_expect(ADDR_SENSOR_RESULT, 32'h0001_06A0, "aresetn, SENSOR_RESULT");
+    check_alert(1'b0, "aresetn, alert disabled by the reset");
+    bench_readouts = int'(count + 1);
+
+    // Single level again, at the reset value and after a write of the set
+    // level alone
+    write_okay(ADDR_SENSOR_CONTROL, 32'h10);
+    alert_readout(12'hFFF, 1'b0, "aresetn, full scale at the reset value");
+    alert_readout(12'h000, 1'b0, "aresetn, zero at the reset value");
+    alert_case(12'h800, 12'h000, '{12'h801, 12'h800, 12'h801, 12'h7FF},
+               '{1'b1, 1'b0, 1'b1, 1'b0});
+  endtask
+
+  task automatic run_alert();
+    watchdog = 200_000;
+    sensor_conversion(8);
+
+    // Reset value, one level at full scale
+    read_expect(ADDR_SENSOR_THRESHOLD, 32'h0000_0FFF, "alert, reset value");
+    write_okay(ADDR_SENSOR_CONTROL, 32'h10);
+    alert_readout(12'hFFF, 1'b0, "reset value, full scale");
+    alert_readout(12'h000, 1'b0, "reset value, zero");
+
+    // A write in the style of release 1.1, with bits [27:16] at 0
+    check_written(ADDR_SENSOR_THRESHOLD, 32'h0000_0A00, 32'h0000_0A00,
+                  "SENSOR_THRESHOLD written with the set level alone");
+    alert_case(12'hA00, 12'h000, '{12'hA01, 12'hA00, 12'hA01, 12'h9FF, 12'hFFF, 12'hA01, 12'h000},
+               '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0});
+
+    // Width field, unlisted bits and a later write of the set level alone
+    check_written(ADDR_SENSOR_THRESHOLD, 32'hFFFF_FFFF, 32'h0FFF_0FFF, "SENSOR_THRESHOLD all ones");
+    check_written(ADDR_SENSOR_THRESHOLD, 32'hF123_F456, 32'h0123_0456, "SENSOR_THRESHOLD fields");
+    check_written(ADDR_SENSOR_THRESHOLD, 32'h5A5A_5A5A, 32'h0A5A_0A5A, "SENSOR_THRESHOLD fields");
+    alert_case(12'hA00, 12'h100, '{12'hA01}, '{1'b1});
+    check_written(ADDR_SENSOR_THRESHOLD, 32'h0000_0A00, 32'h0000_0A00,
+                  "SENSOR_THRESHOLD set level alone after a width");
+    check_alert(1'b1, "alert kept through a SENSOR_THRESHOLD write");
+    alert_readout(12'hA00, 1'b0, "set level alone after a width, at the set level");
+
+    // Width below the set level, at exactly each level
+    alert_case(12'hA00, 12'h100,
+               '{12'h9FF, 12'hA00, 12'hA01, 12'hA00, 12'h901, 12'h900, 12'h901, 12'hFFF, 12'h8FF},
+               '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0});
+    alert_case(12'hA00, 12'h9FF, '{12'hA01, 12'h002, 12'h001}, '{1'b1, 1'b1, 1'b0});
+
+    // Width equal to and above the set level, cleared by zero only
+    alert_case(12'hA00, 12'hA00, '{12'hA01, 12'h001, 12'h000, 12'h001, 12'hA00},
+               '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0});
+    alert_case(12'hA00, 12'hA01, '{12'hA01, 12'h001, 12'h000}, '{1'b1, 1'b1, 1'b0});
+    alert_case(12'h001, 12'hFFF, '{12'h002, 12'h001, 12'hFFF, 12'h000}, '{1'b1, 1'b1, 1'b1, 1'b0});
+    alert_case(12'h000, 12'h005, '{12'h001, 12'h000, 12'h001}, '{1'b1, 1'b0, 1'b1});
+
+    // Set level at full scale, entered with the alert set
+    write_okay(ADDR_SENSOR_THRESHOLD, alert_levels(12'hFFF, 12'h100));
+    check_alert(1'b1, "set level 0xFFF written with the alert set");
+    alert_case(12'hFFF, 12'h100, '{12'hFFF, 12'hF00, 12'hEFF, 12'hFFF}, '{1'b1, 1'b1, 1'b0, 1'b0});
+    alert_case(12'h800, 12'h000, '{12'hFFF}, '{1'b1});
+    alert_case(12'hFFF, 12'hFFF, '{12'hFFF, 12'h001, 12'h000, 12'hFFF}, '{1'b1, 1'b1, 1'b0, 1'b0});
+
+    // SENSOR_THRESHOLD written while a readout is in flight
+    write_okay(ADDR_SENSOR_THRESHOLD, 32'h0000_0FFF);
+    threshold_during_readout(12'h800, 32'h0000_0700, 1'b0, 1'b1,
+                             "set level written early in a readout");
+    threshold_during_readout(12'h780, alert_levels(12'h800, 12'h080), 1'b1, 1'b0,
+                             "both levels written late in a readout");
+    alert_case(12'h800, 12'h100, '{12'h900}, '{1'b1});
+    threshold_during_readout(12'h880, alert_levels(12'h900, 12'h000), 1'b1, 1'b0,
+                             "width cleared late in a readout");
+
+    // Alert disable clears a held alert
+    alert_case(12'h800, 12'h200, '{12'h900, 12'h700}, '{1'b1, 1'b1});
+    write_okay(ADDR_SENSOR_CONTROL, 32'h0);
+    check_alert(1'b0, "alert disabled while held between the levels");
+    alert_readout(12'h900, 1'b0, "readout above the set level with the alert disabled");
+    write_okay(ADDR_SENSOR_CONTROL, 32'h10);
+    check_alert(1'b0, "alert enabled again, no readout since");
+    alert_readout(12'h700, 1'b0, "enabled again, between the levels");
+    alert_readout(12'h900, 1'b1, "enabled again, above the set level");
+
+    // Each reset alone in mid-traffic
+    alert_core_reset();
+    alert_axi_reset();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // counters
   // ---------------------------------------------------------------------------
 
@@ -1830,6 +2103,7 @@
       "axi_reset":  run_axi_reset();
       "registers":  run_registers();
       "sensor":     run_sensor();
+      "alert":      run_alert();
       "counters":   run_counters();
       default:      fail($sformatf("unknown run +test=%s", test));
     endcase
