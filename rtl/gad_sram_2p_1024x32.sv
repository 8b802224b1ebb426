// ============================================================================
// gad_sram_2p_1024x32.sv
// Two-port 1024 x 32 SRAM macro wrapper
// ============================================================================

module gad_sram_2p_1024x32 (
  input  logic        clk,

  // Port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_data,
  input  logic [31:0] a_mask,
  output logic [31:0] a_q,

  // Port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_data,
  input  logic [31:0] b_mask,
  output logic [31:0] b_q,

  // BIST pins
  input  logic        bist_enable,
  input  logic        a_bist_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [9:0]  a_bist_address,
  input  logic [31:0] a_bist_data,
  input  logic [31:0] a_bist_mask,
  input  logic        b_bist_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [9:0]  b_bist_address,
  input  logic [31:0] b_bist_data,
  input  logic [31:0] b_bist_mask
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_q),
    .A_BM        (a_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_bist_enable),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_data),
    .A_BIST_BM   (a_bist_mask),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_q),
    .B_BM        (b_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_bist_enable),
    .B_BIST_WEN  (b_bist_write),
    .B_BIST_REN  (b_bist_read),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_data),
    .B_BIST_BM   (b_bist_mask)
  );

endmodule
