// =============================================================================
// sensor_quiet.v
// Sensor stand-in for the four-state reset run: no conversion, outputs low
// =============================================================================

module thermal_sensor (
  input         clk,
  input         start,
  input  [3:0]  mode,
  output [11:0] result,
  output        done
);
  assign result = 12'd0;
  assign done   = 1'b0;
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  // An SRAM that has not been written reads unknown
  assign rd_out = {128{1'bx}};
endmodule

module fakeram7_128x64 (
  output [63:0] rd_out,
  input  [6:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = {64{1'bx}};
endmodule
