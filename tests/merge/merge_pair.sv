// ============================================================================
// merge_pair.sv
// Merge terms and merge stages connected directly
// ============================================================================

// The cell port is named stored in the RTL because cell is a reserved word
// of SystemVerilog.
module merge_pair (
  input  logic [7:0] stored,
  input  logic [7:0] sample,
  input  logic [7:0] weight,
  input  logic       blend,
  output logic [7:0] result
);

  logic [15:0] sample_weight;
  logic [8:0]  keep;

  gad_bank_merge_terms terms (
    .sample        (sample),
    .weight        (weight),
    .sample_weight (sample_weight),
    .keep          (keep)
  );

  gad_bank_merge merge (
    .stored        (stored),
    .sample        (sample),
    .blend         (blend),
    .sample_weight (sample_weight),
    .keep          (keep),
    .result        (result)
  );

endmodule
