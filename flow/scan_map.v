// =============================================================================
// scan_map.v
// Yosys techmap: every DFFHQNx1 becomes its scan twin SDFHx1
// =============================================================================

// The flop keeps its instance name, so constraints that name it still bind
// after the swap. SE is tied low here and joined to scan_en after floorplan;
// SI loops back to the flop's own QN until the chains are stitched.
module DFFHQNx1_ASAP7_75t_L (
  input  D,
  input  CLK,
  output QN
);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .D   (D),
    .SI  (QN),
    .SE  (1'b0),
    .CLK (CLK),
    .QN  (QN)
  );
endmodule
