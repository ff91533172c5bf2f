// =============================================================================
// reset_x_tb.v
// Four-state run: no control output is unknown once the resets have acted
// =============================================================================
//
// Every flop of the placed netlist starts unknown and the SRAMs read
// unknown. rst_n and aresetn are held low for 40 clk cycles and released;
// clk runs at 10 ns, aclk at 20 ns on every other clk edge, sensor_clk at
// 23 ns. From the 10th clk cycle of the reset, after the synchronizers have
// passed it, to the end of the run, every control output must be 0 or 1:
// the stream ready outputs, res_valid, thermal_alert and the AXI4-Lite ready
// and valid outputs. With +noreset the resets are never asserted, and the run
// must then fail. The last line is XCHECK PASS or XCHECK FAIL.

`timescale 1ns/10ps

module reset_x_tb;

  reg clk = 1'b0, aclk = 1'b0, sensor_clk = 1'b0;
  // The resets get their first value at time 0, from the plusargs, so that a
  // run without reset never sees them low
  reg rst_n, aresetn;

  wire         ref_ready, cur_ready, col_ready, res_valid, thermal_alert;
  wire [63:0]  res_data;
  wire [15:0]  scan_out;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]   s_axi_bresp, s_axi_rresp;
  wire [31:0]  s_axi_rdata;

  ashcroft_mdu dut (
    .clk (clk), .aclk (aclk), .sensor_clk (sensor_clk),
    .rst_n (rst_n), .aresetn (aresetn),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'd0), .scan_out (scan_out),
    .ref_valid (1'b0), .ref_ready (ref_ready), .ref_first (1'b0), .ref_data (128'd0),
    .cur_valid (1'b0), .cur_ready (cur_ready), .cur_first (1'b0), .cur_data (128'd0),
    .col_valid (1'b0), .col_ready (col_ready), .col_first (1'b0), .col_data (64'd0),
    .res_valid (res_valid), .res_ready (1'b1), .res_data (res_data),
    .thermal_alert (thermal_alert),
    .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr (12'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp)
  );

  wire [10:0] control = {ref_ready, cur_ready, col_ready, res_valid, thermal_alert,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, 1'b0};

  always #5    clk = ~clk;
  always #11.5 sensor_clk = ~sensor_clk;
  always @(posedge clk) aclk <= ~aclk;

  integer cycle = 0, unknown_cycles = 0, first_unknown = -1;
  reg noreset;

  initial begin
    noreset = $test$plusargs("noreset");
    rst_n   = noreset;
    aresetn = noreset;
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!noreset && cycle == 40) begin
      rst_n = 1'b1;
      aresetn = 1'b1;
    end
    if (cycle >= 10 && ^control === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      if (first_unknown < 0) begin
        first_unknown = cycle;
        $display("cycle %0d: control outputs %b (ref, cur, col ready, res_valid, alert, aw, w, b, ar, r)",
                 cycle, control[10:1]);
      end
    end
    if (cycle == 600) begin
      if (unknown_cycles) $display("XCHECK FAIL: control outputs unknown in %0d cycles from cycle %0d",
                                   unknown_cycles, first_unknown);
      else $display("XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600");
      $finish;
    end
  end

endmodule
