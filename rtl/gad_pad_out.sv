// ============================================================================
// gad_pad_out.sv
// Output pad cell wrapper, 16 mA drive
// ============================================================================

module gad_pad_out (
  input  logic core,
  output logic pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
