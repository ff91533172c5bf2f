// ============================================================================
// mdu_reset_synchronizer.sv
// Reset synchronizer with test bypass
// ============================================================================

module mdu_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_n;
  logic [1:0] hold;

  // Asynchronous clear stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // Plain stages, so that assertion also reaches the logic on an edge
  always_ff @(posedge clk) begin
    hold[0] <= ~release_n[1];
    hold[1] <= hold[0];
  end

  assign rst = test_mode ? ~reset_n : hold[1];

endmodule
