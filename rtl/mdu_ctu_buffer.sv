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
    CHECK_HEADER,
    LOAD
  } state_t;

  state_t state;
  state_t state_next;

  logic gclk;
  logic accept;
  logic read_valid_q;
  logic read_select_q;

  assign accept = cur_valid & cur_ready;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic         in_first;
  logic [127:0] in_data;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | read_valid_q),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // The boundary registers also load on read cycles. A beat is used only in
  // the cycle after its acceptance, before any later load.
  always_ff @(posedge gclk) begin
    in_first <= cur_first;
    in_data  <= cur_data;
  end

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic [4:0] ctu_x;
  logic [3:0] ctu_y;
  logic [7:0] beat;
  logic       write_buffer;

  logic partial_ctu;
  logic ctu_end;
  logic picture_end;

  assign partial_ctu = load_partial && ctu_y == load_rows - 4'd1;
  assign ctu_end     = beat == {~partial_ctu, 7'h7F};
  assign picture_end = ctu_end && ctu_x == load_width - 5'd1 && ctu_y == load_rows - 4'd1;

  always_ff @(posedge clk) begin
    if (state == CHECK_HEADER) begin
      ctu_x <= '0;
      ctu_y <= '0;
      beat  <= '0;
    end else if (state == LOAD && accept) begin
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
      WAIT_SET:     if (picture_start) state_next = WAIT_HEADER;
      WAIT_HEADER:  if (accept) state_next = CHECK_HEADER;
      CHECK_HEADER: state_next = (in_first && in_data[7:0] == load_tag) ? LOAD : WAIT_HEADER;
      LOAD:         if (accept && picture_end) state_next = WAIT_SET;
      default:      state_next = WAIT_SET;
    endcase
  end

  // ==========================================================================
  // Buffer writes and ping-pong state
  // ==========================================================================

  logic       write_valid;
  logic       write_select;
  logic [7:0] write_addr;
  logic       write_ctu_end;
  logic       read_buffer;
  logic [1:0] loaded;
  logic [1:0] loaded_next;
  logic       write_buffer_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      write_select  <= write_buffer;
      write_addr    <= beat;
      write_ctu_end <= ctu_end;
    end
  end

  assign write_buffer_next = write_buffer ^ (state == LOAD && accept && ctu_end);

  always_comb begin
    loaded_next = loaded;
    if (ctu_release) begin
      loaded_next[read_buffer] = 1'b0;
    end
    if (write_valid && write_ctu_end) begin
      loaded_next[write_select] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WAIT_SET;
      cur_ready    <= 1'b0;
      write_valid  <= 1'b0;
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
      loaded       <= '0;
      read_valid_q <= 1'b0;
    end else begin
      state        <= state_next;
      write_valid  <= accept && state == LOAD;
      write_buffer <= write_buffer_next;
      read_buffer  <= read_buffer ^ ctu_release;
      loaded       <= loaded_next;
      read_valid_q <= read_valid;
      case (state_next)
        WAIT_HEADER: cur_ready <= 1'b1;
        LOAD:        cur_ready <= ~loaded_next[write_buffer_next];
        default:     cur_ready <= 1'b0;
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
      buffer_we[p]   = write_valid && write_select == 1'(p);
      buffer_ce[p]   = buffer_we[p] || (read_valid && read_buffer == 1'(p));
      buffer_addr[p] = buffer_we[p] ? write_addr : read_addr;
    end
  end

  always_ff @(posedge clk) begin
    read_select_q <= read_buffer;
  end

  always_ff @(posedge gclk) begin
    cur_word <= buffer_rdata[read_select_q];
  end

endmodule
