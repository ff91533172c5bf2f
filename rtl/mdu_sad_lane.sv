// ============================================================================
// mdu_sad_lane.sv
// Absolute differences and block sums of one lane
// ============================================================================

module mdu_sad_lane (
  input  logic         clk,
  input  logic         enable,
  input  logic         test_enable,

  // Pixels of the broadcast stage
  input  logic [127:0] ref_pixels,
  input  logic [127:0] cur_pixels,

  // Stage controls
  input  logic         acc_clear,
  input  logic         block_load,
  input  logic         quad_clear,
  input  logic         ctu_clear,
  input  logic [1:0]   cost_select,
  input  logic         cost_load,
  input  logic         cost_bank,

  // Rate weights, one bank for each pass parity
  input  logic         lambda_write,
  input  logic         lambda_bank,
  input  logic [13:0]  lambda_value,

  output logic [20:0]  cost
);

  logic gclk;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Absolute differences
  // --------------------------------------------------------------------------

  // |a - b| is kept as the ones' complement form plus a carry bit. The carry
  // bits are added in the next stage, which saves an incrementer per pixel.
  logic [15:0][8:0] difference;
  logic [15:0][7:0] diff_q;
  logic [15:0]      carry_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      difference[i] = {1'b0, ref_pixels[8*i +: 8]} + {1'b0, ~cur_pixels[8*i +: 8]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      diff_q[i]  <= difference[i][8] ? difference[i][7:0] : ~difference[i][7:0];
      carry_q[i] <= difference[i][8];
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  logic [3:0][9:0] quarter_q;
  logic [11:0]     row_q;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      quarter_q[k] <= 10'(diff_q[4*k]) + 10'(diff_q[4*k+1])
                    + 10'(diff_q[4*k+2]) + 10'(diff_q[4*k+3])
                    + 10'(carry_q[4*k])   + 10'(carry_q[4*k+1])
                    + 10'(carry_q[4*k+2]) + 10'(carry_q[4*k+3]);
    end
    row_q <= 12'(quarter_q[0]) + 12'(quarter_q[1])
           + 12'(quarter_q[2]) + 12'(quarter_q[3]);
  end

  // --------------------------------------------------------------------------
  // Block accumulation
  // --------------------------------------------------------------------------

  logic [15:0] block_q;
  logic [17:0] quad_q;
  logic [19:0] ctu_q;

  always_ff @(posedge gclk) begin
    block_q <= (acc_clear ? 16'd0 : block_q) + 16'(row_q);
    if (block_load) begin
      quad_q <= (quad_clear ? 18'd0 : quad_q) + 18'(block_q);
      ctu_q  <= (ctu_clear  ? 20'd0 : ctu_q)  + 20'(block_q);
    end
  end

  // --------------------------------------------------------------------------
  // Weighted cost
  // --------------------------------------------------------------------------

  logic [1:0][13:0] lambda_q;
  logic [19:0]      sad;

  always_ff @(posedge gclk) begin
    if (lambda_write) begin
      lambda_q[lambda_bank] <= lambda_value;
    end
  end

  always_comb begin
    case (cost_select)
      2'd1:    sad = 20'(quad_q);
      2'd2:    sad = ctu_q;
      default: sad = 20'(block_q);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (cost_load) begin
      cost <= 21'(sad) + 21'(lambda_q[cost_bank]);
    end
  end

endmodule
