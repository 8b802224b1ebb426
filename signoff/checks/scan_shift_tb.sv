// ============================================================================
// scan_shift_tb.sv
// Scan shift through the four chains of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 4;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MAX_CYCLES   = 65536;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_i       = 1'b0;
  wire         rst_n_i     = 1'b1;
  wire         vid_clk_i   = 1'b0;
  wire  [15:0] vid_data_i  = 16'h0000;
  wire         vid_valid_i = 1'b0;
  wire         vid_hdr_i   = 1'b0;
  wire         rd_ready_i  = 1'b0;
  wire         spi_sclk_i  = 1'b0;
  wire         spi_cs_n_i  = 1'b1;
  wire         spi_mosi_i  = 1'b0;
  wire         scan_en_i   = 1'b1;
  logic [3:0]  scan_in_i   = 4'h0;
  wire         test_mode_i = 1'b1;

`include "chip_instance.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One 31-bit LFSR per chain, each from its own seed, so that crossed
  // chains show up too.
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  int          cycles = 4000;
  int          margin = 64;

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // scan_in_i changes 10 ns before the rising edge, after the falling
  // edge. A falling-edge flop at the head of a chain then holds each bit
  // for one full cycle, so every flop counts exactly one shift cycle.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("margin=%d", margin));
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD * 0.75);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out_o[chain] === 1'b1;
        if ($isunknown(scan_out_o[chain])) seen[chain][cycle] = 1'b0;
        sent[chain][cycle] = lfsr[chain][0];
        scan_in_i[chain]   = lfsr[chain][0];
        lfsr[chain]        = lfsr_next(lfsr[chain]);
      end
      #(SHIFT_PERIOD * 0.25);
      clk_i = 1'b1;
      #(SHIFT_PERIOD * 0.5);
      clk_i = 1'b0;
    end

    // A chain of n flops gives the bit sent in cycle c at scan_out_o in
    // cycle c + n. The shortest delay at which every later bit matches is
    // the measured length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 1; delay <= cycles - margin && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          if (seen[chain][cycle] != sent[chain][cycle - delay]) match = 1'b0;
        if (match) length = delay;
      end
      $display("CHAIN %0d LENGTH %0d", chain, length);
    end
    $display("SHIFT CYCLES %0d", cycles);
    $finish;
  end

endmodule
