// ============================================================================
// gad_distribution.sv
// Registered update copies to the banks and credit return
// ============================================================================

module gad_distribution (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_enable,

  // From the projection
  input  logic             upd_valid,
  input  logic [2:0]       upd_bank,
  input  logic [29:0]      upd_entry,
  output logic [7:0]       credit,

  // To and from the banks
  output logic [7:0]       bank_upd_valid,
  output logic [7:0][29:0] bank_upd_entry,
  input  logic [7:0]       bank_credit
);

  // Each bank's copy is placed next to that bank, and the credit registers
  // next to the projection, so every hop is one register across the die.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic select;

    assign select = upd_valid & (upd_bank == 3'(bank));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bank_upd_valid[bank] <= 1'b0;
        credit[bank]         <= 1'b0;
      end else begin
        bank_upd_valid[bank] <= select;
        credit[bank]         <= bank_credit[bank];
      end
    end

    logic entry_load;
    logic entry_clk;

    assign entry_load = select;

    gad_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_load),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_upd_entry[bank] <= upd_entry;
    end
  end

endmodule
