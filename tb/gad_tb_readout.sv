// ============================================================================
// gad_tb_readout.sv
// Readout receiver and frame scoreboard
// ============================================================================

`timescale 1ns / 1ps

module gad_tb_readout (
  input  logic        clk,
  input  logic        rd_clk,
  input  logic [15:0] rd_data,
  input  logic        rd_valid,
  input  logic        rd_sof,
  input  logic        rd_stale,
  output logic        rd_ready
);

  localparam int TRANSFERS   = 32768;
  localparam int FRAME_SLOTS = 40;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_LOW    = 4;

  localparam int MODE_STRUCTURE = 0;
  localparam int MODE_STATIC    = 1;

  logic [19:0] expected [0:FRAME_SLOTS*TRANSFERS-1];
  logic [16:0] captured [0:TRANSFERS-1];
  bit          loaded;

  // ==========================================================================
  // Controls, set by the test
  // ==========================================================================

  int  ready_pattern   = READY_HIGH;
  int  mode            = MODE_STRUCTURE;
  int  static_frame    = 0;
  bit  expect_sof      = 1'b1;
  bit  quiet           = 1'b0;
  bit  exempt          = 1'b0;
  bit  capture_armed   = 1'b0;
  bit  capture_running = 1'b0;
  bit  capture_done    = 1'b0;
  int  capture_frame   = 0;
  int  capture_count   = 0;
  int  captured_count  = 0;

  // ==========================================================================
  // State and counters
  // ==========================================================================

  int          index         = 0;
  int          transfers     = 0;
  int          errors        = 0;
  int          mismatches    = 0;
  int          frames_seen   = 0;
  int          burst_left    = 0;
  bit          ready_before  = 1'b0;
  bit          offered       = 1'b0;
  logic [18:0] offered_word  = '0;
  int          last_valid_edge = 0;
  int          rising_edges         = 0;

  initial rd_ready = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL %0.1f ns readout: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  task automatic load(input string path);
    int handle;
    for (int i = 0; i < FRAME_SLOTS * TRANSFERS; i++) expected[i] = 20'h10000;
    handle = $fopen(path, "r");
    loaded = handle != 0;
    if (loaded) begin
      $fclose(handle);
      $readmemh(path, expected);
    end
  endtask

  function automatic bit entry_matches(input logic [19:0] entry, input logic [16:0] seen);
    if (!entry[17] && seen[7:0]  !== entry[7:0])  return 1'b0;
    if (!entry[18] && seen[15:8] !== entry[15:8]) return 1'b0;
    if (!entry[19] && seen[16]   !== entry[16])   return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(input int transfer, input logic [19:0] entry, input logic [16:0] seen);
    return $sformatf("transfer %0d (x %0d, y %0d): expected data %04h stale %0d (don't care %03b), seen data %04h stale %0d",
                     transfer, 2 * (transfer % 128), transfer / 128, entry[15:0], entry[16], entry[19:17],
                     seen[15:0], seen[16]);
  endfunction

  // Arms a capture of the next frame, which must start with rd_sof_o
  task automatic arm_capture(input int frame, input int count);
    capture_frame   = frame;
    capture_count   = count;
    captured_count  = 0;
    capture_done    = 1'b0;
    capture_running = 1'b0;
    capture_armed   = 1'b1;
  endtask

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready changes half a core cycle after the rising edge of rd_clk_o.
  always @(negedge clk) begin
    if (rd_clk === 1'b1) begin
      case (ready_pattern)
        READY_HIGH:   rd_ready <= 1'b1;
        READY_TOGGLE: rd_ready <= !rd_ready;
        READY_RANDOM: rd_ready <= ($urandom % 100) < 65;
        READY_LOW:    rd_ready <= 1'b0;
        default: begin
          if (burst_left == 0) begin
            burst_left = 1 + ($urandom % 40);
            rd_ready <= !rd_ready;
          end
          burst_left--;
        end
      endcase
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // The outputs for a rising edge of rd_clk_o are taken half a core cycle
  // before it. A transfer happens when rd_valid_o is high and ready was high
  // at the previous rising edge.
  always @(negedge clk) begin
    if (rd_clk === 1'b0) begin
      logic [18:0] word;
      bit          taken;

      rising_edges++;
      word  = {rd_sof, rd_stale, rd_data};
      taken = rd_valid === 1'b1 && ready_before;

      if (offered && !exempt) begin
        if (rd_valid !== 1'b1) fail("rd_valid_o fell while a transfer was not taken");
        else if (word !== offered_word)
          fail($sformatf("outputs changed while a transfer was not taken: %05h then %05h",
                         offered_word, word));
      end
      if (rd_valid === 1'b1 && quiet) fail("transfer offered while readout is stopped");
      if (!exempt && rd_valid !== 1'b0 && rd_valid !== 1'b1) fail("rd_valid_o is unknown");

      if (taken) begin
        logic [16:0] seen;
        seen = {rd_stale, rd_data};
        transfers++;
        if (expect_sof) begin
          if (rd_sof !== 1'b1) fail($sformatf("first transfer after a start has rd_sof_o %b", rd_sof));
          index      = 0;
          expect_sof = 1'b0;
        end else if (rd_sof !== (index == 0)) begin
          fail($sformatf("rd_sof_o %b at transfer %0d of a frame", rd_sof, index));
        end
        if (rd_sof === 1'b1) begin
          frames_seen++;
          if (capture_armed) begin
            capture_armed   = 1'b0;
            capture_running = 1'b1;
          end
        end

        if (mode == MODE_STATIC && !capture_running) begin
          if (!entry_matches(expected[static_frame * TRANSFERS + index], seen)) begin
            mismatches++;
            fail({"during traffic, ", describe(index, expected[static_frame * TRANSFERS + index], seen)});
          end
        end

        if (capture_running) begin
          captured[index] = seen;
          if (!entry_matches(expected[capture_frame * TRANSFERS + index], seen)) begin
            mismatches++;
            fail($sformatf("frame %0d, %s", capture_frame,
                           describe(index, expected[capture_frame * TRANSFERS + index], seen)));
          end
          captured_count++;
          if (captured_count == capture_count) begin
            capture_running = 1'b0;
            capture_done    = 1'b1;
          end
        end

        index = (index + 1) % TRANSFERS;
      end

      offered      = rd_valid === 1'b1 && !taken;
      offered_word = word;
      ready_before = rd_ready;
    end
  end

endmodule
