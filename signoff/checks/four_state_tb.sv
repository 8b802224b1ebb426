// ============================================================================
// four_state_tb.sv
// Control outputs known after reset, in Icarus
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 9.523;
  localparam real VIDEO_PERIOD = 20.0;
  localparam int  OUTPUTS      = 10;

  // ==========================================================================
  // Pins
  // ==========================================================================

  reg          clk_i       = 1'b0;
  reg          rst_n_i     = 1'b1;
  reg          vid_clk_i   = 1'b0;
  wire  [15:0] vid_data_i  = 16'h0000;
  wire         vid_valid_i = 1'b0;
  wire         vid_hdr_i   = 1'b0;
  wire         rd_ready_i  = 1'b1;
  wire         spi_sclk_i;
  wire         spi_cs_n_i;
  wire         spi_mosi_i;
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
  // Watch
  // ==========================================================================

  wire [OUTPUTS-1:0] watched = {scan_out_o, spi_miso_o, rd_sof_o, rd_valid_o, rd_clk_o, vid_clk_o, vid_pause_o};
  string             names [OUTPUTS] = '{"vid_pause_o", "vid_clk_o", "rd_clk_o", "rd_valid_o", "rd_sof_o",
                                         "spi_miso_o", "scan_out_o[0]", "scan_out_o[1]", "scan_out_o[2]",
                                         "scan_out_o[3]"};
  real               first_unknown [OUTPUTS];
  integer            unknown_count [OUTPUTS];
  integer            samples = 0;
  reg                watching = 1'b0;
  real               settle_ns = 1000.0;
  real               run_ns = 5000.0;

  // Each output is sampled on both edges of both free-running clocks.
  task sample;
    integer index;
    begin
      samples = samples + 1;
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (watched[index] === 1'bx || watched[index] === 1'bz) begin
          if (unknown_count[index] == 0) first_unknown[index] = $realtime;
          unknown_count[index] = unknown_count[index] + 1;
        end
    end
  endtask

  always @(clk_i) if (watching) #1.0 sample();
  always @(vid_clk_i) if (watching) #1.0 sample();

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    reg   [47:0] received;
    integer      index;
    real         release_time;

    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("run_ns=%f", run_ns));
    for (index = 0; index < OUTPUTS; index = index + 1) unknown_count[index] = 0;

    #10.0;
    rst_n_i = 1'b0;
    #400.0;
    rst_n_i = 1'b1;
    release_time = $realtime;

    #(settle_ns);
    watching = 1'b1;

    // One read frame, so that spi_miso_o is watched inside a frame too
    u_spi.frame(1'b1, 7'h00, 32'h0, 48, received);
    $display("FOUR_STATE ID %08h", received[31:0]);
    #(release_time + settle_ns + run_ns - $realtime);

    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown_count[index] == 0)
        $display("FOUR_STATE %s known %0d samples", names[index], samples);
      else
        $display("FOUR_STATE %s unknown %0d samples first %0.1f ns", names[index],
                 unknown_count[index], first_unknown[index] - release_time);
    $display("FOUR_STATE END %0.1f ns after release", $realtime - release_time);
    $finish;
  end

endmodule
