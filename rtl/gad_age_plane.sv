// ============================================================================
// gad_age_plane.sv
// Tile age stamps: epoch, stamp writes, reads, scrub, clear
// ============================================================================

module gad_age_plane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_disable,
  input  logic        scan_enable,

  // Stamps from the projection
  input  logic        stamp_valid,
  input  logic [11:0] stamp_tile,

  // Reads for the readout
  input  logic        age_request,
  input  logic [9:0]  age_word,
  output logic        age_valid,
  output logic [31:0] age_stamps,
  output logic [7:0]  age_epoch,

  // Registers
  input  logic [23:0] age_tick,
  output logic [7:0]  epoch,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,

  // BIST
  input  logic [16:0] bist_bus,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  gad_age_epoch u_epoch (
    .clk      (clk),
    .rst_n    (rst_n),
    .age_tick (age_tick),
    .epoch    (epoch)
  );

  // --------------------------------------------------------------------------
  // Stamp input register
  // --------------------------------------------------------------------------

  // Stamps have no back-pressure: each one takes port A in the cycle after
  // it arrives, ahead of the clear and the scrubber.
  logic       stamp_pending;
  logic [9:0] stamp_word;
  logic [1:0] stamp_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_pending <= 1'b0;
      stamp_word    <= '0;
      stamp_lane    <= '0;
    end else begin
      stamp_pending <= stamp_valid;
      if (stamp_valid) begin
        stamp_word <= stamp_tile[11:2];
        stamp_lane <= stamp_tile[1:0];
      end
    end
  end

  assign idle = ~stamp_pending;

  // --------------------------------------------------------------------------
  // Read request queue
  // --------------------------------------------------------------------------

  // The readout keeps at most two requests outstanding, so two entries never
  // overflow.
  logic [9:0] queue_word [2];
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  logic       queue_pending;
  logic [9:0] head_word;
  logic       readout_issue;

  assign queue_pending = queue_count != 2'd0;
  assign head_word     = queue_word[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (age_request) begin
        queue_tail <= ~queue_tail;
      end
      if (readout_issue) begin
        queue_head <= ~queue_head;
      end
      if (age_request && !readout_issue) begin
        queue_count <= queue_count + 2'd1;
      end else if (!age_request && readout_issue) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  logic queue_word_load;
  logic queue_word_clk;

  assign queue_word_load = age_request;

  gad_clock_gate u_queue_word_gate (
    .clk         (clk),
    .enable      (queue_word_load),
    .test_enable (scan_enable),
    .gated_clk   (queue_word_clk)
  );

  always_ff @(posedge queue_word_clk) begin
    queue_word[queue_tail] <= age_word;
  end

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------

  logic [9:0] clear_address;
  logic       clear_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_write) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port A arbitration: stamp, clear, scrub write
  // --------------------------------------------------------------------------

  logic        bist_block;
  logic        blocked;
  logic        scrub_read_request;
  logic        scrub_read_grant;
  logic        scrub_write_request;
  logic        scrub_write_grant;
  logic [9:0]  scrub_word;
  logic [3:0]  scrub_mask;
  logic        stamp_write;
  logic        a_active;
  logic [9:0]  a_address;
  logic [3:0]  a_lanes;
  logic [31:0] a_mask;
  logic [31:0] a_data;

  assign blocked = mem_disable | bist_block;

  assign stamp_write       = stamp_pending & ~blocked;
  assign clear_write       = clear_busy & ~stamp_pending & ~blocked;
  assign scrub_write_grant = scrub_write_request & ~clear_busy & ~stamp_pending & ~blocked;
  assign a_active          = stamp_write | clear_write | scrub_write_grant;

  always_comb begin
    if (stamp_pending) begin
      a_address = stamp_word;
      a_lanes   = 4'b0001 << stamp_lane;
    end else if (clear_busy) begin
      a_address = clear_address;
      a_lanes   = 4'b1111;
    end else begin
      a_address = scrub_word;
      a_lanes   = scrub_mask;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign a_mask[8*lane +: 8] = {8{a_lanes[lane]}};
  end

  assign a_data = stamp_pending ? {4{epoch}} : 32'd0;

  // --------------------------------------------------------------------------
  // Port B arbitration: readout read, scrub read
  // --------------------------------------------------------------------------

  // The macro has no collision logic. A read of the word that port A writes
  // in the same cycle waits.
  logic       head_collides;
  logic       scrub_collides;
  logic       b_active;
  logic [9:0] b_address;

  assign head_collides  = a_active & (a_address == head_word);
  assign scrub_collides = a_active & (a_address == scrub_word);

  assign readout_issue    = queue_pending & ~head_collides & ~blocked;
  assign scrub_read_grant = ~queue_pending & scrub_read_request & ~scrub_collides & ~blocked;
  assign b_active         = readout_issue | scrub_read_grant;
  assign b_address        = queue_pending ? head_word : scrub_word;

  // --------------------------------------------------------------------------
  // Scrubber
  // --------------------------------------------------------------------------

  logic [31:0] read_capture;

  gad_age_scrubber u_scrubber (
    .clk           (clk),
    .rst_n         (rst_n),
    .epoch         (epoch),
    .read_request  (scrub_read_request),
    .read_grant    (scrub_read_grant),
    .write_request (scrub_write_request),
    .write_grant   (scrub_write_grant),
    .word          (scrub_word),
    .write_mask    (scrub_mask),
    .read_data     (read_capture),
    .stamp_write   (stamp_write),
    .stamp_word    (stamp_word),
    .stamp_lane    (stamp_lane)
  );

  // --------------------------------------------------------------------------
  // Memory and BIST collar
  // --------------------------------------------------------------------------

  logic        bist_enable;
  logic        a_bist_enable;
  logic        a_bist_write;
  logic        a_bist_read;
  logic        b_bist_enable;
  logic        b_bist_read;
  logic [9:0]  bist_address;
  logic [31:0] bist_data;
  logic [31:0] a_q;
  logic [31:0] b_q;

  gad_sram_2p_1024x32 u_sram (
    .clk            (clk),
    .a_enable       (a_active),
    .a_write        (1'b1),
    .a_read         (1'b0),
    .a_address      (a_address),
    .a_data         (a_data),
    .a_mask         (a_mask),
    .a_q            (a_q),
    .b_enable       (b_active),
    .b_write        (1'b0),
    .b_read         (1'b1),
    .b_address      (b_address),
    .b_data         (32'd0),
    .b_mask         (32'd0),
    .b_q            (b_q),
    .bist_enable    (bist_enable),
    .a_bist_enable  (a_bist_enable),
    .a_bist_write   (a_bist_write),
    .a_bist_read    (a_bist_read),
    .a_bist_address (bist_address),
    .a_bist_data    (bist_data),
    .a_bist_mask    ({32{1'b1}}),
    .b_bist_enable  (b_bist_enable),
    .b_bist_write   (1'b0),
    .b_bist_read    (b_bist_read),
    .b_bist_address (bist_address),
    .b_bist_data    (32'd0),
    .b_bist_mask    (32'd0)
  );

  gad_bist_collar_2p u_bist_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .mem_disable   (mem_disable),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail),
    .bist_block    (bist_block),
    .bist_enable   (bist_enable),
    .a_bist_enable (a_bist_enable),
    .a_bist_write  (a_bist_write),
    .a_bist_read   (a_bist_read),
    .b_bist_enable (b_bist_enable),
    .b_bist_read   (b_bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .a_q           (a_q),
    .b_capture     (read_capture)
  );

  // --------------------------------------------------------------------------
  // Port B capture and answer
  // --------------------------------------------------------------------------

  // Captured at the macro pins with no logic in front, for the 7.35 ns
  // clock to output of the macro. B_DOUT changes only on an edge that reads
  // port B, for the readout, the scrubber or the BIST, so the capture is
  // clocked on the edge after each such read and holds exactly that word.
  logic b_read;
  logic read_capture_load;
  logic read_capture_clk;

  assign b_read = bist_enable ? (b_bist_enable & b_bist_read) : b_active;

  always_ff @(posedge clk) begin
    read_capture_load <= b_read;
  end

  gad_clock_gate u_read_capture_gate (
    .clk         (clk),
    .enable      (read_capture_load),
    .test_enable (scan_enable),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_capture <= b_q;
  end

  logic answer_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      age_valid      <= 1'b0;
    end else begin
      answer_pending <= readout_issue;
      age_valid      <= answer_pending;
    end
  end

  assign age_stamps = read_capture;
  assign age_epoch  = epoch;

endmodule
