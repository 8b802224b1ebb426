// ============================================================================
// gad_ingress.sv
// Video capture, ingress FIFO and pause
// ============================================================================

module gad_ingress #(
  parameter int STOP_CYCLES = 4
) (
  // Video domain
  input  logic        clk_video,
  input  logic        rst_video_n,
  input  logic        fifo_wr_rst_n,
  input  logic [15:0] vid_data,
  input  logic        vid_valid,
  input  logic        vid_hdr,
  output logic        vid_pause,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        fifo_rd_rst_n,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic        word_hdr,
  input  logic        word_ready,
  output logic        word_flush,
  output logic        fifo_empty,
  output logic        overflow,
  input  logic        input_enable,
  input  logic        hold
);

  localparam int ADDR_WIDTH = 4;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  // Words that can still arrive after the pause register rises: the one
  // offered at that edge and one for each edge from the next, at which the
  // FPGA first sees pause, through STOP_CYCLES more.
  localparam int THRESHOLD  = DEPTH - STOP_CYCLES - 2;
  localparam int LATE_COUNT = STOP_CYCLES + 1;

  // ==========================================================================
  // Capture at the pads
  // ==========================================================================

  logic [15:0] capture_data;
  logic        capture_hdr;
  logic        capture_valid;
  logic        capture_late;
  logic        pause;
  logic [2:0]  pause_count;

  always_ff @(posedge clk_video) begin
    capture_data <= vid_data;
    capture_hdr  <= vid_hdr;
  end

  // The count still holds LATE_COUNT at the first edge after pause falls,
  // where the FPGA may send again, so a word is late only while pause is high.
  always_ff @(posedge clk_video or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      capture_valid <= 1'b0;
      capture_late  <= 1'b0;
    end else begin
      capture_valid <= vid_valid;
      capture_late  <= pause & (pause_count == 3'(LATE_COUNT));
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [ADDR_WIDTH:0] write_fill;
  logic                write_full;
  logic                read_running;
  logic                write_running;
  logic                write;
  logic                drop;

  assign write = capture_valid & !capture_late & !write_full;
  assign drop  = capture_valid & (capture_late | write_full);

  gad_ingress_fifo #(
    .WIDTH      (17),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_fifo (
    .clk_write     (clk_video),
    .write_rst_n   (fifo_wr_rst_n),
    .write         (write),
    .write_data    ({capture_hdr, capture_data}),
    .write_fill    (write_fill),
    .write_full    (write_full),
    .read_running  (read_running),
    .clk_read      (clk_core),
    .read_rst_n    (fifo_rd_rst_n),
    .read          (word_ready),
    .read_valid    (word_valid),
    .read_data     ({word_hdr, word_data}),
    .read_empty    (fifo_empty),
    .write_running (write_running)
  );

  // ==========================================================================
  // Pause
  // ==========================================================================

  logic                enable_video;
  logic                hold_video;
  logic [ADDR_WIDTH:0] held;

  gad_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (clk_video),
    .rst_n    (rst_video_n),
    .async_in ({input_enable, hold}),
    .sync_out ({enable_video, hold_video})
  );

  assign held = write_fill + (ADDR_WIDTH + 1)'(capture_valid);

  // The count saturates at LATE_COUNT and restarts there after a reset, so a
  // word offered after the FPGA's stop latency with pause still high is late.
  always_ff @(posedge clk_video or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      pause       <= 1'b1;
      pause_count <= 3'(LATE_COUNT);
    end else begin
      pause <= !enable_video | hold_video | !read_running | (held >= (ADDR_WIDTH + 1)'(THRESHOLD));
      if (!pause) begin
        pause_count <= '0;
      end else if (pause_count != 3'(LATE_COUNT)) begin
        pause_count <= pause_count + 3'd1;
      end
    end
  end

  assign vid_pause = pause;

  // ==========================================================================
  // Overflow
  // ==========================================================================

  // The toggle has no reset and is cleared one edge after the write end
  // enters reset, like the crossing pointer, so the core sees write_running
  // fall first and takes no edge from the clear.
  logic overflow_running;
  logic overflow_toggle;
  logic overflow_sync;
  logic overflow_seen;

  always_ff @(posedge clk_video or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      overflow_running <= 1'b0;
    end else begin
      overflow_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_video) begin
    if (!overflow_running) begin
      overflow_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ drop;
    end
  end

  gad_sync u_overflow_sync (
    .clk      (clk_core),
    .rst_n    (fifo_rd_rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  always_ff @(posedge clk_core or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow_sync != overflow_seen) & write_running;
    end
  end

  // ==========================================================================
  // Read end reset to the projection
  // ==========================================================================

  always_ff @(posedge clk_core or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      word_flush <= 1'b1;
    end else begin
      word_flush <= 1'b0;
    end
  end

endmodule
