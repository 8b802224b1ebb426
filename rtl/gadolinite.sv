// ============================================================================
// gadolinite.sv
// Chip top: pads, clock and reset block, units
// ============================================================================

module gadolinite (
  // North
  input  logic        clk_i,

  // West
  input  logic        vid_clk_i,
  input  logic [15:0] vid_data_i,
  input  logic        vid_valid_i,
  input  logic        vid_hdr_i,
  output logic        vid_pause_o,
  output logic        vid_clk_o,

  // East
  output logic        rd_clk_o,
  output logic [15:0] rd_data_o,
  output logic        rd_valid_o,
  output logic        rd_sof_o,
  output logic        rd_stale_o,
  input  logic        rd_ready_i,

  // South
  input  logic        spi_sclk_i,
  input  logic        spi_cs_n_i,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  input  logic        scan_en_i,
  input  logic [3:0]  scan_in_i,
  output logic [3:0]  scan_out_o,
  input  logic        test_mode_i,
  input  logic        rst_n_i
);

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic        vid_clk;
  logic [15:0] vid_data;
  logic        vid_valid;
  logic        vid_hdr;
  logic        vid_pause;

  logic        rd_clk;
  logic [15:0] rd_data;
  logic        rd_valid;
  logic        rd_sof;
  logic        rd_stale;
  logic        rd_ready;

  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  // North
  (* keep *)
  gad_pad_in u_pad_clk_i (
    .pad  (clk_i),
    .core (clk_core)
  );

  // West
  (* keep *)
  gad_pad_in u_pad_vid_clk_i (
    .pad  (vid_clk_i),
    .core (vid_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_vid_data_i
    (* keep *)
    gad_pad_in u_pad (
      .pad  (vid_data_i[i]),
      .core (vid_data[i])
    );
  end

  (* keep *)
  gad_pad_in u_pad_vid_valid_i (
    .pad  (vid_valid_i),
    .core (vid_valid)
  );

  (* keep *)
  gad_pad_in u_pad_vid_hdr_i (
    .pad  (vid_hdr_i),
    .core (vid_hdr)
  );

  (* keep *)
  gad_pad_out u_pad_vid_pause_o (
    .core (vid_pause),
    .pad  (vid_pause_o)
  );

  // The video clock returns straight from its input pad, ahead of the test
  // clock multiplexer, so vid_clk_o follows vid_clk_i in every mode.
  (* keep *)
  gad_pad_out u_pad_vid_clk_o (
    .core (vid_clk),
    .pad  (vid_clk_o)
  );

  // East
  (* keep *)
  gad_pad_out u_pad_rd_clk_o (
    .core (rd_clk),
    .pad  (rd_clk_o)
  );

  for (genvar i = 0; i < 16; i++) begin : g_rd_data_o
    (* keep *)
    gad_pad_out u_pad (
      .core (rd_data[i]),
      .pad  (rd_data_o[i])
    );
  end

  (* keep *)
  gad_pad_out u_pad_rd_valid_o (
    .core (rd_valid),
    .pad  (rd_valid_o)
  );

  (* keep *)
  gad_pad_out u_pad_rd_sof_o (
    .core (rd_sof),
    .pad  (rd_sof_o)
  );

  (* keep *)
  gad_pad_out u_pad_rd_stale_o (
    .core (rd_stale),
    .pad  (rd_stale_o)
  );

  (* keep *)
  gad_pad_in u_pad_rd_ready_i (
    .pad  (rd_ready_i),
    .core (rd_ready)
  );

  // South
  (* keep *)
  gad_pad_in u_pad_spi_sclk_i (
    .pad  (spi_sclk_i),
    .core (spi_sclk)
  );

  (* keep *)
  gad_pad_in u_pad_spi_cs_n_i (
    .pad  (spi_cs_n_i),
    .core (spi_cs_n)
  );

  (* keep *)
  gad_pad_in u_pad_spi_mosi_i (
    .pad  (spi_mosi_i),
    .core (spi_mosi)
  );

  (* keep *)
  gad_pad_out u_pad_spi_miso_o (
    .core (spi_miso),
    .pad  (spi_miso_o)
  );

  (* keep *)
  gad_pad_in u_pad_scan_en_i (
    .pad  (scan_en_i),
    .core (scan_en)
  );

  for (genvar i = 0; i < 4; i++) begin : g_scan_in_i
    (* keep *)
    gad_pad_in u_pad (
      .pad  (scan_in_i[i]),
      .core (scan_in[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_scan_out_o
    (* keep *)
    gad_pad_out u_pad (
      .core (scan_out[i]),
      .pad  (scan_out_o[i])
    );
  end

  (* keep *)
  gad_pad_in u_pad_test_mode_i (
    .pad  (test_mode_i),
    .core (test_mode)
  );

  (* keep *)
  gad_pad_in u_pad_rst_n_i (
    .pad  (rst_n_i),
    .core (rst_n)
  );

  // Scan chains are stitched after synthesis, which rewires these outputs
  // and the scan inputs.
  assign scan_out = '0;

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // North
  (* keep *) gad_pad_supply #(.KIND("vdd"))   u_pad_vdd_n0   ();
  (* keep *) gad_pad_supply #(.KIND("vdd"))   u_pad_vdd_n1   ();
  (* keep *) gad_pad_supply #(.KIND("vss"))   u_pad_vss_n0   ();
  (* keep *) gad_pad_supply #(.KIND("vss"))   u_pad_vss_n1   ();
  (* keep *) gad_pad_supply #(.KIND("iovdd")) u_pad_iovdd_n0 ();
  (* keep *) gad_pad_supply #(.KIND("iovss")) u_pad_iovss_n0 ();

  // East
  (* keep *) gad_pad_supply #(.KIND("vdd"))   u_pad_vdd_e0   ();
  (* keep *) gad_pad_supply #(.KIND("vss"))   u_pad_vss_e0   ();
  (* keep *) gad_pad_supply #(.KIND("iovdd")) u_pad_iovdd_e0 ();
  (* keep *) gad_pad_supply #(.KIND("iovss")) u_pad_iovss_e0 ();

  // South
  (* keep *) gad_pad_supply #(.KIND("vdd"))   u_pad_vdd_s0   ();
  (* keep *) gad_pad_supply #(.KIND("vss"))   u_pad_vss_s0   ();
  (* keep *) gad_pad_supply #(.KIND("iovdd")) u_pad_iovdd_s0 ();
  (* keep *) gad_pad_supply #(.KIND("iovss")) u_pad_iovss_s0 ();

  // West
  (* keep *) gad_pad_supply #(.KIND("vdd"))   u_pad_vdd_w0   ();
  (* keep *) gad_pad_supply #(.KIND("vss"))   u_pad_vss_w0   ();
  (* keep *) gad_pad_supply #(.KIND("iovdd")) u_pad_iovdd_w0 ();
  (* keep *) gad_pad_supply #(.KIND("iovss")) u_pad_iovss_w0 ();

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_video;
  logic clk_spi;
  logic rst_core_n;
  logic rst_video_n;
  logic rst_por_n;
  logic rst_spi_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic mem_disable;
  logic soft_core_reset;
  logic soft_video_reset;

  gad_clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .vid_clk          (vid_clk),
    .spi_sclk         (spi_sclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_core_reset  (soft_core_reset),
    .soft_video_reset (soft_video_reset),
    .clk_video        (clk_video),
    .clk_spi          (clk_spi),
    .rst_core_n       (rst_core_n),
    .rst_video_n      (rst_video_n),
    .rst_por_n        (rst_por_n),
    .rst_spi_n        (rst_spi_n),
    .fifo_wr_rst_n    (fifo_wr_rst_n),
    .fifo_rd_rst_n    (fifo_rd_rst_n),
    .mem_disable      (mem_disable)
  );

  // ==========================================================================
  // Video input
  // ==========================================================================

  logic        word_valid;
  logic [15:0] word_data;
  logic        word_hdr;
  logic        word_ready;
  logic        word_flush;
  logic        fifo_empty;
  logic        overflow;
  logic        input_enable;
  logic        hold;

  gad_ingress u_ingress (
    .clk_video     (clk_video),
    .rst_video_n   (rst_video_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .vid_data      (vid_data),
    .vid_valid     (vid_valid),
    .vid_hdr       (vid_hdr),
    .vid_pause     (vid_pause),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_hdr      (word_hdr),
    .word_ready    (word_ready),
    .word_flush    (word_flush),
    .fifo_empty    (fifo_empty),
    .overflow      (overflow),
    .input_enable  (input_enable),
    .hold          (hold)
  );

  // ==========================================================================
  // Projection and distribution
  // ==========================================================================

  // Four entries cover the credit loop, three the cycles in which a bank
  // stops popping while W drains before it reads another word, and one a
  // reserved readout slot.
  localparam int QUEUE_DEPTH = 8;

  logic        upd_valid;
  logic [2:0]  upd_bank;
  logic [29:0] upd_entry;
  logic [7:0]  credit;
  logic        stamp_valid;
  logic [11:0] stamp_tile;
  logic        projection_idle;
  logic        framing_error;

  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [31:0] cfg_rdata;
  logic        sine_request;
  logic        sine_write;
  logic [9:0]  sine_addr;
  logic [31:0] sine_wdata;
  logic        sine_ack;
  logic [31:0] sine_rdata;

  logic [16:0] bist_bus;
  logic [9:0]  bist_fail;

  gad_projection #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_projection (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mem_disable   (mem_disable),
    .scan_enable   (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_hdr      (word_hdr),
    .word_ready    (word_ready),
    .word_flush    (word_flush),
    .hold          (hold),
    .idle          (projection_idle),
    .framing_error (framing_error),
    .upd_valid     (upd_valid),
    .upd_bank      (upd_bank),
    .upd_entry     (upd_entry),
    .credit        (credit),
    .stamp_valid   (stamp_valid),
    .stamp_tile    (stamp_tile),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_rdata     (cfg_rdata),
    .sine_request  (sine_request),
    .sine_write    (sine_write),
    .sine_addr     (sine_addr),
    .sine_wdata    (sine_wdata),
    .sine_ack      (sine_ack),
    .sine_rdata    (sine_rdata),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[9])
  );

  logic [7:0]       bank_upd_valid;
  logic [7:0][29:0] bank_upd_entry;
  logic [7:0]       bank_credit;

  gad_distribution u_distribution (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_enable    (scan_en),
    .upd_valid      (upd_valid),
    .upd_bank       (upd_bank),
    .upd_entry      (upd_entry),
    .bank_upd_valid (bank_upd_valid),
    .bank_upd_entry (bank_upd_entry),
    .bank_credit    (bank_credit),
    .credit         (credit)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Return chains toward the readout, far end first: corridor A runs bank 0,
  // 3, 1, 2 and corridor B runs bank 5, 6, 4, 7.
  logic [7:0]       rd_request;
  logic [9:0]       rd_address;
  logic [7:0]       bank_clear_busy;
  logic [7:0]       bank_idle;
  logic             clear_start;
  logic [7:0]       ret_valid;
  logic [7:0][63:0] ret_data;

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank0 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[0]),
    .upd_entry      (bank_upd_entry[0]),
    .credit         (bank_credit[0]),
    .rd_request     (rd_request[0]),
    .rd_address     (rd_address),
    .chain_position (2'd0),
    .ret_in_valid   (1'b0),
    .ret_in_data    (64'd0),
    .ret_out_valid  (ret_valid[0]),
    .ret_out_data   (ret_data[0]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[0]),
    .idle           (bank_idle[0]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[0])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank3 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[3]),
    .upd_entry      (bank_upd_entry[3]),
    .credit         (bank_credit[3]),
    .rd_request     (rd_request[3]),
    .rd_address     (rd_address),
    .chain_position (2'd1),
    .ret_in_valid   (ret_valid[0]),
    .ret_in_data    (ret_data[0]),
    .ret_out_valid  (ret_valid[3]),
    .ret_out_data   (ret_data[3]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[3]),
    .idle           (bank_idle[3]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[3])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank1 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[1]),
    .upd_entry      (bank_upd_entry[1]),
    .credit         (bank_credit[1]),
    .rd_request     (rd_request[1]),
    .rd_address     (rd_address),
    .chain_position (2'd2),
    .ret_in_valid   (ret_valid[3]),
    .ret_in_data    (ret_data[3]),
    .ret_out_valid  (ret_valid[1]),
    .ret_out_data   (ret_data[1]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[1]),
    .idle           (bank_idle[1]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[1])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank2 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[2]),
    .upd_entry      (bank_upd_entry[2]),
    .credit         (bank_credit[2]),
    .rd_request     (rd_request[2]),
    .rd_address     (rd_address),
    .chain_position (2'd3),
    .ret_in_valid   (ret_valid[1]),
    .ret_in_data    (ret_data[1]),
    .ret_out_valid  (ret_valid[2]),
    .ret_out_data   (ret_data[2]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[2]),
    .idle           (bank_idle[2]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[2])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank5 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[5]),
    .upd_entry      (bank_upd_entry[5]),
    .credit         (bank_credit[5]),
    .rd_request     (rd_request[5]),
    .rd_address     (rd_address),
    .chain_position (2'd0),
    .ret_in_valid   (1'b0),
    .ret_in_data    (64'd0),
    .ret_out_valid  (ret_valid[5]),
    .ret_out_data   (ret_data[5]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[5]),
    .idle           (bank_idle[5]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[5])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank6 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[6]),
    .upd_entry      (bank_upd_entry[6]),
    .credit         (bank_credit[6]),
    .rd_request     (rd_request[6]),
    .rd_address     (rd_address),
    .chain_position (2'd1),
    .ret_in_valid   (ret_valid[5]),
    .ret_in_data    (ret_data[5]),
    .ret_out_valid  (ret_valid[6]),
    .ret_out_data   (ret_data[6]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[6]),
    .idle           (bank_idle[6]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[6])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank4 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[4]),
    .upd_entry      (bank_upd_entry[4]),
    .credit         (bank_credit[4]),
    .rd_request     (rd_request[4]),
    .rd_address     (rd_address),
    .chain_position (2'd2),
    .ret_in_valid   (ret_valid[6]),
    .ret_in_data    (ret_data[6]),
    .ret_out_valid  (ret_valid[4]),
    .ret_out_data   (ret_data[4]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[4]),
    .idle           (bank_idle[4]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[4])
  );

  gad_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank7 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .mem_disable    (mem_disable),
    .scan_enable    (scan_en),
    .upd_valid      (bank_upd_valid[7]),
    .upd_entry      (bank_upd_entry[7]),
    .credit         (bank_credit[7]),
    .rd_request     (rd_request[7]),
    .rd_address     (rd_address),
    .chain_position (2'd3),
    .ret_in_valid   (ret_valid[4]),
    .ret_in_data    (ret_data[4]),
    .ret_out_valid  (ret_valid[7]),
    .ret_out_data   (ret_data[7]),
    .clear_start    (clear_start),
    .clear_busy     (bank_clear_busy[7]),
    .idle           (bank_idle[7]),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[7])
  );

  // ==========================================================================
  // Age plane
  // ==========================================================================

  logic        age_request;
  logic [9:0]  age_word;
  logic        age_valid;
  logic [31:0] age_stamps;
  logic [7:0]  age_epoch;
  logic [7:0]  epoch;
  logic [23:0] age_tick;
  logic [6:0]  stale_limit;
  logic        age_clear_busy;
  logic        age_idle;

  gad_age_plane u_age_plane (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .mem_disable (mem_disable),
    .scan_enable (scan_en),
    .age_tick    (age_tick),
    .epoch       (epoch),
    .stamp_valid (stamp_valid),
    .stamp_tile  (stamp_tile),
    .age_request (age_request),
    .age_word    (age_word),
    .age_valid   (age_valid),
    .age_stamps  (age_stamps),
    .age_epoch   (age_epoch),
    .clear_start (clear_start),
    .clear_busy  (age_clear_busy),
    .idle        (age_idle),
    .bist_bus    (bist_bus),
    .bist_fail   (bist_fail[8])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic readout_enable;
  logic readout_idle;

  gad_readout u_readout (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .rst_por_n      (rst_por_n),
    .scan_enable    (scan_en),
    .readout_enable (readout_enable),
    .hold           (hold),
    .idle           (readout_idle),
    .stale_limit    (stale_limit),
    .rd_request     (rd_request),
    .rd_address     (rd_address),
    .ret_a_valid    (ret_valid[2]),
    .ret_a_data     (ret_data[2]),
    .ret_b_valid    (ret_valid[7]),
    .ret_b_data     (ret_data[7]),
    .age_request    (age_request),
    .age_word       (age_word),
    .age_valid      (age_valid),
    .age_stamps     (age_stamps),
    .age_epoch      (age_epoch),
    .rd_clk         (rd_clk),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_sof         (rd_sof),
    .rd_stale       (rd_stale),
    .rd_ready       (rd_ready)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        req_toggle;
  logic        req_write;
  logic        req_commit;
  logic [6:0]  req_address;
  logic [31:0] req_data;
  logic        rsp_toggle;
  logic [31:0] rsp_data;
  logic        rsp_in_reset;
  logic        rsp_write_dropped;

  gad_spi u_spi (
    .clk_spi           (clk_spi),
    .rst_spi_n         (rst_spi_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .soft_core_reset   (soft_core_reset),
    .soft_video_reset  (soft_video_reset),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_commit        (req_commit),
    .req_address       (req_address),
    .req_data          (req_data),
    .rsp_toggle        (rsp_toggle),
    .rsp_data          (rsp_data),
    .rsp_in_reset      (rsp_in_reset),
    .rsp_write_dropped (rsp_write_dropped)
  );

  logic bist_start;
  logic bist_busy;
  logic bist_done;

  gad_registers u_registers (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_por_n         (rst_por_n),
    .scan_enable       (scan_en),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_commit        (req_commit),
    .req_address       (req_address),
    .req_data          (req_data),
    .rsp_toggle        (rsp_toggle),
    .rsp_data          (rsp_data),
    .rsp_in_reset      (rsp_in_reset),
    .rsp_write_dropped (rsp_write_dropped),
    .input_enable      (input_enable),
    .readout_enable    (readout_enable),
    .age_tick          (age_tick),
    .stale_limit       (stale_limit),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_rdata         (cfg_rdata),
    .sine_request      (sine_request),
    .sine_write        (sine_write),
    .sine_addr         (sine_addr),
    .sine_wdata        (sine_wdata),
    .sine_ack          (sine_ack),
    .sine_rdata        (sine_rdata),
    .hold              (hold),
    .clear_start       (clear_start),
    .bist_start        (bist_start),
    .fifo_empty        (fifo_empty),
    .projection_idle   (projection_idle),
    .bank_idle         (bank_idle),
    .age_idle          (age_idle),
    .readout_idle      (readout_idle),
    .bank_clear_busy   (bank_clear_busy),
    .age_clear_busy    (age_clear_busy),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .framing_error     (framing_error),
    .overflow          (overflow),
    .epoch             (epoch)
  );

  gad_bist u_bist (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_enable (scan_en),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_bus    (bist_bus)
  );

endmodule
