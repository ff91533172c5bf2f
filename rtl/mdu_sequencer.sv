// ============================================================================
// mdu_sequencer.sv
// Picture sets, CTU schedule and pass issue
// ============================================================================

module mdu_sequencer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Committed configuration
  input  logic                  committed,
  input  logic [4:0]            cfg_width,
  input  logic [9:0]            cfg_height,
  input  logic [7:0]            cfg_tag,
  input  logic [7:0]            cfg_lambda,
  input  logic [4:0]            cfg_search_rows,
  input  logic [7:0]            cfg_temporal_dist,
  output logic                  picture_start,
  input  logic                  streams_idle,

  // Load set
  output logic [4:0]            load_width,
  output logic [3:0]            load_rows,
  output logic                  load_partial,
  output logic [7:0]            load_tag,
  output logic [7:0]            load_temporal_dist,

  // Windows and current CTU
  input  logic [3:0]            field_loaded,
  output logic [3:0]            field_release,
  input  logic                  ctu_loaded,
  output logic                  ctu_release,

  // Merge list
  input  logic                  list_valid,
  input  logic [4:0][1:0]       list_field,
  input  logic [4:0][7:0]       list_x,
  input  logic [4:0][7:0]       list_y,
  input  logic [4:0]            list_scored,
  output logic                  list_take,
  output logic [4:0]            current_x,
  output logic [4:0]            next_x,
  output logic                  next_left,
  output logic                  next_above,
  output logic                  next_above_right,
  output logic                  next_above_left,
  output logic                  forward_above,
  output logic                  forward_above_right,

  // Decision
  output logic                  ctu_start,
  output logic [4:0]            ctu_x,
  output logic [3:0]            ctu_y,
  output logic [7:0]            ctu_tag,
  output logic                  ctu_partial,
  output logic                  pass_write,
  output logic                  pass_parity,
  output logic                  pass_candidate,
  output logic [2:0]            pass_index,
  output logic [1:0]            pass_field,
  output logic [7:0]            pass_x,
  output logic [7:0]            pass_y,
  output logic                  pass_last_candidate,
  output logic                  pass_last,
  input  logic                  centre_valid,
  input  logic [7:0]            centre_x,
  input  logic [7:0]            centre_y,

  // Window and current reads
  output logic                  read_valid,
  output logic [1:0]            read_field,
  output logic [6:0]            read_row,
  output logic [3:0]            read_column,
  output logic [1:0]            read_rotate,
  output logic [3:0]            read_shift,
  output logic                  cur_read_valid,
  output logic [7:0]            cur_read_addr,

  // Row control for the array
  output logic                  row_valid,
  output logic [3:0]            row_block,
  output logic [3:0]            row_line,
  output logic                  row_partial,
  output logic                  row_candidate,
  output logic                  row_parity,

  // Rate weights
  output logic [LANES-1:0]      lambda_write,
  output logic                  lambda_bank,
  output logic [13:0]           lambda_value,

  output logic                  busy
);

  localparam int HALF = LANES / 2;
  localparam logic signed [7:0] CENTRE_X_LOW  = 8'(-32 + HALF);
  localparam logic signed [7:0] CENTRE_X_HIGH = 8'(32 - (LANES - 1 - HALF));

  typedef enum logic [2:0] {
    CTU_IDLE,
    CTU_BEGIN,
    CTU_CANDIDATES,
    CTU_CENTRE,
    CTU_SEARCH,
    CTU_DRAIN
  } ctu_t;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_PENDING,
    NEXT_WEIGHTS,
    NEXT_READY
  } next_t;

  ctu_t  ctu_state;
  next_t next_state;

  // ==========================================================================
  // Picture sets
  // ==========================================================================

  logic       load_pending;
  logic [7:0] load_lambda;
  logic [4:0] load_search_rows;

  logic [4:0] search_width;
  logic [3:0] search_rows;
  logic       search_partial;
  logic [7:0] search_tag;
  logic [7:0] search_lambda;
  logic [4:0] search_count;

  logic       take_set;

  // No set is taken while the core is held in reset, so a commit survives it
  assign picture_start = committed && streams_idle && !load_pending && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (picture_start) begin
      load_pending <= 1'b1;
    end else if (take_set) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start) begin
      load_width         <= cfg_width;
      load_rows          <= 4'((11'(cfg_height) + 11'd63) >> 6);
      load_partial       <= cfg_height[5];
      load_tag           <= cfg_tag;
      load_lambda        <= cfg_lambda;
      load_search_rows   <= cfg_search_rows;
      load_temporal_dist <= cfg_temporal_dist;
    end
    if (take_set) begin
      search_width   <= load_width;
      search_rows    <= load_rows;
      search_partial <= load_partial;
      search_tag     <= load_tag;
      search_lambda  <= load_lambda;
      search_count   <= load_search_rows;
    end
  end

  // ==========================================================================
  // CTU position
  // ==========================================================================

  logic [4:0] position_x;
  logic [3:0] position_y;
  logic       position_first;
  logic       start;
  logic       pass_start;
  logic       issue_active;

  assign start = ctu_state == CTU_IDLE && list_valid && (&field_loaded) && ctu_loaded
                 && (!position_first || load_pending) && !issue_active;

  assign take_set = start && position_first;

  logic [4:0] following_x;
  logic [3:0] following_y;
  logic       following_first;

  always_comb begin
    following_first = 1'b0;
    following_x     = position_x + 5'd1;
    following_y     = position_y;
    if (position_x == search_width - 5'd1) begin
      following_x = '0;
      following_y = position_y + 4'd1;
      if (position_y == search_rows - 4'd1) begin
        following_y     = '0;
        following_first = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_x     <= '0;
      position_y     <= '0;
      position_first <= 1'b1;
    end else if (ctu_state == CTU_BEGIN) begin
      position_x     <= following_x;
      position_y     <= following_y;
      position_first <= following_first;
    end
  end

  // Merge sources of the next CTU
  assign list_take           = ctu_state == CTU_BEGIN;
  assign current_x           = position_x;
  assign next_x              = following_x;
  assign next_left           = following_x != 5'd0;
  assign next_above          = following_y != 4'd0;
  assign next_above_right    = following_y != 4'd0 && following_x != search_width - 5'd1;
  assign next_above_left     = following_y != 4'd0 && following_x != 5'd0;
  assign forward_above       = following_y != 4'd0 && following_x == 5'd0 && search_width == 5'd1;
  assign forward_above_right = following_y != 4'd0 && following_x == 5'd0 && search_width == 5'd2;

  assign ctu_start   = ctu_state == CTU_BEGIN;
  assign ctu_x       = position_x;
  assign ctu_y       = position_y;
  assign ctu_tag     = search_tag;
  assign ctu_partial = search_partial && position_y == search_rows - 4'd1;

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  // Row addresses and weight products load only while a pass or a weight
  // sweep is under way
  logic gclk;
  logic weights_active;
  logic bits_valid;
  logic weights_start;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue_active | read_valid | weights_start | weights_active | bits_valid),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Next pass, with its weights written to the lanes before it starts
  logic              next_candidate;
  logic [2:0]        next_index;
  logic [1:0]        next_field;
  logic [4:0]        next_row;
  logic signed [7:0] next_pass_x;
  logic signed [7:0] next_pass_y;
  logic              next_last_candidate;
  logic              next_last;
  logic              next_parity;

  logic [4:0]        candidates_left;
  logic              current_partial;
  logic              current_column;

  logic signed [7:0] search_x;
  logic signed [7:0] search_y_base;
  logic signed [7:0] mv_x;
  logic signed [7:0] mv_y;

  logic              weights_done;

  // Issue
  logic [7:0]        issue_row;
  logic              issue_candidate;
  logic [1:0]        issue_field;
  logic [6:0]        issue_x;
  logic [6:0]        issue_y;
  logic              issue_parity;
  logic              issue_release;
  logic              issue_release_ctu;
  logic              issue_last_row;

  assign issue_last_row = issue_row == {~current_partial, 7'h7F};
  assign pass_start     = next_state == NEXT_READY && (!issue_active || issue_last_row);

  // Lowest remaining candidate
  logic [4:0] candidate_mask;
  logic [2:0] candidate_index;
  logic [4:0] candidates_after;

  assign candidate_mask = (ctu_state == CTU_BEGIN) ? list_scored : candidates_left;

  always_comb begin
    candidate_index = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (candidate_mask[i]) begin
        candidate_index = 3'(i);
      end
    end
    candidates_after = candidate_mask & ~(5'd1 << candidate_index);
  end

  // Clamped search centre
  logic signed [7:0] centre_y_low;
  logic signed [7:0] centre_y_high;
  logic signed [7:0] clamped_x;
  logic signed [7:0] clamped_y;

  assign centre_y_low  = -8'sd32 + 8'(search_count >> 1);
  assign centre_y_high = 8'sd33 - 8'(search_count) + 8'(search_count >> 1);

  always_comb begin
    if ($signed(centre_x) < CENTRE_X_LOW) begin
      clamped_x = CENTRE_X_LOW;
    end else if ($signed(centre_x) > CENTRE_X_HIGH) begin
      clamped_x = CENTRE_X_HIGH;
    end else begin
      clamped_x = $signed(centre_x);
    end
    if ($signed(centre_y) < centre_y_low) begin
      clamped_y = centre_y_low;
    end else if ($signed(centre_y) > centre_y_high) begin
      clamped_y = centre_y_high;
    end else begin
      clamped_y = $signed(centre_y);
    end
  end

  // Field and row of the search pass after the next one
  logic [1:0] after_field;
  logic [4:0] after_row;
  logic       after_last;

  always_comb begin
    after_field = next_field;
    after_row   = next_row + 5'd1;
    if (next_row == search_count - 5'd1) begin
      after_field = next_field + 2'd1;
      after_row   = '0;
    end
    after_last = after_field == 2'd3 && after_row == search_count - 5'd1;
  end

  // --------------------------------------------------------------------------
  // CTU and next-pass state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_state   <= CTU_IDLE;
      next_state  <= NEXT_EMPTY;
      next_parity <= 1'b0;
    end else begin
      if (pass_start) begin
        next_parity <= ~next_parity;
      end

      if (next_state == NEXT_PENDING && weights_start) begin
        next_state <= NEXT_WEIGHTS;
      end else if (next_state == NEXT_WEIGHTS && weights_done) begin
        next_state <= NEXT_READY;
      end else if (pass_start) begin
        next_state <= NEXT_EMPTY;
      end

      case (ctu_state)
        CTU_IDLE: begin
          if (start) begin
            ctu_state <= CTU_BEGIN;
          end
        end

        CTU_BEGIN: begin
          ctu_state  <= CTU_CANDIDATES;
          next_state <= NEXT_PENDING;
        end

        CTU_CANDIDATES: begin
          if (pass_start) begin
            if (candidates_left == 5'd0) begin
              ctu_state <= CTU_CENTRE;
            end else begin
              next_state <= NEXT_PENDING;
            end
          end
        end

        CTU_CENTRE: begin
          if (centre_valid) begin
            ctu_state  <= CTU_SEARCH;
            next_state <= NEXT_PENDING;
          end
        end

        CTU_SEARCH: begin
          if (pass_start) begin
            if (next_last) begin
              ctu_state <= CTU_DRAIN;
            end else begin
              next_state <= NEXT_PENDING;
            end
          end
        end

        default: begin
          if (!issue_active) begin
            ctu_state <= CTU_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_state == CTU_BEGIN) begin
      current_partial <= ctu_partial;
      current_column  <= position_x[0];
    end

    // Candidate passes, inside entries in list order
    if (ctu_state == CTU_BEGIN || (ctu_state == CTU_CANDIDATES && pass_start)) begin
      candidates_left     <= candidates_after;
      next_candidate      <= 1'b1;
      next_index          <= candidate_index;
      next_field          <= list_field[candidate_index];
      next_pass_x         <= $signed(list_x[candidate_index]);
      next_pass_y         <= $signed(list_y[candidate_index]);
      next_last_candidate <= candidates_after == 5'd0;
      next_last           <= 1'b0;
    end

    // Search passes, fields 0 to 3 and rows in order
    if (ctu_state == CTU_CENTRE && centre_valid) begin
      search_x            <= clamped_x - 8'(HALF);
      search_y_base       <= clamped_y - 8'(search_count >> 1);
      mv_x                <= $signed(centre_x);
      mv_y                <= $signed(centre_y);
      next_candidate      <= 1'b0;
      next_index          <= 3'd0;
      next_field          <= 2'd0;
      next_row            <= 5'd0;
      next_pass_x         <= clamped_x - 8'(HALF);
      next_pass_y         <= clamped_y - 8'(search_count >> 1);
      next_last_candidate <= 1'b0;
      next_last           <= 1'b0;
    end else if (ctu_state == CTU_SEARCH && pass_start) begin
      next_field  <= after_field;
      next_row    <= after_row;
      next_pass_y <= search_y_base + 8'(after_row);
      next_last   <= after_last;
    end
  end

  // Pass record for the decision
  assign pass_write          = pass_start;
  assign pass_parity         = next_parity;
  assign pass_candidate      = next_candidate;
  assign pass_index          = next_index;
  assign pass_field          = next_field;
  assign pass_x              = next_pass_x;
  assign pass_y              = next_pass_y;
  assign pass_last_candidate = next_last_candidate;
  assign pass_last           = next_last;

  // ==========================================================================
  // Rate weights
  // ==========================================================================

  // One lane a cycle: bits = se(mvdx) + se(mvdy) + rbits(field), times
  // LAMBDA. The pass in flight must have moved its own weights into the
  // lanes' cost stage first, so writes wait until its 16th row.
  function automatic logic [4:0] se_bits(input logic signed [7:0] value);
    logic [8:0] code;
    se_bits = 5'd1;
    code = (value > 8'sd0) ? {value, 1'b0} : 9'd1 - {value, 1'b0};
    for (int b = 1; b < 9; b++) begin
      if (code[b]) begin
        se_bits = 5'(2 * b + 1);
      end
    end
  endfunction

  logic [4:0]               weights_lane;
  logic signed [7:0]        weights_mvd_x;
  logic                     bits_all;
  logic                     bits_last;
  logic [4:0]               bits_lane;
  logic [5:0]               bits;
  logic [5:0]               entry_bits;
  logic [1:0]               field_bits;
  logic [4:0]               row_bits;

  assign weights_start = next_state == NEXT_PENDING && !weights_active && !bits_valid
                         && (!issue_active || issue_row >= 8'd16);
  assign weights_done  = bits_valid && bits_last;

  always_comb begin
    case (next_index)
      3'd0:    entry_bits = 6'd1;
      3'd1:    entry_bits = 6'd2;
      3'd2:    entry_bits = 6'd3;
      default: entry_bits = 6'd4;
    endcase
    field_bits = (next_field == 2'd3) ? 2'd3 : 2'(next_field + 2'd1);
    row_bits   = se_bits(next_pass_y - mv_y);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weights_active <= 1'b0;
      bits_valid     <= 1'b0;
      lambda_write   <= '0;
    end else begin
      bits_valid   <= weights_active;
      lambda_write <= '0;
      if (bits_valid) begin
        lambda_write <= bits_all ? '1 : (LANES'(1) << bits_lane);
      end
      if (weights_start) begin
        weights_active <= 1'b1;
      end else if (weights_active && (next_candidate || weights_lane == 5'(LANES - 1))) begin
        weights_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (weights_start) begin
      weights_lane  <= '0;
      weights_mvd_x <= search_x - mv_x;
    end else begin
      weights_lane  <= weights_lane + 5'd1;
      weights_mvd_x <= weights_mvd_x + 8'sd1;
    end

    bits_all  <= next_candidate;
    bits_last <= next_candidate || weights_lane == 5'(LANES - 1);
    bits_lane <= weights_lane;
    bits      <= next_candidate ? entry_bits
                                : 6'(se_bits(weights_mvd_x)) + 6'(row_bits) + 6'(field_bits);

    if (bits_valid) begin
      lambda_value <= 14'(search_lambda) * 14'(bits);
      lambda_bank  <= next_parity;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
    end else if (pass_start) begin
      issue_active <= 1'b1;
    end else if (issue_last_row) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_row         <= '0;
      issue_candidate   <= next_candidate;
      issue_field       <= next_field;
      issue_x           <= 7'(next_pass_x);
      issue_y           <= 7'(next_pass_y);
      issue_parity      <= next_parity;
      issue_release     <= !next_candidate && next_row == search_count - 5'd1;
      issue_release_ctu <= next_last;
    end else if (issue_active) begin
      issue_row <= issue_row + 8'd1;
    end
  end

  // Row addresses: block z in Z order, line r, window row
  // 32 + 16*by + r + vy and first pixel 32 + 16*bx + vx
  logic [3:0] block;
  logic [3:0] line;
  logic [1:0] block_x;
  logic [1:0] block_y;
  logic [6:0] window_row;
  logic [6:0] window_pixel;
  logic [2:0] first_word;
  logic [3:0] column;

  always_comb begin
    block        = issue_row[7:4];
    line         = issue_row[3:0];
    block_x      = {block[2], block[0]};
    block_y      = {block[3], block[1]};
    window_row   = 7'd32 + {block_y, 4'd0} + 7'(line) + issue_y;
    window_pixel = 7'd32 + {block_x, 4'd0} + issue_x;
    first_word   = window_pixel[6:4];
    for (int b = 0; b < 4; b++) begin
      column[b] = first_word[2] ^ (2'(b) < first_word[1:0]) ^ current_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      cur_read_valid <= 1'b0;
    end else begin
      read_valid     <= issue_active;
      cur_read_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_field    <= issue_field;
    read_row      <= window_row;
    read_column   <= column;
    read_rotate   <= first_word[1:0];
    read_shift    <= window_pixel[3:0];
    row_block     <= block;
    row_line      <= line;
    row_partial   <= current_partial;
    row_candidate <= issue_candidate;
    row_parity    <= issue_parity;
    cur_read_addr <= {row_block[3], row_block[1], row_line, row_block[2], row_block[0]};
  end

  assign row_valid = read_valid;

  // Releases wait two cycles for the current-CTU read of the last row
  logic [1:0][3:0] release_field;
  logic [1:0]      release_ctu;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_field <= '0;
      release_ctu   <= '0;
    end else begin
      release_field[0] <= (issue_active && issue_last_row && issue_release)
                          ? (4'd1 << issue_field) : 4'd0;
      release_ctu[0]   <= issue_active && issue_last_row && issue_release_ctu;
      release_field[1] <= release_field[0];
      release_ctu[1]   <= release_ctu[0];
    end
  end

  assign field_release = release_field[1];
  assign ctu_release   = release_ctu[1];

  assign busy = ctu_state != CTU_IDLE || issue_active || load_pending;

endmodule
