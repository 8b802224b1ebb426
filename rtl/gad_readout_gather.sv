// ============================================================================
// gad_readout_gather.sv
// Return chain ends of both corridors
// ============================================================================

module gad_readout_gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ret_a_valid,
  input  logic [63:0] ret_a_data,
  input  logic        ret_b_valid,
  input  logic [63:0] ret_b_data,
  output logic        fill_valid,
  output logic [63:0] fill_data
);

  // One register at the end of each chain. Reads are at least four cycles
  // apart, so at most one chain carries a word in any cycle.
  logic        a_valid;
  logic        b_valid;
  logic [63:0] a_data;
  logic [63:0] b_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= ret_a_valid;
      b_valid <= ret_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_data <= ret_a_data;
    b_data <= ret_b_data;
  end

  assign fill_valid = a_valid | b_valid;
  assign fill_data  = a_valid ? a_data : b_data;

endmodule
