// ============================================================================
// mdu_registers.sv
// AXI4-Lite register file, status and counters
// ============================================================================

module mdu_registers #(
  parameter int LANES = 8
) (
  input  logic        aclk,
  input  logic        arst,
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Configuration
  output logic [4:0]  cfg_width,
  output logic [9:0]  cfg_height,
  output logic [7:0]  cfg_tag,
  output logic [7:0]  cfg_lambda,
  output logic [4:0]  cfg_search_rows,
  output logic [7:0]  cfg_temporal_dist,
  output logic        committed,
  input  logic        picture_start,

  // Status and counters
  input  logic        status_busy,
  input  logic        status_waiting,
  input  logic        ctu_header,
  input  logic        result_stall,
  input  logic        merge_loop_strobe,
  input  logic [7:0]  merge_loop_cycles,

  // Sensor
  output logic [3:0]  sensor_mode,
  output logic        alert_enable,
  output logic [15:0] sensor_interval,
  output logic [11:0] sensor_threshold,
  output logic        sensor_request,
  input  logic [11:0] sensor_result,
  input  logic        sensor_result_valid,
  input  logic        sensor_busy,
  input  logic        sensor_done,
  input  logic        sensor_refused,
  input  logic        thermal_alert
);

  // Word offsets
  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_COMMIT           = 10'h001;
  localparam logic [9:0] ADDR_PIC_SIZE         = 10'h002;
  localparam logic [9:0] ADDR_PIC_TAG          = 10'h003;
  localparam logic [9:0] ADDR_LAMBDA           = 10'h004;
  localparam logic [9:0] ADDR_SEARCH_ROWS      = 10'h005;
  localparam logic [9:0] ADDR_TEMPORAL_DIST    = 10'h006;
  localparam logic [9:0] ADDR_STATUS           = 10'h008;
  localparam logic [9:0] ADDR_PICTURES         = 10'h009;
  localparam logic [9:0] ADDR_CTUS             = 10'h00A;
  localparam logic [9:0] ADDR_RESULT_STALLS    = 10'h00B;
  localparam logic [9:0] ADDR_MERGE_LOOP_MAX   = 10'h00C;
  localparam logic [9:0] ADDR_COUNTER_CLEAR    = 10'h00D;
  localparam logic [9:0] ADDR_SENSOR_CONTROL   = 10'h010;
  localparam logic [9:0] ADDR_SENSOR_REQUEST   = 10'h011;
  localparam logic [9:0] ADDR_SENSOR_THRESHOLD = 10'h012;
  localparam logic [9:0] ADDR_SENSOR_RESULT    = 10'h013;
  localparam logic [9:0] ADDR_SENSOR_READOUTS  = 10'h014;

  localparam logic [31:0] ID_VALUE = {24'h4D4401, 8'(LANES)};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // aclk domain
  // ==========================================================================

  logic        core_reset_seen;
  logic        axi_blocked;

  logic        write_ready;
  logic [9:0]  write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_fire;
  logic        write_valid;
  logic        write_error;

  logic        read_ready;
  logic [9:0]  read_address;
  logic        read_fire;
  logic        read_valid;
  logic        read_error;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        read_mapped;

  logic        commit;
  logic [4:0]  width;
  logic [9:0]  height;
  logic [7:0]  tag;
  logic [7:0]  lambda;
  logic [4:0]  search_rows;
  logic [7:0]  temporal_dist;
  logic [3:0]  mode;
  logic        alert_on;
  logic [15:0] interval;
  logic [11:0] threshold;

  logic        request_toggle;
  logic        counter_clear_toggle;
  logic        status_clear_toggle;

  // Clear of COMMIT, from the clk domain
  logic        commit_taken;
  logic        commit_clear;

  // Core reset as seen by aclk
  always_ff @(posedge aclk) begin
    core_reset_seen <= rst;
  end

  // Both domains must be out of reset before any handshake. The ready and
  // valid outputs are gated here so that they drop in the first cycle of
  // either reset.
  assign axi_blocked = arst | core_reset_seen;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  assign write_fire = write_ready & ~axi_blocked;

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_valid & ~axi_blocked;
    end
  end

  // Address and data are held by the master until the handshake
  always_ff @(posedge aclk) begin
    if (!write_ready) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata;
    end
  end

  // Write decode
  logic write_config;
  logic write_mapped;
  logic write_range_error;
  logic size_in_range;
  logic rows_in_range;

  always_comb begin
    case (write_address)
      ADDR_ID,
      ADDR_COMMIT,
      ADDR_PIC_SIZE,
      ADDR_PIC_TAG,
      ADDR_LAMBDA,
      ADDR_SEARCH_ROWS,
      ADDR_TEMPORAL_DIST,
      ADDR_STATUS,
      ADDR_PICTURES,
      ADDR_CTUS,
      ADDR_RESULT_STALLS,
      ADDR_MERGE_LOOP_MAX,
      ADDR_COUNTER_CLEAR,
      ADDR_SENSOR_CONTROL,
      ADDR_SENSOR_REQUEST,
      ADDR_SENSOR_THRESHOLD,
      ADDR_SENSOR_RESULT,
      ADDR_SENSOR_READOUTS: write_mapped = 1'b1;
      default:              write_mapped = 1'b0;
    endcase
  end

  assign write_config = (write_address == ADDR_PIC_SIZE)
                      | (write_address == ADDR_PIC_TAG)
                      | (write_address == ADDR_LAMBDA)
                      | (write_address == ADDR_SEARCH_ROWS)
                      | (write_address == ADDR_TEMPORAL_DIST);

  // Width 1 to 30, height a multiple of 32 from 32 to 576
  assign size_in_range = (write_data[4:0] != 5'd0)
                       & (write_data[4:0] <= 5'd30)
                       & (write_data[20:16] == 5'd0)
                       & (write_data[25:21] != 5'd0)
                       & (write_data[25:16] <= 10'd576);

  assign rows_in_range = (write_data[4:0] != 5'd0)
                       & (write_data[4:0] <= 5'd24);

  assign write_range_error = ((write_address == ADDR_PIC_SIZE) & ~size_in_range)
                           | ((write_address == ADDR_SEARCH_ROWS) & ~rows_in_range);

  assign write_error = ~write_mapped | (write_config & (commit | write_range_error));

  // Response
  logic response_error;

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_valid    <= 1'b0;
      response_error <= 1'b0;
    end else if (write_fire) begin
      write_valid    <= 1'b1;
      response_error <= write_error;
    end else if (s_axi_bready & ~axi_blocked) begin
      write_valid    <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready & ~axi_blocked;
  assign s_axi_wready  = write_ready & ~axi_blocked;
  assign s_axi_bvalid  = write_valid & ~axi_blocked;
  assign s_axi_bresp   = response_error ? RESP_SLVERR : RESP_OKAY;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic write_accept;

  assign write_accept = write_fire & ~write_error;

  always_ff @(posedge aclk) begin
    if (arst) begin
      width         <= 5'd30;
      height        <= 10'd544;
      tag           <= 8'h00;
      lambda        <= 8'h10;
      search_rows   <= 5'd24;
      temporal_dist <= 8'h01;
    end else if (write_accept) begin
      if (write_address == ADDR_PIC_SIZE) begin
        width  <= write_data[4:0];
        height <= write_data[25:16];
      end
      if (write_address == ADDR_PIC_TAG) begin
        tag <= write_data[7:0];
      end
      if (write_address == ADDR_LAMBDA) begin
        lambda <= write_data[7:0];
      end
      if (write_address == ADDR_SEARCH_ROWS) begin
        search_rows <= write_data[4:0];
      end
      if (write_address == ADDR_TEMPORAL_DIST) begin
        temporal_dist <= write_data[7:0];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      mode      <= 4'd0;
      alert_on  <= 1'b0;
      interval  <= 16'd0;
      threshold <= 12'hFFF;
    end else if (write_accept) begin
      if (write_address == ADDR_SENSOR_CONTROL) begin
        mode     <= write_data[3:0];
        alert_on <= write_data[4];
        interval <= write_data[31:16];
      end
      if (write_address == ADDR_SENSOR_THRESHOLD) begin
        threshold <= write_data[11:0];
      end
    end
  end

  // A picture start wins over a COMMIT write in the same cycle. The clear
  // from commit_taken applies only while COMMIT is still set, so that a
  // later write is not lost.
  assign commit_clear = picture_start | (commit_taken & commit);

  always_ff @(posedge aclk) begin
    if (arst) begin
      commit <= 1'b0;
    end else if (commit_clear) begin
      commit <= 1'b0;
    end else if (write_accept & (write_address == ADDR_COMMIT) & write_data[0]) begin
      commit <= 1'b1;
    end
  end

  // Event toggles
  always_ff @(posedge aclk) begin
    if (arst) begin
      request_toggle       <= 1'b0;
      counter_clear_toggle <= 1'b0;
      status_clear_toggle  <= 1'b0;
    end else if (write_accept) begin
      if ((write_address == ADDR_SENSOR_REQUEST) & write_data[0]) begin
        request_toggle <= ~request_toggle;
      end
      if ((write_address == ADDR_COUNTER_CLEAR) & write_data[0]) begin
        counter_clear_toggle <= ~counter_clear_toggle;
      end
      if ((write_address == ADDR_STATUS) & write_data[8]) begin
        status_clear_toggle <= ~status_clear_toggle;
      end
    end
  end

  assign cfg_width         = width;
  assign cfg_height        = height;
  assign cfg_tag           = tag;
  assign cfg_lambda        = lambda;
  assign cfg_search_rows   = search_rows;
  assign cfg_temporal_dist = temporal_dist;
  assign sensor_mode       = mode;
  assign alert_enable      = alert_on;
  assign sensor_interval   = interval;
  assign sensor_threshold  = threshold;

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        aclk_reset_seen;
  logic        request_copy;
  logic        counter_clear_copy;
  logic        status_clear_copy;
  logic        request_pulse;
  logic        counter_clear;
  logic        status_clear;

  logic        picture_event;
  logic        ctu_event;
  logic        stall_event;
  logic        merge_event;
  logic [7:0]  merge_cycles;
  logic        busy;
  logic        waiting;
  logic        refused;

  logic [31:0] pictures;
  logic [31:0] ctus;
  logic [31:0] result_stalls;
  logic [7:0]  merge_loop_max;
  logic [31:0] readouts;

  // Event crossings
  // The copies follow the toggles in every cycle. The aclk reset is taken
  // from the cycle before the toggle moved, because a write accepted just
  // before aresetn must still make its pulse.
  always_ff @(posedge clk) begin
    aclk_reset_seen    <= arst;
    request_copy       <= request_toggle;
    counter_clear_copy <= counter_clear_toggle;
    status_clear_copy  <= status_clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pulse <= 1'b0;
      counter_clear <= 1'b0;
      status_clear  <= 1'b0;
    end else begin
      request_pulse <= (request_toggle ^ request_copy) & ~aclk_reset_seen;
      counter_clear <= (counter_clear_toggle ^ counter_clear_copy) & ~aclk_reset_seen;
      status_clear  <= (status_clear_toggle ^ status_clear_copy) & ~aclk_reset_seen;
    end
  end

  assign sensor_request = request_pulse;

  // Commit handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_taken <= 1'b0;
    end else if (picture_start) begin
      commit_taken <= 1'b1;
    end else if (!commit) begin
      commit_taken <= 1'b0;
    end
  end

  assign committed = commit & ~commit_taken;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      picture_event <= 1'b0;
      ctu_event     <= 1'b0;
      stall_event   <= 1'b0;
      merge_event   <= 1'b0;
      busy          <= 1'b0;
      waiting       <= 1'b0;
    end else begin
      picture_event <= picture_start;
      ctu_event     <= ctu_header;
      stall_event   <= result_stall;
      merge_event   <= merge_loop_strobe;
      busy          <= status_busy;
      waiting       <= status_waiting;
    end
  end

  always_ff @(posedge clk) begin
    merge_cycles <= merge_loop_cycles;
  end

  // Sticky refusal, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else if (sensor_refused) begin
      refused <= 1'b1;
    end else if (status_clear) begin
      refused <= 1'b0;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pictures <= 32'd0;
    end else if (picture_event) begin
      pictures <= pictures + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctus <= 32'd0;
    end else if (ctu_event) begin
      ctus <= ctus + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readouts <= 32'd0;
    end else if (sensor_done) begin
      readouts <= readouts + 32'd1;
    end
  end

  // Clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (rst | counter_clear) begin
      result_stalls <= 32'd0;
    end else if (stall_event) begin
      result_stalls <= result_stalls + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | counter_clear) begin
      merge_loop_max <= 8'd0;
    end else if (merge_event & (merge_cycles > merge_loop_max)) begin
      merge_loop_max <= merge_cycles;
    end
  end

  // ==========================================================================
  // Read channel, aclk domain
  // ==========================================================================

  // Status and counters are read over the synchronous clk-to-aclk paths
  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'd0;
    case (read_address)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_COMMIT:           read_value = {31'd0, commit};
      ADDR_PIC_SIZE:         read_value = {6'd0, height, 11'd0, width};
      ADDR_PIC_TAG:          read_value = {24'd0, tag};
      ADDR_LAMBDA:           read_value = {24'd0, lambda};
      ADDR_SEARCH_ROWS:      read_value = {27'd0, search_rows};
      ADDR_TEMPORAL_DIST:    read_value = {24'd0, temporal_dist};
      ADDR_STATUS:           read_value = {15'd0, thermal_alert, 7'd0, refused, 6'd0, waiting, busy};
      ADDR_PICTURES:         read_value = pictures;
      ADDR_CTUS:             read_value = ctus;
      ADDR_RESULT_STALLS:    read_value = result_stalls;
      ADDR_MERGE_LOOP_MAX:   read_value = {24'd0, merge_loop_max};
      ADDR_COUNTER_CLEAR:    read_value = 32'd0;
      ADDR_SENSOR_CONTROL:   read_value = {interval, 11'd0, alert_on, mode};
      ADDR_SENSOR_REQUEST:   read_value = 32'd0;
      ADDR_SENSOR_THRESHOLD: read_value = {20'd0, threshold};
      ADDR_SENSOR_RESULT:    read_value = {14'd0, sensor_busy, sensor_result_valid, 4'd0, sensor_result};
      ADDR_SENSOR_READOUTS:  read_value = readouts;
      default:               read_mapped = 1'b0;
    endcase
  end

  assign read_fire = read_ready & ~axi_blocked;

  always_ff @(posedge aclk) begin
    if (arst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_valid & ~axi_blocked;
    end
  end

  always_ff @(posedge aclk) begin
    if (!read_ready) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      read_valid <= 1'b1;
      read_error <= ~read_mapped;
    end else if (s_axi_rready & ~axi_blocked) begin
      read_valid <= 1'b0;
    end
  end

  // The read value is taken before any write of the same edge
  always_ff @(posedge aclk) begin
    if (read_fire) begin
      read_data <= read_value;
    end
  end

  assign s_axi_arready = read_ready & ~axi_blocked;
  assign s_axi_rvalid  = read_valid & ~axi_blocked;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = read_error ? RESP_SLVERR : RESP_OKAY;

endmodule
