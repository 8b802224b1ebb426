// ============================================================================
// gad_bist_collar_2p.sv
// BIST bus collar and read compare for a two-port SRAM
// ============================================================================

module gad_bist_collar_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        mem_disable,
  input  logic [16:0] bist_bus,
  output logic        bist_fail,

  // Functional enables must be low while this is high
  output logic        bist_block,

  // Macro BIST pins
  output logic        bist_enable,
  output logic        a_bist_enable,
  output logic        a_bist_write,
  output logic        a_bist_read,
  output logic        b_bist_enable,
  output logic        b_bist_read,
  output logic [9:0]  bist_address,
  output logic [31:0] bist_data,

  // Read data: port A straight from the macro, port B already captured
  input  logic [31:0] a_q,
  input  logic [31:0] b_capture
);

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------

  // The controller drives every bus bit low while the enable bit is low, so
  // the bus register is clocked only while the incoming or the registered
  // enable is high. The second term loads the idle bus after the last access.
  logic [16:0] bus;
  logic        enable_delayed;
  logic        bus_load;
  logic        bus_clk;

  assign bus_load = bist_bus[0] | bus[0];

  gad_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus <= '0;
    end else begin
      bus <= bist_bus;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= bus[0];
    end
  end

  // The macro allows no access in the cycle before and the cycle after
  // BIST_EN changes. The incoming enable bit covers the cycle before the rise
  // and the delayed copy the cycle after the fall.
  assign bist_block = bist_bus[0] | bus[0] | enable_delayed;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic access;
  logic write;
  logic read;
  logic port_b;

  assign access = bus[1] & ~mem_disable;
  assign write  = bus[2];
  assign read   = bus[3];
  assign port_b = bus[16];

  assign bist_enable   = bus[0];
  assign a_bist_enable = access & (write | (read & ~port_b));
  assign a_bist_write  = write;
  assign a_bist_read   = read & ~port_b;
  assign b_bist_enable = access & read & port_b;
  assign b_bist_read   = read & port_b;
  assign bist_address  = bus[13:4];
  assign bist_data     = {32{bus[14]}};

  // --------------------------------------------------------------------------
  // Port A capture
  // --------------------------------------------------------------------------

  // Captured at the macro pins with no logic in front, for the 7.35 ns
  // clock to output of the macro. The functional port A only writes, so
  // A_DOUT changes only on a BIST read of port A (a write with read enable
  // included), and the capture is clocked on the edge after each one.
  logic [31:0] a_capture;
  logic        a_read;
  logic        a_capture_load;
  logic        a_capture_clk;

  assign a_read = bist_enable & a_bist_enable & a_bist_read;

  always_ff @(posedge clk) begin
    a_capture_load <= a_read;
  end

  gad_clock_gate u_a_capture_gate (
    .clk         (clk),
    .enable      (a_capture_load),
    .test_enable (scan_enable),
    .gated_clk   (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_capture <= a_q;
  end

  // --------------------------------------------------------------------------
  // Compare, two cycles after the read
  // --------------------------------------------------------------------------

  logic [1:0]  check;
  logic [1:0]  check_port_b;
  logic [1:0]  check_background;
  logic        start;
  logic [31:0] compare_data;
  logic        mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check            <= '0;
      check_port_b     <= '0;
      check_background <= '0;
    end else begin
      check            <= {check[0], bus[1] & read & bus[15]};
      check_port_b     <= {check_port_b[0], port_b};
      check_background <= {check_background[0], bus[14]};
    end
  end

  assign start        = bus[0] & ~enable_delayed;
  assign compare_data = check_port_b[1] ? b_capture : a_capture;
  assign mismatch     = compare_data != {32{check_background[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (start) begin
      bist_fail <= 1'b0;
    end else if (check[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
