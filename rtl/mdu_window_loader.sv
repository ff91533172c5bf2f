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
    CHECK_HEADER,
    LOAD
  } state_t;

  state_t state;
  state_t state_next;

  logic gclk;
  logic accept;

  assign accept = ref_valid & ref_ready;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic         in_first;
  logic [127:0] in_data;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    in_first <= ref_first;
    in_data  <= ref_data;
  end

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic [4:0] ctu_x;
  logic [3:0] ctu_y;
  logic [1:0] field;
  logic [2:0] word;
  logic [6:0] row;

  logic field_end;
  logic ctu_end;
  logic picture_end;
  logic [1:0] field_after;

  assign field_end   = row == 7'd127 && word == 3'd7;
  assign ctu_end     = field_end && field == 2'd3;
  assign picture_end = ctu_end && ctu_x == load_width - 5'd1 && ctu_y == load_rows - 4'd1;
  assign field_after = field_end ? field + 2'd1 : field;

  always_ff @(posedge clk) begin
    if (state == CHECK_HEADER) begin
      ctu_x <= '0;
      ctu_y <= '0;
      field <= '0;
      word  <= '0;
      row   <= '0;
    end else if (state == LOAD && accept) begin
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
      WAIT_SET:     if (picture_start) state_next = WAIT_HEADER;
      WAIT_HEADER:  if (accept) state_next = CHECK_HEADER;
      CHECK_HEADER: state_next = (in_first && in_data[7:0] == load_tag) ? LOAD : WAIT_HEADER;
      LOAD:         if (accept && picture_end) state_next = WAIT_SET;
      default:      state_next = WAIT_SET;
    endcase
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  logic       write_valid;
  logic [1:0] write_field;
  logic [1:0] write_bank;
  logic       write_column;
  logic [6:0] write_row;
  logic       write_field_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && state == LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_field     <= field;
      write_bank      <= word[1:0];
      write_column    <= word[2] ^ ctu_x[0];
      write_row       <= row;
      write_field_end <= field_end;
    end
  end

  logic [3:0] loaded_next;

  always_comb begin
    loaded_next = field_loaded & ~field_release;
    if (write_valid && write_field_end) begin
      loaded_next[write_field] = 1'b1;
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
        WAIT_HEADER: ref_ready <= 1'b1;
        LOAD: begin
          if (state != LOAD) begin
            ref_ready <= ~loaded_next[0];
          end else begin
            ref_ready <= ~loaded_next[accept ? field_after : field];
          end
        end
        default:     ref_ready <= 1'b0;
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
      field_write[f] = write_valid && write_field == 2'(f);
      for (int b = 0; b < 4; b++) begin
        bank_we[4*f+b]   = field_write[f] && write_bank == 2'(b);
        bank_ce[4*f+b]   = bank_we[4*f+b] || (read_valid && read_field == 2'(f));
        bank_addr[4*f+b] = field_write[f] ? {write_column, write_row}
                                          : {read_column[b], read_row};
      end
    end
  end

endmodule
