// ============================================================================
// gad_bank_merge_terms.sv
// Blend terms of the merge from sample and weight
// ============================================================================

module gad_bank_merge_terms (
  input  logic [7:0]  sample,
  input  logic [7:0]  weight,
  output logic [15:0] sample_weight,
  output logic [8:0]  keep
);

  assign sample_weight = sample * weight;
  assign keep          = 9'd256 - {1'b0, weight};

endmodule
