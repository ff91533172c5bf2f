// ============================================================================
// mdu_ctu_buffer.sv
// Current-CTU stream into the ping-pong buffers
// ============================================================================

module mdu_ctu_buffer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Current-CTU stream
  input  logic                  cur_valid,
  output logic                  cur_ready,
  input  logic                  cur_first,
  input  logic [127:0]          cur_data,

  // Load set
  input  logic                  picture_start,
  input  logic [4:0]            load_width,
  input  logic [3:0]            load_rows,
  input  logic                  load_partial,
  input  logic [7:0]            load_tag,
  output logic                  idle,

  // Buffer handshake with the sequencer
  output logic                  ctu_loaded,
  input  logic                  ctu_release,
  output logic                  busy,

  // Reads, one cycle after the window read
  input  logic                  read_valid,
  input  logic [7:0]            read_addr,
  output logic [127:0]          cur_word,

  // Buffers
  output logic [1:0]            buffer_ce,
  output logic [1:0]            buffer_we,
  output logic [1:0][7:0]       buffer_addr,
  output logic [127:0]          buffer_wdata,
  input  logic [1:0][127:0]     buffer_rdata
);

  typedef enum logic [1:0] {
    WAIT_SET,
    WAIT_HEADER,
    LOAD
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // A beat offered at an edge with cur_ready high is taken at that edge and
  // handled in the next cycle, when the registered valid confirms it.
  logic         gclk;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic [127:0] in_data;
  logic         taken;
  logic         read_valid_q;
  logic         read_select_q;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cur_ready | read_valid_q),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // The boundary registers also load on read cycles. A beat is used only in
  // the cycle after it was taken, before any later load.
  always_ff @(posedge gclk) begin
    in_first <= cur_first;
    in_data  <= cur_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= cur_valid;
      in_ready <= cur_ready;
    end
  end

  assign taken = in_valid & in_ready;

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic [4:0] ctu_x;
  logic [3:0] ctu_y;
  logic [7:0] beat;
  logic       write_buffer;

  logic partial_ctu;
  logic last_ctu;
  logic ctu_end;
  logic ctu_end_next;
  logic picture_end;
  logic picture_end_next;
  logic load_beat;

  assign partial_ctu      = load_partial && ctu_y == load_rows - 4'd1;
  assign last_ctu         = ctu_x == load_width - 5'd1 && ctu_y == load_rows - 4'd1;
  assign ctu_end          = beat == {~partial_ctu, 7'h7F};
  assign ctu_end_next     = beat == {~partial_ctu, 7'h7E};
  assign picture_end      = last_ctu && ctu_end;
  assign picture_end_next = last_ctu && ctu_end_next;
  assign load_beat        = state == LOAD && taken;

  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER) begin
      ctu_x <= '0;
      ctu_y <= '0;
      beat  <= '0;
    end else if (load_beat) begin
      beat <= ctu_end ? 8'd0 : beat + 8'd1;
      if (ctu_end) begin
        if (ctu_x == load_width - 5'd1) begin
          ctu_x <= '0;
          ctu_y <= ctu_y + 4'd1;
        end else begin
          ctu_x <= ctu_x + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Stream state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      WAIT_SET:    if (picture_start) state_next = WAIT_HEADER;
      WAIT_HEADER: if (taken && in_first && in_data[7:0] == load_tag) state_next = LOAD;
      LOAD:        if (taken && picture_end) state_next = WAIT_SET;
      default:     state_next = WAIT_SET;
    endcase
  end

  // ==========================================================================
  // Buffer writes and ping-pong state
  // ==========================================================================

  logic       read_buffer;
  logic [1:0] loaded;
  logic [1:0] loaded_next;

  always_comb begin
    loaded_next = loaded;
    if (ctu_release) begin
      loaded_next[read_buffer] = 1'b0;
    end
    if (load_beat && ctu_end) begin
      loaded_next[write_buffer] = 1'b1;
    end
  end

  // Buffers of the next two beats, counted after this cycle's beat
  logic buffer_first;
  logic buffer_second;
  logic end_first;

  always_comb begin
    if (load_beat) begin
      buffer_first  = write_buffer ^ ctu_end;
      buffer_second = write_buffer ^ (ctu_end | ctu_end_next);
      end_first     = picture_end_next;
    end else begin
      buffer_first  = write_buffer;
      buffer_second = write_buffer ^ ctu_end;
      end_first     = picture_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WAIT_SET;
      cur_ready    <= 1'b0;
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
      loaded       <= '0;
      read_valid_q <= 1'b0;
    end else begin
      state        <= state_next;
      write_buffer <= write_buffer ^ (load_beat && ctu_end);
      read_buffer  <= read_buffer ^ ctu_release;
      loaded       <= loaded_next;
      read_valid_q <= read_valid;
      case (state_next)
        WAIT_HEADER: cur_ready <= ~cur_ready;
        LOAD: begin
          if (state != LOAD) begin
            cur_ready <= ~loaded_next[write_buffer];
          end else if (cur_ready) begin
            cur_ready <= ~end_first && ~loaded_next[buffer_second];
          end else begin
            cur_ready <= ~loaded_next[buffer_first];
          end
        end
        default: cur_ready <= 1'b0;
      endcase
    end
  end

  assign idle       = state == WAIT_SET;
  assign ctu_loaded = loaded[read_buffer];
  assign busy       = |loaded;

  // --------------------------------------------------------------------------
  // Buffer ports
  // --------------------------------------------------------------------------

  assign buffer_wdata = in_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      buffer_we[p]   = load_beat && write_buffer == 1'(p);
      buffer_ce[p]   = buffer_we[p] || (read_valid && read_buffer == 1'(p));
      buffer_addr[p] = buffer_we[p] ? beat : read_addr;
    end
  end

  always_ff @(posedge clk) begin
    read_select_q <= read_buffer;
  end

  always_ff @(posedge gclk) begin
    cur_word <= buffer_rdata[read_select_q];
  end

endmodule
