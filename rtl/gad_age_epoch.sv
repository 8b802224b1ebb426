// ============================================================================
// gad_age_epoch.sv
// Epoch counter, one step every AGE_TICK cycles
// ============================================================================

module gad_age_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] age_tick,
  output logic [7:0]  epoch
);

  logic [23:0] tick_count;
  logic [23:0] tick_next;
  logic        step;

  // A compare rather than an equality, so a smaller AGE_TICK written in the
  // middle of a period ends that period at once instead of after a wrap.
  assign tick_next = tick_count + 24'd1;
  assign step      = tick_next >= age_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      epoch      <= 8'd1;
    end else if (step) begin
      tick_count <= '0;
      epoch      <= (epoch == 8'd255) ? 8'd1 : epoch + 8'd1;
    end else begin
      tick_count <= tick_next;
    end
  end

endmodule
