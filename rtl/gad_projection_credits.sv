// ============================================================================
// gad_projection_credits.sv
// Per-bank credit counters for the bank queues
// ============================================================================

module gad_projection_credits #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       issue,
  input  logic [2:0] issue_bank,
  input  logic [7:0] credit,
  output logic [7:0] has_credit,
  output logic       all_home
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [7:0] home;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic                   taken;
    logic [COUNT_WIDTH-1:0] count;

    assign taken = issue & (issue_bank == 3'(bank));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= COUNT_WIDTH'(QUEUE_DEPTH);
      end else if (taken != credit[bank]) begin
        if (taken) begin
          count <= count - COUNT_WIDTH'(1);
        end else begin
          count <= count + COUNT_WIDTH'(1);
        end
      end
    end

    // A returned credit is spent in the cycle its pulse arrives, which keeps
    // the credit loop at four cycles.
    assign has_credit[bank] = (count != '0) | credit[bank];
    assign home[bank]       = count == COUNT_WIDTH'(QUEUE_DEPTH);
  end

  assign all_home = &home;

endmodule
