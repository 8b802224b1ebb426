// ============================================================================
// gad_ingress_fifo.sv
// Gray-coded FIFO from the video to the core domain
// ============================================================================

module gad_ingress_fifo #(
  parameter int WIDTH      = 17,
  parameter int ADDR_WIDTH = 4
) (
  // Write end
  input  logic                clk_write,
  input  logic                write_rst_n,
  input  logic                write,
  input  logic [WIDTH-1:0]    write_data,
  output logic [ADDR_WIDTH:0] write_fill,
  output logic                write_full,
  output logic                read_running,

  // Read end
  input  logic                clk_read,
  input  logic                read_rst_n,
  input  logic                read,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_empty,
  output logic                write_running
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] to_binary(input logic [ADDR_WIDTH:0] code);
    logic [ADDR_WIDTH:0] value;
    value[ADDR_WIDTH] = code[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // ==========================================================================
  // Write end
  // ==========================================================================

  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_pointer_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_write;
  logic                write_alive;
  logic                read_alive;
  logic                read_alive_write;

  assign write_pointer_next = write_pointer + (ADDR_WIDTH + 1)'(write);

  always_ff @(posedge clk_write or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_alive   <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_alive   <= 1'b1;
    end
  end

  // The crossing pointer has no reset and is cleared one edge after the
  // write end enters reset. A running read end therefore sees write_running
  // fall before it can see the pointer jump, and never reads through a stale
  // pointer.
  always_ff @(posedge clk_write) begin
    if (!write_alive) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge clk_write) begin
    if (write) begin
      storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  gad_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_read_pointer_sync (
    .clk      (clk_write),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_write)
  );

  gad_sync u_read_alive_sync (
    .clk      (clk_write),
    .rst_n    (write_rst_n),
    .async_in (read_alive),
    .sync_out (read_alive_write)
  );

  assign write_fill   = write_pointer - to_binary(read_gray_write);
  assign write_full   = write_fill[ADDR_WIDTH];
  assign read_running = read_alive_write;

  // ==========================================================================
  // Read end
  // ==========================================================================

  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_pointer_next;
  logic [ADDR_WIDTH:0] write_gray_read;
  logic                write_alive_read;
  logic                pop;

  assign pop               = read & read_valid;
  assign read_pointer_next = read_pointer + (ADDR_WIDTH + 1)'(pop);

  always_ff @(posedge clk_read or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_alive   <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_alive   <= 1'b1;
    end
  end

  // Cleared one edge late for the same reason as write_gray
  always_ff @(posedge clk_read) begin
    if (!read_alive) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer_next);
    end
  end

  gad_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_write_pointer_sync (
    .clk      (clk_read),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_read)
  );

  gad_sync u_write_alive_sync (
    .clk      (clk_read),
    .rst_n    (read_rst_n),
    .async_in (write_alive),
    .sync_out (write_alive_read)
  );

  assign read_empty    = write_gray_read == read_gray;
  assign read_valid    = !read_empty & write_alive_read;
  assign read_data     = storage[read_pointer[ADDR_WIDTH-1:0]];
  assign write_running = write_alive_read;

endmodule
