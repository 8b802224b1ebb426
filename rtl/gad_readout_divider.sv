// ============================================================================
// gad_readout_divider.sv
// rd_clk_o divider and its launch phase
// ============================================================================

module gad_readout_divider (
  input  logic clk,
  input  logic rst_por_n,
  output logic rd_clk,
  output logic launch
);

  // Both registers are reset only by the chip reset, so a core soft reset
  // leaves no short pulse on rd_clk_o. The phase register is a copy of the
  // divider, so the divider drives the pad alone.
  logic divider;
  logic phase;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      divider <= 1'b0;
      phase   <= 1'b0;
    end else begin
      divider <= ~divider;
      phase   <= ~phase;
    end
  end

  assign rd_clk = divider;

  // High in the core cycle that ends with rd_clk_o rising
  assign launch = ~phase;

endmodule
