// ============================================================================
// gad_sram_1p_1024x64.sv
// One-port 1024 x 64 SRAM macro wrapper
// ============================================================================

module gad_sram_1p_1024x64 (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  address,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  output logic [63:0] q,

  // BIST pins
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (q),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

endmodule
