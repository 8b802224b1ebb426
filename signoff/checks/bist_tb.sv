// ============================================================================
// bist_tb.sv
// Memory BIST through SPI on the gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_COMMAND     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDR_SINE_ADDR   = 7'h08;
  localparam logic [6:0] ADDR_SINE_DATA   = 7'h09;

  localparam int STATUS_CLEAR_BUSY  = 0;
  localparam int STATUS_BIST_BUSY   = 1;
  localparam int STATUS_BIST_DONE   = 2;
  localparam int STATUS_IDLE        = 3;
  localparam int STATUS_TABLE_ERROR = 8;

  localparam real        CORE_PERIOD      = 9.523;
  localparam real        VIDEO_PERIOD     = 20.0;
  localparam int         WATCHDOG_US      = 3000;
  localparam real        PAUSE_RELEASE_NS = 2000.0;
  localparam logic [9:0] SINE_CHECK_ADDR  = 10'h2a5;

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

  task automatic fail(input string message);
    $display("BIST FAIL %s", message);
    $finish;
  endtask

  // A frame without ack carries data 0, which would read as every busy bit
  // low, so it ends the run.
  task automatic status_read(output logic [31:0] status);
    logic [3:0] flags;
    spi_read(ADDR_STATUS, status, flags);
    if (flags[3:1] !== 3'b110)
      fail($sformatf("STATUS read without ack or in reset (flags %b)", flags));
  endtask

  // ==========================================================================
  // Stuck cell switching
  // ==========================================================================

  // The memory models enable the stuck cell from time 0. For the runs below
  // the bench keeps it off and switches it on for one BIST only. The mask is
  // in BIST_RESULT order.
  logic [9:0] stuck_armed = '0;

  task automatic stuck_arm();
    stuck_armed = {dut.\u_projection.u_sine.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_age_plane.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank7.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank6.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank5.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank4.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank3.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank2.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank1.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable,
                   dut.\u_bank0.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable};
    $display("STUCK ARMED %03h", stuck_armed);
  endtask

  task automatic stuck_switch(input logic on);
    dut.\u_bank0.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[0];
    dut.\u_bank1.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[1];
    dut.\u_bank2.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[2];
    dut.\u_bank3.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[3];
    dut.\u_bank4.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[4];
    dut.\u_bank5.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[5];
    dut.\u_bank6.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[6];
    dut.\u_bank7.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable      = on && stuck_armed[7];
    dut.\u_age_plane.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.stuck_enable  = on && stuck_armed[8];
    dut.\u_projection.u_sine.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_enable = on && stuck_armed[9];
  endtask

  // ==========================================================================
  // Sequence end
  // ==========================================================================

  // The sequence has ended when STATUS shows no clear or BIST and the core is
  // idle. With CONTROL.input_enable set the pause must then fall.
  task automatic wait_released(input string name, input realtime start);
    logic [31:0] status;
    int          polls;
    realtime     released;

    polls = 0;
    do begin
      status_read(status);
      polls++;
      if ((status[STATUS_CLEAR_BUSY] === 1'b1 || status[STATUS_BIST_BUSY] === 1'b1) && vid_pause_o !== 1'b1)
        fail($sformatf("%s: vid_pause_o low while STATUS %08h shows a sequence", name, status));
    end while ((status[STATUS_CLEAR_BUSY] !== 1'b0 || status[STATUS_BIST_BUSY] !== 1'b0
                || status[STATUS_IDLE] !== 1'b1) && polls < 400);
    if (polls >= 400) fail($sformatf("%s: the sequence did not end (STATUS %08h)", name, status));

    released = $realtime;
    while (vid_pause_o !== 1'b0 && $realtime - released < PAUSE_RELEASE_NS) #10.0;
    if (vid_pause_o !== 1'b0)
      fail($sformatf("%s: vid_pause_o still %b %0.0f ns after STATUS showed the sequence ended",
                     name, vid_pause_o, PAUSE_RELEASE_NS));
    $display("BIST RELEASED %s after %0.1f us", name, ($realtime - start) / 1000.0);
  endtask

  // ==========================================================================
  // Sine table after BIST
  // ==========================================================================

  // BIST leaves every memory holding 1 and the clear after it leaves the sine
  // table alone. A table word read through SPI and written back shows that the
  // table has left BIST for its functional port.
  task automatic table_check(input string name, input logic [31:0] pattern);
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0]  flags;

    spi_write(ADDR_CONTROL, 32'h0);
    spi_write(ADDR_SINE_ADDR, 32'(SINE_CHECK_ADDR));
    spi_read(ADDR_SINE_DATA, data, flags);
    if (!stuck_armed[9] && data !== 32'hffff_ffff)
      fail($sformatf("%s: sine table word %03h reads %08h after BIST, expected ffffffff",
                     name, SINE_CHECK_ADDR, data));

    spi_write(ADDR_SINE_ADDR, 32'(SINE_CHECK_ADDR));
    spi_write(ADDR_SINE_DATA, pattern);
    spi_write(ADDR_SINE_ADDR, 32'(SINE_CHECK_ADDR));
    spi_read(ADDR_SINE_DATA, data, flags);
    if (data !== pattern)
      fail($sformatf("%s: sine table word %03h reads %08h after writing %08h", name, SINE_CHECK_ADDR, data, pattern));

    status_read(status);
    if (status[STATUS_TABLE_ERROR] !== 1'b0)
      fail($sformatf("%s: table access refused after BIST (STATUS %08h)", name, status));
    spi_write(ADDR_CONTROL, 32'h1);
  endtask

  // ==========================================================================
  // One BIST of several
  // ==========================================================================

  // STATUS.bist_done stays set from the first BIST until a core reset, so a
  // later BIST is seen to end by bist_busy falling.
  task automatic bist_sequence(input int run, input logic stuck);
    logic [31:0] status;
    logic [31:0] result;
    logic [3:0]  flags;
    realtime     start;
    int          polls;
    string       name;

    name = $sformatf("run %0d", run);
    stuck_switch(stuck);
    spi_write(ADDR_COMMAND, 32'h2);
    start = $realtime;

    status_read(status);
    if (status[STATUS_BIST_BUSY] !== 1'b1)
      fail($sformatf("%s: bist_busy not set after the COMMAND write (STATUS %08h)", name, status));

    polls = 0;
    while (status[STATUS_BIST_BUSY] !== 1'b0 && polls < 400) begin
      if (vid_pause_o !== 1'b1)
        fail($sformatf("%s: vid_pause_o low while BIST runs (STATUS %08h)", name, status));
      status_read(status);
      polls++;
    end
    if (status[STATUS_BIST_BUSY] !== 1'b0)
      fail($sformatf("%s: bist_busy still set after %0d polls (STATUS %08h)", name, polls, status));
    if (status[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("%s: bist_busy fell without bist_done (STATUS %08h)", name, status));

    spi_read(ADDR_BIST_RESULT, result, flags);
    if (flags[3:1] !== 3'b110) fail($sformatf("%s: BIST_RESULT read without ack (flags %b)", name, flags));
    $display("BIST RUN %0d RESULT %08h after %0.1f us", run, result, ($realtime - start) / 1000.0);
    stuck_switch(1'b0);

    wait_released(name, start);
    table_check(name, {16'hc3a5, 16'(run)});
  endtask

  task automatic clear_sequence();
    logic [31:0] status;
    realtime     start;

    spi_write(ADDR_COMMAND, 32'h1);
    start = $realtime;
    status_read(status);
    if (status[STATUS_CLEAR_BUSY] !== 1'b1)
      fail($sformatf("clear: clear_busy not set after the COMMAND write (STATUS %08h)", status));
    wait_released("clear", start);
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
    int          runs;
    int          stuck_run;

    // The models have read their plusargs at time 0.
    #1.0;
    if ($test$plusargs("runs=")) begin
      stuck_arm();
      stuck_switch(1'b0);
    end

    // A falling edge resets the flops whose clocks are stopped
    #9.0;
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

    // Several BISTs after one reset, the stuck cell in one of them
    if ($value$plusargs("runs=%d", runs)) begin
      if (!$value$plusargs("stuck_run=%d", stuck_run)) stuck_run = 0;
      spi_write(ADDR_CONTROL, 32'h1);
      wait_released("reset", $realtime);
      for (int run = 1; run <= runs; run++) bist_sequence(run, run == stuck_run);
      clear_sequence();
      $display("BIST RUNS DONE");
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
