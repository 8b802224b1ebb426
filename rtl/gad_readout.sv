// ============================================================================
// gad_readout.sv
// Raster readout: announcements, gather, stale flag, output port
// ============================================================================

module gad_readout #(
  parameter int FIFO_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_por_n,
  input  logic        scan_enable,

  // Registers
  input  logic        readout_enable,
  input  logic        hold,
  input  logic [6:0]  stale_limit,
  output logic        idle,

  // Announcements to the banks
  output logic [7:0]  rd_request,
  output logic [9:0]  rd_address,

  // Return chains, corridor A and corridor B
  input  logic        ret_a_valid,
  input  logic [63:0] ret_a_data,
  input  logic        ret_b_valid,
  input  logic [63:0] ret_b_data,

  // Age plane
  output logic        age_request,
  output logic [9:0]  age_word,
  input  logic        age_valid,
  input  logic [31:0] age_stamps,
  input  logic [7:0]  age_epoch,

  // Pad side
  output logic        rd_clk,
  output logic [15:0] rd_data,
  output logic        rd_valid,
  output logic        rd_sof,
  output logic        rd_stale,
  input  logic        rd_ready
);

  logic        launch;
  logic        space;
  logic        age_space;
  logic        announce;
  logic        announce_sof;
  logic        announce_half;
  logic [1:0]  announce_lane;
  logic        fill_valid;
  logic [63:0] fill_data;
  logic [1:0]  judge_lane;
  logic        judge_stale;
  logic        pop;
  logic        head_ready;
  logic [31:0] head_data;
  logic        head_sof;
  logic        head_stale;

  gad_readout_divider u_divider (
    .clk       (clk),
    .rst_por_n (rst_por_n),
    .rd_clk    (rd_clk),
    .launch    (launch)
  );

  gad_readout_address u_address (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .readout_enable (readout_enable),
    .hold           (hold),
    .space          (space),
    .age_space      (age_space),
    .announce       (announce),
    .announce_sof   (announce_sof),
    .announce_half  (announce_half),
    .announce_lane  (announce_lane),
    .rd_request     (rd_request),
    .rd_address     (rd_address),
    .age_request    (age_request),
    .age_word       (age_word)
  );

  gad_readout_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .ret_a_valid (ret_a_valid),
    .ret_a_data  (ret_a_data),
    .ret_b_valid (ret_b_valid),
    .ret_b_data  (ret_b_data),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data)
  );

  gad_readout_stale u_stale (
    .age_stamps  (age_stamps),
    .age_epoch   (age_epoch),
    .stale_limit (stale_limit),
    .lane        (judge_lane),
    .stale       (judge_stale)
  );

  // The age plane queues two requests, which bounds the requests in flight
  gad_readout_fifo #(
    .DEPTH     (FIFO_DEPTH),
    .AGE_LIMIT (2)
  ) u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .reserve      (announce),
    .reserve_sof  (announce_sof),
    .reserve_half (announce_half),
    .reserve_lane (announce_lane),
    .space        (space),
    .age_space    (age_space),
    .idle         (idle),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .judge_valid  (age_valid),
    .judge_stale  (judge_stale),
    .judge_lane   (judge_lane),
    .pop          (pop),
    .head_ready   (head_ready),
    .head_data    (head_data),
    .head_sof     (head_sof),
    .head_stale   (head_stale)
  );

  gad_readout_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_por_n   (rst_por_n),
    .scan_enable (scan_enable),
    .launch      (launch),
    .head_ready  (head_ready),
    .head_data   (head_data),
    .head_sof    (head_sof),
    .head_stale  (head_stale),
    .pop         (pop),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_sof      (rd_sof),
    .rd_stale    (rd_stale),
    .rd_ready    (rd_ready)
  );

endmodule
