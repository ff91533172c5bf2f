// ============================================================================
// thermal_sensor.sv
// Port stub of the thermal sensor black box
// ============================================================================

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module thermal_sensor (
  input  logic        clk,
  input  logic        start,
  input  logic [3:0]  mode,
  output logic [11:0] result,
  output logic        done
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
