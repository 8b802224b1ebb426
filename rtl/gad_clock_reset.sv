// ============================================================================
// gad_clock_reset.sv
// Test clock selection, reset synchronizers and soft resets
// ============================================================================

module gad_clock_reset (
  input  logic clk_core,
  input  logic vid_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic soft_core_reset,
  input  logic soft_video_reset,

  output logic clk_video,
  output logic clk_spi,

  output logic rst_core_n,
  output logic rst_video_n,
  output logic rst_por_n,
  output logic rst_spi_n,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic mem_disable
);

  // --------------------------------------------------------------------------
  // Test clock selection
  // --------------------------------------------------------------------------

  gad_clock_mux u_video_clock_mux (
    .clk0    (vid_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_video)
  );

  gad_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic por_core_n;
  logic core_soft;
  logic core_run;

  gad_sync u_core_por_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (por_core_n)
  );

  gad_sync u_core_soft_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (soft_core_reset),
    .sync_out (core_soft)
  );

  // The soft request enters this chain already synchronized, so a core soft
  // reset asserts two cycles after core_soft and releases two cycles after it
  // falls. rst_n_i clears the chain at once.
  gad_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (~core_soft),
    .sync_out (core_run)
  );

  // Memory disable
  // Raised with core_soft, two cycles before the reset asserts, so that a
  // unit that registers the gate still has its SRAM disabled on the edge
  // at which the reset clears its registers. Held until the reset ends.
  assign mem_disable = core_soft | ~core_run;

  // --------------------------------------------------------------------------
  // Video domain
  // --------------------------------------------------------------------------

  logic video_soft;
  logic video_run;

  gad_sync u_video_soft_sync (
    .clk      (clk_video),
    .rst_n    (rst_n),
    .async_in (soft_video_reset),
    .sync_out (video_soft)
  );

  gad_sync u_video_reset_sync (
    .clk      (clk_video),
    .rst_n    (rst_n),
    .async_in (~video_soft),
    .sync_out (video_run)
  );

  // --------------------------------------------------------------------------
  // Ingress FIFO ends
  // --------------------------------------------------------------------------

  // Each end is held in reset while either domain is, through its own
  // synchronizer of the other domain's reset state.
  logic core_run_video;
  logic video_run_core;
  logic fifo_wr_run;
  logic fifo_rd_run;

  gad_sync u_core_state_sync (
    .clk      (clk_video),
    .rst_n    (rst_n),
    .async_in (core_run),
    .sync_out (core_run_video)
  );

  gad_sync u_video_state_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (video_run),
    .sync_out (video_run_core)
  );

  always_ff @(posedge clk_video or negedge rst_video_n) begin
    if (!rst_video_n) begin
      fifo_wr_run <= 1'b0;
    end else begin
      fifo_wr_run <= core_run_video;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_rd_run <= 1'b0;
    end else begin
      fifo_rd_run <= video_run_core;
    end
  end

  // --------------------------------------------------------------------------
  // Reset outputs
  // --------------------------------------------------------------------------

  // Test mode bypasses every synchronizer and soft reset, so that shifting
  // through these flops never resets a domain.
  assign rst_por_n     = test_mode ? rst_n : por_core_n;
  assign rst_core_n    = test_mode ? rst_n : core_run;
  assign rst_video_n   = test_mode ? rst_n : video_run;
  assign fifo_wr_rst_n = test_mode ? rst_n : fifo_wr_run;
  assign fifo_rd_rst_n = test_mode ? rst_n : fifo_rd_run;

  // The SPI clock runs only inside a frame, so its reset is rst_n_i itself.
  assign rst_spi_n = rst_n;

endmodule
