// ============================================================================
// gadolinite_tb.sv
// Self-checking top-level testbench of Gadolinite-RSC
// ============================================================================

`timescale 1ns / 1ps

module gadolinite_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_COMMAND     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDR_AGE_TICK    = 7'h05;
  localparam logic [6:0] ADDR_STALE_LIMIT = 7'h06;
  localparam logic [6:0] ADDR_EPOCH       = 7'h07;
  localparam logic [6:0] ADDR_SINE_ADDR   = 7'h08;
  localparam logic [6:0] ADDR_SINE_DATA   = 7'h09;
  localparam logic [6:0] ADDR_SITE_BASE   = 7'h10;
  localparam logic [6:0] ADDR_RESET_CTRL  = 7'h7F;

  localparam logic [31:0] ID_VALUE          = 32'h4752_0001;
  localparam logic [31:0] AGE_TICK_RESET    = 32'h0010_0000;
  localparam logic [31:0] STALE_LIMIT_RESET = 32'd64;

  localparam int STATUS_CLEAR_BUSY    = 0;
  localparam int STATUS_BIST_BUSY     = 1;
  localparam int STATUS_BIST_DONE     = 2;
  localparam int STATUS_IDLE          = 3;
  localparam int STATUS_TABLE_ERROR   = 8;
  localparam int STATUS_FRAMING_ERROR = 9;
  localparam int STATUS_OVERFLOW      = 10;

  localparam int EITHER = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_LOW    = 4;

  localparam int MODE_STRUCTURE = 0;
  localparam int MODE_STATIC    = 1;

  localparam int  FULL_FRAME  = 32768;
  localparam int  TRANSFERS   = 32768;
  localparam real VIDEO_PHASE = 3.217;
  localparam real FRAME_CLOCK_48 = 4750.0;
  localparam real FRAME_CLOCK_8  = 750.0;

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

  gad_tb_video u_video (
    .vid_clk (vid_clk_i),
    .pause   (vid_pause_o),
    .data    (vid_data_i),
    .valid   (vid_valid_i),
    .hdr     (vid_hdr_i)
  );

  gad_tb_spi u_spi (
    .sclk (spi_sclk_i),
    .cs_n (spi_cs_n_i),
    .mosi (spi_mosi_i),
    .miso (spi_miso_o)
  );

  gad_tb_readout u_readout (
    .clk      (clk_i),
    .rd_clk   (rd_clk_o),
    .rd_data  (rd_data_o),
    .rd_valid (rd_valid_o),
    .rd_sof   (rd_sof_o),
    .rd_stale (rd_stale_o),
    .rd_ready (rd_ready_i)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test = "workload";
  real         period_ns = 9.523;
  int          errors = 0;
  longint      core_cycles = 0;
  logic [31:0] control_shadow = '0;

  // pin checks, switched by the test
  bit          check_pause_high  = 1'b0;
  bit          check_pause_low   = 1'b0;
  bit          check_valid_low   = 1'b0;
  bit          check_cleared     = 1'b0;
  bit          check_divider     = 1'b0;
  bit          check_outputs     = 1'b0;
  logic        divider_before;

  // SPI status expectations: 0, 1 or EITHER
  int          spi_expect_in_reset = 0;
  int          spi_expect_dropped  = 0;

  // SPI blocks and order lists from the case files
  logic [47:0] spi_stream [0:4095];
  int          block_start [0:63];
  logic [31:0] list_stream [0:8191];
  int          list_start [0:63];

  // ==========================================================================
  // Clocks
  // ==========================================================================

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

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void finish_run();
    int total;
    total = errors + u_readout.errors;
    $display("FIGURE cycles %0d", core_cycles);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", total, test);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, test, message);
    if (errors >= 10) finish_run();
  endfunction

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  // The readout pins are timed as two-cycle paths from the core edge that
  // raises rd_clk_o, so they must hold across every core edge that lowers it,
  // whatever rd_valid_o shows and through core soft resets as well. The check
  // pauses with the divider check, while rst_n_i stops the divider.
  logic [18:0] readout_pins;
  always @(negedge clk_i) begin
    if (check_outputs && check_divider && rd_clk_o === 1'b0
        && readout_pins !== {rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o})
      fail($sformatf("readout pins changed on a falling edge of rd_clk_o (%05h to %05h)",
                     readout_pins, {rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o}));
    readout_pins = {rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o};
  end

  always @(negedge clk_i) begin
    core_cycles++;
    if (u_readout.errors >= 10) finish_run();
    if (check_valid_low && rd_valid_o !== 1'b0)
      fail($sformatf("rd_valid_o is %b while the core domain is in reset or readout is off", rd_valid_o));
    if (check_cleared && {rd_data_o, rd_sof_o, rd_stale_o} !== 18'h0)
      fail($sformatf("rd_data_o %04h, rd_sof_o %b, rd_stale_o %b while the core domain is in reset",
                     rd_data_o, rd_sof_o, rd_stale_o));
    if (check_outputs && scan_out_o !== 4'b0000)
      fail($sformatf("scan_out_o is %b in functional use", scan_out_o));
    if (check_divider && (rd_clk_o === divider_before || $isunknown(rd_clk_o)))
      fail($sformatf("rd_clk_o did not toggle on a core cycle (%b)", rd_clk_o));
    divider_before = rd_clk_o;
  end

  always @(negedge vid_clk_i) begin
    if (check_pause_high && vid_pause_o !== 1'b1) fail($sformatf("vid_pause_o is %b, expected high", vid_pause_o));
    if (check_pause_low && vid_pause_o !== 1'b0) fail($sformatf("vid_pause_o is %b, expected low", vid_pause_o));
    if (check_outputs && $isunknown(vid_pause_o)) fail("vid_pause_o is unknown");
  end

  // vid_clk_o is compared on falling core edges, skipping those within
  // 0.1 ns of an edge of vid_clk_i, where the two race. A core period under
  // 9.8 ns leaves at least one comparison in every half period of vid_clk_i,
  // without a time step of its own.
  always @(negedge clk_i) begin
    realtime since_edge;
    since_edge = $realtime - VIDEO_PHASE - 10.0 * $floor(($realtime - VIDEO_PHASE) / 10.0);
    if (check_outputs && since_edge > 0.1 && since_edge < 9.9 && vid_clk_o !== vid_clk_i)
      fail($sformatf("vid_clk_o is %b while vid_clk_i is %b", vid_clk_o, vid_clk_i));
  end

  always @(negedge spi_sclk_i) begin
    #0.5;
    if (check_outputs && $isunknown(spi_miso_o)) fail("spi_miso_o is unknown inside a frame");
  end

  // The port must be paused whenever STATUS shows a clear or BIST running.
  // The time of the first low pause after a command is kept and compared
  // with the time each later STATUS read was taken in the core.
  bit      watch_pause  = 1'b0;
  realtime pause_low_at = 0.0;

  always @(negedge vid_clk_i) begin
    if (watch_pause && pause_low_at == 0.0 && vid_pause_o !== 1'b1) pause_low_at = $realtime;
  end

  function automatic void check_paused_at_request(input logic [31:0] status);
    if ((status[STATUS_CLEAR_BUSY] || status[STATUS_BIST_BUSY]) && pause_low_at != 0.0
        && pause_low_at < u_spi.frame_start + FRAME_CLOCK_8)
      fail($sformatf("vid_pause_o was low at %0.1f ns while STATUS shows a clear or BIST running (%08h)",
                     pause_low_at, status));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test, "/"};
    u_video.load({folder, "video.hex"});
    u_readout.load({folder, "frames.hex"});
    for (int i = 0; i < 4096; i++) spi_stream[i] = {4'hF, 44'h0};
    for (int i = 0; i < 8192; i++) list_stream[i] = {4'hF, 28'h0};
    spi_stream[0] = '1;
    list_stream[0] = '1;
    $readmemh({folder, "spi.hex"}, spi_stream);
    $readmemh({folder, "lists.hex"}, list_stream);
    if (!u_video.loaded || !u_readout.loaded || spi_stream[0] === '1 || list_stream[0] === '1) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    for (int i = 0; i < 64; i++) begin
      block_start[i] = -1;
      list_start[i]  = -1;
    end
    for (int i = 0; i < 4096; i++)
      if (spi_stream[i][47:44] == 4'hE) block_start[spi_stream[i][5:0]] = i + 1;
    for (int i = 0; i < 8192; i++)
      if (list_stream[i][31:28] == 4'hE) list_start[list_stream[i][5:0]] = i + 1;
  endtask

  // ==========================================================================
  // SPI access
  // ==========================================================================

  // Every frame is sent by one server process. Callers fill in the request
  // and wait for it to be served, which keeps each call site small.
  bit          spi_request_read;
  logic [6:0]  spi_request_address;
  logic [31:0] spi_request_data;
  int          spi_request_clocks;
  bit          spi_request_checked;
  bit          spi_request_compare;
  logic [31:0] spi_request_expected;
  logic [31:0] spi_request_mask;
  string       spi_request_what;
  logic [31:0] spi_reply;
  logic [7:0]  spi_status;
  int          spi_requested = 0;
  int          spi_served    = 0;

  initial forever begin
    logic [47:0] received;
    wait (spi_requested != spi_served);
    u_spi.frame(spi_request_read, spi_request_address, spi_request_data, spi_request_clocks, received);
    spi_reply  = received[31:0];
    spi_status = received[39:32];
    if (spi_request_checked && spi_request_clocks >= 16) check_spi_status(received[39:32], spi_request_address);
    if (spi_request_compare && (spi_reply & spi_request_mask) !== (spi_request_expected & spi_request_mask))
      fail($sformatf("register %02h %s reads %08h, expected %08h (mask %08h)", spi_request_address,
                     spi_request_what, spi_reply, spi_request_expected, spi_request_mask));
    spi_served++;
  end

  // Turnaround and status bits against the current expectations
  function automatic void check_spi_status(input logic [7:0] bits, input logic [6:0] address);
    if (bits[7:4] !== 4'b0000) fail($sformatf("SPI turnaround is %b, expected low (address %02h)", bits[7:4], address));
    if (bits[3] !== 1'b1) fail($sformatf("SPI status marker is %b (address %02h)", bits[3], address));
    if (bits[2] !== 1'b1) fail($sformatf("SPI ack is %b (address %02h)", bits[2], address));
    if (spi_expect_in_reset != EITHER && bits[1] !== 1'(spi_expect_in_reset))
      fail($sformatf("SPI core_in_reset is %b, expected %0d (address %02h)", bits[1], spi_expect_in_reset, address));
    if (spi_expect_dropped != EITHER && bits[0] !== 1'(spi_expect_dropped))
      fail($sformatf("SPI write_dropped is %b, expected %0d (address %02h)", bits[0], spi_expect_dropped, address));
  endfunction

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, input int clocks = 48, input bit checked = 1'b1);
    spi_request_read    = read;
    spi_request_address = address;
    spi_request_data    = write_data;
    spi_request_clocks  = clocks;
    spi_request_checked = checked;
    spi_requested++;
    wait (spi_served == spi_requested);
    spi_request_compare = 1'b0;
    read_data = spi_reply;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [31:0] expected,
                           input string what = "", input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] ignored;
    spi_request_compare  = 1'b1;
    spi_request_expected = expected;
    spi_request_mask     = mask;
    spi_request_what     = what;
    spi_frame(1'b1, address, 32'h0, ignored);
  endtask

  function automatic realtime clock_48_time();
    return u_spi.frame_start + FRAME_CLOCK_48;
  endfunction

  task automatic run_block(input int number);
    int position;
    position = block_start[number];
    if (position < 0) begin
      fail($sformatf("SPI block %0d missing", number));
      return;
    end
    while (spi_stream[position][47:44] == 4'h1 || spi_stream[position][47:44] == 4'h2) begin
      if (spi_stream[position][47:44] == 4'h1)
        spi_write(spi_stream[position][38:32], spi_stream[position][31:0]);
      else
        spi_check(spi_stream[position][38:32], spi_stream[position][31:0],
                  $sformatf("in block %0d line %0d", number, position - block_start[number]));
      position++;
    end
  endtask

  // A frame of a timed sweep must have started exactly where it was placed
  task automatic check_frame_time(input realtime planned);
    if (u_spi.frame_start - planned > 0.01 || planned - u_spi.frame_start > 0.01)
      fail($sformatf("bench timing: frame planned at %0.3f ns started at %0.3f ns", planned, u_spi.frame_start));
  endtask

  task automatic set_control(input logic [31:0] value);
    if (value[0]) check_pause_high = 1'b0;
    if (value[1]) check_valid_low = 1'b0;
    if (value[1] && !control_shadow[1]) begin
      u_readout.expect_sof = 1'b1;
      u_readout.quiet      = 1'b0;
    end
    spi_write(ADDR_CONTROL, value);
    control_shadow = value;
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(ADDR_STATUS, status);
    if (status[31:11] !== '0 || status[7:4] !== '0)
      fail($sformatf("STATUS reads %08h, unused bits set", status));
  endtask

  // STATUS compared on the bits of the mask
  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("STATUS %s reads %08h, expected %08h on mask %08h", what, status, expected, mask));
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (!status[STATUS_CLEAR_BUSY] && !status[STATUS_BIST_BUSY]) return;
    end
    fail("clear or BIST did not end");
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (u_video.busy) begin
      #1000.0;
      guard++;
      if (guard > 20000) begin
        fail("video source did not finish its segment");
        finish_run();
      end
    end
    wait_chip_idle();
  endtask

  // STATUS.idle without waiting for the video source, which may hold
  task automatic wait_chip_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[STATUS_IDLE] && !status[STATUS_CLEAR_BUSY] && !status[STATUS_BIST_BUSY]) return;
    end
    fail("STATUS.idle did not rise after the traffic");
    finish_run();
  endtask

  task automatic final_status(input logic [31:0] expected);
    check_status(expected, 32'h0000_070F, "at the end of the run");
    spi_check(ADDR_CONTROL, control_shadow, "at the end of the run");
    spi_check(ADDR_RESET_CTRL, 32'h0, "at the end of the run");
  endtask

  task automatic wait_core_cycles(input int cycles);
    #(cycles * period_ns);
  endtask

  // ==========================================================================
  // Video helpers
  // ==========================================================================

  task automatic send(input int number);
    if (!u_video.has_segment(number)) begin
      fail($sformatf("video segment %0d missing", number));
      return;
    end
    u_video.send(number);
  endtask

  task automatic start(input int number);
    if (!u_video.has_segment(number)) begin
      fail($sformatf("video segment %0d missing", number));
      return;
    end
    u_video.start(number);
  endtask

  task automatic wait_marker(input int count);
    for (int guard = 0; u_video.marker_count < count; guard++) begin
      if (guard > 100000) begin
        fail("video marker not reached");
        finish_run();
      end
      @(negedge vid_clk_i);
    end
  endtask

  task automatic wait_hold();
    for (int guard = 0; !(u_video.busy && u_video.stream[u_video.position][23:20] == 4'h3
                          && u_video.releases == u_video.holding); guard++) begin
      if (guard > 100000) begin
        fail("video hold point not reached");
        finish_run();
      end
      @(negedge vid_clk_i);
    end
  endtask

  // First rising edge of vid_clk_i at or after a time
  function automatic realtime video_edge_after(input realtime at);
    realtime cycles;
    cycles = $ceil((at - VIDEO_PHASE) / 20.0);
    return VIDEO_PHASE + cycles * 20.0;
  endfunction

  task automatic wait_until(input realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // Releases a hold so that the third word after it is taken at edge
  task automatic release_for_edge(input realtime capture_edge);
    fork
      begin
        wait_until(capture_edge - 60.0);
        u_video.release_hold();
      end
    join_none
  endtask

  task automatic report_rate(input string what, input bit required);
    int thousandths;
    thousandths = u_video.offered_percent_thousandths();
    $display("%s: accepted_pct %0d.%03d (%0d of %0d offered words, %0d pauses seen)", what,
             thousandths / 1000, thousandths % 1000, u_video.measure_accepted, u_video.measure_offered,
             u_video.pause_rises);
    if (required && thousandths != 100000)
      fail($sformatf("%s held back offered words at full rate: accepted_pct %0d.%03d", what,
                     thousandths / 1000, thousandths % 1000));
  endtask

  // ==========================================================================
  // Readout frames
  // ==========================================================================

  // Stops readout, waits for the transfers already read, then starts a new
  // frame and compares the first count transfers with an expected frame.
  task automatic check_frame(input int frame, input int count,
                             input int first_list = -1, input int last_list = -1, input bit suffix = 1'b0);
    int quiet_edges;
    int guard;

    u_readout.mode = MODE_STRUCTURE;
    if (control_shadow[1]) spi_write(ADDR_CONTROL, control_shadow & ~32'h2);
    control_shadow[1] = 1'b0;

    quiet_edges = 0;
    for (guard = 0; guard < 20000 && quiet_edges < 256; guard++) begin
      @(negedge clk_i);
      if (rd_valid_o === 1'b1) quiet_edges = 0;
      else quiet_edges++;
    end
    if (quiet_edges < 256) fail("readout did not stop after readout_enable was cleared");

    u_readout.quiet = 1'b1;
    wait_core_cycles(300);
    u_readout.arm_capture(frame, count);
    set_control(control_shadow | 32'h2);

    for (guard = 0; !u_readout.capture_done; guard++) begin
      if (guard > count * 16 + 100000) begin
        fail($sformatf("frame %0d: only %0d of %0d transfers arrived", frame, u_readout.captured_count, count));
        finish_run();
      end
      @(negedge clk_i);
    end
    if (first_list >= 0)
      for (int number = first_list; number <= last_list; number++) check_list(number, suffix, count);
  endtask

  // ==========================================================================
  // Order lists
  // ==========================================================================

  // The samples of a list touch fresh cells in stream order. After a reset of
  // the video domain the merged samples are a prefix of the list; after a
  // clear in traffic they are a suffix. Stamps follow the same cut.
  task automatic check_list(input int number, input bit suffix, input int count);
    int position;
    int length;
    int cut;
    int bad;
    bit fresh [int];
    bit after_cut [int];
    bit member [int];

    position = list_start[number];
    if (position < 0) begin
      fail($sformatf("order list %0d missing", number));
      return;
    end
    for (length = 0; list_stream[position + length][31:28] == 4'h1; length++) begin
      if (int'(list_stream[position + length][23:9]) >= count) begin
        fail($sformatf("order list %0d lies outside the captured transfers", number));
        return;
      end
    end

    cut = length;
    for (int i = 0; i < length; i++) begin
      logic [31:0] entry;
      logic [7:0]  seen;
      entry = list_stream[position + i];
      seen  = entry[8] ? u_readout.captured[entry[23:9]][15:8] : u_readout.captured[entry[23:9]][7:0];
      if (suffix ? seen !== 8'h00 : seen !== entry[7:0]) begin
        cut = i;
        break;
      end
    end

    bad = 0;
    for (int i = 0; i < length; i++) begin
      logic [31:0] entry;
      logic [7:0]  seen;
      logic [7:0]  wanted;
      bit          merged;
      int          tile;
      entry  = list_stream[position + i];
      seen   = entry[8] ? u_readout.captured[entry[23:9]][15:8] : u_readout.captured[entry[23:9]][7:0];
      merged = suffix ? (i >= cut) : (i < cut);
      wanted = merged ? entry[7:0] : 8'h00;
      if (seen !== wanted) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("order list %0d: sample %0d of %0d (transfer %0d) reads %02h, expected %02h with the cut at %0d",
                         number, i, length, entry[23:9], seen, wanted, cut));
      end
      tile = (int'(entry[23:9]) / 512) * 64 + (int'(entry[23:9]) % 128) / 2;
      member[tile] = 1'b1;
      if (!fresh.exists(tile)) fresh[tile] = 1'b0;
      if (!after_cut.exists(tile)) after_cut[tile] = 1'b0;
      if (merged && entry[24]) fresh[tile] = 1'b1;
      if (merged) after_cut[tile] = 1'b1;
    end

    foreach (member[tile]) begin
      // a tile entered only by samples that stamped nothing after the cut
      if (!fresh[tile] && after_cut[tile] && suffix) continue;
      for (int line = 0; line < 4; line++) begin
        for (int half = 0; half < 2; half++) begin
          int transfer;
          transfer = ((tile / 64) * 4 + line) * 128 + (tile % 64) * 2 + half;
          if (transfer < count && u_readout.captured[transfer][16] !== !fresh[tile])
            fail($sformatf("order list %0d: tile %0d stale flag %b, expected %b", number, tile,
                           u_readout.captured[transfer][16], !fresh[tile]));
        end
      end
    end
    $display("order list %0d: %0d of %0d samples merged (%s)", number,
             suffix ? length - cut : cut, length, suffix ? "suffix" : "prefix");
  endtask

  // ==========================================================================
  // Sweep open across a clear or BIST
  // ==========================================================================

  // The clear or BIST starts while the sweep of one cell streams, and the
  // sweep goes on after it without a header. Its first sample after the
  // clear must stamp the tile again.
  task automatic sweep_across_command(input int segment, input logic [31:0] command);
    logic [31:0] status;
    int          markers;

    u_readout.ready_pattern = READY_HIGH;
    set_control(32'h3);
    markers = u_video.marker_count;
    start(segment);
    wait_marker(markers + 1);
    spi_write(ADDR_COMMAND, command);
    read_status(status);
    if (status[1:0] === 2'b00) fail($sformatf("STATUS after COMMAND %0d in a sweep reads %08h", command, status));
    wait_clear_done();
    if (!u_video.busy) fail("bench timing: the sweep ended before the command had run");
    wait_idle();
    set_control(32'h0);
    wait_chip_idle();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n_i low for a time, with the port behaviour in reset checked
  task automatic pin_reset(input real low_ns);
    u_readout.exempt = 1'b1;
    check_divider    = 1'b0;
    rst_n_i          = 1'b0;
    fork
      // The readout outputs are cleared asynchronously, so they are compared
      // 0.1 ns after the fall, before a clock edge can clear them as well.
      begin
        #0.1;
        if (!rst_n_i && {rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o} !== 19'h0)
          fail($sformatf("rd_data_o %04h, rd_valid_o %b, rd_sof_o %b, rd_stale_o %b just after rst_n_i fell",
                         rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o));
      end
      begin
        #(period_ns);
        if (!rst_n_i) begin
          check_valid_low = 1'b1;
          check_cleared   = 1'b1;
        end
      end
      begin
        #20.0;
        if (!rst_n_i) check_pause_high = 1'b1;
      end
    join_none
    #(low_ns);
    check_cleared  = 1'b0;
    rst_n_i        = 1'b1;
    control_shadow = '0;
    check_valid_low  = 1'b1;
    check_pause_high = 1'b1;
    u_readout.expect_sof = 1'b1;
    spi_expect_dropped   = 0;
    spi_expect_in_reset  = 0;
    fork
      begin
        #(10 * period_ns);
        @(negedge clk_i);
        #0.1;
        check_divider    = 1'b1;
        u_readout.exempt = 1'b0;
      end
    join_none
  endtask

  // First accesses after a core reset: the clear must be running
  task automatic first_access_after_core_reset();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_CLEAR_BUSY] !== 1'b1)
      fail($sformatf("first STATUS after a core reset reads %08h, clear_busy expected", status));
    if (status[2:1] !== 2'b00 || status[10:8] !== 3'b000)
      fail($sformatf("first STATUS after a core reset reads %08h, flags not cleared", status));
  endtask

  // Registers of the core domain read their reset values
  task automatic check_core_reset_values(input bit sites);
    spi_check(ADDR_ID, ID_VALUE, "after reset");
    spi_check(ADDR_CONTROL, 32'h0, "after reset");
    spi_check(ADDR_AGE_TICK, AGE_TICK_RESET, "after reset");
    spi_check(ADDR_STALE_LIMIT, STALE_LIMIT_RESET, "after reset");
    spi_check(ADDR_EPOCH, 32'h1, "after reset");
    spi_check(ADDR_SINE_ADDR, 32'h0, "after reset");
    spi_check(ADDR_BIST_RESULT, 32'h0, "after reset");
    if (sites)
      for (int address = 'h10; address < 'h30; address++) spi_check(7'(address), 32'h0, "after reset");
  endtask

  // RESET_CTRL set in one frame and cleared in a later one. Frames given
  // by inside run while the reset is held.
  task automatic soft_reset_set(input logic [1:0] bits);
    realtime asserted;
    if (bits[0]) u_readout.exempt = 1'b1;
    spi_write(ADDR_RESET_CTRL, {30'h0, bits});
    asserted = clock_48_time();
    wait_until(asserted + 300.0);
    check_pause_high = 1'b1;
    if (bits[0]) begin
      check_valid_low = 1'b1;
      check_cleared   = 1'b1;
    end
  endtask

  task automatic soft_reset_release(input logic [1:0] bits);
    realtime released;
    realtime release_clock_48;
    if (bits == 2'b10) check_pause_high = 1'b0;
    // The core may leave reset before the releasing frame ends, so the
    // cleared outputs are checked only up to its clock 48.
    if (bits[0]) begin
      release_clock_48 = (u_spi.next_start() > $realtime ? u_spi.next_start() : $realtime) + FRAME_CLOCK_48;
      fork
        begin
          wait_until(release_clock_48);
          check_cleared = 1'b0;
        end
      join_none
    end
    spi_expect_in_reset = bits[0] ? EITHER : 0;
    spi_write(ADDR_RESET_CTRL, 32'h0);
    spi_expect_in_reset = 0;
    spi_expect_dropped  = 0;
    released = clock_48_time();
    if (bits[0]) begin
      control_shadow       = '0;
      u_readout.expect_sof = 1'b1;
      u_readout.exempt     = 1'b0;
    end else if (control_shadow[0]) begin
      // Both domains out of reset and input enabled, so the pause must fall.
      // The interface states no bound, and 2 us is far beyond the synchronizers.
      for (int guard = 0; vid_pause_o !== 1'b0; guard++) begin
        if (guard > 100) begin
          fail($sformatf("vid_pause_o still high %0.1f ns after the video soft reset was cleared",
                         $realtime - released));
          break;
        end
        @(negedge vid_clk_i);
      end
    end
  endtask

  task automatic core_soft_reset(input logic [1:0] bits = 2'b01);
    soft_reset_set(bits);
    soft_reset_release(bits);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // test_mode_i changes while clk_i, vid_clk_i and spi_sclk_i are low, so
  // that the clock multiplexers of the video and SPI domains add no edge.
  task automatic set_test_mode(input logic value);
    forever begin
      @(negedge clk_i);
      if (vid_clk_i === 1'b0 && video_edge_after($realtime) - $realtime > 1.0) break;
    end
    #0.5;
    test_mode_i = value;
  endtask

  // In test mode every domain takes its reset from rst_n_i alone, so a held
  // video soft reset no longer pauses the port, and rst_n_i resets the core.
  // The chip is reset again in functional mode afterwards.
  task automatic test_mode_reset();
    int rises;

    set_control(32'h3);
    soft_reset_set(2'b10);
    check_pause_high = 1'b0;
    check_outputs    = 1'b0;
    set_test_mode(1'b1);
    wait_core_cycles(40);
    if (vid_pause_o !== 1'b0)
      fail($sformatf("vid_pause_o is %b in test mode with RESET_CTRL.video_reset set", vid_pause_o));
    rises = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_i);
      if (rd_valid_o === 1'b1) rises++;
    end
    if (rises == 0) fail("rd_valid_o stayed low in test mode with readout enabled");

    u_readout.exempt = 1'b1;
    check_divider    = 1'b0;
    rst_n_i          = 1'b0;
    #(period_ns);
    check_valid_low  = 1'b1;
    check_cleared    = 1'b1;
    #(200.0 - period_ns);
    if (vid_pause_o !== 1'b1) fail($sformatf("vid_pause_o is %b during rst_n_i in test mode", vid_pause_o));
    check_cleared  = 1'b0;
    rst_n_i        = 1'b1;
    control_shadow = '0;
    wait_core_cycles(60);
    if (vid_pause_o !== 1'b1)
      fail($sformatf("vid_pause_o is %b after rst_n_i in test mode, input should be disabled", vid_pause_o));
    set_test_mode(1'b0);
    wait_core_cycles(20);

    spi_check(ADDR_RESET_CTRL, 32'h0, "after rst_n_i in test mode");
    spi_check(ADDR_CONTROL, 32'h0, "after rst_n_i in test mode");
    pin_reset(200.0);
    check_outputs = 1'b1;
    first_access_after_core_reset();
    wait_clear_done();
  endtask

  // ==========================================================================
  // Age epochs
  // ==========================================================================

  int epoch_seen = 1;

  function automatic int epoch_after(input int epoch);
    return epoch == 255 ? 1 : epoch + 1;
  endfunction

  function automatic int epoch_distance(input int from, input int to);
    return (to - from + 255) % 255;
  endfunction

  task automatic read_epoch(output int epoch, input bit close);
    logic [31:0] data;
    spi_read(ADDR_EPOCH, data);
    epoch = int'(data);
    if (data[31:8] !== '0 || data[7:0] == 8'h00)
      fail($sformatf("EPOCH reads %08h", data));
    if (close && epoch != epoch_seen && epoch != epoch_after(epoch_seen))
      fail($sformatf("EPOCH stepped from %0d to %0d within one epoch", epoch_seen, epoch));
    epoch_seen = epoch;
  endtask

  // Returns just after the epoch has been seen to change to target
  task automatic wait_epoch(input int target, input int age_tick);
    int epoch;
    int distance;
    read_epoch(epoch, 1'b0);
    distance = epoch_distance(epoch, target);
    if (distance == 0 || distance > 250) begin
      fail($sformatf("epoch %0d already reached or passed (now %0d)", target, epoch));
      return;
    end
    if (distance > 2) begin
      wait_core_cycles((distance - 2) * age_tick);
      read_epoch(epoch, 1'b0);
    end
    for (int poll = 0; poll < 64; poll++) begin
      int previous;
      previous = epoch;
      read_epoch(epoch, 1'b1);
      if (epoch == target) begin
        if (previous != ((target == 1) ? 255 : target - 1)) fail($sformatf("epoch %0d not seen arriving", target));
        return;
      end
    end
    fail($sformatf("epoch %0d not reached", target));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int thousandths;
    realtime traffic_start;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_HIGH;
    u_readout.mode          = MODE_STATIC;
    u_readout.static_frame  = 0;
    set_control(32'h3);

    u_video.clear_measure();
    traffic_start = $realtime;
    send(0);
    thousandths = u_video.offered_percent_thousandths();
    $display("FIGURE accepted_pct %0d.%03d", thousandths / 1000, thousandths % 1000);
    $display("FIGURE traffic_start_ns %0d", longint'(traffic_start));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    report_rate("workload", 1'b1);

    wait_idle();
    check_frame(1, FULL_FRAME);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] data;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_RANDOM;

    // rst_n_i in mid-traffic
    u_readout.mode         = MODE_STATIC;
    u_readout.static_frame = 0;
    set_control(32'h3);
    start(0);
    wait_marker(1);
    pin_reset(200.0);
    first_access_after_core_reset();
    spi_check(ADDR_ID, ID_VALUE, "first frames after rst_n_i");
    spi_check(ADDR_RESET_CTRL, 32'h0, "after rst_n_i");
    wait_clear_done();
    check_core_reset_values(1'b0);
    run_block(0);
    run_block(1);
    set_control(32'h3);
    wait_idle();
    check_frame(1, 4096);

    // core soft reset in mid-traffic, with accesses while it is held
    u_readout.mode         = MODE_STATIC;
    u_readout.static_frame = 2;
    start(1);
    wait_marker(2);
    soft_reset_set(2'b01);
    spi_expect_in_reset = 1;
    spi_read(ADDR_CONTROL, data);
    if (data !== 32'h0) fail($sformatf("CONTROL read in core reset returns %08h", data));
    spi_check(ADDR_ID, 32'h0, "in core reset");
    spi_write(ADDR_CONTROL, 32'h3);
    spi_expect_dropped = 1;
    soft_reset_release(2'b01);
    first_access_after_core_reset();
    wait_clear_done();
    check_core_reset_values(1'b1);
    run_block(1);
    set_control(32'h3);
    wait_idle();
    check_frame(3, 4096);

    // video soft reset in mid-traffic
    u_readout.mode         = MODE_STATIC;
    u_readout.static_frame = 4;
    start(2);
    wait_marker(3);
    soft_reset_set(2'b10);
    spi_check(ADDR_RESET_CTRL, 32'h2, "while the video reset is held");
    spi_check(ADDR_CONTROL, 32'h3, "while the video reset is held");
    soft_reset_release(2'b10);
    wait_idle();
    check_status(32'h8, 32'h050F, "after the video soft reset");
    spi_write(ADDR_STATUS, 32'h0000_0200);
    check_frame(5, 4096, 0, 0);

    // frames cut short during traffic
    u_readout.mode         = MODE_STATIC;
    u_readout.static_frame = 6;
    u_video.clear_measure();
    start(3);
    spi_frame(1'b0, ADDR_STALE_LIMIT, 32'h5, data, 47);
    spi_check(ADDR_STALE_LIMIT, STALE_LIMIT_RESET, "after a write cut at clock 47");
    spi_frame(1'b0, ADDR_CONTROL, 32'h0, data, 40);
    spi_check(ADDR_CONTROL, 32'h3, "after a write cut at clock 40");
    spi_frame(1'b0, ADDR_RESET_CTRL, 32'h1, data, 47);
    spi_check(ADDR_RESET_CTRL, 32'h0, "after a write cut at clock 47");
    spi_frame(1'b1, ADDR_ID, 32'h0, data, 12);
    spi_check(ADDR_ID, ID_VALUE, "after a read cut at clock 12");
    spi_frame(1'b0, ADDR_AGE_TICK, 32'h1000, data, 1);
    spi_check(ADDR_AGE_TICK, AGE_TICK_RESET, "after a write cut at clock 1");
    spi_frame(1'b0, ADDR_CONTROL, 32'h1, data, 20);
    spi_check(ADDR_CONTROL, 32'h3, "after a write cut at clock 20");
    wait_idle();
    report_rate("traffic with frames cut short", 1'b1);
    check_frame(7, 4096, 0, 0);

    // sine table written across a core soft reset
    set_control(32'h2);
    wait_idle();
    run_block(2);
    core_soft_reset();
    first_access_after_core_reset();
    wait_clear_done();
    run_block(3);
    check_frame(8, FULL_FRAME);

    // rst_n_i in test mode
    test_mode_reset();
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================

  // Kinds of the clearing resets, in the order of the case file
  localparam int KIND_RST         = 0;
  localparam int KIND_CORE        = 1;
  localparam int KIND_BOTH        = 2;
  localparam int KIND_RST_IN_SOFT = 3;

  task automatic reload_after(input bit pin);
    first_access_after_core_reset();
    wait_clear_done();
    if (pin) run_block(0);
    run_block(2);
    set_control(32'h3);
  endtask

  task automatic run_reset_min();
    int          segment;
    int          frame;
    int          kinds [9] = '{KIND_RST, KIND_RST, KIND_RST, KIND_CORE, KIND_CORE, KIND_CORE,
                               KIND_BOTH, KIND_BOTH, KIND_RST_IN_SOFT};
    logic [31:0] data;
    realtime     edge_time;
    realtime     frame_time;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_RANDOM;
    set_control(32'h3);
    segment = 0;
    frame   = 0;

    // video soft reset at random points of random traffic
    for (int i = 0; i < 3; i++) begin
      int lead;
      lead = 200 + $urandom % 1000;
      start(segment);
      frame_time = u_spi.next_start() > $realtime ? u_spi.next_start() : $realtime;
      fork
        begin
          wait_until(frame_time + FRAME_CLOCK_48 - lead);
          u_video.release_hold();
        end
      join_none
      wait_until(frame_time);
      soft_reset_set(2'b10);
      u_video.abort();
      soft_reset_release(2'b10);
      send(segment + 1);
      segment += 2;
    end

    // Video soft reset swept over the crossing of one word. The reset reaches
    // the FIFO ends 60 to 110 ns after clock 48, so the steps run it from
    // before the capture edge of the word to after its read in the core.
    for (int step = 0; step < 16; step++) begin
      edge_time = video_edge_after($realtime + 6000.0);
      start(segment);
      release_for_edge(edge_time);
      frame_time = edge_time + (step - 12) * period_ns - FRAME_CLOCK_48;
      wait_until(frame_time);
      soft_reset_set(2'b10);
      check_frame_time(frame_time);
      soft_reset_release(2'b10);
      send(segment + 1);
      segment += 2;
    end
    wait_idle();
    spi_write(ADDR_STATUS, 32'h0000_0200);
    check_frame(frame, 4096, 0, 18);
    frame++;

    // clearing resets at random points of random traffic
    foreach (kinds[k]) begin
      start(segment);
      if (kinds[k] == KIND_RST) begin
        wait_marker(u_video.marker_count + 1);
        wait_core_cycles($urandom % 40);
        pin_reset(100.0);
        u_video.abort();
        reload_after(1'b1);
      end else begin
        int lead;
        lead = 200 + $urandom % 2000;
        frame_time = u_spi.next_start() > $realtime ? u_spi.next_start() : $realtime;
        fork
          begin
            wait_until(frame_time + FRAME_CLOCK_48 - lead);
            u_video.release_hold();
          end
        join_none
        wait_until(frame_time);
        if (kinds[k] == KIND_RST_IN_SOFT) begin
          soft_reset_set(2'b11);
          u_video.abort();
          pin_reset(100.0);
          spi_check(ADDR_RESET_CTRL, 32'h0, "after rst_n_i during soft resets");
          reload_after(1'b1);
        end else begin
          soft_reset_set(kinds[k] == KIND_BOTH ? 2'b11 : 2'b01);
          u_video.abort();
          soft_reset_release(kinds[k] == KIND_BOTH ? 2'b11 : 2'b01);
          reload_after(1'b0);
        end
      end
      send(segment + 1);
      wait_idle();
      check_frame(frame, 1024);
      segment += 2;
      frame++;
    end

    // rst_n_i swept over the crossing of one word, from before its capture
    // edge to after its read in the core
    for (int step = 0; step < 12; step++) begin
      edge_time = video_edge_after($realtime + 2000.0);
      start(segment);
      release_for_edge(edge_time);
      wait_until(edge_time + (step - 3) * period_ns);
      pin_reset(100.0);
      u_video.abort();
      reload_after(1'b1);
      send(segment + 1);
      wait_idle();
      check_frame(frame, 1024);
      segment += 2;
      frame++;
    end

    // core soft reset swept over the crossing of one word
    for (int step = 0; step < 12; step++) begin
      edge_time = video_edge_after($realtime + 6000.0);
      start(segment);
      release_for_edge(edge_time);
      frame_time = edge_time + (step - 8) * period_ns - FRAME_CLOCK_48;
      wait_until(frame_time);
      soft_reset_set(2'b01);
      check_frame_time(frame_time);
      soft_reset_release(2'b01);
      reload_after(1'b0);
      send(segment + 1);
      wait_idle();
      check_frame(frame, 1024);
      segment += 2;
      frame++;
    end

    // rst_n_i swept over the crossing of an SPI write and an SPI read
    set_control(32'h0);
    for (int step = 0; step < 16; step++) begin
      realtime cut;
      frame_time = u_spi.next_start() > $realtime ? u_spi.next_start() : $realtime;
      cut = frame_time + (step < 8 ? FRAME_CLOCK_48 : FRAME_CLOCK_8) + (step % 8) * period_ns;
      check_pause_high = 1'b0;
      check_valid_low  = 1'b0;
      fork
        begin
          wait_until(cut);
          pin_reset(100.0);
        end
      join_none
      if (step < 8) spi_frame(1'b0, ADDR_CONTROL, 32'h3, data, 48, 1'b0);
      else spi_frame(1'b1, ADDR_SINE_DATA, 32'h0, data, 48, 1'b0);
      wait_until(cut + 100.0);
      first_access_after_core_reset();
      spi_check(ADDR_CONTROL, 32'h0, "after rst_n_i during a write");
      spi_check(ADDR_SINE_ADDR, 32'h0, "after rst_n_i during a read");
      wait_clear_done();
      spi_check(ADDR_CONTROL, 32'h0, "after the clear that follows rst_n_i");
      spi_check(ADDR_SINE_ADDR, 32'h0, "after the clear that follows rst_n_i");
    end
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: readout_ready
  // ==========================================================================

  task automatic run_readout_ready();
    run_block(0);
    run_block(1);
    set_control(32'h1);
    send(0);
    wait_idle();

    // ready toggling on every rising edge, then at random
    u_readout.ready_pattern = READY_TOGGLE;
    fork
      begin
        wait (u_readout.captured_count >= 8192 || u_readout.capture_done);
        u_readout.ready_pattern = READY_RANDOM;
      end
    join_none
    check_frame(0, FULL_FRAME);

    // same-word runs into every bank while readout runs
    u_readout.ready_pattern = READY_BURSTY;
    u_readout.mode          = MODE_STATIC;
    u_readout.static_frame  = 1;
    set_control(32'h3);
    send(1);
    wait_idle();
    u_readout.ready_pattern = READY_RANDOM;
    check_frame(2, FULL_FRAME);
    reset_while_streaming();
    reset_at_frame_start(1'b0);
    reset_at_frame_start(1'b1);
    final_status(32'h8);
  endtask

  // Core soft reset with transfers streaming. SPI is asynchronous to clk_i,
  // so the frame is moved over one period of rd_clk_o in steps of a quarter
  // core cycle, which brings the reset into the core at both phases of rd_clk_o.
  task automatic reset_while_streaming();
    realtime frame_time;

    u_readout.ready_pattern = READY_HIGH;
    u_readout.mode          = MODE_STRUCTURE;
    for (int step = 0; step < 8; step++) begin
      set_control(32'h2);
      wait_until(u_spi.next_start() + 1000.0);
      do @(negedge clk_i); while (rd_clk_o !== 1'b1);
      frame_time = $realtime + step * period_ns / 4.0;
      fork
        begin
          wait_until(frame_time + FRAME_CLOCK_48);
          if (rd_valid_o !== 1'b1) fail("bench timing: no transfer offered at the core soft reset");
        end
      join_none
      wait_until(frame_time);
      soft_reset_set(2'b01);
      check_frame_time(frame_time);
      soft_reset_release(2'b01);
      first_access_after_core_reset();
      wait_clear_done();
    end
  endtask

  // Core reset while transfer 0 of a frame is held, with rd_ready_i low from
  // before readout is enabled, so rd_sof_o is 1 when the reset arrives. The
  // frame starts on a cleared mosaic, so rd_stale_o is 1 as well. rst_n_i
  // falls at a falling edge of clk_i, half a period from the next rising one.
  task automatic reset_at_frame_start(input bit pin);
    int guard;

    u_readout.ready_pattern = READY_LOW;
    set_control(32'h2);
    for (guard = 0; guard < 2000; guard++) begin
      if (rd_valid_o === 1'b1 && rd_sof_o === 1'b1) break;
      @(negedge clk_i);
    end
    if (guard == 2000) fail("bench timing: transfer 0 not presented after readout was enabled");
    if (pin) begin
      @(negedge clk_i);
      pin_reset(100.0);
    end else begin
      core_soft_reset();
    end
    first_access_after_core_reset();
    wait_clear_done();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic check_read_write(input logic [6:0] address, input logic [31:0] mask,
                                  input logic [31:0] pattern, input logic [31:0] restore);
    spi_write(address, 32'hFFFF_FFFF);
    spi_check(address, mask, "after writing ones");
    spi_write(address, pattern);
    spi_check(address, pattern & mask, "after writing a pattern");
    spi_write(address, restore);
  endtask

  // Frames cut short have no effect
  localparam int CUT_CLOCKS [10] = '{8, 9, 12, 15, 16, 17, 24, 32, 40, 47};
  localparam int REFUSED_CUT_CLOCKS [3] = '{9, 16, 47};

  task automatic sine_reads_cut();
    logic [31:0] data;
    check_status(32'h8, 32'hFFFF_FFFF, "before SINE_DATA reads cut short");
    foreach (CUT_CLOCKS[i]) begin
      spi_write(ADDR_SINE_ADDR, 32'd1000 + i % 6);
      spi_frame(1'b1, ADDR_SINE_DATA, 32'h0, data, CUT_CLOCKS[i]);
      spi_check(ADDR_SINE_ADDR, 32'd1000 + i % 6, $sformatf("after a SINE_DATA read cut at clock %0d", CUT_CLOCKS[i]));
    end
  endtask

  task automatic refused_reads_cut(input logic [6:0] address);
    logic [31:0] data;
    foreach (REFUSED_CUT_CLOCKS[i]) begin
      spi_frame(1'b1, address, 32'h0, data, REFUSED_CUT_CLOCKS[i]);
      check_status(32'h8, 32'hFFFF_FFFF, $sformatf("after a refused read of %02h cut at clock %0d",
                                                  address, REFUSED_CUT_CLOCKS[i]));
    end
  endtask

  // Core in reset. Each write of CONTROL is dropped, and a read cut before
  // clock 16 must leave the flag for the next full frame. The write of the
  // next step reports the flag cleared again.
  task automatic dropped_after_read_cut();
    logic [31:0] data;
    for (int clocks = 9; clocks < 16; clocks++) begin
      spi_write(ADDR_CONTROL, 32'h1);
      spi_frame(1'b1, ADDR_ID, 32'h0, data, clocks);
      spi_expect_dropped = EITHER;
      spi_check(ADDR_ID, 32'h0, "in core reset");
      if (spi_status[0] !== 1'b1)
        fail($sformatf("SPI write_dropped is %b in the first full frame after a read cut at clock %0d, expected 1",
                       spi_status[0], clocks));
      spi_expect_dropped = 0;
    end
    spi_check(ADDR_ID, 32'h0, "in core reset");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] site_masks [4] = '{32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h00FF_1FFF};

    // reset values
    check_status(32'h8, 32'hFFFF_FFFF, "after reset");
    check_core_reset_values(1'b1);
    spi_check(ADDR_RESET_CTRL, 32'h0, "after reset");

    // read-write fields, readout and input briefly enabled
    check_pause_high = 1'b0;
    check_valid_low  = 1'b0;
    check_read_write(ADDR_CONTROL, 32'h3, 32'h2, 32'h0);
    control_shadow = '0;
    check_read_write(ADDR_AGE_TICK, 32'h00FF_FFFF, 32'h5A_1234, AGE_TICK_RESET);
    check_read_write(ADDR_STALE_LIMIT, 32'h7F, 32'h55, STALE_LIMIT_RESET);
    check_read_write(ADDR_SINE_ADDR, 32'h3FF, 32'h2A5, 32'h0);
    for (int address = 'h10; address < 'h30; address++)
      check_read_write(7'(address), site_masks[address % 4], 32'hA5C3_5A3C ^ address, 32'h0);
    spi_write(ADDR_RESET_CTRL, 32'h0);
    spi_check(ADDR_RESET_CTRL, 32'h0, "after writing zero");

    // read-only registers keep their values
    foreach (site_masks[i]) spi_write(7'(ADDR_SITE_BASE + 4 + i), 32'h0F0F_F0F0 + i);
    spi_write(ADDR_ID, 32'h0);
    spi_write(ADDR_EPOCH, 32'hFF);
    spi_write(ADDR_BIST_RESULT, 32'h3FF);
    spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    spi_write(ADDR_COMMAND, 32'h0);
    check_status(32'h8, 32'hFFFF_FFFF, "after writing every STATUS bit");
    spi_check(ADDR_ID, ID_VALUE, "after a write");
    spi_check(ADDR_EPOCH, 32'h1, "after a write");
    spi_check(ADDR_BIST_RESULT, 32'h0, "after a write");

    // clocks after the 48th are ignored
    spi_frame(1'b0, ADDR_STALE_LIMIT, 32'h15, data, 52);
    spi_check(ADDR_STALE_LIMIT, 32'h15, "after a write of 52 clocks");
    spi_frame(1'b1, ADDR_ID, 32'h0, data, 50);
    if (data !== ID_VALUE) fail($sformatf("ID read in a frame of 50 clocks returns %08h", data));
    spi_write(ADDR_STALE_LIMIT, STALE_LIMIT_RESET);

    // unlisted addresses read zero and ignore writes
    for (int address = 'h0A; address < 'h7F; address++)
      if (address < 'h10 || address >= 'h30) spi_write(7'(address), 32'hFFFF_FFFF);
    for (int address = 'h0A; address < 'h7F; address++)
      if (address < 'h10 || address >= 'h30) spi_check(7'(address), 32'h0, "unlisted");
    foreach (site_masks[i])
      spi_check(7'(ADDR_SITE_BASE + 4 + i), (32'h0F0F_F0F0 + i) & site_masks[i], "after unlisted writes");
    spi_check(ADDR_CONTROL, 32'h0, "after unlisted writes");
    spi_check(ADDR_AGE_TICK, AGE_TICK_RESET, "after unlisted writes");
    spi_check(ADDR_STALE_LIMIT, STALE_LIMIT_RESET, "after unlisted writes");
    spi_check(ADDR_SINE_ADDR, 32'h0, "after unlisted writes");
    check_status(32'h8, 32'hFFFF_FFFF, "after unlisted writes");

    // table accesses refused while input is enabled
    spi_write(ADDR_SINE_ADDR, 32'd5);
    set_control(32'h1);
    spi_write(7'(ADDR_SITE_BASE + 4), 32'h1234);
    check_status(32'h108, 32'hFFFF_FFFF, "after a refused site write");
    spi_write(ADDR_STATUS, 32'h0);
    check_status(32'h108, 32'hFFFF_FFFF, "after writing zero to table_error");
    spi_write(ADDR_STATUS, 32'h100);
    check_status(32'h8, 32'hFFFF_FFFF, "after clearing table_error");
    refused_reads_cut(7'(ADDR_SITE_BASE + 4));
    spi_check(7'(ADDR_SITE_BASE + 4), 32'h0, "read while input is enabled");
    check_status(32'h108, 32'hFFFF_FFFF, "after a refused site read");
    spi_write(ADDR_STATUS, 32'h100);
    spi_write(ADDR_SINE_DATA, 32'hDEAD_BEEF);
    check_status(32'h108, 32'hFFFF_FFFF, "after a refused sine write");
    spi_write(ADDR_STATUS, 32'h100);
    refused_reads_cut(ADDR_SINE_DATA);
    spi_check(ADDR_SINE_DATA, 32'h0, "read while input is enabled");
    check_status(32'h108, 32'hFFFF_FFFF, "after a refused sine read");
    spi_write(ADDR_STATUS, 32'h100);
    set_control(32'h0);
    spi_check(ADDR_SINE_ADDR, 32'd5, "after refused sine accesses");
    spi_check(7'(ADDR_SITE_BASE + 4), 32'h0000_F0F0, "after a refused write");
    check_status(32'h8, 32'hFFFF_FFFF, "after table accesses");

    // sine table contents, address increment and a custom entry in use
    run_block(0);
    run_block(1);
    run_block(2);
    run_block(3);
    sine_reads_cut();
    u_readout.ready_pattern = READY_RANDOM;
    set_control(32'h3);
    send(0);
    wait_idle();
    check_frame(0, 8192);

    // words offered against the pause are dropped
    set_control(32'h2);
    #1000.0;
    u_video.violate = 1'b1;
    send(1);
    u_video.violate = 1'b0;
    wait_idle();
    check_status(32'h408, 32'hFFFF_FFFF, "after words offered against the pause");
    spi_write(ADDR_STATUS, 32'h400);
    check_status(32'h8, 32'hFFFF_FFFF, "after clearing overflow");
    set_control(32'h3);
    send(2);
    wait_idle();
    check_frame(1, 8192);

    // a header run of three
    send(3);
    wait_idle();
    check_status(32'h208, 32'hFFFF_FFFF, "after a header run of three");
    spi_write(ADDR_STATUS, 32'h0);
    check_status(32'h208, 32'hFFFF_FFFF, "after writing zero to framing_error");
    spi_write(ADDR_AGE_TICK, 32'h0010_0700);
    check_status(32'h208, 32'hFFFF_FFFF, "after writing bits 8 to 10 of another register");
    spi_write(ADDR_AGE_TICK, AGE_TICK_RESET);
    spi_write(ADDR_STATUS, 32'h200);
    check_status(32'h8, 32'hFFFF_FFFF, "after clearing framing_error");
    check_frame(2, 8192);

    // core soft reset returns every core register to its reset value
    set_control(32'h0);
    spi_write(ADDR_AGE_TICK, 32'h2000);
    spi_write(ADDR_STALE_LIMIT, 32'h11);
    spi_write(ADDR_SINE_ADDR, 32'h77);
    spi_write(7'(ADDR_SITE_BASE), 32'h1);
    set_control(32'h1);
    spi_write(7'(ADDR_SITE_BASE + 1), 32'h1);
    soft_reset_set(2'b01);
    spi_expect_in_reset = EITHER;
    spi_check(ADDR_RESET_CTRL, 32'h1, "while the core reset is held");
    spi_expect_in_reset = 1;
    spi_check(ADDR_ID, 32'h0, "in core reset");
    spi_check(ADDR_STALE_LIMIT, 32'h0, "in core reset");
    spi_write(ADDR_STALE_LIMIT, 32'h22);
    spi_expect_dropped = 1;
    spi_check(ADDR_EPOCH, 32'h0, "in core reset");
    spi_expect_dropped = 0;
    dropped_after_read_cut();
    soft_reset_release(2'b01);
    first_access_after_core_reset();
    wait_clear_done();
    check_status(32'h8, 32'hFFFF_FFFF, "after the core soft reset");
    check_core_reset_values(1'b1);
    spi_write(ADDR_SINE_ADDR, 32'd300);
    spi_check(ADDR_SINE_DATA, 32'h9000_5000, "kept through a core soft reset");
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    bit          done_seen;
    bit          clear_after_done;
    int          polls;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_HIGH;
    set_control(32'h3);
    send(0);
    wait_idle();

    // BIST with the port enabled, status polled as it ends
    spi_write(ADDR_COMMAND, 32'h2);
    wait_until(clock_48_time() + 300.0);
    pause_low_at = 0.0;
    watch_pause  = 1'b1;
    done_seen        = 1'b0;
    clear_after_done = 1'b0;
    for (polls = 0; polls < 600; polls++) begin
      read_status(status);
      check_paused_at_request(status);
      if (polls == 0 && status[STATUS_BIST_BUSY] !== 1'b1)
        fail($sformatf("STATUS right after bist_start reads %08h", status));
      if (status[STATUS_BIST_BUSY] === status[STATUS_BIST_DONE])
        fail($sformatf("STATUS during BIST reads %08h: busy and done together or neither", status));
      if (done_seen && status[STATUS_BIST_BUSY])
        fail("bist_busy rose again after bist_done");
      if (status[STATUS_BIST_DONE]) begin
        done_seen = 1'b1;
        if (status[STATUS_CLEAR_BUSY]) clear_after_done = 1'b1;
      end
      if (status[STATUS_BIST_BUSY] && polls == 2) begin
        spi_write(ADDR_COMMAND, 32'h2);
        spi_write(ADDR_COMMAND, 32'h1);
      end
      spi_read(ADDR_BIST_RESULT, result);
      if (result !== 32'h0) fail($sformatf("BIST_RESULT reads %08h", result));
      if (done_seen && !status[STATUS_CLEAR_BUSY] && status[STATUS_IDLE]) break;
    end
    watch_pause = 1'b0;
    if (!done_seen) fail("BIST did not finish");
    $display("BIST ended after %0d status polls, clear %0s seen running", polls, clear_after_done ? "was" : "not");
    check_status(32'hC, 32'h70F, "after BIST");
    wait_pause_released("after BIST");
    check_frame(0, FULL_FRAME);

    // the sine table is reloaded after BIST
    set_control(32'h0);
    run_block(0);
    set_control(32'h3);
    send(1);
    wait_idle();
    check_frame(1, 4096);

    // bist_start during a clear is ignored
    spi_write(ADDR_COMMAND, 32'h1);
    spi_write(ADDR_COMMAND, 32'h2);
    for (polls = 0; polls < 20; polls++) begin
      read_status(status);
      if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE])
        fail($sformatf("STATUS after bist_start during a clear reads %08h", status));
      if (polls > 2 && !status[STATUS_CLEAR_BUSY]) break;
    end
    check_frame(2, 4096);
    check_idle_in_sweep(2);
    run_second_bist();

    // sweep open across BIST, which keeps the sine entry of its header
    run_block(2);
    sweep_across_command(5, 32'h2);
    spi_check(ADDR_BIST_RESULT, 32'h0, "after BIST in a sweep");
    check_frame(4, 512);

    // a core reset clears bist_done
    core_soft_reset();
    first_access_after_core_reset();
    wait_clear_done();
    check_status(32'h8, 32'h70F, "after a core reset following BIST");
    spi_check(ADDR_BIST_RESULT, 32'h0, "after a core reset");
    final_status(32'h8);
  endtask

  // The clear after a BIST must release the pause of an enabled port. The
  // interface states no bound, and 2 us is far beyond the synchronizers.
  task automatic wait_pause_released(input string what);
    for (int guard = 0; vid_pause_o !== 1'b0; guard++) begin
      if (guard > 100) begin
        fail($sformatf("vid_pause_o still high 2 us %s with input enabled", what));
        return;
      end
      @(negedge vid_clk_i);
    end
  endtask

  // STATUS.idle read between the two markers of a sweep whose samples all
  // fall outside the mosaic. No update is queued and every credit is home,
  // but the projection holds a word in every cycle, so idle must read 0.
  localparam int IDLE_READS_MINIMUM = 10;

  task automatic check_idle_in_sweep(input int number);
    logic [31:0] status;
    int          markers;
    int          reads;

    markers = u_video.marker_count;
    start(number);
    wait_marker(markers + 1);
    reads = 0;
    while (u_video.marker_count < markers + 2) begin
      read_status(status);
      reads++;
      if (status[STATUS_IDLE] !== 1'b0)
        fail($sformatf("STATUS reads %08h with idle set while a sweep of dropped samples streams", status));
    end
    if (reads < IDLE_READS_MINIMUM)
      fail($sformatf("bench timing: %0d STATUS reads during the sweep of dropped samples", reads));
    wait_idle();
    check_status(32'hC, 32'h70F, "after the sweep of dropped samples");
    $display("STATUS read %0d times while a sweep of dropped samples streamed", reads);
  endtask

  // A second BIST after the same reset, on a written raster. bist_done of
  // the first stays set, and the clear must not start before BIST ends.
  task automatic run_second_bist();
    logic [31:0] status;
    bit          ended;
    int          polls;

    send(3);
    wait_idle();
    spi_write(ADDR_COMMAND, 32'h2);
    wait_until(clock_48_time() + 300.0);
    pause_low_at = 0.0;
    watch_pause  = 1'b1;
    ended        = 1'b0;
    for (polls = 0; polls < 600 && !ended; polls++) begin
      read_status(status);
      check_paused_at_request(status);
      if (polls == 0 && status[STATUS_BIST_BUSY] !== 1'b1)
        fail($sformatf("STATUS right after the second bist_start reads %08h", status));
      if (status[STATUS_BIST_DONE] !== 1'b1)
        fail($sformatf("STATUS during the second BIST reads %08h, bist_done of the first lost", status));
      if (status[STATUS_BIST_BUSY] && status[STATUS_CLEAR_BUSY])
        fail($sformatf("STATUS during the second BIST reads %08h, clear running before BIST ended", status));
      ended = !status[STATUS_BIST_BUSY] && !status[STATUS_CLEAR_BUSY] && status[STATUS_IDLE];
    end
    watch_pause = 1'b0;
    if (!ended) fail("second BIST did not finish");
    $display("second BIST ended after %0d status polls", polls);
    spi_check(ADDR_BIST_RESULT, 32'h0, "after the second BIST");
    check_status(32'hC, 32'h70F, "after the second BIST");
    wait_pause_released("after the second BIST");

    // sine table again, then traffic
    set_control(32'h0);
    run_block(0);
    set_control(32'h3);
    send(4);
    wait_idle();

    // Readout with input disabled and rd_ready_i in bursts. The frame also
    // shows that the clear after the second BIST removed the earlier traffic.
    set_control(32'h0);
    wait_until(clock_48_time() + 1000.0);
    check_pause_high = 1'b1;
    u_readout.ready_pattern = READY_BURSTY;
    check_frame(3, 4096);
  endtask

  // ==========================================================================
  // Run: forwarding
  // ==========================================================================

  task automatic run_forwarding();
    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_RANDOM;
    u_readout.mode          = MODE_STATIC;
    u_readout.static_frame  = 0;
    set_control(32'h3);
    send(0);
    send(1);
    send(2);
    wait_idle();
    check_frame(1, FULL_FRAME);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: rate
  // ==========================================================================

  task automatic run_rate();
    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_HIGH;
    u_readout.mode          = MODE_STATIC;
    u_readout.static_frame  = 0;
    set_control(32'h3);
    for (int group = 0; group < 8; group++) begin
      u_video.clear_measure();
      send(group);
      report_rate($sformatf("rate group %0d", group), 1'b1);
    end
    wait_idle();
    check_frame(1, FULL_FRAME);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    real nominal_ns;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_HIGH;
    set_control(32'h3);

    // 8-word sweeps lose nothing
    u_video.clear_measure();
    send(0);
    report_rate("8-word sweeps", 1'b0);
    wait_idle();
    check_status(32'h8, 32'h70F, "after 8-word sweeps");

    // One-word sweeps with clk_i at the video period. The core then drains
    // fewer words than the FPGA may still send after the pause, so only the
    // pause threshold keeps the FIFO from overflowing.
    nominal_ns = period_ns;
    period_ns  = 20.0;
    send(5);
    wait_idle();
    period_ns = nominal_ns;
    check_status(32'h8, 32'h70F, "after one-word sweeps with a slow core clock");

    // header runs of other lengths
    send(1);
    wait_idle();
    check_status(32'h208, 32'h70F, "after header runs of other lengths");
    spi_write(ADDR_STATUS, 32'h200);
    check_frame(0, 4096);

    // header word 1 first after a video soft reset
    start(2);
    wait_hold();
    wait_chip_idle();
    check_status(32'h8, 32'h70F, "before the video soft reset");
    core_soft_reset(2'b10);
    u_video.release_hold();
    wait_idle();
    check_status(32'h208, 32'h70F, "after header word 1 first");
    spi_write(ADDR_STATUS, 32'h200);
    check_frame(1, 4096);

    // header word 1 first after a core soft reset
    start(3);
    wait_hold();
    wait_chip_idle();
    core_soft_reset();
    first_access_after_core_reset();
    wait_clear_done();
    run_block(1);
    set_control(32'h3);
    u_video.release_hold();
    wait_idle();
    check_status(32'h208, 32'h70F, "after header word 1 first");
    spi_write(ADDR_STATUS, 32'h200);
    check_frame(2, 4096);

    // header word 1 first after rst_n_i
    start(4);
    wait_hold();
    wait_chip_idle();
    pin_reset(200.0);
    first_access_after_core_reset();
    wait_clear_done();
    run_block(0);
    run_block(1);
    set_control(32'h3);
    u_video.release_hold();
    wait_idle();
    check_status(32'h208, 32'h70F, "after header word 1 first");
    spi_write(ADDR_STATUS, 32'h200);
    check_frame(3, FULL_FRAME);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: age
  // ==========================================================================

  localparam int AGE_TICK_FAST = 4096;

  task automatic run_age();
    int epoch;
    int frozen;

    spi_write(ADDR_AGE_TICK, AGE_TICK_FAST);
    first_access_after_core_reset();
    wait_clear_done();
    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_RANDOM;
    u_readout.mode          = MODE_STATIC;
    u_readout.static_frame  = 0;
    set_control(32'h3);
    read_epoch(epoch, 1'b0);
    $display("first stamps at epoch %0d", epoch);
    send(0);
    wait_idle();
    set_control(32'h0);
    run_block(2);
    set_control(32'h3);

    // fast rays, every sample in a new tile, with readout running
    wait_epoch(8, AGE_TICK_FAST);
    send(1);
    wait_idle();
    check_frame(1, 2048);

    // restamped while the old stamps are scrubbed
    set_control(32'h1);
    wait_epoch(136, AGE_TICK_FAST);
    u_readout.mode = MODE_STATIC;
    set_control(32'h3);
    send(2);
    wait_epoch(137, AGE_TICK_FAST);
    send(3);
    wait_epoch(138, AGE_TICK_FAST);
    send(4);
    wait_idle();
    check_frame(2, 2048);
    set_control(32'h1);

    // stamps on both sides of the epoch wrap
    for (int step = 0; step < 5; step++) begin
      wait_epoch(248 + step, AGE_TICK_FAST);
      send(5 + step);
    end
    wait_epoch(4, AGE_TICK_FAST);
    spi_write(ADDR_AGE_TICK, 32'hFF_FFFF);
    wait_core_cycles(2 * AGE_TICK_FAST);
    read_epoch(frozen, 1'b0);
    wait_core_cycles(2 * AGE_TICK_FAST);
    read_epoch(epoch, 1'b0);
    if (epoch != frozen) fail($sformatf("EPOCH moved from %0d to %0d with AGE_TICK at its maximum", frozen, epoch));
    if (frozen != 4 && frozen != 5) fail($sformatf("EPOCH settled at %0d, expected 4 or 5", frozen));
    $display("epoch held at %0d", frozen);
    wait_idle();

    // stamp 250 is 9 epochs old at epoch 4
    spi_write(ADDR_STALE_LIMIT, 9 + frozen - 4);
    check_frame(3, 2048);
    spi_write(ADDR_STALE_LIMIT, 8 + frozen - 4);
    check_frame(4, 2048);
    spi_write(ADDR_STALE_LIMIT, 10 + frozen - 4);
    check_frame(6, 2048);
    spi_write(ADDR_STALE_LIMIT, 9 + frozen - 4);
    check_frame(5, FULL_FRAME);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Run: clear
  // ==========================================================================

  task automatic run_clear();
    logic [31:0] status;

    run_block(0);
    run_block(1);
    u_readout.ready_pattern = READY_RANDOM;
    set_control(32'h3);

    // clear while the banks hold the words just merged
    send(0);
    wait_idle();
    spi_write(ADDR_COMMAND, 32'h1);
    read_status(status);
    if (status[STATUS_CLEAR_BUSY] !== 1'b1) fail($sformatf("STATUS after COMMAND.clear reads %08h", status));
    wait_clear_done();
    send(1);
    wait_idle();
    check_frame(0, 1024);

    // clear in traffic, twice
    for (int i = 0; i < 2; i++) begin
      start(2 + i);
      wait_marker(i + 1);
      spi_write(ADDR_COMMAND, 32'h1);
      wait_idle();
      check_frame(1 + i, i == 0 ? 4096 : FULL_FRAME, i, i, 1'b1);
    end

    // sweep open across a clear
    set_control(32'h0);
    run_block(2);
    sweep_across_command(4, 32'h1);
    check_frame(3, 512);
    final_status(32'h8);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_us;
  bit started = 1'b0;

  initial begin
    rst_n_i     = 1'b1;
    scan_en_i   = 1'b0;
    scan_in_i   = 4'h0;
    test_mode_i = 1'b0;
    u_readout.exempt = 1'b1;
    void'($value$plusargs("test=%s", test));
    load_cases();

    case (test)
      "workload":      watchdog_us = 3000;
      "resets":        watchdog_us = 6000;
      "reset_min":     watchdog_us = 9000;
      "readout_ready": watchdog_us = 6000;
      "registers":     watchdog_us = 6000;
      "bist":          watchdog_us = 6000;
      "forwarding":    watchdog_us = 3000;
      "rate":          watchdog_us = 3000;
      "framing":       watchdog_us = 4000;
      "age":           watchdog_us = 16000;
      "clear":         watchdog_us = 4000;
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset. rst_n_i stays high for 300 ns with the clocks running,
    // so that every reset synchronizer has risen, and then falls. The edge
    // then reaches every internal reset, because a register behind a closed
    // clock gate takes its asynchronous reset in simulation only on an edge,
    // whereas on silicon the low level alone holds it. The SPI flops take
    // rst_n_i itself, whose clock does not run yet.
    #300.0;
    rst_n_i = 1'b0;
    #199.0;
    if (vid_pause_o !== 1'b1) fail($sformatf("vid_pause_o is %b in reset", vid_pause_o));
    if (rd_valid_o !== 1'b0) fail($sformatf("rd_valid_o is %b in reset", rd_valid_o));
    if ({rd_data_o, rd_sof_o, rd_stale_o} !== 18'h0)
      fail($sformatf("rd_data_o %04h, rd_sof_o %b, rd_stale_o %b in reset", rd_data_o, rd_sof_o, rd_stale_o));
    rst_n_i = 1'b1;
    check_valid_low  = 1'b1;
    check_pause_high = 1'b1;
    #(10 * period_ns);
    @(negedge clk_i);
    #0.1;
    check_divider    = 1'b1;
    check_outputs    = 1'b1;
    u_readout.exempt = 1'b0;
    if (test != "age") begin
      first_access_after_core_reset();
      wait_clear_done();
    end
    started = 1'b1;
  end

  // One process a run, so that each compiles on its own
  initial begin wait (started); if (test == "workload")      begin run_workload();      finish_run(); end end
  initial begin wait (started); if (test == "resets")        begin run_resets();        finish_run(); end end
  initial begin wait (started); if (test == "reset_min")     begin run_reset_min();     finish_run(); end end
  initial begin wait (started); if (test == "readout_ready") begin run_readout_ready(); finish_run(); end end
  initial begin wait (started); if (test == "registers")     begin run_registers();     finish_run(); end end
  initial begin wait (started); if (test == "bist")          begin run_bist();          finish_run(); end end
  initial begin wait (started); if (test == "forwarding")    begin run_forwarding();    finish_run(); end end
  initial begin wait (started); if (test == "rate")          begin run_rate();          finish_run(); end end
  initial begin wait (started); if (test == "framing")       begin run_framing();       finish_run(); end end
  initial begin wait (started); if (test == "age")           begin run_age();           finish_run(); end end
  initial begin wait (started); if (test == "clear")         begin run_clear();         finish_run(); end end

endmodule
