// ============================================================================
// gad_pad_supply.sv
// Core and I/O supply pad cell wrapper
// ============================================================================

module gad_pad_supply #(
  parameter string KIND = "vdd"
) ();

  // Supply pins are joined by the pad ring, so the cells have no connections
  // here and are kept from removal. Every branch has the same block name, so
  // the cell is <pad>.g_kind.u_cell whatever the kind.
  if (KIND == "vdd") begin : g_kind
    (* keep *)
    sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : g_kind
    (* keep *)
    sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_kind
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_kind
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();
  end

endmodule
