// ============================================================================
// mdu_merge_builder.sv
// Merge candidates, temporal scaling and above-row memory
// ============================================================================

module mdu_merge_builder (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Collocated stream
  input  logic                  col_valid,
  output logic                  col_ready,
  input  logic                  col_first,
  // Bits that the collocated beat leaves at zero are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           col_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Load set
  input  logic                  picture_start,
  input  logic [4:0]            load_width,
  input  logic [3:0]            load_rows,
  input  logic [7:0]            load_tag,
  input  logic [7:0]            load_temporal_dist,
  output logic                  idle,

  // Above-row memory
  output logic                  above_ce,
  output logic                  above_we,
  output logic [6:0]            above_addr,
  output logic [63:0]           above_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           above_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Next CTU, given when the sequencer takes the list
  input  logic                  list_take,
  input  logic [4:0]            current_x,
  input  logic [4:0]            next_x,
  input  logic                  next_left,
  input  logic                  next_above,
  input  logic                  next_above_right,
  input  logic                  next_above_left,
  input  logic                  forward_above,
  input  logic                  forward_above_right,

  // Decision of the CTU in flight
  input  logic                  split_done,
  input  logic                  final_valid,
  input  logic [3:0][17:0]      final_motion,

  // Merge list
  output logic                  list_valid,
  output logic [4:0][1:0]       list_field,
  output logic [4:0][7:0]       list_x,
  output logic [4:0][7:0]       list_y,
  output logic [4:0]            list_scored,
  output logic [2:0]            list_count,

  output logic                  merge_loop_strobe,
  output logic [7:0]            merge_loop_cycles
);

  typedef enum logic [1:0] {
    WAIT_SET,
    WAIT_HEADER,
    LOAD
  } stream_t;

  typedef enum logic [3:0] {
    COL_EMPTY,
    COL_DIVIDE,
    COL_FACTOR,
    COL_ROUND,
    COL_CLIP,
    COL_SCALE_X,
    COL_STORE_X,
    COL_SCALE_Y,
    COL_STORE_Y,
    COL_READY
  } col_t;

  typedef enum logic [1:0] {
    LIST_PREPARE,
    LIST_BUILD,
    LIST_DONE
  } list_t;

  stream_t stream;
  stream_t stream_next;
  col_t    col_state;
  list_t   list_state;

  logic gclk;
  logic in_valid;
  logic in_ready;
  logic taken;
  logic load_beat;
  logic compare;
  logic consume;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (col_ready | load_beat | (col_state != COL_EMPTY && col_state != COL_READY)
                  | compare | list_state == LIST_BUILD),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Collocated stream
  // ==========================================================================

  // Only the fields of the collocated beat are kept
  logic        in_first;
  logic        in_available;
  logic [7:0]  in_td;
  logic [31:0] in_motion;

  // A beat offered at an edge with col_ready high is taken at that edge and
  // handled in the next cycle, when the registered valid confirms it.
  always_ff @(posedge gclk) begin
    if (col_ready) begin
      in_first     <= col_first;
      in_available <= col_data[63];
      in_td        <= col_data[55:48];
      in_motion    <= col_data[31:0];
    end
  end

  assign taken     = in_valid & in_ready;
  assign load_beat = stream == LOAD && taken;

  logic [4:0] ctu_x;
  logic [3:0] ctu_y;
  logic       picture_end;

  assign picture_end = ctu_x == load_width - 5'd1 && ctu_y == load_rows - 4'd1;

  always_ff @(posedge clk) begin
    if (stream == WAIT_HEADER) begin
      ctu_x <= '0;
      ctu_y <= '0;
    end else if (load_beat) begin
      if (ctu_x == load_width - 5'd1) begin
        ctu_x <= '0;
        ctu_y <= ctu_y + 4'd1;
      end else begin
        ctu_x <= ctu_x + 5'd1;
      end
    end
  end

  always_comb begin
    stream_next = stream;
    case (stream)
      WAIT_SET:     if (picture_start) stream_next = WAIT_HEADER;
      WAIT_HEADER:  if (taken && in_first && in_motion[7:0] == load_tag) stream_next = LOAD;
      LOAD:         if (load_beat && picture_end) stream_next = WAIT_SET;
      default:      stream_next = WAIT_SET;
    endcase
  end

  // The slot holds one beat from its acceptance until a list takes it
  logic slot_next;

  assign slot_next = (col_state != COL_EMPTY || load_beat) && !consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream    <= WAIT_SET;
      col_ready <= 1'b0;
      in_valid  <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      stream   <= stream_next;
      in_valid <= col_valid;
      in_ready <= col_ready;
      case (stream_next)
        WAIT_HEADER: col_ready <= !col_ready;
        LOAD:        col_ready <= !col_ready && !slot_next;
        default:     col_ready <= 1'b0;
      endcase
    end
  end

  assign idle = stream == WAIT_SET;

  // ==========================================================================
  // Temporal scaling
  // ==========================================================================

  logic               col_available;
  logic [7:0]         tb;
  logic               td_negative;
  logic [7:0]         td_magnitude;
  logic [15:0]        mvx_magnitude;
  logic [15:0]        mvy_magnitude;
  logic               mvx_negative;
  logic               mvy_negative;

  logic [7:0]         divide_rest;
  logic [14:0]        quotient;
  logic [27:0]        product;
  logic [27:0]        multiplicand;
  logic [12:0]        multiplier;
  logic [3:0]         step;
  logic               dsf_negative;
  logic [12:0]        dsf_magnitude;
  logic               col_inside;
  logic [7:0]         col_x;
  logic [7:0]         col_y;

  logic [7:0]         beat_td_magnitude;

  assign beat_td_magnitude = in_td[7] ? 8'(~in_td + 8'd1) : in_td;

  // dsf = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
  logic signed [23:0] factor_product;
  logic signed [17:0] factor_shifted;
  logic signed [17:0] factor_rounded;
  logic signed [12:0] dsf;

  assign factor_product = (tb[7] ^ td_negative) ? -$signed({1'b0, product[22:0]})
                                                 : $signed({1'b0, product[22:0]});
  assign factor_shifted = 18'((factor_product + 24'sd32) >>> 6);

  always_comb begin
    if (factor_rounded > 18'sd4095) begin
      dsf = 13'sd4095;
    end else if (factor_rounded < -18'sd4096) begin
      dsf = -13'sd4096;
    end else begin
      dsf = 13'(factor_rounded);
    end
  end

  // Component: sign and (|dsf * mv| + 127) >> 8, inside when at most 32
  logic [19:0] scaled_magnitude;
  logic        scaled_inside;
  logic [7:0]  scaled_value;
  logic        scaled_negative;

  assign scaled_magnitude = 20'((product + 28'd127) >> 8);
  assign scaled_inside    = scaled_magnitude <= 20'd32;
  assign scaled_negative  = dsf_negative ^ (col_state == COL_STORE_X ? mvx_negative : mvy_negative);
  assign scaled_value     = scaled_negative ? 8'(~scaled_magnitude[7:0] + 8'd1)
                                            : scaled_magnitude[7:0];

  logic [8:0] divide_trial;
  logic       divide_fits;

  assign divide_trial = {divide_rest, quotient[14]};
  assign divide_fits  = divide_trial >= {1'b0, td_magnitude};

  always_ff @(posedge clk) begin
    if (rst) begin
      col_state <= COL_EMPTY;
    end else begin
      case (col_state)
        COL_EMPTY: begin
          if (load_beat) begin
            col_state <= (in_available && in_td != 8'd0) ? COL_DIVIDE : COL_READY;
          end
        end
        COL_DIVIDE:  if (step == 4'd14) col_state <= COL_FACTOR;
        COL_FACTOR:  if (step == 4'd12) col_state <= COL_ROUND;
        COL_ROUND:   col_state <= COL_CLIP;
        COL_CLIP:    col_state <= COL_SCALE_X;
        COL_SCALE_X: if (step == 4'd12) col_state <= COL_STORE_X;
        COL_STORE_X: col_state <= COL_SCALE_Y;
        COL_SCALE_Y: if (step == 4'd12) col_state <= COL_STORE_Y;
        COL_STORE_Y: col_state <= COL_READY;
        default:     if (consume) col_state <= COL_EMPTY;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    case (col_state)
      COL_EMPTY: begin
        if (load_beat) begin
          col_available <= in_available && in_td != 8'd0;
          tb            <= load_temporal_dist;
          td_negative   <= in_td[7];
          td_magnitude  <= beat_td_magnitude;
          mvx_negative  <= in_motion[15];
          mvx_magnitude <= in_motion[15] ? 16'(~in_motion[15:0] + 16'd1) : in_motion[15:0];
          mvy_negative  <= in_motion[31];
          mvy_magnitude <= in_motion[31] ? 16'(~in_motion[31:16] + 16'd1) : in_motion[31:16];
          col_inside    <= 1'b1;
          // Dividend 16384 + (|td| >> 1), shifted out as quotient bits come in
          divide_rest   <= '0;
          quotient      <= 15'd16384 + 15'(beat_td_magnitude[7:1]);
          step          <= '0;
        end
      end

      // Restoring division, one quotient bit a cycle
      COL_DIVIDE: begin
        divide_rest <= 8'(divide_fits ? divide_trial - {1'b0, td_magnitude} : divide_trial);
        quotient    <= {quotient[13:0], divide_fits};
        step        <= (step == 4'd14) ? 4'd0 : step + 4'd1;
        if (step == 4'd14) begin
          multiplicand <= 28'({quotient[13:0], divide_fits});
          multiplier   <= 13'(tb[7] ? 8'(~tb + 8'd1) : tb);
          product      <= '0;
        end
      end

      // Shift-add products, one multiplier bit a cycle
      COL_FACTOR, COL_SCALE_X, COL_SCALE_Y: begin
        if (multiplier[0]) begin
          product <= product + multiplicand;
        end
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        step         <= (step == 4'd12) ? 4'd0 : step + 4'd1;
      end

      COL_ROUND: factor_rounded <= factor_shifted;

      COL_CLIP: begin
        dsf_negative  <= dsf[12];
        dsf_magnitude <= dsf[12] ? 13'(-dsf) : 13'(dsf);
        multiplicand  <= 28'(mvx_magnitude);
        multiplier    <= dsf[12] ? 13'(-dsf) : 13'(dsf);
        product       <= '0;
      end

      COL_STORE_X: begin
        col_x        <= scaled_value;
        col_inside   <= col_inside & scaled_inside;
        multiplicand <= 28'(mvy_magnitude);
        multiplier   <= dsf_magnitude;
        product      <= '0;
      end

      COL_STORE_Y: begin
        col_y      <= scaled_value;
        col_inside <= col_inside & scaled_inside;
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Above-row memory
  // ==========================================================================

  logic       next_left_q;
  logic       next_above_q;
  logic       next_above_right_q;
  logic       next_above_left_q;
  logic       forward_above_q;
  logic       forward_above_right_q;
  logic [4:0] next_x_q;
  logic [4:0] write_x;
  logic [6:0] write_base;
  logic [2:0] write_count;
  logic       read_above;
  logic       read_above_right;
  logic       capture_above;
  logic       capture_above_right;
  logic       decision_pending;
  logic       decision_ready;

  logic [17:0] above;
  logic [17:0] above_right;
  logic [17:0] above_left;

  logic [1:0] write_index;

  assign write_index = 2'(3'd4 - write_count);

  always_comb begin
    above_ce    = 1'b0;
    above_we    = 1'b0;
    above_addr  = {next_x_q, 2'b11};
    above_wdata = {46'd0, final_motion[write_index]};
    if (write_count != 3'd0) begin
      above_ce   = 1'b1;
      above_we   = 1'b1;
      above_addr = write_base + 7'(write_index);
    end else if (read_above) begin
      above_ce   = 1'b1;
    end else if (read_above_right) begin
      above_ce   = 1'b1;
      above_addr = {next_x_q, 2'b00} + 7'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_left_q           <= 1'b0;
      next_above_q          <= 1'b0;
      next_above_right_q    <= 1'b0;
      next_above_left_q     <= 1'b0;
      forward_above_q       <= 1'b0;
      forward_above_right_q <= 1'b0;
      write_count           <= '0;
      read_above            <= 1'b0;
      read_above_right      <= 1'b0;
      capture_above         <= 1'b0;
      capture_above_right   <= 1'b0;
      decision_pending      <= 1'b0;
      decision_ready        <= 1'b0;
    end else begin
      capture_above       <= write_count == 3'd0 && read_above;
      capture_above_right <= write_count == 3'd0 && !read_above && read_above_right;

      if (write_count == 3'd0 && read_above) begin
        read_above <= 1'b0;
      end else if (write_count == 3'd0 && read_above_right) begin
        read_above_right <= 1'b0;
      end

      if (final_valid) begin
        write_count <= 3'd4;
      end else if (write_count != 3'd0) begin
        write_count <= write_count - 3'd1;
      end

      if (final_valid) begin
        decision_ready <= 1'b1;
      end

      if (list_take) begin
        next_left_q           <= next_left;
        next_above_q          <= next_above;
        next_above_right_q    <= next_above_right;
        next_above_left_q     <= next_above_left;
        forward_above_q       <= forward_above;
        forward_above_right_q <= forward_above_right;
        read_above            <= next_above && !forward_above;
        read_above_right      <= next_above_right && !forward_above_right;
        decision_pending      <= 1'b1;
        decision_ready        <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_take) begin
      next_x_q <= next_x;
      write_x  <= current_x;
    end
    if (final_valid) begin
      write_base <= {write_x, 2'b00};
    end
  end

  // ==========================================================================
  // Merge loop
  // ==========================================================================

  logic reads_done;

  assign reads_done = !read_above && !read_above_right && !capture_above && !capture_above_right;
  assign compare    = list_state == LIST_PREPARE && reads_done && col_state == COL_READY
                      && (!decision_pending || decision_ready || final_valid);
  assign consume    = list_state == LIST_BUILD;

  // Sources in list order: A1, B1, B0, B2, Col
  logic [4:0][17:0] source;
  logic [4:0]       source_valid;
  logic [4:0]       source_inside;

  always_comb begin
    source[0] = final_motion[3];
    source[1] = forward_above_q ? final_motion[3] : above;
    source[2] = forward_above_right_q ? final_motion[0] : above_right;
    source[3] = above_left;
    source[4] = {2'd0, col_x, col_y};

    source_valid  = {col_available, next_above_left_q, next_above_right_q,
                     next_above_q, next_left_q};
    source_inside = {col_inside, 4'b1111};
  end

  // B2 of the next CTU is the B1 of this one, read before this CTU's
  // decision rewrites the entry.
  always_ff @(posedge clk) begin
    if (list_take) begin
      above_left <= above;
    end
    if (capture_above) begin
      above <= above_rdata[17:0];
    end
    if (capture_above_right) begin
      above_right <= above_rdata[17:0];
    end
    if (compare) begin
      above       <= source[1];
      above_right <= source[2];
    end
  end

  logic [4:0][17:0] stage_record;
  logic [4:0]       stage_valid;
  logic [4:0]       stage_inside;
  logic [4:0][4:0]  stage_equal;
  logic [4:0][3:0]  stage_zero;

  always_ff @(posedge gclk) begin
    if (compare) begin
      stage_record <= source;
      stage_valid  <= source_valid;
      stage_inside <= source_inside;
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          stage_equal[i][j] <= source[i] == source[j] && source_inside[i] && source_inside[j];
        end
        for (int r = 0; r < 4; r++) begin
          stage_zero[i][r] <= source[i] == {2'(r), 16'd0} && source_inside[i];
        end
      end
    end
  end

  // Pruning and zero fill
  logic [4:0]       enter;
  logic [3:0]       zero_present;
  logic [2:0]       fill_count;
  logic [4:0][17:0] fill_record;
  logic [4:0]       fill_inside;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      enter[i] = stage_valid[i];
      for (int j = 0; j < i; j++) begin
        if (stage_valid[j] && stage_equal[i][j]) begin
          enter[i] = 1'b0;
        end
      end
    end

    zero_present = '0;
    for (int i = 0; i < 5; i++) begin
      if (enter[i]) begin
        zero_present = zero_present | stage_zero[i];
      end
    end

    fill_count  = '0;
    fill_record = '0;
    fill_inside = '0;
    for (int i = 0; i < 5; i++) begin
      if (enter[i]) begin
        fill_record[fill_count] = stage_record[i];
        fill_inside[fill_count] = stage_inside[i];
        fill_count = fill_count + 3'd1;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (fill_count != 3'd5 && !zero_present[r]) begin
        fill_record[fill_count] = {2'(r), 16'd0};
        fill_inside[fill_count] = 1'b1;
        fill_count = fill_count + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (list_state == LIST_BUILD) begin
      for (int s = 0; s < 5; s++) begin
        list_field[s] <= fill_record[s][17:16];
        list_x[s]     <= fill_record[s][15:8];
        list_y[s]     <= fill_record[s][7:0];
      end
      list_scored <= fill_inside;
      list_count  <= fill_count;
    end
  end

  // Loop length from the split register edge to the complete list
  logic [7:0] loop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_state        <= LIST_PREPARE;
      loop_count        <= '0;
      merge_loop_strobe <= 1'b0;
      merge_loop_cycles <= '0;
    end else begin
      merge_loop_strobe <= 1'b0;
      if (split_done) begin
        loop_count <= 8'd1;
      end else if (loop_count != 8'hFF) begin
        loop_count <= loop_count + 8'd1;
      end
      case (list_state)
        LIST_PREPARE: if (compare) list_state <= LIST_BUILD;
        LIST_BUILD: begin
          list_state <= LIST_DONE;
          if (next_left_q) begin
            merge_loop_strobe <= 1'b1;
            merge_loop_cycles <= loop_count + 8'd1;
          end
        end
        default: if (list_take) list_state <= LIST_PREPARE;
      endcase
    end
  end

  assign list_valid = list_state == LIST_DONE;

endmodule
