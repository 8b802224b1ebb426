// ============================================================================
// clock_gate_count.sv
// Enabled cycles of every clock gate in a window
// ============================================================================

module gad_clock_gate_count (
  input logic clk,
  input logic enable
);

  real    from_ns = 0.0;
  real    to_ns   = 0.0;
  longint cycles  = 0;
  longint enabled = 0;

  initial begin
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
  end

  // The latch passes an edge when enable is high just before it, which is
  // the value read here ahead of the edge's own updates.
  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (enable) enabled++;
    end
  end

  final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

module gad_clock_gate_top;
  final $display("TOP %m");
endmodule

bind gad_clock_gate gad_clock_gate_count u_count (.clk(clk), .enable(enable));
bind gadolinite gad_clock_gate_top u_count_top ();
