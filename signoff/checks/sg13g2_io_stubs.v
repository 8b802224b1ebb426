// ============================================================================
// sg13g2_io_stubs.v
// Pad cells with one-way pins, for simulation
// ============================================================================

// The kit's pad models declare the pad pin inout. Verilator refuses that on
// a top-level input, and Icarus on the wrappers' logic outputs.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

// Supply, corner and filler cells

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
