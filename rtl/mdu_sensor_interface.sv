// ============================================================================
// mdu_sensor_interface.sv
// Thermal sensor readout, interval timer and alert
// ============================================================================

module mdu_sensor_interface (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        sensor_clk,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sensor_released,
  input  logic [3:0]  mode,
  input  logic        alert_enable,
  input  logic [15:0] interval,
  input  logic [11:0] threshold,
  input  logic        request,
  output logic [11:0] result,
  output logic        result_valid,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        thermal_alert,
  output logic        sensor_gclk,
  output logic        sensor_start,
  output logic [3:0]  sensor_mode,
  input  logic [11:0] sensor_result,
  input  logic        sensor_done
);

  // ==========================================================================
  // Sensor clock
  // ==========================================================================

  // The test enable is tied low so that scan shifting never clocks the
  // sensor. The sensor-side flops below run on the ungated clock.
  mdu_clock_gate u_sensor_clock_gate (
    .clk         (sensor_clk),
    .enable      (~test_mode),
    .test_enable (1'b0),
    .gclk        (sensor_gclk)
  );

  // ==========================================================================
  // Sensor domain
  // ==========================================================================

  logic        sensor_rst;
  logic        sensor_up;
  logic        request_toggle;
  logic        request_sync;
  logic        request_seen;
  logic        request_pending;
  logic        converting;
  logic        done_toggle;
  logic [3:0]  mode_held;
  logic [3:0]  mode_sensor;
  logic [11:0] result_sensor;

  mdu_reset_synchronizer u_sensor_reset (
    .clk       (sensor_clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (sensor_rst)
  );

  always_ff @(posedge sensor_clk) begin
    sensor_up <= ~sensor_rst;
  end

  // Request toggle from clk
  mdu_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (sensor_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge sensor_clk) begin
    request_seen <= request_sync;
  end

  assign request_pending = request_sync ^ request_seen;

  // Conversion tracking
  // A done that arrives with no conversion of ours in flight is left over
  // from before a reset and is dropped.
  always_ff @(posedge sensor_clk) begin
    if (sensor_rst) begin
      converting  <= 1'b0;
      done_toggle <= 1'b0;
    end else if (request_pending) begin
      converting  <= 1'b1;
    end else if (converting & sensor_done) begin
      converting  <= 1'b0;
      done_toggle <= ~done_toggle;
    end
  end

  // Mode is loaded while idle and frozen from the request to the end of the
  // conversion. mode_held changes only at a readout start, together with the
  // request toggle, so it has been stable for a whole sensor_clk period by the
  // last load, on the edge that raises request_pending.
  always_ff @(posedge sensor_clk) begin
    if (!request_pending && !converting) begin
      mode_sensor <= mode_held;
    end
  end

  // Result held until the next conversion completes
  always_ff @(posedge sensor_clk) begin
    if (converting && sensor_done) begin
      result_sensor <= sensor_result;
    end
  end

  assign sensor_start = request_pending & ~sensor_rst & ~test_mode;
  assign sensor_mode  = mode_sensor;

  // ==========================================================================
  // Release back to clk
  // ==========================================================================

  logic local_rst;
  logic released_sync;
  logic release_armed;

  // The core reset waits for sensor_released, which must therefore drop as
  // soon as rst_n is seen in clk and stay low until the sensor side has been
  // through its own reset and out again.
  mdu_reset_synchronizer u_release_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (local_rst)
  );

  mdu_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_release_sync (
    .clk (clk),
    .d   (sensor_up),
    .q   (released_sync)
  );

  always_ff @(posedge clk) begin
    release_armed <= local_rst | (release_armed & released_sync);
  end

  always_ff @(posedge clk) begin
    sensor_released <= released_sync & ~release_armed & ~local_rst;
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        start;
  logic        interval_due;
  logic [7:0]  prescale;
  logic [15:0] ticks;
  logic        done_sync;
  logic        done_seen;
  logic        completed;

  // Readout start and refusal
  // The interval wins over a request in the same cycle.
  assign start = ~busy & (request | interval_due);

  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else begin
      refused <= request & (busy | interval_due);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mode_held <= mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (completed) begin
      busy <= 1'b0;
    end
  end

  // Interval timer, in units of 256 cycles
  // The prescaler restarts at 2 to cover the due register and the start
  // cycle, so that readouts begin exactly 256 * interval cycles apart.
  always_ff @(posedge clk) begin
    if (rst || start || interval == 16'd0) begin
      prescale <= 8'd2;
      ticks    <= 16'd0;
    end else begin
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF && ticks != 16'hFFFF) begin
        ticks <= ticks + 16'd1;
      end
    end
  end

  // An interval that expires during a readout waits for it to complete
  always_ff @(posedge clk) begin
    if (rst || start) begin
      interval_due <= 1'b0;
    end else begin
      interval_due <= (interval != 16'd0) & (ticks >= interval);
    end
  end

  // Completion
  mdu_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_done_sync (
    .clk (clk),
    .d   (done_toggle),
    .q   (done_sync)
  );

  always_ff @(posedge clk) begin
    done_seen <= done_sync;
  end

  assign completed = (done_sync ^ done_seen) & busy;

  // result_sensor is stable from the toggle until the next start
  always_ff @(posedge clk) begin
    if (rst) begin
      result       <= 12'd0;
      result_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= completed;
      if (completed) begin
        result       <= result_sensor;
        result_valid <= 1'b1;
      end
    end
  end

  // Alert
  always_ff @(posedge clk) begin
    if (rst || !alert_enable) begin
      thermal_alert <= 1'b0;
    end else if (done) begin
      thermal_alert <= result > threshold;
    end
  end

endmodule
