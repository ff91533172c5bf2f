// ============================================================================
// thermal_sensor_pkg.sv
// Bench controls of the thermal sensor model
// ============================================================================

package thermal_sensor_pkg;

  logic [11:0] result_code       = 12'h400;
  int unsigned conversion_cycles = 8;
  int unsigned clock_edges       = 0;
  int unsigned starts            = 0;
  logic [3:0]  last_mode         = 4'd0;

endpackage
