// ============================================================================
// mdu_tb.sv
// Self-checking testbench of the motion decision unit
// ============================================================================

`timescale 1ns / 1ps

module mdu_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_COMMIT           = 12'h004;
  localparam logic [11:0] ADDR_PIC_SIZE         = 12'h008;
  localparam logic [11:0] ADDR_PIC_TAG          = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA           = 12'h010;
  localparam logic [11:0] ADDR_SEARCH_ROWS      = 12'h014;
  localparam logic [11:0] ADDR_TEMPORAL_DIST    = 12'h018;
  localparam logic [11:0] ADDR_STATUS           = 12'h020;
  localparam logic [11:0] ADDR_PICTURES         = 12'h024;
  localparam logic [11:0] ADDR_CTUS             = 12'h028;
  localparam logic [11:0] ADDR_RESULT_STALLS    = 12'h02C;
  localparam logic [11:0] ADDR_MERGE_LOOP_MAX   = 12'h030;
  localparam logic [11:0] ADDR_COUNTER_CLEAR    = 12'h034;
  localparam logic [11:0] ADDR_SENSOR_CONTROL   = 12'h040;
  localparam logic [11:0] ADDR_SENSOR_REQUEST   = 12'h044;
  localparam logic [11:0] ADDR_SENSOR_THRESHOLD = 12'h048;
  localparam logic [11:0] ADDR_SENSOR_RESULT    = 12'h04C;
  localparam logic [11:0] ADDR_SENSOR_READOUTS  = 12'h050;

  localparam logic [31:0] ID_VALUE              = 32'h4D44_0108;
  localparam logic [1:0]  OKAY                  = 2'b00;
  localparam logic [1:0]  SLVERR                = 2'b10;

  localparam int          CTU_BUDGET            = 30000;
  localparam int          MERGE_LOOP_BUDGET     = 6;
  localparam int          RESET_SETTLE          = 6;
  localparam int          AXI_TIMEOUT           = 5000;

  // ===========================================================================
  // Clocks, resets and run options
  // ===========================================================================

  string       test          = "";
  int unsigned seed          = 1;
  real         period_ns     = 0.941;
  real         clk_high_ns   = 0.470;
  real         clk_low_ns    = 0.471;
  longint      cycle         = 0;
  longint      watchdog      = 1_000_000;
  int          errors        = 0;

  logic        clk           = 1'b0;
  logic        aclk          = 1'b0;
  logic        sensor_clk    = 1'b0;
  logic        rst_n         = 1'b0;
  logic        aresetn       = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
  end

  // aclk toggles on every clk rising edge, so it rises on every other one
  initial begin
    #0.1;
    forever begin
      #(clk_low_ns);
      clk  = 1'b1;
      aclk = ~aclk;
      #(clk_high_ns);
      clk  = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #10.0 sensor_clk = ~sensor_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog) begin
      $error("watchdog: run %s still going after %0d clk cycles", test, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         ref_valid, ref_ready, ref_first;
  logic [127:0] ref_data;
  logic         cur_valid, cur_ready, cur_first;
  logic [127:0] cur_data;
  logic         col_valid, col_ready, col_first;
  logic [63:0]  col_data;
  logic         res_valid, res_ready;
  logic [63:0]  res_data;
  logic         thermal_alert;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = 4'hF;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  ashcroft_mdu dut (
    .clk           (clk),
    .aclk          (aclk),
    .sensor_clk    (sensor_clk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_first     (ref_first),
    .ref_data      (ref_data),
    .cur_valid     (cur_valid),
    .cur_ready     (cur_ready),
    .cur_first     (cur_first),
    .cur_data      (cur_data),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_first     (col_first),
    .col_data      (col_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .thermal_alert (thermal_alert),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ===========================================================================
  // Stream sources and result sink
  // ===========================================================================

  mdu_tb_source #(.DATA_WIDTH(128), .STREAM("ref"), .COUNT_LINE(0), .MAX_BEATS(16400)) ref_source (
    .clk(clk), .cycle(cycle), .ready(ref_ready), .valid(ref_valid), .first(ref_first), .data(ref_data)
  );

  mdu_tb_source #(.DATA_WIDTH(128), .STREAM("cur"), .COUNT_LINE(1), .MAX_BEATS(2048)) cur_source (
    .clk(clk), .cycle(cycle), .ready(cur_ready), .valid(cur_valid), .first(cur_first), .data(cur_data)
  );

  mdu_tb_source #(.DATA_WIDTH(64), .STREAM("col"), .COUNT_LINE(2), .MAX_BEATS(64)) col_source (
    .clk(clk), .cycle(cycle), .ready(col_ready), .valid(col_valid), .first(col_first), .data(col_data)
  );

  mdu_tb_sink #(.MAX_BEATS(1024)) sink (
    .clk(clk), .cycle(cycle), .rst_n(rst_n), .valid(res_valid), .ready(res_ready), .data(res_data)
  );

  // ===========================================================================
  // Checks and small helpers
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  task automatic ticks(int count);
    repeat (count) @(negedge clk);
  endtask

  // One clk cycle after each aclk rising edge; AXI inputs change here and
  // the outputs seen here decide the transfer at the next aclk rising edge.
  task automatic atick();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic aticks(int count);
    repeat (count) atick();
  endtask

  // Outputs that must be low while a domain is in reset, once the reset has
  // passed the synchronizers
  int core_reset_age = 0;
  int axi_reset_age  = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_reset_age <= RESET_SETTLE) core_reset_age++;
      if (core_reset_age > RESET_SETTLE) begin
        if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || col_ready !== 1'b0)
          fail($sformatf("stream ready high during rst_n (ref %b cur %b col %b)", ref_ready,
                         cur_ready, col_ready));
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b during rst_n", res_valid));
        if (thermal_alert !== 1'b0)
          fail($sformatf("thermal_alert is %b during rst_n", thermal_alert));
      end
    end else begin
      core_reset_age = 0;
    end

    if (aresetn === 1'b0) begin
      if (axi_reset_age <= 2 * RESET_SETTLE) axi_reset_age++;
    end else begin
      axi_reset_age = 0;
    end

    if (core_reset_age > RESET_SETTLE || axi_reset_age > 2 * RESET_SETTLE) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high during reset (aw %b w %b ar %b)", s_axi_awready,
                       s_axi_wready, s_axi_arready));
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI response offered during reset (b %b r %b)", s_axi_bvalid,
                       s_axi_rvalid));
    end
  end

  // ===========================================================================
  // Above-row writes
  // ===========================================================================

  // Each decision writes above-row entries 4*cx to 4*cx + 3, so the writes
  // at the macro's pins come as whole groups of four, one for each CTU and
  // in CTU order. A core reset drops the groups and result headers not yet
  // paired.
  logic [4:0] above_group   = '0;
  logic [3:0] above_written = '0;
  logic [4:0] group_columns [$];

  function automatic void above_row_write(logic [6:0] address);
    if ($isunknown(address) || address > 7'd119) begin
      fail($sformatf("above-row write to entry %0d, outside columns 0 to 119", address));
      return;
    end
    if (above_written != '0 && address[6:2] != above_group)
      fail($sformatf("above-row write to entry %0d with entries %0d to %0d only partly written (%b)",
                     address, 4 * above_group, 4 * above_group + 3, above_written));
    else if (above_written[address[1:0]])
      fail($sformatf("above-row entry %0d written twice for one CTU", address));
    if (address[6:2] != above_group) above_written = '0;
    above_group                 = address[6:2];
    above_written[address[1:0]] = 1'b1;
    if (above_written == 4'hF) begin
      group_columns.push_back(above_group);
      above_written = '0;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      fakeram7_128x64_pkg::write_addresses.delete();
      above_written = '0;
      group_columns.delete();
      sink.header_columns.delete();
    end
    while (fakeram7_128x64_pkg::write_addresses.size() > 0)
      above_row_write(fakeram7_128x64_pkg::write_addresses.pop_front());

    while (group_columns.size() > 0 && sink.header_columns.size() > 0) begin
      logic [4:0] written_column;
      logic [7:0] result_column;
      written_column = group_columns.pop_front();
      result_column  = sink.header_columns.pop_front();
      if (8'(written_column) != result_column)
        fail($sformatf("above-row entries %0d to %0d written for the CTU at column %0d",
                       4 * written_column, 4 * written_column + 3, result_column));
    end
  end

  task automatic check_above_row();
    if (above_written != '0)
      fail($sformatf("above-row entries %0d to %0d only partly written (%b) at the end",
                     4 * above_group, 4 * above_group + 3, above_written));
    if (sink.header_columns.size() > 0)
      fail($sformatf("%0d CTUs gave results with no above-row group written",
                     sink.header_columns.size()));
    if (group_columns.size() > 0)
      fail($sformatf("%0d above-row groups written with no CTU result", group_columns.size()));
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Exact handshake latencies of the access rules; turned off around resets
  bit     axi_strict   = 1'b1;
  longint write_cycle  = 0;
  longint read_cycle   = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] value,
                           output logic [1:0] resp);
    int waited;
    resp = 2'bxx;
    atick();
    s_axi_awaddr  = addr;
    s_axi_wdata   = value;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail($sformatf("write 0x%03h: awready %b and wready %b differ", addr, s_axi_awready,
                       s_axi_wready));
      atick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h: no awready within %0d aclk cycles", addr, AXI_TIMEOUT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    if (axi_strict && waited != 1)
      fail($sformatf("write 0x%03h: awready came %0d aclk cycles after the request, not 1",
                     addr, waited));
    write_cycle = cycle + 2;

    atick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
      fail($sformatf("write 0x%03h: awready or wready held beyond one cycle", addr));

    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      atick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h: no response within %0d aclk cycles", addr, AXI_TIMEOUT));
        s_axi_bready = 1'b0;
        return;
      end
    end
    if (axi_strict && waited != 0)
      fail($sformatf("write 0x%03h: response came %0d aclk cycles late", addr, waited));
    resp = s_axi_bresp;

    atick();
    s_axi_bready = 1'b0;
    if (s_axi_bvalid === 1'b1)
      fail($sformatf("write 0x%03h: bvalid still high after the response was taken", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] value,
                          output logic [1:0] resp);
    int waited;
    value = 'x;
    resp  = 2'bxx;
    atick();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;

    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      atick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h: no arready within %0d aclk cycles", addr, AXI_TIMEOUT));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    if (axi_strict && waited != 1)
      fail($sformatf("read 0x%03h: arready came %0d aclk cycles after the request, not 1",
                     addr, waited));
    read_cycle = cycle + 2;

    atick();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    if (s_axi_arready === 1'b1)
      fail($sformatf("read 0x%03h: arready held beyond one cycle", addr));

    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      atick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h: no read data within %0d aclk cycles", addr, AXI_TIMEOUT));
        s_axi_rready = 1'b0;
        return;
      end
    end
    if (axi_strict && waited != 0)
      fail($sformatf("read 0x%03h: read data came %0d aclk cycles late", addr, waited));
    value = s_axi_rdata;
    resp  = s_axi_rresp;

    atick();
    s_axi_rready = 1'b0;
    if (s_axi_rvalid === 1'b1)
      fail($sformatf("read 0x%03h: rvalid still high after the data was taken", addr));
  endtask

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      2'b01:   return "EXOKAY";
      SLVERR:  return "SLVERR";
      2'b11:   return "DECERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  task automatic write_expect(logic [11:0] addr, logic [31:0] value, logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, value, resp);
    if (resp !== want)
      fail($sformatf("write 0x%08h to 0x%03h answered %s, expected %s", value, addr,
                     resp_name(resp), resp_name(want)));
  endtask

  task automatic write_okay(logic [11:0] addr, logic [31:0] value);
    write_expect(addr, value, OKAY);
  endtask

  task automatic read_value(logic [11:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    axi_read(addr, value, resp);
    if (resp !== OKAY)
      fail($sformatf("read of 0x%03h answered %s, expected OKAY", addr, resp_name(resp)));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    read_value(addr, value);
    if (value !== want)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, want));
  endtask

  task automatic read_slverr(logic [11:0] addr);
    logic [31:0] value;
    logic [1:0]  resp;
    axi_read(addr, value, resp);
    if (resp !== SLVERR || value !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h answered %s with 0x%08h, expected SLVERR and 0",
                     addr, resp_name(resp), value));
  endtask

  // ===========================================================================
  // Thermal sensor model access
  // ===========================================================================

  function automatic void sensor_code(logic [11:0] code);
    thermal_sensor_pkg::result_code = code;
  endfunction

  function automatic void sensor_conversion(int sensor_cycles);
    thermal_sensor_pkg::conversion_cycles = sensor_cycles;
  endfunction

  function automatic longint sensor_edges();
    return longint'(thermal_sensor_pkg::clock_edges);
  endfunction

  function automatic longint sensor_starts();
    return longint'(thermal_sensor_pkg::starts);
  endfunction

  // ===========================================================================
  // Pictures
  // ===========================================================================

  string       case_root        = "tests/cases";
  logic [31:0] config_words [5];
  int          pictures_started = 0;

  task automatic load_config(string name);
    config_words = '{default: 'x};
    $readmemh({case_root, "/", name, "/config.hex"}, config_words);
    foreach (config_words[i])
      if ($isunknown(config_words[i]))
        fail($sformatf("picture %s: config.hex holds fewer than five values", name));
  endtask

  function automatic void queue_stream(string name);
    ref_source.queue_picture(name);
    cur_source.queue_picture(name);
    col_source.queue_picture(name);
  endfunction

  function automatic void queue_picture(string name);
    queue_stream(name);
    sink.expect_picture(name);
  endfunction

  task automatic write_config(string name);
    load_config(name);
    write_okay(ADDR_PIC_SIZE,      config_words[0]);
    write_okay(ADDR_PIC_TAG,       config_words[1]);
    write_okay(ADDR_LAMBDA,        config_words[2]);
    write_okay(ADDR_SEARCH_ROWS,   config_words[3]);
    write_okay(ADDR_TEMPORAL_DIST, config_words[4]);
  endtask

  task automatic wait_commit_clear(int limit);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      read_value(ADDR_COMMIT, value);
      if (value[0] === 1'b0) return;
      if (cycle - start > limit) begin
        fail($sformatf("COMMIT still 1 after %0d cycles: no picture start", limit));
        return;
      end
      ticks(24);
    end
  endtask

  // Configure and commit once the previous commit has been taken
  task automatic commit_picture(string name, int limit = 200000);
    wait_commit_clear(limit);
    write_config(name);
    write_okay(ADDR_COMMIT, 32'h1);
    pictures_started++;
  endtask

  task automatic wait_results(int limit, bit with_sources = 1'b1);
    longint start;
    start = cycle;
    while (sink.outstanding() > 0 || (with_sources && (ref_source.queued() > 0
           || cur_source.queued() > 0 || col_source.queued() > 0))) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("results not complete after %0d cycles: %0d pictures outstanding, sink at beat %0d of %s, sources at ref %0d cur %0d col %0d",
                       limit, sink.outstanding(), sink.index, sink.current, ref_source.index,
                       cur_source.index, col_source.index));
        return;
      end
    end
  endtask

  task automatic play(string names [$], int limit);
    foreach (names[i]) queue_picture(names[i]);
    foreach (names[i]) commit_picture(names[i], limit);
    wait_results(limit);
  endtask

  task automatic set_traffic(int unsigned ref_gap, int unsigned cur_gap, int unsigned col_gap,
                             int unsigned stall, int unsigned burst);
    ref_source.gap_percent = ref_gap;
    cur_source.gap_percent = cur_gap;
    col_source.gap_percent = col_gap;
    sink.stall_percent     = stall;
    sink.burst_percent     = burst;
  endtask

  task automatic check_counters(string what);
    read_expect(ADDR_PICTURES, pictures_started, {what, ", PICTURES"});
    read_expect(ADDR_CTUS, sink.headers_taken, {what, ", CTUS"});
  endtask

  task automatic check_stalls(string what);
    read_expect(ADDR_RESULT_STALLS, 32'(sink.stall_cycles), {what, ", RESULT_STALLS"});
  endtask

  task automatic check_merge_loop(string what, output int loop);
    logic [31:0] value;
    read_value(ADDR_MERGE_LOOP_MAX, value);
    loop = int'(value);
    if (value < 1 || value > MERGE_LOOP_BUDGET)
      fail($sformatf("%s: MERGE_LOOP_MAX reads %0d, expected 1 to %0d", what, value,
                     MERGE_LOOP_BUDGET));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // First release of both resets, then the first access
  task automatic power_on();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    ticks(40);
    sink.armed = 1'b1;
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    axi_strict = 1'b0;
    read_expect(ADDR_ID, ID_VALUE, "after power-on reset");
    axi_strict = 1'b1;
  endtask

  longint release_cycle = 0;

  // Counters in the clk domain restart with every rst_n
  function automatic void core_counters_cleared();
    sink.headers_taken = 0;
    sink.stall_cycles  = 0;
  endfunction

  // Cycles from the rst_n release to the first stream ready
  task automatic measure_release(string what);
    while (!(ref_ready === 1'b1 || cur_ready === 1'b1 || col_ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - release_cycle > 2000) begin
        fail($sformatf("%s: no stream ready within 2000 cycles of the reset release, with a set committed",
                       what));
        return;
      end
    end
    $display("%s: first stream ready %0d cycles after the reset release", what,
             cycle - release_cycle);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    longint longest;
    int     loop;
    watchdog = 700_000;
    set_traffic(0, 0, 0, 0, 0);
    play('{"wl_a", "wl_b"}, 400_000);

    longest = 0;
    for (int i = 1; i < sink.ctu_end_cycles.size(); i++)
      if (sink.ctu_end_cycles[i] - sink.ctu_end_cycles[i-1] > longest)
        longest = sink.ctu_end_cycles[i] - sink.ctu_end_cycles[i-1];
    if (sink.ctu_end_cycles.size() != 8)
      fail($sformatf("workload: %0d CTUs completed, expected 8", sink.ctu_end_cycles.size()));
    $display("FIGURE ctu_cycles %0d", longest);
    if (longest > CTU_BUDGET)
      fail($sformatf("workload: %0d cycles between CTUs, budget %0d", longest, CTU_BUDGET));

    check_merge_loop("workload", loop);
    $display("FIGURE merge_loop_cycles %0d", loop);
    check_counters("workload");
    check_stalls("workload");
    read_expect(ADDR_STATUS, 32'h0, "workload, idle STATUS");
  endtask

  // ---------------------------------------------------------------------------
  // stalls
  // ---------------------------------------------------------------------------

  task automatic run_stalls();
    string names [$];
    int unsigned state;
    watchdog = 900_000;
    state = seed * 32'h9E37_79B9 + 1;
    ref_source.seed(state ^ 32'h1111_1111);
    cur_source.seed(state ^ 32'h2222_2222);
    col_source.seed(state ^ 32'h3333_3333);
    sink.seed(state ^ 32'h4444_4444);

    if (seed % 2 == 1) begin
      names = '{"sm_a", "partial", "sm_c", "sm_b"};
      set_traffic(20, 45, 60, 35, 4);
    end else begin
      names = '{"sm_d", "sm_c", "partial", "sm_b"};
      set_traffic(35, 25, 40, 20, 8);
    end
    play(names, 600_000);
    check_counters("stalls");
    check_stalls("stalls");
  endtask

  // ---------------------------------------------------------------------------
  // partial, pan, temporal
  // ---------------------------------------------------------------------------

  task automatic run_pictures(string names [$]);
    int loop;
    watchdog = 600_000;
    set_traffic(0, 0, 0, 0, 0);
    play(names, 400_000);
    check_counters("pictures");
    check_merge_loop("pictures", loop);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset
  // ---------------------------------------------------------------------------

  logic [31:0] held_value;
  logic [1:0]  held_resp;
  bit          held_done;

  task automatic check_cleared(string what);
    read_expect(ADDR_RESULT_STALLS,  32'h0, {what, ", RESULT_STALLS after rst_n"});
    read_expect(ADDR_MERGE_LOOP_MAX, 32'h0, {what, ", MERGE_LOOP_MAX after rst_n"});
    read_expect(ADDR_SENSOR_RESULT,  32'h0, {what, ", SENSOR_RESULT after rst_n"});
    read_expect(ADDR_SENSOR_READOUTS, 32'h0, {what, ", SENSOR_READOUTS after rst_n"});
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint      start;
    watchdog = 600_000;
    set_traffic(0, 0, 0, 0, 0);

    // (a) mid-picture on all streams, next picture committed and waiting
    queue_picture("sm_d");
    queue_picture("sm_a");
    col_source.hold_at = 2;
    commit_picture("sm_d");
    commit_picture("sm_a");
    read_expect(ADDR_COMMIT, 32'h1, "core_reset (a), second commit waiting");

    start = cycle;
    while (!(ref_source.in_picture() && ref_source.beats_taken >= 1000
             && cur_source.in_picture() && cur_source.beats_taken >= 2
             && col_source.in_picture() && col_source.beats_taken >= 2)) begin
      @(negedge clk);
      if (cycle - start > 100_000) begin
        fail("core_reset (a): streams never all inside sm_d");
        break;
      end
    end

    @(negedge clk);
    rst_n = 1'b0;
    sink.drop_picture("sm_d");
    pictures_started = 1;
    ticks(30);
    col_source.hold_at = -1;
    axi_strict = 1'b0;
    held_done  = 1'b0;
    fork
      begin
        axi_read(ADDR_CTUS, held_value, held_resp);
        held_done = 1'b1;
      end
    join_none
    ticks(10);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_counters_cleared();
    measure_release("core_reset (a)");
    wait (held_done);
    axi_strict = 1'b1;
    if (held_resp !== OKAY || held_value !== 32'h0)
      fail($sformatf("core_reset (a): first read after rst_n gave CTUS 0x%08h %s, expected 0 OKAY",
                     held_value, resp_name(held_resp)));
    read_value(ADDR_COMMIT, value);
    read_value(ADDR_PICTURES, held_value);
    if (!(value == 32'h1 && held_value == 32'h0) && !(value == 32'h0 && held_value == 32'h1))
      fail($sformatf("core_reset (a): COMMIT %0d and PICTURES %0d after rst_n, the set committed before the reset must be kept or taken",
                     value, held_value));
    check_cleared("core_reset (a)");
    read_expect(ADDR_PIC_TAG, 32'h31, "core_reset (a), PIC_TAG kept through rst_n");
    read_expect(ADDR_LAMBDA, 32'h8, "core_reset (a), LAMBDA kept through rst_n");

    queue_picture("sm_c");
    commit_picture("sm_c");
    wait_results(300_000);
    check_counters("core_reset (a)");

    // (b) reference header taken, current and collocated headers not yet
    queue_picture("sm_b");
    cur_source.paused = 1'b1;
    col_source.paused = 1'b1;
    commit_picture("sm_b");
    start = cycle;
    while (!(ref_source.in_picture() && ref_source.beats_taken >= 50)) begin
      @(negedge clk);
      if (cycle - start > 50_000) begin
        fail("core_reset (b): reference stream never took the sm_b header");
        break;
      end
    end
    if (cur_source.header_taken || col_source.header_taken)
      fail("core_reset (b): a paused stream took its header");

    @(negedge clk);
    rst_n = 1'b0;
    ticks(30);
    ref_source.restart_picture();
    cur_source.paused = 1'b0;
    col_source.paused = 1'b0;
    axi_strict = 1'b0;
    held_done  = 1'b0;
    fork
      begin
        axi_write(ADDR_COMMIT, 32'h1, held_resp);
        held_done = 1'b1;
      end
    join_none
    ticks(10);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_counters_cleared();
    measure_release("core_reset (b)");
    wait (held_done);
    axi_strict = 1'b1;
    if (held_resp !== OKAY)
      fail($sformatf("core_reset (b): COMMIT write in the first cycle after rst_n answered %s",
                     resp_name(held_resp)));
    pictures_started = 1;
    read_expect(ADDR_PIC_TAG, 32'h32, "core_reset (b), PIC_TAG kept through rst_n");
    wait_results(300_000);
    check_counters("core_reset (b)");

    // (c) inside the result beats of a CTU
    queue_picture("sm_a");
    queue_stream("sm_c");
    commit_picture("sm_a");
    sink.hold_after = sink.beats_taken + 7;
    start = cycle;
    while (!(sink.hold && res_valid === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 100_000) begin
        fail("core_reset (c): no result beats from sm_a");
        break;
      end
    end
    ticks(20);
    if (!sink.mid_ctu())
      fail("core_reset (c): sink is not inside a CTU's result beats");

    @(negedge clk);
    rst_n = 1'b0;
    sink.drop_picture("sm_a");
    ticks(30);
    sink.hold       = 1'b0;
    sink.hold_after = -1;
    axi_strict = 1'b0;
    held_done  = 1'b0;
    load_config("sm_c");
    fork
      begin
        axi_write(ADDR_PIC_SIZE, config_words[0], held_resp);
        held_done = 1'b1;
      end
    join_none
    ticks(10);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_counters_cleared();
    wait (held_done);
    axi_strict = 1'b1;
    if (held_resp !== OKAY)
      fail($sformatf("core_reset (c): PIC_SIZE write in the first cycle after rst_n answered %s",
                     resp_name(held_resp)));
    pictures_started = 0;
    sink.expect_picture("sm_c");
    commit_picture("sm_c");
    wait_results(300_000);
    check_counters("core_reset (c)");

    // (d) a read accepted before rst_n is answered after the release, even
    // when the master already holds rready high during the reset
    read_accepted_across_core_reset();

    // (e) STATUS of an idle unit, read as rst_n takes effect
    status_across_core_reset();
  endtask

  // rst_n falls from two clk cycles before the STATUS request to three
  // after it. At one of these lags the read is taken on the aclk edge after
  // the status registers have taken their reset values but before aclk has
  // seen the reset, so it returns those reset values. An idle unit reads
  // STATUS 0 at every lag.
  task automatic status_across_core_reset();
    for (int lag = -2; lag <= 3; lag++) begin
      atick();
      axi_strict = 1'b0;
      held_done  = 1'b0;
      fork
        begin
          axi_read(ADDR_STATUS, held_value, held_resp);
          held_done = 1'b1;
        end
      join_none

      // The request rises on the second clk falling edge from here
      ticks(lag + 2);
      rst_n = 1'b0;
      ticks(30);
      rst_n = 1'b1;
      core_counters_cleared();
      wait (held_done);
      axi_strict = 1'b1;
      if (held_resp !== OKAY || held_value !== 32'h0)
        fail($sformatf("core_reset (e): STATUS read with rst_n falling %0d clk cycles after the request gave 0x%08h %s, expected 0 OKAY",
                       lag, held_value, resp_name(held_resp)));
    end
  endtask

  task automatic read_accepted_across_core_reset();
    logic [31:0] lambda;
    int          waited;
    read_value(ADDR_LAMBDA, lambda);
    atick();
    s_axi_araddr  = ADDR_LAMBDA;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited <= AXI_TIMEOUT) begin
      atick();
      waited++;
    end
    if (waited > AXI_TIMEOUT)
      fail("core_reset (d): read not accepted before the reset");
    atick();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited <= AXI_TIMEOUT) begin
      atick();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1)
      fail("core_reset (d): no read data offered before the reset");

    @(negedge clk);
    rst_n = 1'b0;
    axi_strict = 1'b0;
    ticks(4 * RESET_SETTLE);
    s_axi_rready = 1'b1;
    ticks(20);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_counters_cleared();

    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      atick();
      waited++;
      if (waited > 200) begin
        fail("core_reset (d): the read accepted before rst_n was never answered");
        break;
      end
    end
    if (s_axi_rvalid === 1'b1 && (s_axi_rdata !== lambda || s_axi_rresp !== OKAY))
      fail($sformatf("core_reset (d): read answered 0x%08h %s after rst_n, expected LAMBDA 0x%08h OKAY",
                     s_axi_rdata, resp_name(s_axi_rresp), lambda));
    atick();
    s_axi_rready = 1'b0;
    axi_strict   = 1'b1;
    if (s_axi_rvalid === 1'b1)
      fail("core_reset (d): rvalid still high after the data was taken");
  endtask

  // ---------------------------------------------------------------------------
  // axi_reset
  // ---------------------------------------------------------------------------

  task automatic sensor_request_refused(string what);
    logic [31:0] value;
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    ticks(8);
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%08h, request while busy not flagged in bit 8", what, value));
  endtask

  task automatic wait_readouts(logic [31:0] want, int limit, string what);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      read_value(ADDR_SENSOR_READOUTS, value);
      if (value == want) return;
      if (value > want || cycle - start > limit) begin
        fail($sformatf("%s: SENSOR_READOUTS %0d, expected %0d", what, value, want));
        return;
      end
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    logic [31:0] stalls;
    longint      starts;
    longint      start;
    watchdog = 600_000;

    // Odd numbers of each aclk-to-clk event before the reset
    write_okay(ADDR_COUNTER_CLEAR, 32'h1);
    sensor_conversion(40);
    sensor_code(12'h456);
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    sensor_request_refused("axi_reset, second request");
    write_okay(ADDR_STATUS, 32'h100);
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b0)
      fail($sformatf("axi_reset: STATUS[8] not cleared by a write of 1 (0x%08h)", value));
    sensor_request_refused("axi_reset, third request");
    wait_readouts(1, 20_000, "axi_reset, one readout");
    if (sensor_starts() != starts + 1)
      fail($sformatf("axi_reset: %0d sensor starts for three requests, expected 1",
                     sensor_starts() - starts));

    // Result stalls to keep through the reset
    set_traffic(0, 0, 0, 50, 10);
    play('{"sm_c"}, 200_000);
    check_stalls("axi_reset, before the reset");
    read_value(ADDR_RESULT_STALLS, stalls);
    if (stalls == 0) fail("axi_reset: no result stalls to keep through the reset");
    set_traffic(0, 0, 0, 0, 0);

    // aresetn in mid-picture, with a commit waiting and a write response pending
    queue_picture("sm_d");
    queue_stream("sm_a");
    commit_picture("sm_d");
    commit_picture("sm_a");
    pictures_started--;
    read_expect(ADDR_COMMIT, 32'h1, "axi_reset, commit waiting");
    start = cycle;
    while (!(ref_source.in_picture() && ref_source.beats_taken >= 1000)) begin
      @(negedge clk);
      if (cycle - start > 100_000) begin
        fail("axi_reset: reference stream never inside sm_d");
        break;
      end
    end

    atick();
    s_axi_awaddr  = ADDR_LAMBDA;
    s_axi_wdata   = 32'h77;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    aticks(2);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    aticks(2);
    if (s_axi_bvalid !== 1'b1) fail("axi_reset: no write response pending before the reset");
    starts = sensor_starts();

    aresetn = 1'b0;
    aticks(30);
    if (!ref_source.in_picture())
      fail("axi_reset: sm_d streams finished during aresetn, the test lost its point");
    s_axi_bready = 1'b1;
    axi_strict = 1'b0;
    held_done  = 1'b0;
    fork
      begin
        axi_read(ADDR_PIC_SIZE, held_value, held_resp);
        held_done = 1'b1;
      end
    join_none
    aticks(4);
    aresetn = 1'b1;
    wait (held_done);
    axi_strict = 1'b1;
    if (held_resp !== OKAY || held_value !== 32'h0220_001E)
      fail($sformatf("axi_reset: first read after aresetn gave PIC_SIZE 0x%08h %s, expected 0x0220001E OKAY",
                     held_value, resp_name(held_resp)));
    repeat (40) begin
      atick();
      if (s_axi_bvalid === 1'b1) fail("axi_reset: write response from before the reset offered");
    end
    s_axi_bready = 1'b0;

    read_expect(ADDR_COMMIT,           32'h0,         "axi_reset, COMMIT");
    read_expect(ADDR_PIC_SIZE,         32'h0220_001E, "axi_reset, PIC_SIZE");
    read_expect(ADDR_PIC_TAG,          32'h0,         "axi_reset, PIC_TAG");
    read_expect(ADDR_LAMBDA,           32'h10,        "axi_reset, LAMBDA");
    read_expect(ADDR_SEARCH_ROWS,      32'd24,        "axi_reset, SEARCH_ROWS");
    read_expect(ADDR_TEMPORAL_DIST,    32'h1,         "axi_reset, TEMPORAL_DIST");
    read_expect(ADDR_SENSOR_CONTROL,   32'h0,         "axi_reset, SENSOR_CONTROL");
    read_expect(ADDR_SENSOR_THRESHOLD, 32'hFFF,       "axi_reset, SENSOR_THRESHOLD");
    read_expect(ADDR_RESULT_STALLS,    stalls,        "axi_reset, RESULT_STALLS kept");
    read_expect(ADDR_SENSOR_READOUTS,  32'h1,         "axi_reset, SENSOR_READOUTS kept");
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b1)
      fail($sformatf("axi_reset: STATUS 0x%08h lost the sticky refusal bit", value));

    // The picture in flight finishes; the waiting commit is gone
    wait_results(300_000, 1'b0);
    ticks(2000);
    if (sensor_starts() != starts)
      fail($sformatf("axi_reset: %0d sensor starts created by aresetn", sensor_starts() - starts));
    read_expect(ADDR_SENSOR_READOUTS, 32'h1, "axi_reset, SENSOR_READOUTS after the picture");
    read_expect(ADDR_RESULT_STALLS, stalls, "axi_reset, RESULT_STALLS after the picture");
    check_counters("axi_reset, picture in flight finished");
    if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || col_ready !== 1'b0)
      fail("axi_reset: a stream takes the sm_a header without a committed set");

    sink.expect_picture("sm_a");
    commit_picture("sm_a");
    wait_results(300_000);
    check_counters("axi_reset, after recommit");
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] addr;
    logic [31:0] value;
  } register_value_t;

  task automatic check_reset_values(string what);
    register_value_t expected [$];

    expected = '{
      '{ADDR_ID,               ID_VALUE},
      '{ADDR_COMMIT,           32'h0},
      '{ADDR_PIC_SIZE,         32'h0220_001E},
      '{ADDR_PIC_TAG,          32'h0},
      '{ADDR_LAMBDA,           32'h10},
      '{ADDR_SEARCH_ROWS,      32'd24},
      '{ADDR_TEMPORAL_DIST,    32'h1},
      '{ADDR_STATUS,           32'h0},
      '{ADDR_PICTURES,         32'h0},
      '{ADDR_CTUS,             32'h0},
      '{ADDR_RESULT_STALLS,    32'h0},
      '{ADDR_MERGE_LOOP_MAX,   32'h0},
      '{ADDR_COUNTER_CLEAR,    32'h0},
      '{ADDR_SENSOR_CONTROL,   32'h0},
      '{ADDR_SENSOR_REQUEST,   32'h0},
      '{ADDR_SENSOR_THRESHOLD, 32'hFFF},
      '{ADDR_SENSOR_RESULT,    32'h0},
      '{ADDR_SENSOR_READOUTS,  32'h0}
    };
    foreach (expected[i]) read_expect(expected[i].addr, expected[i].value, what);
  endtask

  task automatic check_refused(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] previous;
    read_value(addr, previous);
    write_expect(addr, value, SLVERR);
    read_expect(addr, previous, {what, ", value after a refused write"});
  endtask

  task automatic check_written(logic [11:0] addr, logic [31:0] value, logic [31:0] reads,
                               string what);
    write_okay(addr, value);
    read_expect(addr, reads, what);
  endtask

  // Same-cycle read and write of one register
  task automatic read_during_write(logic [11:0] addr, logic [31:0] old_value,
                                   logic [31:0] new_value);
    logic [31:0] value;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    fork
      axi_write(addr, new_value, write_resp);
      axi_read(addr, value, read_resp);
    join
    if (write_cycle != read_cycle)
      fail($sformatf("0x%03h: write accepted at cycle %0d and read at %0d, expected together",
                     addr, write_cycle, read_cycle));
    if (write_resp !== OKAY || read_resp !== OKAY || value !== old_value)
      fail($sformatf("0x%03h: read with a write in the same cycle gave 0x%08h %s (write %s), expected the old value 0x%08h",
                     addr, value, resp_name(read_resp), resp_name(write_resp), old_value));
    read_expect(addr, new_value, "value after a read and write in the same cycle");
  endtask

  task automatic check_access_rules();
    int waited;

    // Write address alone is not taken
    atick();
    s_axi_awaddr  = ADDR_PIC_TAG;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h5C;
    repeat (6) begin
      atick();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail("write address taken without write data");
    end
    s_axi_wvalid = 1'b1;
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
      fail("awready or wready high as wvalid rises");
    atick();
    if (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
      fail("awready and wready not raised the cycle after both valid");
    atick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // Response held until taken, with a second write kept waiting
    repeat (5) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
        fail($sformatf("write response not held while bready is low (bvalid %b bresp %b)",
                       s_axi_bvalid, s_axi_bresp));
      atick();
    end
    s_axi_awaddr  = ADDR_LAMBDA;
    s_axi_wdata   = 32'h3C;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    repeat (4) begin
      atick();
      if (s_axi_awready === 1'b1) fail("second write taken while a response is pending");
    end
    s_axi_bready = 1'b1;
    atick();
    s_axi_bready = 1'b0;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < 20) begin
      atick();
      waited++;
    end
    if (waited > 2) fail($sformatf("second write taken %0d cycles after the response", waited));
    atick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 20) begin
      atick();
      waited++;
    end
    atick();
    s_axi_bready = 1'b0;
    read_expect(ADDR_PIC_TAG, 32'h5C, "write with the address ahead of the data");
    read_expect(ADDR_LAMBDA, 32'h3C, "write that waited for a response");

    // Read data held until taken, with a second read kept waiting
    atick();
    s_axi_araddr  = ADDR_PIC_TAG;
    s_axi_arvalid = 1'b1;
    aticks(2);
    s_axi_arvalid = 1'b0;
    repeat (5) begin
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h5C)
        fail($sformatf("read data not held while rready is low (rvalid %b rdata %h)",
                       s_axi_rvalid, s_axi_rdata));
      atick();
    end
    s_axi_araddr  = ADDR_LAMBDA;
    s_axi_arvalid = 1'b1;
    repeat (4) begin
      atick();
      if (s_axi_arready === 1'b1) fail("second read taken while read data is pending");
    end
    s_axi_rready = 1'b1;
    atick();
    s_axi_rready = 1'b0;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < 20) begin
      atick();
      waited++;
    end
    atick();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 20) begin
      atick();
      waited++;
    end
    if (s_axi_rdata !== 32'h3C) fail($sformatf("second read gave 0x%08h", s_axi_rdata));
    s_axi_rready = 1'b1;
    atick();
    s_axi_rready = 1'b0;
  endtask

  // Pictures for the commit sweep are all sm_c; the collocated source holds
  // its one data beat, so the next picture starts from its release.
  int          sweep_pictures = 0;
  int          sweep_base     = 0;

  task automatic sweep_wait_ready();
    longint start;
    start = cycle;
    while (!(ref_source.pictures_done == sweep_base + sweep_pictures
             && cur_source.pictures_done == sweep_base + sweep_pictures
             && col_source.active && col_source.index == 1 && sink.outstanding() == 1
             && col_ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > 100_000) begin
        fail("commit sweep: held picture never ready for its collocated beat");
        return;
      end
    end
  endtask

  // One trial: commit the next picture, release the held collocated beat
  // four aclk cycles on, and write at the given offset in aclk cycles.
  task automatic sweep_trial(int offset, bit commit_write, output logic [1:0] resp);
    sweep_wait_ready();
    queue_picture("sm_c");
    commit_picture("sm_c");
    sweep_pictures++;
    atick();
    col_source.hold_until = cycle + 8;
    aticks(offset);
    if (commit_write) axi_write(ADDR_COMMIT, 32'h1, resp);
    else              axi_write(ADDR_PIC_TAG, 32'h5A, resp);
  endtask

  task automatic commit_sweep();
    logic [1:0]  resp;
    logic [31:0] value;
    int          low;
    int          high;
    int          middle;

    col_source.hold_at    = 1;
    col_source.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    sweep_base     = ref_source.pictures_done;
    sweep_pictures = 1;
    if (cur_source.pictures_done != sweep_base)
      fail("commit sweep: reference and current sources out of step");
    queue_picture("sm_c");
    commit_picture("sm_c");

    // Last offset at which a configuration write is refused
    low  = 0;
    high = 16;
    for (int probe = 0; probe < 8 && high - low > 1; probe++) begin
      middle = (probe == 0) ? low : (probe == 1) ? high : (low + high) / 2;
      sweep_trial(middle, 1'b0, resp);
      read_value(ADDR_PIC_TAG, value);
      if (resp === SLVERR && value !== 32'h33)
        fail($sformatf("commit sweep: refused PIC_TAG write changed it to 0x%08h", value));
      if (resp === OKAY && value !== 32'h5A)
        fail($sformatf("commit sweep: accepted PIC_TAG write reads 0x%08h", value));
      wait_commit_clear(50_000);
      write_okay(ADDR_PIC_TAG, 32'h33);
      if (probe == 0 && resp !== SLVERR) begin
        fail("commit sweep: configuration write accepted before the held picture finished");
        return;
      end
      if (probe == 1 && resp !== OKAY) begin
        fail("commit sweep: no picture start within 16 aclk cycles of the last collocated beat");
        return;
      end
      if (probe > 1) begin
        if (resp === SLVERR) low = middle;
        else                 high = middle;
      end
    end
    $display("commit sweep: configuration writes refused up to offset %0d, accepted from %0d",
             low, high);

    // COMMIT written in the start cycle is absorbed by the start
    sweep_trial(low, 1'b1, resp);
    if (resp !== OKAY) fail($sformatf("commit sweep: COMMIT write answered %s", resp_name(resp)));
    ticks(40);
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT written in the cycle of a picture start");

    // One cycle later it commits a new set, which the sources then play
    sweep_trial(high, 1'b1, resp);
    if (resp !== OKAY) fail($sformatf("commit sweep: COMMIT write answered %s", resp_name(resp)));
    ticks(40);
    read_expect(ADDR_COMMIT, 32'h1, "COMMIT written the cycle after a picture start");
    queue_picture("sm_c");
    pictures_started++;

    col_source.hold_at = -1;
    wait_results(200_000);
    check_counters("commit sweep");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int          loop;
    watchdog = 900_000;
    set_traffic(0, 0, 0, 0, 0);

    // Map and reset values
    check_reset_values("reset value");
    read_expect(12'h003, ID_VALUE, "ID read with address bits [1:0] set");
    read_slverr(12'h01C);
    read_slverr(12'h038);
    read_slverr(12'h03C);
    read_slverr(12'h054);
    read_slverr(12'h100);
    read_slverr(12'hFFC);
    write_expect(12'h01C, 32'h1, SLVERR);
    write_expect(12'h038, 32'h1, SLVERR);
    write_expect(12'h054, 32'h1, SLVERR);
    write_expect(12'h800, 32'h1, SLVERR);

    // Read-only registers ignore writes
    write_okay(ADDR_ID,              32'hFFFF_FFFF);
    write_okay(ADDR_PICTURES,        32'hFFFF_FFFF);
    write_okay(ADDR_CTUS,            32'hFFFF_FFFF);
    write_okay(ADDR_RESULT_STALLS,   32'hFFFF_FFFF);
    write_okay(ADDR_MERGE_LOOP_MAX,  32'hFFFF_FFFF);
    write_okay(ADDR_SENSOR_RESULT,   32'hFFFF_FFFF);
    write_okay(ADDR_SENSOR_READOUTS, 32'hFFFF_FFFF);
    write_okay(ADDR_STATUS,          32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");

    // Fields and ranges
    check_written(ADDR_PIC_SIZE, 32'h0020_0001, 32'h0020_0001, "PIC_SIZE 1 x 32");
    check_written(ADDR_PIC_SIZE, 32'h0240_001E, 32'h0240_001E, "PIC_SIZE 30 x 576");
    check_refused(ADDR_PIC_SIZE, 32'h0040_0000, "PIC_SIZE width 0");
    check_refused(ADDR_PIC_SIZE, 32'h0040_001F, "PIC_SIZE width 31");
    check_refused(ADDR_PIC_SIZE, 32'h0000_0002, "PIC_SIZE height 0");
    check_refused(ADDR_PIC_SIZE, 32'h0030_0002, "PIC_SIZE height 48");
    check_refused(ADDR_PIC_SIZE, 32'h0010_0002, "PIC_SIZE height 16");
    check_refused(ADDR_PIC_SIZE, 32'h0260_0002, "PIC_SIZE height 608");
    check_refused(ADDR_PIC_SIZE, 32'h03FF_0002, "PIC_SIZE height 1023");
    check_written(ADDR_SEARCH_ROWS, 32'd1, 32'd1, "SEARCH_ROWS 1");
    check_written(ADDR_SEARCH_ROWS, 32'd24, 32'd24, "SEARCH_ROWS 24");
    check_refused(ADDR_SEARCH_ROWS, 32'd0, "SEARCH_ROWS 0");
    check_refused(ADDR_SEARCH_ROWS, 32'd25, "SEARCH_ROWS 25");
    check_refused(ADDR_SEARCH_ROWS, 32'd31, "SEARCH_ROWS 31");
    check_written(ADDR_PIC_TAG, 32'hA5, 32'hA5, "PIC_TAG");
    check_written(ADDR_LAMBDA, 32'hFF, 32'hFF, "LAMBDA");
    check_written(ADDR_LAMBDA, 32'h00, 32'h00, "LAMBDA");
    check_written(ADDR_TEMPORAL_DIST, 32'h80, 32'h80, "TEMPORAL_DIST");
    check_written(ADDR_SENSOR_CONTROL, 32'hFFFF_FFFF, 32'hFFFF_001F, "SENSOR_CONTROL fields");
    check_written(ADDR_SENSOR_CONTROL, 32'h0, 32'h0, "SENSOR_CONTROL");
    check_written(ADDR_SENSOR_THRESHOLD, 32'hFFFF_F123, 32'h123, "SENSOR_THRESHOLD field");
    check_written(ADDR_SENSOR_THRESHOLD, 32'hFFF, 32'hFFF, "SENSOR_THRESHOLD");

    // Strobes and protection are ignored
    s_axi_wstrb  = 4'h0;
    s_axi_awprot = 3'b111;
    s_axi_arprot = 3'b111;
    check_written(ADDR_LAMBDA, 32'h5A, 32'h5A, "LAMBDA written with wstrb 0");
    s_axi_wstrb  = 4'hF;
    s_axi_awprot = 3'b000;
    s_axi_arprot = 3'b000;

    read_during_write(ADDR_LAMBDA, 32'h5A, 32'h21);
    read_during_write(ADDR_SENSOR_THRESHOLD, 32'hFFF, 32'h7E5);
    write_okay(ADDR_SENSOR_THRESHOLD, 32'hFFF);
    check_access_rules();

    // Headers wait for a committed set
    queue_picture("sm_c");
    ticks(400);
    if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || col_ready !== 1'b0)
      fail("a header is taken before any commit");
    read_value(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("STATUS 0x%08h with headers waiting for a commit, expected bit 1 only", value));
    read_expect(ADDR_PICTURES, 32'h0, "PICTURES before any commit");

    // Commit held while a picture is loading; configuration for the next
    // picture written while the first runs
    cur_source.hold_at    = 100;
    cur_source.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    commit_picture("sm_c");
    queue_picture("sm_a");
    commit_picture("sm_a");
    read_expect(ADDR_COMMIT, 32'h1, "COMMIT while the previous picture loads");
    read_value(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while a picture loads, busy not set", value));
    check_refused(ADDR_PIC_SIZE,      32'h0040_0001, "PIC_SIZE while COMMIT");
    check_refused(ADDR_PIC_TAG,       32'h77,        "PIC_TAG while COMMIT");
    check_refused(ADDR_LAMBDA,        32'h01,        "LAMBDA while COMMIT");
    check_refused(ADDR_SEARCH_ROWS,   32'h05,        "SEARCH_ROWS while COMMIT");
    check_refused(ADDR_TEMPORAL_DIST, 32'h03,        "TEMPORAL_DIST while COMMIT");
    check_written(ADDR_COMMIT, 32'h1, 32'h1, "COMMIT written 1 while 1");
    check_written(ADDR_COMMIT, 32'h0, 32'h1, "COMMIT written 0 while 1");
    check_written(ADDR_SENSOR_THRESHOLD, 32'h800, 32'h800, "SENSOR_THRESHOLD while COMMIT");
    cur_source.hold_at = -1;
    wait_results(200_000);
    check_counters("after the held commit");

    commit_sweep();
    check_merge_loop("registers", loop);
  endtask

  // ---------------------------------------------------------------------------
  // sensor
  // ---------------------------------------------------------------------------

  int     bench_readouts  = 0;
  longint power_on_starts = 0;

  // Request one readout and wait for it, checking its duration
  task automatic sensor_readout(logic [11:0] code, string what);
    logic [31:0] value;
    longint      starts;
    longint      requested;
    longint      bound;
    int          conversion;
    conversion = int'(thermal_sensor_pkg::conversion_cycles);
    sensor_code(code);
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    requested = write_cycle;
    bench_readouts++;
    read_value(ADDR_SENSOR_RESULT, value);
    if (value[17] !== 1'b1)
      fail($sformatf("%s: SENSOR_RESULT 0x%08h just after the request, busy not set", what, value));

    // Conversion, four sensor_clk periods and four clk cycles, plus the
    // bench's own AXI polling slack of 32 clk cycles
    bound = longint'((real'(conversion + 4) * 20.0) / period_ns) + 4 + 32;
    forever begin
      read_value(ADDR_SENSOR_READOUTS, value);
      if (value == bench_readouts) break;
      if (cycle - requested > bound) begin
        fail($sformatf("%s: readout not complete %0d cycles after the request (bound %0d)", what,
                       cycle - requested, bound));
        break;
      end
    end
    if (real'(cycle - requested) * period_ns < real'(conversion) * 20.0)
      fail($sformatf("%s: readout complete after %0d cycles, shorter than the conversion", what,
                     cycle - requested));
    if (sensor_starts() != starts + 1)
      fail($sformatf("%s: %0d sensor starts for one request", what, sensor_starts() - starts));
    read_expect(ADDR_SENSOR_RESULT, {14'h0, 2'b01, 4'h0, code}, {what, ", SENSOR_RESULT"});
  endtask

  task automatic check_alert(bit want, string what);
    logic [31:0] value;
    ticks(4);
    if (thermal_alert !== want)
      fail($sformatf("%s: thermal_alert %b, expected %b", what, thermal_alert, want));
    read_value(ADDR_STATUS, value);
    if (value[16] !== want)
      fail($sformatf("%s: STATUS 0x%08h, bit 16 not %b", what, value, want));
  endtask

  // Rising edges of start seen by the model, recorded in clk cycles
  longint start_cycles [$];
  longint seen_starts = 0;

  always @(negedge clk) begin
    if (sensor_starts() != seen_starts) begin
      seen_starts = sensor_starts();
      start_cycles.push_back(cycle);
    end
  end

  task automatic check_interval(int units, int count, string what);
    int     size;
    longint gap;
    longint jitter;
    size = start_cycles.size();
    jitter = longint'(60.0 / period_ns) + 8;
    for (int i = size - count + 1; i < size; i++) begin
      gap = start_cycles[i] - start_cycles[i-1];
      if (gap < 256 * units - jitter || gap > 256 * units + jitter)
        fail($sformatf("%s: %0d cycles between sensor starts at cycles %0d and %0d, expected %0d within %0d",
                       what, gap, start_cycles[i-1], start_cycles[i], 256 * units, jitter));
    end
  endtask

  task automatic short_reset(real offset_ns, string what);
    longint starts;
    logic [31:0] value;
    read_value(ADDR_SENSOR_READOUTS, value);
    bench_readouts = int'(value);
    if (bench_readouts % 2 == 0) sensor_readout(12'h2A5, {what, ", odd readout"});
    starts = sensor_starts();
    @(posedge sensor_clk);
    #(offset_ns);
    rst_n = 1'b0;
    #7.0;
    rst_n = 1'b1;
    release_cycle = cycle;
    core_counters_cleared();
    axi_strict = 1'b0;
    read_expect(ADDR_SENSOR_READOUTS, 32'h0, {what, ", SENSOR_READOUTS after a short rst_n"});
    axi_strict = 1'b1;
    ticks(3000);
    if (sensor_starts() != starts)
      fail($sformatf("%s: %0d sensor starts after a short rst_n", what, sensor_starts() - starts));
    read_expect(ADDR_SENSOR_READOUTS, 32'h0, {what, ", no stale readout"});
    read_expect(ADDR_SENSOR_RESULT, 32'h0, {what, ", SENSOR_RESULT"});
    read_value(ADDR_STATUS, value);
    if (value[16] !== 1'b0 || thermal_alert !== 1'b0)
      fail($sformatf("%s: alert set after a short rst_n", what));
    bench_readouts = 0;
    sensor_readout(12'h3C3, {what, ", first readout after a short rst_n"});
    read_expect(ADDR_SENSOR_READOUTS, 32'h1, {what, ", one readout"});
  endtask

  task automatic run_sensor();
    logic [31:0] value;
    longint      edges;
    longint      starts;
    longint      requested;
    watchdog = 300_000;
    sensor_conversion(8);
    power_on_starts = sensor_starts();

    // No readout without a request or interval
    starts = sensor_starts();
    ticks(2000);
    if (sensor_starts() != starts) fail("sensor started with no request and no interval");
    check_alert(1'b0, "after reset");

    // One request, one readout
    write_okay(ADDR_SENSOR_THRESHOLD, 32'h100);
    sensor_readout(12'h800, "first readout");
    check_alert(1'b0, "alert disabled");

    // Alert follows the readouts once enabled
    write_okay(ADDR_SENSOR_CONTROL, 32'h15);
    ticks(1000);
    check_alert(1'b0, "alert enabled, no readout since");
    sensor_readout(12'h800, "above threshold");
    check_alert(1'b1, "result above threshold");
    if (thermal_sensor_pkg::last_mode !== 4'h5)
      fail($sformatf("sensor mode %h at the start, SENSOR_CONTROL[3:0] is 5",
                     thermal_sensor_pkg::last_mode));
    write_okay(ADDR_SENSOR_CONTROL, 32'h1A);
    sensor_readout(12'h100, "at threshold");
    check_alert(1'b0, "result equal to threshold");
    sensor_readout(12'h101, "one above threshold");
    check_alert(1'b1, "result one above threshold");
    if (thermal_sensor_pkg::last_mode !== 4'hA)
      fail($sformatf("sensor mode %h at the start, SENSOR_CONTROL[3:0] is A",
                     thermal_sensor_pkg::last_mode));
    write_okay(ADDR_SENSOR_THRESHOLD, 32'hFFF);
    sensor_readout(12'hFFF, "at full scale");
    check_alert(1'b0, "result at the full-scale threshold");
    write_okay(ADDR_SENSOR_THRESHOLD, 32'h100);
    sensor_readout(12'hC00, "above threshold again");
    check_alert(1'b1, "above threshold again");
    write_okay(ADDR_SENSOR_CONTROL, 32'h0);
    sensor_readout(12'hC00, "alert disabled again");
    check_alert(1'b0, "readout with the alert disabled");

    // Request while busy
    sensor_conversion(40);
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    bench_readouts++;
    sensor_request_refused("request while busy");
    wait_readouts(bench_readouts, 20_000, "request while busy");
    if (sensor_starts() != starts + 1)
      fail($sformatf("request while busy: %0d sensor starts, expected 1", sensor_starts() - starts));
    sensor_conversion(8);
    sensor_readout(12'h0AB, "after a refused request");
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b1) fail("STATUS[8] not sticky");
    write_okay(ADDR_STATUS, 32'hFFFF_FEFF);
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b1) fail("STATUS[8] cleared by a write of 0 to it");
    write_okay(ADDR_STATUS, 32'h100);
    read_value(ADDR_STATUS, value);
    if (value[8] !== 1'b0) fail($sformatf("STATUS 0x%08h after writing 1 to bit 8", value));

    // Sampling interval
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_CONTROL, 32'h0002_0000);
    requested = write_cycle;
    while (sensor_starts() < starts + 5) begin
      @(negedge clk);
      if (cycle - requested > 20_000) begin
        fail("sampling interval of 2: fewer than five readouts in 20000 cycles");
        break;
      end
    end
    ticks(2);
    check_interval(2, 5, "sampling interval of 512 cycles");

    // A request restarts the interval
    write_okay(ADDR_SENSOR_CONTROL, 32'h0004_0000);
    starts = sensor_starts();
    requested = cycle;
    while (sensor_starts() < starts + 2 && cycle - requested < 20_000) @(negedge clk);
    ticks(2);
    check_interval(4, 2, "sampling interval of 1024 cycles");
    ticks(400);
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    requested = cycle;
    while (sensor_starts() < starts + 2 && cycle - requested < 20_000) @(negedge clk);
    ticks(2);
    check_interval(4, 2, "sampling interval restarted by a request");

    write_okay(ADDR_SENSOR_CONTROL, 32'h0);
    ticks(600);
    starts = sensor_starts();
    ticks(3000);
    if (sensor_starts() != starts) fail("sensor started with the interval set back to 0");
    read_expect(ADDR_SENSOR_READOUTS, 32'(sensor_starts() - power_on_starts),
                "SENSOR_READOUTS against the sensor's starts");

    // Short rst_n pulses after an odd number of readouts
    short_reset(1.0, "short rst_n after a sensor_clk edge");
    short_reset(11.0, "short rst_n between sensor_clk edges");

    // Test mode stops the sensor clock; start is seen by the model only on
    // a clock edge, so the start count stands for the start level.
    write_okay(ADDR_SENSOR_CONTROL, 32'h0001_0000);
    test_mode = 1'b1;
    ticks(50);
    edges  = sensor_edges();
    starts = sensor_starts();
    write_okay(ADDR_SENSOR_REQUEST, 32'h1);
    ticks(2000);
    if (sensor_edges() != edges)
      fail($sformatf("test mode: sensor saw %0d clock edges", sensor_edges() - edges));
    if (sensor_starts() != starts)
      fail($sformatf("test mode: sensor saw %0d starts", sensor_starts() - starts));

    // Leave test mode through a reset, then one ordinary readout
    @(negedge clk);
    rst_n = 1'b0;
    ticks(20);
    test_mode = 1'b0;
    ticks(20);
    rst_n = 1'b1;
    axi_strict = 1'b0;
    write_okay(ADDR_SENSOR_CONTROL, 32'h0);
    axi_strict = 1'b1;
    ticks(2000);
    read_expect(ADDR_SENSOR_READOUTS, 32'h0, "SENSOR_READOUTS after test mode and rst_n");
    bench_readouts = 0;
    sensor_readout(12'h5A5, "after test mode");
  endtask

  // ---------------------------------------------------------------------------
  // counters
  // ---------------------------------------------------------------------------

  task automatic run_counters();
    logic [31:0] value;
    longint      at_clear;
    longint      cleared_at;
    int          loop;
    watchdog = 600_000;
    sink.seed(seed * 32'h0101_0101 + 7);

    write_okay(ADDR_COUNTER_CLEAR, 32'h1);
    check_counters("after reset");
    check_stalls("after reset");

    // Stalls counted against the bench's own count
    set_traffic(0, 0, 0, 40, 6);
    play('{"sm_a"}, 200_000);
    check_stalls("sm_a with back-pressure");
    check_counters("sm_a");
    check_merge_loop("sm_a", loop);
    if (sink.stall_cycles == 0) fail("counters: no stalls made by the back-pressure");

    // Clear at rest
    write_okay(ADDR_COUNTER_CLEAR, 32'h1);
    read_expect(ADDR_RESULT_STALLS, 32'h0, "RESULT_STALLS after COUNTER_CLEAR");
    read_expect(ADDR_MERGE_LOOP_MAX, 32'h0, "MERGE_LOOP_MAX after COUNTER_CLEAR");
    check_counters("after COUNTER_CLEAR");
    write_okay(ADDR_COUNTER_CLEAR, 32'h0);
    sink.stall_cycles = 0;

    // Clear while the stall counter counts every cycle
    set_traffic(0, 0, 0, 0, 0);
    queue_picture("sm_b");
    commit_picture("sm_b");
    sink.hold_after = sink.beats_taken + 5;
    while (!(sink.hold && sink.stall_cycles > 300)) begin
      @(negedge clk);
      if (sink.outstanding() == 0) break;
    end
    if (!(sink.hold && res_valid === 1'b1)) fail("counters: result port not stalled");
    write_okay(ADDR_COUNTER_CLEAR, 32'h1);
    cleared_at = write_cycle;
    at_clear   = sink.stall_cycles - (cycle - cleared_at);
    read_value(ADDR_RESULT_STALLS, value);
    if (value > read_cycle - cleared_at)
      fail($sformatf("RESULT_STALLS 0x%08h %0d cycles after a clear", value, read_cycle - cleared_at));
    ticks(100);
    sink.hold       = 1'b0;
    sink.hold_after = -1;
    wait_results(200_000);
    read_value(ADDR_RESULT_STALLS, value);
    if (value > sink.stall_cycles - at_clear || value + 16 < sink.stall_cycles - at_clear)
      fail($sformatf("RESULT_STALLS %0d after a clear during stalls, bench counts %0d since the clear",
                     value, sink.stall_cycles - at_clear));

    // A picture after the clear sets the merge loop maximum again
    play('{"sm_d"}, 300_000);
    check_merge_loop("after COUNTER_CLEAR", loop);
    check_counters("end");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    ticks(1);
    ref_source.case_root = case_root;
    cur_source.case_root = case_root;
    col_source.case_root = case_root;
    sink.case_root       = case_root;
    power_on();

    case (test)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "partial":    run_pictures('{"partial", "edge", "lam_max"});
      "pan":        run_pictures('{"pan"});
      "temporal":   run_pictures('{"temporal", "wide"});
      "core_reset": run_core_reset();
      "axi_reset":  run_axi_reset();
      "registers":  run_registers();
      "sensor":     run_sensor();
      "counters":   run_counters();
      default:      fail($sformatf("unknown run +test=%s", test));
    endcase

    // Nothing more may arrive once every expected picture is done
    ticks(500);
    if (sink.outstanding() != 0)
      fail($sformatf("%0d pictures still expected at the end", sink.outstanding()));
    check_above_row();
    errors += sink.errors;
    $display("run %s: %0d clk cycles, %0d result beats checked", test, cycle, sink.beats_taken);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
