// =============================================================================
// scan_shift_tb.v
// Scan shift through every chain of the placed netlist
// =============================================================================
//
// All 16 chains shift together with scan_en and test_mode high, every clock
// port driven by the one shift clock. Each scan_in gets its own pseudo-random
// stream; each scan_out must repeat its stream exactly LENGTH cycles later,
// where LENGTH is the chain's flop count traced in the netlist (lengths.hex),
// inverted when LENGTH is odd, since each SDFH stage inverts. The lengths
// file is lengths.hex, or the one that +lengths= names. The last line is
// SCAN PASS or SCAN FAIL.

`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CYCLES = 1400;

  reg          shift_clk = 1'b0;
  reg          scan_en   = 1'b1;
  reg          test_mode = 1'b1;
  reg  [15:0]  scan_in   = 16'd0;
  wire [15:0]  scan_out;

  wire         ref_ready, cur_ready, col_ready, res_valid, thermal_alert;
  wire [63:0]  res_data;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]   s_axi_bresp, s_axi_rresp;
  wire [31:0]  s_axi_rdata;

  ashcroft_mdu dut (
    .clk           (shift_clk),
    .aclk          (shift_clk),
    .sensor_clk    (shift_clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ref_valid     (1'b0),
    .ref_ready     (ref_ready),
    .ref_first     (1'b0),
    .ref_data      (128'd0),
    .cur_valid     (1'b0),
    .cur_ready     (cur_ready),
    .cur_first     (1'b0),
    .cur_data      (128'd0),
    .col_valid     (1'b0),
    .col_ready     (col_ready),
    .col_first     (1'b0),
    .col_data      (64'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .thermal_alert (thermal_alert),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  reg [31:0] lengths [0:15];
  reg [15:0] sent     [0:CYCLES-1];
  reg [15:0] seen     [0:CYCLES-1];
  reg [31:0] lfsr     [0:15];

  integer cycle, chain, t, errors, polarity, length, mismatches, unknown;
  reg [8*256-1:0] lengths_file;

  initial begin
    for (chain = 0; chain < 16; chain = chain + 1) lengths[chain] = 32'hFFFFFFFF;
    if (!$value$plusargs("lengths=%s", lengths_file)) lengths_file = "lengths.hex";
    $readmemh(lengths_file, lengths);
    for (chain = 0; chain < 16; chain = chain + 1) begin
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) ^ 32'h1;
      if (lengths[chain] == 32'hFFFFFFFF || lengths[chain] == 0 || lengths[chain] > CYCLES - 100) begin
        $display("SCAN FAIL: no usable length for chain %0d in lengths.hex", chain);
        $finish;
      end
    end

    // Shift: inputs change at the falling edge, outputs are sampled just
    // before the rising edge.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #4.9;
      seen[cycle] = scan_out;
      #0.1 shift_clk = 1'b1;
      #5   shift_clk = 1'b0;
    end

    errors = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      length = lengths[chain];
      polarity = -1;
      mismatches = 0;
      unknown = 0;
      for (t = length + 1; t < CYCLES; t = t + 1) begin
        if (seen[t][chain] === 1'bx || seen[t][chain] === 1'bz) begin
          unknown = unknown + 1;
        end else begin
          if (polarity < 0) polarity = seen[t][chain] ^ sent[t - length][chain];
          if ((seen[t][chain] ^ sent[t - length][chain]) !== polarity[0]) mismatches = mismatches + 1;
        end
      end
      if (unknown || mismatches || polarity < 0 || polarity != length % 2) begin
        errors = errors + 1;
        $display("chain %0d: %0d flops, %0d mismatches, %0d unknown outputs after the chain filled, polarity %0d",
                 chain, length, mismatches, unknown, polarity);
      end else begin
        $display("chain %0d: %0d flops, stream repeated %0d cycles later, %s", chain, length, length,
                 polarity ? "inverted" : "not inverted");
      end
    end
    if (errors) $display("SCAN FAIL: %0d chains", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
