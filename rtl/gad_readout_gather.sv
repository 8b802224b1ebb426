// ============================================================================
// gad_readout_gather.sv
// Return chain ends of both corridors
// ============================================================================

module gad_readout_gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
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

  // Each word loads only with its valid, and fill_data is used only with
  // fill_valid, so the held word of the idle chain is never taken.
  logic a_data_load;
  logic b_data_load;
  logic a_data_clk;
  logic b_data_clk;

  assign a_data_load = ret_a_valid;
  assign b_data_load = ret_b_valid;

  gad_clock_gate u_a_data_gate (
    .clk         (clk),
    .enable      (a_data_load),
    .test_enable (scan_enable),
    .gated_clk   (a_data_clk)
  );

  gad_clock_gate u_b_data_gate (
    .clk         (clk),
    .enable      (b_data_load),
    .test_enable (scan_enable),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge a_data_clk) begin
    a_data <= ret_a_data;
  end

  always_ff @(posedge b_data_clk) begin
    b_data <= ret_b_data;
  end

  assign fill_valid = a_valid | b_valid;
  assign fill_data  = a_valid ? a_data : b_data;

endmodule
