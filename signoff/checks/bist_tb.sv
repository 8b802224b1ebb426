// ============================================================================
// bist_tb.sv
// Memory BIST through SPI on the gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam logic [6:0] ADDR_COMMAND     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_BIST_BUSY  = 1;
  localparam int STATUS_BIST_DONE  = 2;

  localparam real CORE_PERIOD  = 9.523;
  localparam real VIDEO_PERIOD = 20.0;
  localparam int  WATCHDOG_US  = 3000;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_i       = 1'b0;
  logic        rst_n_i     = 1'b1;
  logic        vid_clk_i   = 1'b0;
  wire  [15:0] vid_data_i  = 16'h0000;
  wire         vid_valid_i = 1'b0;
  wire         vid_hdr_i   = 1'b0;
  wire         rd_ready_i  = 1'b1;
  logic        spi_sclk_i;
  logic        spi_cs_n_i;
  logic        spi_mosi_i;
  wire         scan_en_i   = 1'b0;
  wire  [3:0]  scan_in_i   = 4'h0;
  wire         test_mode_i = 1'b0;

`include "chip_instance.svh"

  gad_tb_spi u_spi (
    .sclk (spi_sclk_i),
    .cs_n (spi_cs_n_i),
    .mosi (spi_mosi_i),
    .miso (spi_miso_o)
  );

  always #(CORE_PERIOD / 2.0) clk_i = !clk_i;

  initial begin
    #3.0;
    forever #(VIDEO_PERIOD / 2.0) vid_clk_i = !vid_clk_i;
  end

  // ==========================================================================
  // SPI access
  // ==========================================================================

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data,
                          output logic [3:0] status);
    logic [47:0] received;
    u_spi.frame(1'b1, address, 32'h0, 48, received);
    data   = received[31:0];
    status = received[35:32];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] received;
    u_spi.frame(1'b0, address, data, 48, received);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [3:0]  flags;
    realtime     start;
    int          polls;

    // A falling edge resets the flops whose clocks are stopped
    #10.0;
    rst_n_i = 1'b0;
    #300.0;
    rst_n_i = 1'b1;

    // Clear after reset
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, status, flags);
      polls++;
    end while ((flags[3:1] !== 3'b110 || status[STATUS_CLEAR_BUSY] !== 1'b0) && polls < 100);
    if (polls >= 100) begin
      $display("BIST FAIL the clear after reset did not end (STATUS %08h, flags %b)", status, flags);
      $finish;
    end

    spi_write(ADDR_COMMAND, 32'h2);
    start = $realtime;

    polls = 0;
    do begin
      spi_read(ADDR_STATUS, status, flags);
      polls++;
    end while (status[STATUS_BIST_DONE] !== 1'b1 && polls < 400);
    if (status[STATUS_BIST_DONE] !== 1'b1) begin
      $display("BIST FAIL bist_done not set after %0d polls (STATUS %08h)", polls, status);
      $finish;
    end
    if (status[STATUS_BIST_BUSY] !== 1'b0)
      $display("BIST FAIL bist_busy and bist_done both set (STATUS %08h)", status);

    spi_read(ADDR_BIST_RESULT, result, flags);
    $display("BIST RESULT %08h after %0.1f us", result, ($realtime - start) / 1000.0);
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("BIST FAIL watchdog: no result after %0d us", WATCHDOG_US);
    $finish;
  end

endmodule
