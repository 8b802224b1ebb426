// ============================================================================
// gad_idle_tb.sv
// STATUS.idle while a sweep streams through the projection
// ============================================================================

`timescale 1ns / 1ps

module gad_idle_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_CONTROL  = 7'h01;
  localparam logic [6:0] ADDR_STATUS   = 7'h03;
  localparam logic [6:0] ADDR_ORIGIN_X = 7'h10;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_BIST_BUSY  = 1;
  localparam int STATUS_IDLE       = 3;

  // Site 0 origin at -512 cells, so every sample of its sweeps is dropped
  localparam logic [31:0] ORIGIN_OUTSIDE = 32'h0000_8000;

  localparam int  SWEEP_WORDS    = 4000;
  localparam int  READ_FIRST     = 100;
  localparam int  READ_MARGIN    = 300;
  localparam int  READS_MINIMUM  = 10;
  localparam real VIDEO_PHASE    = 3.217;
  localparam real WATCHDOG_NS    = 400_000.0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_i;
  logic        rst_n_i;
  logic        vid_clk_i;
  logic [15:0] vid_data_i;
  logic        vid_valid_i;
  logic        vid_hdr_i;
  logic        vid_pause_o;
  logic        vid_clk_o;
  logic        rd_clk_o;
  logic [15:0] rd_data_o;
  logic        rd_valid_o;
  logic        rd_sof_o;
  logic        rd_stale_o;
  logic        rd_ready_i;
  logic        spi_sclk_i;
  logic        spi_cs_n_i;
  logic        spi_mosi_i;
  logic        spi_miso_o;
  logic        scan_en_i;
  logic [3:0]  scan_in_i;
  logic [3:0]  scan_out_o;
  logic        test_mode_i;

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

  gad_tb_spi u_spi (
    .sclk (spi_sclk_i),
    .cs_n (spi_cs_n_i),
    .mosi (spi_mosi_i),
    .miso (spi_miso_o)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  real period_ns = 9.523;
  int  errors    = 0;

  initial begin
    clk_i = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_i = !clk_i;
  end

  initial begin
    vid_clk_i = 1'b0;
    #(VIDEO_PHASE);
    forever #10.0 vid_clk_i = !vid_clk_i;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Video source
  // ==========================================================================

  // One sweep of site 0: header word 0 (azimuth 0), header word 1 (range 0),
  // then data words at every video edge. The source stops at the first edge
  // after it sees pause high, well inside the four cycles allowed.
  bit streaming  = 1'b0;
  int words_sent = 0;

  initial begin
    vid_data_i  = '0;
    vid_valid_i = 1'b0;
    vid_hdr_i   = 1'b0;
  end

  always @(negedge vid_clk_i) begin
    vid_valid_i <= 1'b0;
    vid_hdr_i   <= 1'b0;
    if (streaming && vid_pause_o === 1'b0 && words_sent < SWEEP_WORDS + 2) begin
      vid_valid_i <= 1'b1;
      vid_hdr_i   <= words_sent < 2;
      vid_data_i  <= (words_sent < 2) ? 16'h0000 : 16'(words_sent * 16'h0101);
      words_sent++;
    end
  end

  // ==========================================================================
  // SPI access
  // ==========================================================================

  // Turnaround low, marker and ack set, core out of reset, no dropped write
  function automatic void check_frame(input logic [47:0] received, input logic [6:0] address);
    if (received[39:32] !== 8'b0000_1100)
      fail($sformatf("SPI status bits %b on address %02h, expected 00001100", received[39:32], address));
  endfunction

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] received;
    u_spi.frame(1'b0, address, data, 48, received);
    check_frame(received, address);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] received;
    u_spi.frame(1'b1, address, 32'h0, 48, received);
    check_frame(received, address);
    data = received[31:0];
  endtask

  // STATUS polled until idle with no clear or BIST running, flags all 0
  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(ADDR_STATUS, status);
      if (status[STATUS_IDLE] && !status[STATUS_CLEAR_BUSY] && !status[STATUS_BIST_BUSY]) begin
        if (status !== 32'h0000_0008) fail($sformatf("STATUS %s reads %08h, expected 00000008", what, status));
        return;
      end
    end
    fail($sformatf("STATUS.idle did not rise %s", what));
    finish_run();
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          reads;

    rst_n_i     = 1'b0;
    rd_ready_i  = 1'b1;
    scan_en_i   = 1'b0;
    scan_in_i   = '0;
    test_mode_i = 1'b0;
    #200.0;
    rst_n_i = 1'b1;

    // Clear after reset
    wait_idle("after the clear of the reset");

    // Site 0 placed outside the mosaic
    spi_write(ADDR_ORIGIN_X, ORIGIN_OUTSIDE);
    spi_read(ADDR_ORIGIN_X, value);
    if (value !== ORIGIN_OUTSIDE) fail($sformatf("ORIGIN_X(0) reads %08h, expected %08h", value, ORIGIN_OUTSIDE));
    wait_idle("after the site write");
    spi_write(ADDR_CONTROL, 32'h1);

    // Every sample is dropped, so no update is queued and every credit stays
    // home. The projection steps one sample per core cycle, two per word,
    // which leaves no core cycle between video words without a word held, so
    // STATUS.idle must read 0 until the sweep has passed.
    streaming = 1'b1;
    wait (words_sent >= READ_FIRST);
    reads = 0;
    while (words_sent < SWEEP_WORDS - READ_MARGIN) begin
      spi_read(ADDR_STATUS, value);
      reads++;
      if (value[STATUS_IDLE])
        fail($sformatf("STATUS reads %08h with idle set at video word %0d of %0d", value, words_sent, SWEEP_WORDS + 2));
    end
    if (reads < READS_MINIMUM) fail($sformatf("bench timing: %0d STATUS reads during the sweep", reads));

    // Drained
    wait (words_sent == SWEEP_WORDS + 2);
    wait_idle("after the sweep");
    $display("STATUS read %0d times during a sweep of %0d data words", reads, SWEEP_WORDS);
    finish_run();
  end

endmodule
