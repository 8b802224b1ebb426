// ============================================================================
// gad_bank_merge.sv
// Merge of one sample into one cell of a bank word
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
  logic signed [17:0] product;
  logic               falling;
  logic               round_up;
  logic [7:0]         blended;
  logic [7:0]         result;

  assign stored = word[{lane, 3'b000} +: 8];

  // The blend c + trunc((v - c) w / 256) is c plus the upper byte of the
  // product, plus one when the product is negative with a low byte other
  // than 0, which turns the floor of the shift into a truncation. The low
  // byte then feeds only a zero test, not an adder.
  assign difference = $signed({1'b0, sample}) - $signed({1'b0, stored});
  assign falling    = difference[8];
  assign product    = difference * $signed({1'b0, weight});
  assign round_up   = falling & (product[7:0] != 8'd0);
  assign blended    = stored + product[15:8] + 8'(round_up);

  assign result = blend ? blended : (falling ? stored : sample);

  // Lane insert over constant part-selects. A variable part-select on the
  // left side is written out by Yosys as a select with a negative start,
  // which reads as 0 in Verilator and stores 0 in every lane but lane 0.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      merged[8*index +: 8] = (lane == 3'(index)) ? result : word[8*index +: 8];
    end
  end

endmodule
