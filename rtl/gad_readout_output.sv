// ============================================================================
// gad_readout_output.sv
// Output and ready registers at the east pads
// ============================================================================

module gad_readout_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_por_n,
  input  logic        scan_enable,
  input  logic        launch,

  // Head entry of the output FIFO, two transfers
  input  logic        head_ready,
  input  logic [31:0] head_data,
  input  logic        head_sof,
  input  logic        head_stale,
  output logic        pop,

  // Pad side
  output logic [15:0] rd_data,
  output logic        rd_valid,
  output logic        rd_sof,
  output logic        rd_stale,
  input  logic        rd_ready
);

  // Every register here changes only on the core edge that raises rd_clk_o,
  // so all of them run from a clock gated by launch. A core reset therefore
  // clears them synchronously on that edge, and only the chip reset, which
  // also stops rd_clk_o, clears them at once.
  // rd_ready_i is sampled on that edge and decides the transfer at the next
  // one, so the input has the whole rd_clk_o cycle.
  logic ready;
  logic second;
  logic advance;
  logic load;

  assign advance = launch & (~rd_valid | ready);
  assign load    = advance & head_ready;
  assign pop     = load & second;

  logic output_load;
  logic output_clk;

  assign output_load = launch;

  gad_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      {ready, second, rd_data, rd_valid, rd_sof, rd_stale} <= '0;
    end else if (!rst_n) begin
      {ready, second, rd_data, rd_valid, rd_sof, rd_stale} <= '0;
    end else begin
      ready <= rd_ready;
      if (advance) begin
        rd_valid <= head_ready;
      end
      if (load) begin
        second   <= ~second;
        rd_data  <= second ? head_data[31:16] : head_data[15:0];
        rd_sof   <= head_sof & ~second;
        rd_stale <= head_stale;
      end
    end
  end

endmodule
