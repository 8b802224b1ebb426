// ============================================================================
// gad_bank_merge.sv
// Merge of one sample into one stored of a bank word
// ============================================================================

module gad_bank_merge (
  input  logic [63:0] word,
  input  logic [2:0]  lane,
  input  logic [7:0]  sample,
  input  logic        blend,
  input  logic [7:0]  weight,
  output logic [63:0] merged
);

  logic [7:0]         stored;
  logic signed [8:0]  difference;
  logic signed [17:0] total;
  logic               falling;
  logic [7:0]         result;

  assign stored = word[{lane, 3'b000} +: 8];

  // The blend c + trunc((v - c) w / 256) is taken as the upper byte of
  // 256 c + (v - c) w, plus 255 when v < c so that the shift rounds toward
  // zero. Folding c into the product sum saves an adder after the multiplier
  // in the merge stage.
  assign difference = $signed({1'b0, sample}) - $signed({1'b0, stored});
  assign falling    = difference[8];
  assign total      = $signed({2'b00, stored, 8'h00})
                    + difference * $signed({1'b0, weight})
                    + (falling ? 18'sd255 : 18'sd0);

  assign result = blend ? total[15:8] : (falling ? stored : sample);

  // Lane insert
  always_comb begin
    merged = word;
    merged[{lane, 3'b000} +: 8] = result;
  end

endmodule
