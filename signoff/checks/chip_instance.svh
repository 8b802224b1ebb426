// ============================================================================
// chip_instance.svh
// Chip instance shared by the netlist testbenches
// ============================================================================

// Every chip input must be declared under its port name before this file
// is included, because an undeclared one becomes an implicit one-bit net.

  wire         vid_pause_o;
  wire         vid_clk_o;
  wire         rd_clk_o;
  wire  [15:0] rd_data_o;
  wire         rd_valid_o;
  wire         rd_sof_o;
  wire         rd_stale_o;
  wire         spi_miso_o;
  wire  [3:0]  scan_out_o;

  gadolinite dut (
    .clk_i       (clk_i),
    .rst_n_i     (rst_n_i),
    .vid_clk_i   (vid_clk_i),
    .vid_data_i  (vid_data_i),
    .vid_valid_i (vid_valid_i),
    .vid_hdr_i   (vid_hdr_i),
    .vid_pause_o (vid_pause_o),
    .vid_clk_o   (vid_clk_o),
    .rd_clk_o    (rd_clk_o),
    .rd_data_o   (rd_data_o),
    .rd_valid_o  (rd_valid_o),
    .rd_sof_o    (rd_sof_o),
    .rd_stale_o  (rd_stale_o),
    .rd_ready_i  (rd_ready_i),
    .spi_sclk_i  (spi_sclk_i),
    .spi_cs_n_i  (spi_cs_n_i),
    .spi_mosi_i  (spi_mosi_i),
    .spi_miso_o  (spi_miso_o),
    .scan_en_i   (scan_en_i),
    .scan_in_i   (scan_in_i),
    .scan_out_o  (scan_out_o),
    .test_mode_i (test_mode_i)
  );
