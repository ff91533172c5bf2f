// ============================================================================
// mdu_decision.sv
// Best records, split choice and result beats
// ============================================================================

module mdu_decision (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Lowest cost over the lanes
  input  logic                  min_valid,
  input  logic [4:0]            min_partition,
  input  logic                  min_parity,
  input  logic [20:0]           min_cost,
  input  logic [4:0]            min_lane,

  // CTU start
  input  logic                  ctu_start,
  input  logic [4:0]            ctu_x,
  input  logic [3:0]            ctu_y,
  input  logic [7:0]            ctu_tag,
  input  logic                  ctu_partial,
  input  logic [2:0]            list_count,
  input  logic [4:0]            list_scored,

  // Pass records, one for each pass parity
  input  logic                  pass_write,
  input  logic                  pass_parity,
  input  logic                  pass_candidate,
  input  logic [2:0]            pass_index,
  input  logic [1:0]            pass_field,
  input  logic [7:0]            pass_x,
  input  logic [7:0]            pass_y,
  input  logic                  pass_last_candidate,
  input  logic                  pass_last,

  // Search centre, after the last candidate
  output logic                  centre_valid,
  output logic [7:0]            centre_x,
  output logic [7:0]            centre_y,

  // Split and final motion of the bottom block row
  output logic                  split_done,
  output logic                  final_valid,
  output logic [3:0][17:0]      final_motion,

  // Result stream
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,
  output logic                  ctu_header,
  output logic                  result_stall,

  output logic                  busy
);

  localparam int PARTITIONS = 21;
  localparam int BEATS = PARTITIONS + 1;

  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_LOOKUP,
    FINISH_FOLD,
    FINISH_SPLIT,
    FINISH_MOTION
  } finish_t;

  finish_t finish;

  logic gclk;
  logic stage_valid;
  logic buffer_full;
  logic snapshot;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ctu_start | pass_write | min_valid | stage_valid | centre_valid
                  | finish != FINISH_IDLE),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Pass records
  // ==========================================================================

  logic [1:0]       pass_candidate_q;
  logic [1:0][2:0]  pass_index_q;
  logic [1:0][1:0]  pass_field_q;
  logic [1:0][7:0]  pass_x_q;
  logic [1:0][7:0]  pass_y_q;
  logic [1:0]       pass_last_candidate_q;
  logic [1:0]       pass_last_q;

  always_ff @(posedge gclk) begin
    if (pass_write) begin
      pass_candidate_q[pass_parity]      <= pass_candidate;
      pass_index_q[pass_parity]          <= pass_index;
      pass_field_q[pass_parity]          <= pass_field;
      pass_x_q[pass_parity]              <= pass_x;
      pass_y_q[pass_parity]              <= pass_y;
      pass_last_candidate_q[pass_parity] <= pass_last_candidate;
      pass_last_q[pass_parity]           <= pass_last;
    end
  end

  // ==========================================================================
  // Best records
  // ==========================================================================

  logic [PARTITIONS-1:0][20:0] best_cost;
  logic [PARTITIONS-1:0][1:0]  best_field;
  logic [PARTITIONS-1:0][7:0]  best_x;
  logic [PARTITIONS-1:0][7:0]  best_y;
  logic [PARTITIONS-1:0]       best_merge;
  logic [PARTITIONS-1:0][2:0]  best_index;

  // Kept cost lookup
  logic [4:0]  stage_partition;
  logic        stage_parity;
  logic [20:0] stage_cost;
  logic [4:0]  stage_lane;
  logic [20:0] stage_kept;
  logic [4:0]  lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= min_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage_partition <= min_partition;
    stage_parity    <= min_parity;
    stage_cost      <= min_cost;
    stage_lane      <= min_lane;
    stage_kept      <= best_cost[lookup];
  end

  // Update, only on a strictly lower cost
  logic replace;

  assign replace = stage_valid && stage_cost < stage_kept;

  always_ff @(posedge gclk) begin
    if (ctu_start) begin
      best_cost <= '1;
    end else if (replace) begin
      best_cost[stage_partition]  <= stage_cost;
      best_field[stage_partition] <= pass_field_q[stage_parity];
      best_x[stage_partition]     <= pass_x_q[stage_parity] + 8'(stage_lane);
      best_y[stage_partition]     <= pass_y_q[stage_parity];
      best_merge[stage_partition] <= pass_candidate_q[stage_parity];
      best_index[stage_partition] <= pass_candidate_q[stage_parity] ? pass_index_q[stage_parity] : 3'd0;
    end
  end

  // The 64x64 cost is the last of each pass
  logic pass_done;

  assign pass_done = stage_valid && stage_partition == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= pass_done && pass_last_candidate_q[stage_parity];
    end
  end

  assign centre_x     = best_x[0];
  assign centre_y     = best_y[0];

  // ==========================================================================
  // CTU header fields
  // ==========================================================================

  logic [4:0] header_x;
  logic [3:0] header_y;
  logic [7:0] header_tag;
  logic       header_partial;
  logic [2:0] header_count;
  logic [4:0] header_scored;
  logic [2:0] header_centre;

  always_ff @(posedge gclk) begin
    if (ctu_start) begin
      header_x       <= ctu_x;
      header_y       <= ctu_y;
      header_tag     <= ctu_tag;
      header_partial <= ctu_partial;
      header_count   <= list_count;
      header_scored  <= list_scored;
    end
    if (centre_valid) begin
      header_centre <= best_index[0];
    end
  end

  // ==========================================================================
  // Split choice
  // ==========================================================================

  // The kept costs are read one a cycle through the lookup above: for each
  // 32x32 block its four 16x16 costs and then its own, and last the 64x64
  // cost. One adder and one comparator serve the whole choice.
  logic [1:0]  finish_quad;
  logic [2:0]  finish_item;
  logic        fold_valid;
  logic [1:0]  fold_quad;
  logic [2:0]  fold_item;
  logic [22:0] quad_sum;
  logic [24:0] choice_total;
  logic [22:0] choice;
  logic        quad_split;
  logic [3:0]  split32;
  logic        split64;

  always_comb begin
    if (finish != FINISH_LOOKUP) begin
      lookup = min_partition;
    end else if (finish_item == 3'd5) begin
      lookup = 5'd0;
    end else if (finish_item == 3'd4) begin
      lookup = 5'd1 + 5'(finish_quad);
    end else begin
      lookup = 5'd5 + {1'b0, finish_quad, finish_item[1:0]};
    end
  end

  assign quad_split = quad_sum < 23'(stage_kept);
  assign choice     = quad_split ? quad_sum : 23'(stage_kept);

  always_ff @(posedge gclk) begin
    fold_quad <= finish_quad;
    fold_item <= finish_item;
    if (fold_valid) begin
      case (fold_item)
        3'd0: quad_sum <= 23'(stage_kept);
        3'd4: begin
          if (header_partial && fold_quad[1]) begin
            split32[fold_quad] <= 1'b0;
          end else begin
            split32[fold_quad] <= quad_split;
            choice_total       <= ((fold_quad == 2'd0) ? 25'd0 : choice_total) + 25'(choice);
          end
        end
        3'd5:    split64 <= header_partial || choice_total < 25'(stage_kept);
        default: quad_sum <= quad_sum + 23'(stage_kept);
      endcase
    end
  end

  // A CTU's decision waits until the result buffer has sent the one before
  assign snapshot = finish == FINISH_SPLIT && !buffer_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish      <= FINISH_IDLE;
      split_done  <= 1'b0;
      final_valid <= 1'b0;
      fold_valid  <= 1'b0;
    end else begin
      split_done  <= snapshot;
      final_valid <= finish == FINISH_MOTION;
      fold_valid  <= finish == FINISH_LOOKUP;
      case (finish)
        FINISH_IDLE: begin
          if (pass_done && pass_last_q[stage_parity]) begin
            finish <= FINISH_LOOKUP;
          end
        end
        FINISH_LOOKUP: if (finish_item == 3'd5) finish <= FINISH_FOLD;
        FINISH_FOLD:   finish <= FINISH_SPLIT;
        FINISH_SPLIT:  if (snapshot) finish <= FINISH_MOTION;
        default:       finish <= FINISH_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Result buffer
  // ==========================================================================

  logic [PARTITIONS-1:0][20:0] result_cost;
  logic [PARTITIONS-1:0][1:0]  result_field;
  logic [PARTITIONS-1:0][7:0]  result_x;
  logic [PARTITIONS-1:0][7:0]  result_y;
  logic [PARTITIONS-1:0]       result_merge;
  logic [PARTITIONS-1:0][2:0]  result_index;
  logic                        result_split64;
  logic [3:0]                  result_split32;
  logic                        result_partial;
  logic [63:0]                 result_header;

  always_ff @(posedge gclk) begin
    if (snapshot) begin
      result_cost    <= best_cost;
      result_field   <= best_field;
      result_x       <= best_x;
      result_y       <= best_y;
      result_merge   <= best_merge;
      result_index   <= best_index;
      result_split64 <= split64;
      result_split32 <= split32;
      result_partial <= header_partial;
      result_header  <= {1'b1, 7'd0, header_tag, 3'd0, header_x, 4'd0, header_y,
                         split64, split32, header_centre, header_count,
                         header_scored, 16'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Final motion of the bottom block row
  // --------------------------------------------------------------------------

  logic [3:0][3:0] bottom_block;
  logic [3:0][4:0] bottom_partition;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bottom_block[c] = {~result_partial, 1'(c >> 1), 1'b1, 1'(c)};
      if (!result_split64) begin
        bottom_partition[c] = 5'd0;
      end else if (!result_split32[bottom_block[c][3:2]]) begin
        bottom_partition[c] = 5'd1 + 5'(bottom_block[c][3:2]);
      end else begin
        bottom_partition[c] = 5'd5 + 5'(bottom_block[c]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (finish == FINISH_MOTION) begin
      for (int c = 0; c < 4; c++) begin
        final_motion[c] <= {result_field[bottom_partition[c]], result_x[bottom_partition[c]],
                            result_y[bottom_partition[c]]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result beats
  // --------------------------------------------------------------------------

  logic [4:0]  beat;
  logic [4:0]  partition;
  logic        absent;
  logic        chosen;
  logic [63:0] beat_data;

  assign partition = beat - 5'd1;

  always_comb begin
    absent = result_partial && (partition == 5'd3 || partition == 5'd4 || partition >= 5'd13);
    if (partition == 5'd0) begin
      chosen = !result_split64;
    end else if (partition <= 5'd4) begin
      chosen = result_split64 && !result_split32[2'(partition - 5'd1)] && !absent;
    end else begin
      chosen = result_split64 && result_split32[2'((partition - 5'd5) >> 2)] && !absent;
    end

    if (beat == 5'd0) begin
      beat_data = result_header;
    end else if (absent) begin
      beat_data = {1'b0, partition, 1'b1, 57'd0};
    end else begin
      beat_data = {1'b0, partition, 1'b0, chosen,
                   result_merge[partition], result_index[partition],
                   result_field[partition], result_x[partition], result_y[partition],
                   13'd0, result_cost[partition]};
    end
  end

  logic load_beat;

  assign load_beat = buffer_full && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
      beat        <= '0;
      res_valid   <= 1'b0;
    end else begin
      if (snapshot) begin
        buffer_full <= 1'b1;
        beat        <= '0;
      end else if (load_beat) begin
        beat <= beat + 5'd1;
        if (beat == 5'(BEATS - 1)) begin
          buffer_full <= 1'b0;
        end
      end
      if (load_beat) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      res_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (finish != FINISH_LOOKUP) begin
      finish_quad <= '0;
      finish_item <= '0;
    end else if (finish_item == 3'd4 && finish_quad != 2'd3) begin
      finish_quad <= finish_quad + 2'd1;
      finish_item <= '0;
    end else begin
      finish_item <= finish_item + 3'd1;
    end
  end

  // Counter events, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_header   <= 1'b0;
      result_stall <= 1'b0;
    end else begin
      ctu_header   <= res_valid && res_ready && res_data[63];
      result_stall <= res_valid && !res_ready;
    end
  end

  assign busy = stage_valid || finish != FINISH_IDLE || buffer_full || res_valid;

endmodule
