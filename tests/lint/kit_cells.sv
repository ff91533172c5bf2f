// ============================================================================
// kit_cells.sv
// Port-only kit cell declaration for lint runs
// ============================================================================

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
