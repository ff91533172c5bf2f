// ============================================================================
// ashcroft_mdu.sv
// Top level of the motion decision unit
// ============================================================================

module ashcroft_mdu #(
  parameter int LANES = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         aclk,
  input  logic         sensor_clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Reference stream
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic         ref_first,
  input  logic [127:0] ref_data,

  // Current-CTU stream
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic         cur_first,
  input  logic [127:0] cur_data,

  // Collocated stream
  input  logic         col_valid,
  output logic         col_ready,
  input  logic         col_first,
  input  logic [63:0]  col_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         thermal_alert,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_clk;
  logic arst;
  logic sensor_released;
  logic rst_core;

  mdu_reset_synchronizer u_reset_clk (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst_clk)
  );

  mdu_reset_synchronizer u_reset_aclk (
    .clk       (aclk),
    .reset_n   (aresetn),
    .test_mode (test_mode),
    .rst       (arst)
  );

  // The clk domain stays in reset until the sensor side has left it
  assign rst_core = rst_clk | ~sensor_released;

  // ==========================================================================
  // Registers and thermal sensor
  // ==========================================================================

  logic [4:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic [7:0]  cfg_tag;
  logic [7:0]  cfg_lambda;
  logic [4:0]  cfg_search_rows;
  logic [7:0]  cfg_temporal_dist;
  logic        committed;
  logic        picture_start;
  logic        status_busy;
  logic        status_waiting;
  logic        ctu_header;
  logic        result_stall;
  logic        merge_loop_strobe;
  logic [7:0]  merge_loop_cycles;

  logic [3:0]  sensor_mode;
  logic        alert_enable;
  logic [15:0] sensor_interval;
  logic [11:0] sensor_threshold;
  logic        sensor_request;
  logic [11:0] sensor_result;
  logic        sensor_result_valid;
  logic        sensor_busy;
  logic        sensor_done;
  logic        sensor_refused;

  logic        sensor_gclk;
  logic        sensor_start;
  logic [3:0]  sensor_cell_mode;
  logic [11:0] sensor_cell_result;
  logic        sensor_cell_done;

  mdu_registers #(
    .LANES (LANES)
  ) u_registers (
    .aclk                (aclk),
    .arst                (arst),
    .clk                 (clk),
    .rst                 (rst_core),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_tag             (cfg_tag),
    .cfg_lambda          (cfg_lambda),
    .cfg_search_rows     (cfg_search_rows),
    .cfg_temporal_dist   (cfg_temporal_dist),
    .committed           (committed),
    .picture_start       (picture_start),
    .status_busy         (status_busy),
    .status_waiting      (status_waiting),
    .ctu_header          (ctu_header),
    .result_stall        (result_stall),
    .merge_loop_strobe   (merge_loop_strobe),
    .merge_loop_cycles   (merge_loop_cycles),
    .sensor_mode         (sensor_mode),
    .alert_enable        (alert_enable),
    .sensor_interval     (sensor_interval),
    .sensor_threshold    (sensor_threshold),
    .sensor_request      (sensor_request),
    .sensor_result       (sensor_result),
    .sensor_result_valid (sensor_result_valid),
    .sensor_busy         (sensor_busy),
    .sensor_done         (sensor_done),
    .sensor_refused      (sensor_refused),
    .thermal_alert       (thermal_alert)
  );

  mdu_sensor_interface u_sensor_interface (
    .clk             (clk),
    .rst             (rst_core),
    .rst_n           (rst_n),
    .sensor_clk      (sensor_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .sensor_released (sensor_released),
    .mode            (sensor_mode),
    .alert_enable    (alert_enable),
    .interval        (sensor_interval),
    .threshold       (sensor_threshold),
    .request         (sensor_request),
    .result          (sensor_result),
    .result_valid    (sensor_result_valid),
    .busy            (sensor_busy),
    .done            (sensor_done),
    .refused         (sensor_refused),
    .thermal_alert   (thermal_alert),
    .sensor_gclk     (sensor_gclk),
    .sensor_start    (sensor_start),
    .sensor_mode     (sensor_cell_mode),
    .sensor_result   (sensor_cell_result),
    .sensor_done     (sensor_cell_done)
  );

  thermal_sensor u_thermal_sensor (
    .clk    (sensor_gclk),
    .start  (sensor_start),
    .mode   (sensor_cell_mode),
    .result (sensor_cell_result),
    .done   (sensor_cell_done)
  );

  // ==========================================================================
  // Streams and memories
  // ==========================================================================

  logic [4:0]  load_width;
  logic [3:0]  load_rows;
  logic        load_partial;
  logic [7:0]  load_tag;
  logic [7:0]  load_temporal_dist;
  logic        ref_idle;
  logic        cur_idle;
  logic        col_idle;

  // Reference windows
  logic [3:0]        field_loaded;
  logic [3:0]        field_release;
  logic              read_valid;
  logic [1:0]        read_field;
  logic [6:0]        read_row;
  logic [3:0]        read_column;
  logic [1:0]        read_rotate;
  logic [3:0]        read_shift;
  logic [15:0]       bank_ce;
  logic [15:0]       bank_we;
  logic [15:0][7:0]  bank_addr;
  logic [127:0]      bank_wdata;
  logic [15:0][127:0] bank_rdata;

  mdu_window_loader u_window_loader (
    .clk           (clk),
    .rst           (rst_core),
    .test_enable   (scan_en),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_first     (ref_first),
    .ref_data      (ref_data),
    .picture_start (picture_start),
    .load_width    (load_width),
    .load_rows     (load_rows),
    .load_tag      (load_tag),
    .idle          (ref_idle),
    .field_release (field_release),
    .field_loaded  (field_loaded),
    .read_valid    (read_valid),
    .read_field    (read_field),
    .read_row      (read_row),
    .read_column   (read_column),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  for (genvar f = 0; f < 4; f++) begin : ref_field
    for (genvar b = 0; b < 4; b++) begin : ref_bank
      mdu_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (bank_ce[4*f+b]),
        .we    (bank_we[4*f+b]),
        .addr  (bank_addr[4*f+b]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[4*f+b])
      );
    end
  end

  // Current CTU
  logic               ctu_loaded;
  logic               ctu_release;
  logic               ctu_busy;
  logic               cur_read_valid;
  logic [7:0]         cur_read_addr;
  logic [127:0]       cur_word;
  logic [1:0]         buffer_ce;
  logic [1:0]         buffer_we;
  logic [1:0][7:0]    buffer_addr;
  logic [127:0]       buffer_wdata;
  logic [1:0][127:0]  buffer_rdata;

  mdu_ctu_buffer u_ctu_buffer (
    .clk           (clk),
    .rst           (rst_core),
    .test_enable   (scan_en),
    .cur_valid     (cur_valid),
    .cur_ready     (cur_ready),
    .cur_first     (cur_first),
    .cur_data      (cur_data),
    .picture_start (picture_start),
    .load_width    (load_width),
    .load_rows     (load_rows),
    .load_partial  (load_partial),
    .load_tag      (load_tag),
    .idle          (cur_idle),
    .ctu_loaded    (ctu_loaded),
    .ctu_release   (ctu_release),
    .busy          (ctu_busy),
    .read_valid    (cur_read_valid),
    .read_addr     (cur_read_addr),
    .cur_word      (cur_word),
    .buffer_ce     (buffer_ce),
    .buffer_we     (buffer_we),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata  (buffer_rdata)
  );

  for (genvar p = 0; p < 2; p++) begin : ctu_buffer
    mdu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (buffer_ce[p]),
      .we    (buffer_we[p]),
      .addr  (buffer_addr[p]),
      .wdata (buffer_wdata),
      .rdata (buffer_rdata[p])
    );
  end

  // Merge candidates and above row
  logic              above_ce;
  logic              above_we;
  logic [6:0]        above_addr;
  logic [63:0]       above_wdata;
  logic [63:0]       above_rdata;

  logic              list_valid;
  logic [4:0][1:0]   list_field;
  logic [4:0][7:0]   list_x;
  logic [4:0][7:0]   list_y;
  logic [4:0]        list_scored;
  logic [2:0]        list_count;
  logic              list_take;
  logic [4:0]        current_x;
  logic [4:0]        next_x;
  logic              next_left;
  logic              next_above;
  logic              next_above_right;
  logic              next_above_left;
  logic              forward_above;
  logic              forward_above_right;

  logic              split_done;
  logic              final_valid;
  logic [3:0][17:0]  final_motion;

  mdu_merge_builder u_merge_builder (
    .clk                 (clk),
    .rst                 (rst_core),
    .test_enable         (scan_en),
    .col_valid           (col_valid),
    .col_ready           (col_ready),
    .col_first           (col_first),
    .col_data            (col_data),
    .picture_start       (picture_start),
    .load_width          (load_width),
    .load_rows           (load_rows),
    .load_tag            (load_tag),
    .load_temporal_dist  (load_temporal_dist),
    .idle                (col_idle),
    .above_ce            (above_ce),
    .above_we            (above_we),
    .above_addr          (above_addr),
    .above_wdata         (above_wdata),
    .above_rdata         (above_rdata),
    .list_take           (list_take),
    .current_x           (current_x),
    .next_x              (next_x),
    .next_left           (next_left),
    .next_above          (next_above),
    .next_above_right    (next_above_right),
    .next_above_left     (next_above_left),
    .forward_above       (forward_above),
    .forward_above_right (forward_above_right),
    .split_done          (split_done),
    .final_valid         (final_valid),
    .final_motion        (final_motion),
    .list_valid          (list_valid),
    .list_field          (list_field),
    .list_x              (list_x),
    .list_y              (list_y),
    .list_scored         (list_scored),
    .list_count          (list_count),
    .merge_loop_strobe   (merge_loop_strobe),
    .merge_loop_cycles   (merge_loop_cycles)
  );

  mdu_sram_128x64 u_above_row (
    .clk   (clk),
    .ce    (above_ce),
    .we    (above_we),
    .addr  (above_addr),
    .wdata (above_wdata),
    .rdata (above_rdata)
  );

  // ==========================================================================
  // Search datapath
  // ==========================================================================

  logic                     row_valid;
  logic [3:0]               row_block;
  logic [3:0]               row_line;
  logic                     row_partial;
  logic                     row_candidate;
  logic                     row_parity;
  logic [8*(LANES+15)-1:0]  ref_window;
  logic [LANES-1:0]         lambda_write;
  logic                     lambda_bank;
  logic [13:0]              lambda_value;
  logic                     min_valid;
  logic [4:0]               min_partition;
  logic                     min_parity;
  logic [20:0]              min_cost;
  logic [4:0]               min_lane;
  logic                     array_busy;

  mdu_bank_select #(
    .LANES (LANES)
  ) u_bank_select (
    .clk         (clk),
    .test_enable (scan_en),
    .read_valid  (read_valid),
    .read_field  (read_field),
    .read_rotate (read_rotate),
    .read_shift  (read_shift),
    .bank_rdata  (bank_rdata),
    .ref_window  (ref_window)
  );

  mdu_sad_array #(
    .LANES (LANES)
  ) u_sad_array (
    .clk           (clk),
    .rst           (rst_core),
    .test_enable   (scan_en),
    .row_valid     (row_valid),
    .row_block     (row_block),
    .row_line      (row_line),
    .row_partial   (row_partial),
    .row_candidate (row_candidate),
    .row_parity    (row_parity),
    .ref_window    (ref_window),
    .cur_word      (cur_word),
    .lambda_write  (lambda_write),
    .lambda_bank   (lambda_bank),
    .lambda_value  (lambda_value),
    .min_valid     (min_valid),
    .min_partition (min_partition),
    .min_parity    (min_parity),
    .min_cost      (min_cost),
    .min_lane      (min_lane),
    .busy          (array_busy)
  );

  // ==========================================================================
  // Decision and sequencer
  // ==========================================================================

  logic              ctu_start;
  logic [4:0]        ctu_x;
  logic [3:0]        ctu_y;
  logic [7:0]        ctu_tag;
  logic              ctu_partial;
  logic              pass_write;
  logic              pass_parity;
  logic              pass_candidate;
  logic [2:0]        pass_index;
  logic [1:0]        pass_field;
  logic [7:0]        pass_x;
  logic [7:0]        pass_y;
  logic              pass_last_candidate;
  logic              pass_last;
  logic              centre_valid;
  logic [7:0]        centre_x;
  logic [7:0]        centre_y;
  logic              decision_busy;
  logic              sequencer_busy;

  mdu_decision u_decision (
    .clk                 (clk),
    .rst                 (rst_core),
    .test_enable         (scan_en),
    .min_valid           (min_valid),
    .min_partition       (min_partition),
    .min_parity          (min_parity),
    .min_cost            (min_cost),
    .min_lane            (min_lane),
    .ctu_start           (ctu_start),
    .ctu_x               (ctu_x),
    .ctu_y               (ctu_y),
    .ctu_tag             (ctu_tag),
    .ctu_partial         (ctu_partial),
    .list_count          (list_count),
    .list_scored         (list_scored),
    .pass_write          (pass_write),
    .pass_parity         (pass_parity),
    .pass_candidate      (pass_candidate),
    .pass_index          (pass_index),
    .pass_field          (pass_field),
    .pass_x              (pass_x),
    .pass_y              (pass_y),
    .pass_last_candidate (pass_last_candidate),
    .pass_last           (pass_last),
    .centre_valid        (centre_valid),
    .centre_x            (centre_x),
    .centre_y            (centre_y),
    .split_done          (split_done),
    .final_valid         (final_valid),
    .final_motion        (final_motion),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .ctu_header          (ctu_header),
    .result_stall        (result_stall),
    .busy                (decision_busy)
  );

  mdu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst_core),
    .test_enable         (scan_en),
    .committed           (committed),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_tag             (cfg_tag),
    .cfg_lambda          (cfg_lambda),
    .cfg_search_rows     (cfg_search_rows),
    .cfg_temporal_dist   (cfg_temporal_dist),
    .picture_start       (picture_start),
    .streams_idle        (ref_idle & cur_idle & col_idle),
    .load_width          (load_width),
    .load_rows           (load_rows),
    .load_partial        (load_partial),
    .load_tag            (load_tag),
    .load_temporal_dist  (load_temporal_dist),
    .field_loaded        (field_loaded),
    .field_release       (field_release),
    .ctu_loaded          (ctu_loaded),
    .ctu_release         (ctu_release),
    .list_valid          (list_valid),
    .list_field          (list_field),
    .list_x              (list_x),
    .list_y              (list_y),
    .list_scored         (list_scored),
    .list_take           (list_take),
    .current_x           (current_x),
    .next_x              (next_x),
    .next_left           (next_left),
    .next_above          (next_above),
    .next_above_right    (next_above_right),
    .next_above_left     (next_above_left),
    .forward_above       (forward_above),
    .forward_above_right (forward_above_right),
    .ctu_start           (ctu_start),
    .ctu_x               (ctu_x),
    .ctu_y               (ctu_y),
    .ctu_tag             (ctu_tag),
    .ctu_partial         (ctu_partial),
    .pass_write          (pass_write),
    .pass_parity         (pass_parity),
    .pass_candidate      (pass_candidate),
    .pass_index          (pass_index),
    .pass_field          (pass_field),
    .pass_x              (pass_x),
    .pass_y              (pass_y),
    .pass_last_candidate (pass_last_candidate),
    .pass_last           (pass_last),
    .centre_valid        (centre_valid),
    .centre_x            (centre_x),
    .centre_y            (centre_y),
    .read_valid          (read_valid),
    .read_field          (read_field),
    .read_row            (read_row),
    .read_column         (read_column),
    .read_rotate         (read_rotate),
    .read_shift          (read_shift),
    .cur_read_valid      (cur_read_valid),
    .cur_read_addr       (cur_read_addr),
    .row_valid           (row_valid),
    .row_block           (row_block),
    .row_line            (row_line),
    .row_partial         (row_partial),
    .row_candidate       (row_candidate),
    .row_parity          (row_parity),
    .lambda_write        (lambda_write),
    .lambda_bank         (lambda_bank),
    .lambda_value        (lambda_value),
    .busy                (sequencer_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      status_busy    <= 1'b0;
      status_waiting <= 1'b0;
    end else begin
      status_busy    <= !(ref_idle & cur_idle & col_idle) | sequencer_busy | decision_busy
                        | array_busy | ctu_busy | (|field_loaded);
      // A header offered to a stream that waits for a committed set
      status_waiting <= (ref_idle & ref_valid & ref_first) | (cur_idle & cur_valid & cur_first)
                        | (col_idle & col_valid & col_first);
    end
  end

endmodule
