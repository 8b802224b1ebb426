// ============================================================================
// gad_spi.sv
// SPI slave, reset control and request toggles
// ============================================================================

module gad_spi (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        test_mode,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        soft_core_reset,
  output logic        soft_video_reset,

  output logic        req_toggle,
  output logic        req_write,
  output logic        req_commit,
  output logic [6:0]  req_address,
  output logic [31:0] req_data,

  input  logic        rsp_toggle,
  input  logic [31:0] rsp_data,
  input  logic        rsp_in_reset,
  input  logic        rsp_write_dropped
);

  localparam logic [6:0] RESET_CTRL_ADDRESS = 7'h7F;

  // --------------------------------------------------------------------------
  // Frame reset
  // --------------------------------------------------------------------------

  // Chip select high holds the frame logic in reset. Test mode removes that
  // term, so every flop then takes rst_n_i alone.
  logic frame_rst_n;

  assign frame_rst_n = rst_spi_n & (test_mode | ~spi_cs_n);

  // --------------------------------------------------------------------------
  // Clock count and header
  // --------------------------------------------------------------------------

  logic [5:0] clock_count;
  logic [7:0] header;

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      clock_count <= '0;
    end else if (clock_count != 6'd48) begin
      clock_count <= clock_count + 6'd1;
    end
  end

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      header <= '0;
    end else if (clock_count < 6'd8) begin
      header <= {header[6:0], spi_mosi};
    end
  end

  // header[7] is the R/W bit (1 = read) and header[6:0] the address, both
  // complete after clock 8
  logic       clock_8;
  logic       clock_12;
  logic       clock_48;
  logic       frame_read;
  logic       reset_ctrl_frame;
  logic [6:0] first_address;

  assign clock_8          = clock_count == 6'd7;
  assign clock_12         = clock_count == 6'd11;
  assign clock_48         = clock_count == 6'd47;
  assign frame_read       = header[7];
  assign reset_ctrl_frame = header[6:0] == RESET_CTRL_ADDRESS;
  assign first_address    = {header[5:0], spi_mosi};

  // --------------------------------------------------------------------------
  // Requests to the core
  // --------------------------------------------------------------------------

  // The toggle and its held fields are reset by rst_spi_n only. A reset by
  // chip select would flip the toggle back at frame end and repeat a request.
  // The request at clock 8 fetches the read data or, for a write frame, the
  // status (as a read of the RESET_CTRL address) and changes nothing in the
  // core. Every frame that reaches clock 48 sends a second request, the
  // commit, which carries the write and every other effect of the frame, so
  // that a frame cut short has none.
  logic write_request;
  logic reset_ctrl_write;
  logic [35:0] shift;

  assign write_request    = clock_48 & ~frame_read & ~reset_ctrl_frame;
  assign reset_ctrl_write = clock_48 & ~frame_read &  reset_ctrl_frame;

  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      req_toggle  <= 1'b0;
      req_write   <= 1'b0;
      req_commit  <= 1'b0;
      req_address <= '0;
    end else if (clock_8) begin
      req_toggle  <= ~req_toggle;
      req_write   <= 1'b0;
      req_commit  <= 1'b0;
      req_address <= header[6] ? first_address : RESET_CTRL_ADDRESS;
    end else if (clock_48) begin
      req_toggle  <= ~req_toggle;
      req_write   <= write_request;
      req_commit  <= 1'b1;
      req_address <= header[6:0];
    end
  end

  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      req_data <= '0;
    end else if (write_request) begin
      req_data <= {shift[30:0], spi_mosi};
    end
  end

  // --------------------------------------------------------------------------
  // Reset control register
  // --------------------------------------------------------------------------

  logic [1:0] reset_ctrl;

  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      reset_ctrl <= '0;
    end else if (reset_ctrl_write) begin
      reset_ctrl <= {shift[0], spi_mosi};
    end
  end

  assign soft_core_reset  = reset_ctrl[0];
  assign soft_video_reset = reset_ctrl[1];

  // --------------------------------------------------------------------------
  // Reply from the core
  // --------------------------------------------------------------------------

  // The reply toggle is synchronized on sclk edges 9 to 12. The held reply
  // fields are used only once the synchronized toggle matches the request.
  logic reply_toggle;
  logic core_answered;

  gad_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rsp_sync (
    .clk      (clk_spi),
    .rst_n    (rst_spi_n),
    .async_in (rsp_toggle),
    .sync_out (reply_toggle)
  );

  assign core_answered = reply_toggle == req_toggle;

  logic        status_ack;
  logic        status_in_reset;
  logic        status_dropped;
  logic [31:0] reply_word;

  always_comb begin
    status_ack      = core_answered;
    status_in_reset = core_answered & rsp_in_reset;
    status_dropped  = core_answered & rsp_write_dropped;
    reply_word      = core_answered ? rsp_data : '0;

    if (reset_ctrl_frame) begin
      status_ack      = 1'b1;
      status_in_reset = status_in_reset | reset_ctrl[0];
      reply_word      = {30'd0, reset_ctrl};
    end

    if (!frame_read) begin
      reply_word = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift register and MISO
  // --------------------------------------------------------------------------

  // Loaded at clock 12 with marker, status and read data, then shifted once a
  // clock. MOSI data of a write frame enters at the bottom.
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (clock_12) begin
      shift <= {1'b1, status_ack, status_in_reset, status_dropped, reply_word};
    end else begin
      shift <= {shift[34:0], spi_mosi};
    end
  end

  // MISO is launched on the falling edge, so each bit is stable from half a
  // clock before the rising edge that samples it to half a clock after.
  logic reply_window;

  assign reply_window = (clock_count >= 6'd12) & (clock_count != 6'd48);

  always_ff @(negedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= reply_window & shift[35];
    end
  end

endmodule
