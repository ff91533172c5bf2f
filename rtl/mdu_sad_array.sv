// ============================================================================
// mdu_sad_array.sv
// SAD lanes, broadcast copies and minimum tree
// ============================================================================

module mdu_sad_array #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  // Row control, in the cycle of the window read
  input  logic                      row_valid,
  input  logic [3:0]                row_block,
  input  logic [3:0]                row_line,
  input  logic                      row_partial,
  input  logic                      row_candidate,
  input  logic                      row_parity,

  // Aligned reference pixels and current word, three cycles later
  input  logic [8*(LANES+15)-1:0]   ref_window,
  input  logic [127:0]              cur_word,

  // Rate weights
  input  logic [LANES-1:0]          lambda_write,
  input  logic                      lambda_bank,
  input  logic [13:0]               lambda_value,

  // Lowest cost over the lanes
  output logic                      min_valid,
  output logic [4:0]                min_partition,
  output logic                      min_parity,
  output logic [20:0]               min_cost,
  output logic [4:0]                min_lane,

  output logic                      busy
);

  localparam int PIXELS = LANES + 15;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int GROUP_PIXELS = 19;
  localparam int LEVELS = (LANES <= 1) ? 1 : $clog2(LANES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int TREE_STAGES = (LEVELS + 1) / 2;
  localparam int LAST_STAGE = 11 + TREE_STAGES;

  logic gclk;

  // ==========================================================================
  // Row control pipeline
  // ==========================================================================

  logic [LAST_STAGE:0]       stage_valid;
  logic [11:0]               stage_parity;
  logic [11:0]               stage_candidate;
  logic [11:0]               stage_partial;
  logic [11:0][3:0]          stage_block;
  logic [11:0][3:0]          stage_line;

  assign stage_valid[0]     = row_valid;
  assign stage_parity[0]    = row_parity;
  assign stage_candidate[0] = row_candidate;
  assign stage_partial[0]   = row_partial;
  assign stage_block[0]     = row_block;
  assign stage_line[0]      = row_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[LAST_STAGE:1] <= '0;
    end else begin
      stage_valid[LAST_STAGE:1] <= stage_valid[LAST_STAGE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_parity[11:1]    <= stage_parity[10:0];
    stage_candidate[11:1] <= stage_candidate[10:0];
    stage_partial[11:1]   <= stage_partial[10:0];
    stage_block[11:1]     <= stage_block[10:0];
    stage_line[11:1]      <= stage_line[10:0];
  end

  assign busy = |stage_valid;

  // --------------------------------------------------------------------------
  // Lane controls
  // --------------------------------------------------------------------------

  logic acc_clear;
  logic block_load;
  logic quad_clear;
  logic ctu_clear;
  logic block_end;
  logic quad_end;
  logic ctu_end;
  logic cost_load;
  logic [1:0] cost_select;
  logic cost_bank;

  assign acc_clear  = stage_line[7] == 4'd0;
  assign block_load = stage_valid[8] && stage_line[8] == 4'd15;
  assign quad_clear = stage_block[8][1:0] == 2'd0;
  assign ctu_clear  = stage_block[8] == 4'd0;

  // Block, quad and CTU costs leave the lanes in three successive cycles
  assign block_end = block_load;
  assign quad_end  = stage_valid[9] && stage_line[9] == 4'd15 && stage_block[9][1:0] == 2'd3;
  assign ctu_end   = stage_valid[10] && stage_line[10] == 4'd15
                     && stage_block[10] == {~stage_partial[10], 3'd7};

  assign cost_load   = block_end | quad_end | ctu_end;
  assign cost_select = block_end ? 2'd0 : (quad_end ? 2'd1 : 2'd2);
  assign cost_bank   = block_end ? stage_parity[8]
                     : (quad_end ? stage_parity[9] : stage_parity[10]);

  logic lanes_active;
  logic search_active;

  assign lanes_active  = |stage_valid[10:4];
  assign search_active = |(stage_valid[10:4] & ~stage_candidate[10:4]);

  // ==========================================================================
  // Broadcast copies
  // ==========================================================================

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | (|stage_valid[LAST_STAGE:3])),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // The last group of an odd lane count leaves a few pixels unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS*GROUP_PIXELS*8-1:0] ref_copies;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS*128-1:0]            cur_copies;

  // One copy for every four lanes, kept apart so that synthesis does not
  // merge them back into one net with the full fan-out. The attribute sits
  // on the processes, because Yosys merges equal flops behind a kept net.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [127:0] cur_q;

    (* keep *)
    always_ff @(posedge gclk) begin
      cur_q <= cur_word;
    end

    assign cur_copies[g*128 +: 128] = cur_q;

    for (genvar i = 0; i < GROUP_PIXELS; i++) begin : pixel
      if (4*g + i < PIXELS) begin : used
        logic [7:0] ref_q;

        (* keep *)
        always_ff @(posedge gclk) begin
          ref_q <= ref_window[8*(4*g+i) +: 8];
        end

        assign ref_copies[8*(g*GROUP_PIXELS+i) +: 8] = ref_q;
      end else begin : unused
        assign ref_copies[8*(g*GROUP_PIXELS+i) +: 8] = 8'd0;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][20:0] lane_cost;

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam int G = l / 4;
    localparam int OFFSET = G*GROUP_PIXELS + (l - 4*G);

    logic active;

    assign active = lambda_write[l] | ((l == 0) ? lanes_active : search_active);

    mdu_sad_lane u_lane (
      .clk          (clk),
      .enable       (active),
      .test_enable  (test_enable),
      .ref_pixels   (ref_copies[8*OFFSET +: 128]),
      .cur_pixels   (cur_copies[G*128 +: 128]),
      .acc_clear    (acc_clear),
      .block_load   (block_load),
      .quad_clear   (quad_clear),
      .ctu_clear    (ctu_clear),
      .cost_select  (cost_select),
      .cost_load    (cost_load),
      .cost_bank    (cost_bank),
      .lambda_write (lambda_write[l]),
      .lambda_bank  (lambda_bank),
      .lambda_value (lambda_value),
      .cost         (lane_cost[l])
    );
  end

  // ==========================================================================
  // Minimum tree
  // ==========================================================================

  // Costs enter one partition a cycle: 16x16 in stage 9, 32x32 in stage 10
  // and 64x64 in stage 11.
  logic       tree_valid;
  logic [4:0] tree_partition;
  logic       tree_parity;
  logic       tree_candidate;
  logic       block_cost;
  logic       quad_cost;
  logic       ctu_cost;

  assign block_cost = stage_valid[9] && stage_line[9] == 4'd15;
  assign quad_cost  = stage_valid[10] && stage_line[10] == 4'd15 && stage_block[10][1:0] == 2'd3;
  assign ctu_cost   = stage_valid[11] && stage_line[11] == 4'd15
                      && stage_block[11] == {~stage_partial[11], 3'd7};

  assign tree_valid     = block_cost | quad_cost | ctu_cost;
  assign tree_partition = block_cost ? 5'd5 + 5'(stage_block[9])
                        : (quad_cost ? 5'd1 + 5'(stage_block[10][3:2]) : 5'd0);
  assign tree_parity    = block_cost ? stage_parity[9]
                        : (quad_cost ? stage_parity[10] : stage_parity[11]);
  assign tree_candidate = block_cost ? stage_candidate[9]
                        : (quad_cost ? stage_candidate[10] : stage_candidate[11]);

  // Heap order: node 1 is the root and node LEAVES + l is lane l. Lower
  // lanes sit on the left and win ties.
  logic [2*LEAVES-1:1][20:0] node_cost;
  logic [2*LEAVES-1:1][4:0]  node_lane;

  for (genvar l = 0; l < LEAVES; l++) begin : leaf
    if (l < LANES) begin : present
      assign node_cost[LEAVES+l] = (tree_candidate && l != 0) ? '1 : lane_cost[l];
    end else begin : padding
      assign node_cost[LEAVES+l] = '1;
    end
    assign node_lane[LEAVES+l] = 5'(l);
  end

  for (genvar n = 1; n < LEAVES; n++) begin : node
    localparam int HEIGHT = LEVELS - ($clog2(n + 1) - 1);

    logic        left_wins;
    logic [20:0] cost;
    logic [4:0]  lane_index;

    assign left_wins  = node_cost[2*n] <= node_cost[2*n+1];
    assign cost       = left_wins ? node_cost[2*n] : node_cost[2*n+1];
    assign lane_index = left_wins ? node_lane[2*n] : node_lane[2*n+1];

    if (HEIGHT % 2 == 0 || n == 1) begin : registered
      logic [20:0] cost_q;
      logic [4:0]  lane_q;

      always_ff @(posedge gclk) begin
        cost_q <= cost;
        lane_q <= lane_index;
      end

      assign node_cost[n] = cost_q;
      assign node_lane[n] = lane_q;
    end else begin : combinational
      assign node_cost[n] = cost;
      assign node_lane[n] = lane_index;
    end
  end

  // Partition and pass parity follow the tree
  logic [TREE_STAGES:0]      tree_stage_valid;
  logic [TREE_STAGES:0][4:0] tree_stage_partition;
  logic [TREE_STAGES:0]      tree_stage_parity;

  assign tree_stage_valid[0]     = tree_valid;
  assign tree_stage_partition[0] = tree_partition;
  assign tree_stage_parity[0]    = tree_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_stage_valid[TREE_STAGES:1] <= '0;
    end else begin
      tree_stage_valid[TREE_STAGES:1] <= tree_stage_valid[TREE_STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tree_stage_partition[TREE_STAGES:1] <= tree_stage_partition[TREE_STAGES-1:0];
    tree_stage_parity[TREE_STAGES:1]    <= tree_stage_parity[TREE_STAGES-1:0];
  end

  assign min_valid     = tree_stage_valid[TREE_STAGES];
  assign min_partition = tree_stage_partition[TREE_STAGES];
  assign min_parity    = tree_stage_parity[TREE_STAGES];
  assign min_cost      = node_cost[1];
  assign min_lane      = node_lane[1];

endmodule
