// =============================================================================
// macro_stubs.v
// Port-only stand-ins of the SRAMs and the sensor for the scan shift run
// =============================================================================
//
// In shift every scan flop takes SI, so no macro output reaches a chain; the
// outputs here float.

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

module fakeram7_128x64 (
  output [63:0] rd_out,
  input  [6:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

module thermal_sensor (
  input         clk,
  input         start,
  input  [3:0]  mode,
  output [11:0] result,
  output        done
);
endmodule
