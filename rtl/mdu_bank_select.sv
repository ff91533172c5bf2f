// ============================================================================
// mdu_bank_select.sv
// Field select, word rotation and pixel aligner
// ============================================================================

module mdu_bank_select #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     test_enable,

  // Read request, in the cycle the address is at the banks
  input  logic                     read_valid,
  input  logic [1:0]               read_field,
  input  logic [1:0]               read_rotate,
  input  logic [3:0]               read_shift,

  // Bank outputs, index 4*field + bank
  input  logic [15:0][127:0]       bank_rdata,

  output logic [8*(LANES+15)-1:0]  ref_window
);

  localparam int PIXELS = LANES + 15;
  localparam int WIDTH  = 8 * PIXELS;

  logic gclk;
  logic valid_q;
  logic valid_qq;
  logic [1:0] rotate_q;
  logic [1:0] rotate_qq;
  logic [3:0] shift_q;
  logic [3:0] shift_qq;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_valid | valid_q | valid_qq),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge clk) begin
    valid_q  <= read_valid;
    valid_qq <= valid_q;
  end

  always_ff @(posedge gclk) begin
    rotate_q  <= read_rotate;
    rotate_qq <= rotate_q;
    shift_q   <= read_shift;
    shift_qq  <= shift_q;
  end

  // --------------------------------------------------------------------------
  // Field select
  // --------------------------------------------------------------------------

  // Each bank index is a tier group of its own, west or east of the array.
  // The field select is copied for every 32-bit slice of each group, so that
  // no one register drives the selects of all 2,048 bits across the die. The
  // attribute sits on the processes, because Yosys merges equal flops.
  localparam int SLICES = 4;

  logic [3:0][127:0] field_words_q;

  for (genvar b = 0; b < 4; b++) begin : group
    for (genvar c = 0; c < SLICES; c++) begin : slice
      logic [1:0] select_q;

      (* keep *)
      always_ff @(posedge gclk) begin
        select_q <= read_field;
      end

      always_ff @(posedge gclk) begin
        field_words_q[b][32*c +: 32] <= bank_rdata[4*select_q + b][32*c +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation and aligner
  // --------------------------------------------------------------------------

  logic [511:0]          rotated;
  logic [WIDTH-1:0]      aligned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[128*i +: 128] = field_words_q[2'(i + rotate_qq)];
    end
    aligned = WIDTH'(rotated >> {shift_qq, 3'b000});
  end

  always_ff @(posedge gclk) begin
    ref_window <= aligned;
  end

endmodule
