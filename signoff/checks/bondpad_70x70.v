// ============================================================================
// bondpad_70x70.v
// Bond pad stub for netlist simulation
// ============================================================================

// The kit has no Verilog view of the bond pad.

module bondpad_70x70 (
  input wire pad
);

endmodule
