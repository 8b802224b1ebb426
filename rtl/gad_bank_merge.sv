// ============================================================================
// gad_bank_merge.sv
// Merge of one sample into one cell
// ============================================================================

module gad_bank_merge (
  input  logic [7:0]  stored,
  input  logic [7:0]  sample,
  input  logic        blend,
  input  logic [15:0] sample_weight,
  input  logic [8:0]  keep,
  output logic [7:0]  result
);

  logic        falling;
  logic [15:0] total;

  // The blend c + trunc((v - c) w / 256) is formed as one multiply-add,
  // floor((c (256 - w) + v w + 255 [v < c]) / 256). The rounding row turns
  // the floor into a truncation when the difference is negative, and the
  // sum never exceeds 16 bits because 256 - w and w add to 256.
  assign falling = sample < stored;
  assign total   = stored * keep + sample_weight + {8'd0, {8{falling}}};

  assign result = blend ? total[15:8] : (falling ? stored : sample);

endmodule
