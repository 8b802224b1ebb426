// ============================================================================
// gad_bist_collar.sv
// BIST bus collar and read compare for a one-port SRAM
// ============================================================================

module gad_bist_collar #(
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mem_disable,
  input  logic [16:0]           bist_bus,
  output logic                  bist_fail,

  // Functional enables must be low while this is high
  output logic                  bist_block,

  // Macro BIST pins
  output logic                  bist_enable,
  output logic                  bist_memory_enable,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [9:0]            bist_address,
  output logic [DATA_WIDTH-1:0] bist_data,

  // Read data, captured at the macro pins by the owner of the macro
  input  logic [DATA_WIDTH-1:0] capture
);

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------

  logic [16:0] bus;
  logic        enable_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus            <= '0;
      enable_delayed <= 1'b0;
    end else begin
      bus            <= bist_bus;
      enable_delayed <= bus[0];
    end
  end

  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes. The incoming enable bit shows the cycle before a
  // change and the delayed copy the cycle after it, so an access is let
  // through only while all three agree.
  logic steady;
  logic access;

  assign steady     = bist_bus[0] & bus[0] & enable_delayed;
  assign bist_block = bist_bus[0] | bus[0] | enable_delayed;
  assign access     = bus[1] & steady & ~mem_disable;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  assign bist_enable        = bus[0];
  assign bist_memory_enable = access;
  assign bist_write         = bus[2];
  assign bist_read          = bus[3];
  assign bist_address       = bus[13:4];
  assign bist_data          = {DATA_WIDTH{bus[14]}};

  // --------------------------------------------------------------------------
  // Compare, two cycles after the read
  // --------------------------------------------------------------------------

  logic [1:0] check;
  logic [1:0] background;
  logic       start;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= '0;
      background <= '0;
    end else begin
      check      <= {check[0], access & bus[3] & bus[15]};
      background <= {background[0], bus[14]};
    end
  end

  assign start    = bus[0] & ~enable_delayed;
  assign mismatch = capture != {DATA_WIDTH{background[1]}};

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
