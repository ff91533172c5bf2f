// ============================================================================
// thermal_sensor_model.sv
// Behavioural model of the thermal sensor
// ============================================================================

module thermal_sensor (
  input  logic        clk,
  input  logic        start,
  input  logic [3:0]  mode,
  output logic [11:0] result,
  output logic        done
);

  import thermal_sensor_pkg::*;

  // Outputs change 3 ns after the clock edge, as the sheet gives
  logic        converting;
  int unsigned remaining;

  initial begin
    converting = 1'b0;
    remaining  = 0;
    result     = 12'd0;
    done       = 1'b0;
  end

  // The edge that ends a conversion still ignores a start
  always @(posedge clk) begin
    clock_edges++;
    if (converting) begin
      remaining--;
      if (remaining == 0) begin
        converting = 1'b0;
        result <= #3ns result_code;
        done   <= #3ns 1'b1;
      end
    end else begin
      done <= #3ns 1'b0;
      if (start === 1'b1) begin
        converting = 1'b1;
        remaining  = (conversion_cycles == 0) ? 1 : conversion_cycles;
        last_mode  = mode;
        starts++;
      end
    end
  end

endmodule
