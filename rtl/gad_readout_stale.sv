// ============================================================================
// gad_readout_stale.sv
// Stale flag of one tile from its stamp
// ============================================================================

module gad_readout_stale (
  input  logic [31:0] age_stamps,
  input  logic [7:0]  age_epoch,
  input  logic [6:0]  stale_limit,
  input  logic [1:0]  lane,
  output logic        stale
);

  logic [7:0] stamp;
  logic [7:0] difference;
  logic [7:0] age;

  // The epoch skips 0, so 255 is added rather than 256 when the epoch has
  // wrapped past the stamp.
  assign stamp      = age_stamps[8*lane +: 8];
  assign difference = age_epoch - stamp;
  assign age        = (age_epoch < stamp) ? difference - 8'd1 : difference;
  assign stale      = (stamp == 8'd0) || (age > {1'b0, stale_limit});

endmodule
