// ============================================================================
// mdu_synchronizer.sv
// Flip-flop chain for asynchronous inputs
// ============================================================================

module mdu_synchronizer #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign q = stages[STAGES-1];

endmodule
