// ============================================================================
// mdu_window_loader.sv
// Reference stream into the field window banks
// ============================================================================

module mdu_window_loader (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Reference stream
  input  logic                  ref_valid,
  output logic                  ref_ready,
  input  logic                  ref_first,
  input  logic [127:0]          ref_data,

  // Load set
  input  logic                  picture_start,
  input  logic [4:0]            load_width,
  input  logic [3:0]            load_rows,
  input  logic [7:0]            load_tag,
  output logic                  idle,

  // Field handshake with the sequencer
  input  logic [3:0]            field_release,
  output logic [3:0]            field_loaded,

  // Window reads
  input  logic                  read_valid,
  input  logic [1:0]            read_field,
  input  logic [6:0]            read_row,
  input  logic [3:0]            read_column,

  // Banks, index 4*field + bank
  output logic [15:0]           bank_ce,
  output logic [15:0]           bank_we,
  output logic [15:0][7:0]      bank_addr,
  output logic [127:0]          bank_wdata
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

  // A beat offered at an edge with ref_ready high is taken at that edge and
  // handled in the next cycle, when the registered valid confirms it.
  logic         gclk;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic [127:0] in_data;
  logic         taken;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ref_ready),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    in_first <= ref_first;
    in_data  <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= ref_valid;
      in_ready <= ref_ready;
    end
  end

  assign taken = in_valid & in_ready;

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic [4:0] ctu_x;
  logic [3:0] ctu_y;
  logic [1:0] field;
  logic [2:0] word;
  logic [6:0] row;

  logic last_ctu;
  logic field_end;
  logic field_end_next;
  logic picture_end;
  logic picture_end_next;

  assign last_ctu         = ctu_x == load_width - 5'd1 && ctu_y == load_rows - 4'd1;
  assign field_end        = word == 3'd7 && row == 7'd127;
  assign field_end_next   = word == 3'd7 && row == 7'd126;
  assign picture_end      = last_ctu && field == 2'd3 && field_end;
  assign picture_end_next = last_ctu && field == 2'd3 && field_end_next;

  logic load_beat;

  assign load_beat = state == LOAD && taken;

  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER) begin
      ctu_x <= '0;
      ctu_y <= '0;
      field <= '0;
      word  <= '0;
      row   <= '0;
    end else if (load_beat) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        word <= word + 3'd1;
        if (word == 3'd7) begin
          field <= field + 2'd1;
          word  <= (ctu_x == 5'd0) ? 3'd0 : 3'd4;
          if (field == 2'd3) begin
            // Columns 0 to 63 of the next window are already in the ring
            if (ctu_x == load_width - 5'd1) begin
              ctu_x <= '0;
              ctu_y <= ctu_y + 4'd1;
              word  <= 3'd0;
            end else begin
              ctu_x <= ctu_x + 5'd1;
              word  <= 3'd4;
            end
          end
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
  // Bank writes
  // ==========================================================================

  logic [3:0] loaded_next;

  always_comb begin
    loaded_next = field_loaded & ~field_release;
    if (load_beat && field_end) begin
      loaded_next[field] = 1'b1;
    end
  end

  // Fields of the next two beats, counted after this cycle's beat. While
  // ready is high a beat may be taken at the coming edge, so ready then
  // looks one beat further.
  logic [1:0] field_first;
  logic [1:0] field_second;
  logic       end_first;

  always_comb begin
    if (load_beat) begin
      field_first  = field_end ? field + 2'd1 : field;
      field_second = (field_end || field_end_next) ? field + 2'd1 : field;
      end_first    = picture_end_next;
    end else begin
      field_first  = field;
      field_second = field_end ? field + 2'd1 : field;
      end_first    = picture_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WAIT_SET;
      ref_ready    <= 1'b0;
      field_loaded <= '0;
    end else begin
      state        <= state_next;
      field_loaded <= loaded_next;
      case (state_next)
        WAIT_HEADER: ref_ready <= ~ref_ready;
        LOAD: begin
          if (state != LOAD) begin
            ref_ready <= ~loaded_next[0];
          end else if (ref_ready) begin
            ref_ready <= ~end_first && ~loaded_next[field_second];
          end else begin
            ref_ready <= ~loaded_next[field_first];
          end
        end
        default: ref_ready <= 1'b0;
      endcase
    end
  end

  assign idle = state == WAIT_SET;

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  assign bank_wdata = in_data;

  logic [3:0] field_write;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      field_write[f] = load_beat && field == 2'(f);
      for (int b = 0; b < 4; b++) begin
        bank_we[4*f+b]   = field_write[f] && word[1:0] == 2'(b);
        bank_ce[4*f+b]   = bank_we[4*f+b] || (read_valid && read_field == 2'(f));
        bank_addr[4*f+b] = field_write[f] ? {word[2] ^ ctu_x[0], row}
                                          : {read_column[b], read_row};
      end
    end
  end

endmodule
