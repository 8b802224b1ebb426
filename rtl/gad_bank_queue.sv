// ============================================================================
// gad_bank_queue.sv
// Bank write queue, a circular buffer of update entries
// ============================================================================

module gad_bank_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    head;
  logic [POINTER_WIDTH-1:0]    tail;
  logic [COUNT_WIDTH-1:0]      count;

  // Pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage. Each entry loads through its own clock gate instead of a
  // multiplexer on every bit, which roughly halves the queue.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    gad_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_WIDTH'(index))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[index] <= push_entry;
    end
  end

  assign head_valid = count != '0;
  assign head_entry = entries[head];

endmodule
