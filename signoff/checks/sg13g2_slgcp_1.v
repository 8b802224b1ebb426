// ============================================================================
// sg13g2_slgcp_1.v
// Clock gate model with test enable, for netlist simulation
// ============================================================================

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
