// ============================================================================
// gad_registers.sv
// Core register file, clear and BIST sequencing
// ============================================================================

module gad_registers (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_por_n,
  input  logic        scan_enable,

  // SPI requests and replies
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_commit,
  input  logic [6:0]  req_address,
  input  logic [31:0] req_data,
  output logic        rsp_toggle,
  output logic [31:0] rsp_data,
  output logic        rsp_in_reset,
  output logic        rsp_write_dropped,

  // Configuration
  output logic        input_enable,
  output logic        readout_enable,
  output logic [23:0] age_tick,
  output logic [6:0]  stale_limit,

  // Site table
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic [31:0] cfg_rdata,

  // Sine table
  output logic        sine_request,
  output logic        sine_write,
  output logic [9:0]  sine_addr,
  output logic [31:0] sine_wdata,
  input  logic        sine_ack,
  input  logic [31:0] sine_rdata,

  // Clear and BIST sequencing
  output logic        hold,
  output logic        clear_start,
  output logic        bist_start,
  input  logic        fifo_empty,
  input  logic        projection_idle,
  input  logic [7:0]  bank_idle,
  input  logic        age_idle,
  input  logic        readout_idle,
  input  logic [7:0]  bank_clear_busy,
  input  logic        age_clear_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,

  // Status events
  input  logic        framing_error,
  input  logic        overflow,
  input  logic [7:0]  epoch
);

  localparam logic [31:0] ID_VALUE = 32'h4752_0001;

  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND     = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h03;
  localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDRESS_AGE_TICK    = 7'h05;
  localparam logic [6:0] ADDRESS_STALE_LIMIT = 7'h06;
  localparam logic [6:0] ADDRESS_EPOCH       = 7'h07;
  localparam logic [6:0] ADDRESS_SINE_ADDR   = 7'h08;
  localparam logic [6:0] ADDRESS_SINE_DATA   = 7'h09;

  localparam logic [23:0] AGE_TICK_RESET    = 24'h10_0000;
  localparam logic [6:0]  STALE_LIMIT_RESET = 7'd64;

  // Cycles from pausing the port until late video words have reached the FIFO
  localparam logic [5:0] PAUSE_SETTLE = 6'd63;
  // Consecutive quiet cycles under hold, covering the distribution hop
  localparam logic [5:0] HOLD_SETTLE  = 6'd7;
  // Cycles after clear_start before clear_busy is trusted
  localparam logic [5:0] CLEAR_SETTLE = 6'd3;

  // ==========================================================================
  // Request handler (rst_por_n only)
  // ==========================================================================

  // The synchronizer, the edge detector and the reply toggle survive a core
  // soft reset, so a request is never replayed when the core leaves reset.
  typedef enum logic [1:0] {
    HANDLER_IDLE,
    HANDLER_EXECUTE,
    HANDLER_SINE,
    HANDLER_SITE
  } handler_state_t;

  handler_state_t handler_state;

  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        command_write;
  logic        command_commit;
  logic [6:0]  command_address;
  logic [31:0] command_data;
  logic        dropped_pending;

  gad_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk_core),
    .rst_n    (rst_por_n),
    .async_in (req_toggle),
    .sync_out (request_sync)
  );

  assign request_new = request_sync ^ request_seen;

  // Address decode
  logic sine_data_access;
  logic site_access;
  logic table_access;
  logic table_open;
  logic table_refused;

  assign sine_data_access = command_address == ADDRESS_SINE_DATA;
  assign site_access      = (command_address[6:4] == 3'b001) | (command_address[6:4] == 3'b010);
  assign table_access     = sine_data_access | site_access;
  assign table_refused    = table_access & ~table_open;

  // Execution step
  // A read frame fetches its data with the first request and acts only on
  // its commit at clock 48: a SINE_DATA read steps SINE_ADDR and a refused
  // table read sets table_error then, as recorded at the first request.
  logic executing;
  logic fetch;
  logic read_commit;
  logic start_sine;
  logic start_site_read;
  logic register_write;
  logic write_refused;
  logic reply_now;
  logic [31:0] read_value;
  logic [31:0] reply_value;

  assign executing       = (handler_state == HANDLER_EXECUTE) & rst_core_n;
  assign fetch           = executing & ~command_commit;
  assign read_commit     = executing & command_commit & ~command_write;
  assign start_sine      = executing & sine_data_access & table_open & ~read_commit;
  assign start_site_read = fetch & site_access & table_open;
  assign register_write  = executing & command_write & ~table_refused;
  assign write_refused   = executing & command_write & table_refused;

  always_comb begin
    reply_now   = 1'b0;
    reply_value = '0;
    case (handler_state)
      HANDLER_EXECUTE: begin
        reply_now   = ~(start_sine | start_site_read);
        reply_value = read_value;
      end
      HANDLER_SINE: begin
        reply_now   = sine_ack | ~rst_core_n;
        reply_value = sine_rdata;
      end
      HANDLER_SITE: begin
        reply_now   = 1'b1;
        reply_value = cfg_rdata;
      end
      default: ;
    endcase
    if (!rst_core_n || command_write) begin
      reply_value = '0;
    end
  end

  // One gate serves the command, the reply and the settings. Each register
  // keeps its own load condition, so the gate only removes the idle cycles.
  // Its enable is assigned with the settings below.
  logic register_load;
  logic register_clk;

  gad_clock_gate u_register_gate (
    .clk         (clk_core),
    .enable      (register_load),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  logic command_load;

  assign command_load = (handler_state == HANDLER_IDLE) & request_new;

  always_ff @(posedge register_clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      request_seen    <= 1'b0;
      command_write   <= 1'b0;
      command_commit  <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else if (command_load) begin
      request_seen    <= request_sync;
      command_write   <= req_write;
      command_commit  <= req_commit;
      command_address <= req_address;
      command_data    <= req_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_por_n) begin
    if (!rst_por_n) begin
      handler_state <= HANDLER_IDLE;
    end else begin
      case (handler_state)
        HANDLER_IDLE: begin
          if (request_new) begin
            handler_state <= HANDLER_EXECUTE;
          end
        end
        HANDLER_EXECUTE: begin
          if (start_sine) begin
            handler_state <= HANDLER_SINE;
          end else if (start_site_read) begin
            handler_state <= HANDLER_SITE;
          end else begin
            handler_state <= HANDLER_IDLE;
          end
        end
        default: begin
          if (reply_now) begin
            handler_state <= HANDLER_IDLE;
          end
        end
      endcase
    end
  end

  // Reply and dropped-write flag
  // The first request reports the flag and the commit clears it, so a frame
  // cut before clock 48 leaves it for the next status. A write commit then
  // sets it again when the core is in reset.
  always_ff @(posedge register_clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      rsp_toggle        <= 1'b0;
      rsp_data          <= '0;
      rsp_in_reset      <= 1'b0;
      rsp_write_dropped <= 1'b0;
      dropped_pending   <= 1'b0;
    end else if (reply_now) begin
      rsp_toggle   <= ~rsp_toggle;
      rsp_data     <= reply_value;
      rsp_in_reset <= ~rst_core_n;
      if (!command_commit) begin
        rsp_write_dropped <= dropped_pending;
      end else if (command_write) begin
        dropped_pending <= ~rst_core_n;
      end else begin
        dropped_pending <= 1'b0;
      end
    end
  end

  // Table strobes
  always_ff @(posedge clk_core or negedge rst_por_n) begin
    if (!rst_por_n) begin
      sine_request <= 1'b0;
      cfg_write    <= 1'b0;
    end else begin
      sine_request <= start_sine;
      cfg_write    <= register_write & site_access;
    end
  end

  assign cfg_addr   = command_address;
  assign cfg_data   = command_data;
  assign sine_write = command_write;
  assign sine_wdata = command_data;

  // ==========================================================================
  // Register file (rst_core_n)
  // ==========================================================================

  logic       write_control;
  logic       write_command;
  logic       write_status;
  logic       write_age_tick;
  logic       write_stale_limit;
  logic       write_sine_addr;
  logic       sine_done;

  assign write_control     = register_write & (command_address == ADDRESS_CONTROL);
  assign write_command     = register_write & (command_address == ADDRESS_COMMAND);
  assign write_status      = register_write & (command_address == ADDRESS_STATUS);
  assign write_age_tick    = register_write & (command_address == ADDRESS_AGE_TICK);
  assign write_stale_limit = register_write & (command_address == ADDRESS_STALE_LIMIT);
  assign write_sine_addr   = register_write & (command_address == ADDRESS_SINE_ADDR);
  assign sine_done         = (handler_state == HANDLER_SINE) & sine_ack & rst_core_n;

  logic [1:0] control;
  logic [9:0] sine_address;
  logic       sine_read_pending;
  logic       sine_step;
  logic       settings_load;

  assign sine_step = (sine_done & command_write) | (read_commit & sine_read_pending);

  // The reset terms clock the group while a power-up reset is held
  assign settings_load = write_control | write_age_tick | write_stale_limit |
                         write_sine_addr | sine_done | fetch | read_commit;
  assign register_load = command_load | reply_now | settings_load | !rst_por_n | !rst_core_n;

  always_ff @(posedge register_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control           <= '0;
      age_tick          <= AGE_TICK_RESET;
      stale_limit       <= STALE_LIMIT_RESET;
      sine_address      <= '0;
      sine_read_pending <= 1'b0;
    end else begin
      if (write_control) begin
        control <= command_data[1:0];
      end
      if (write_age_tick) begin
        age_tick <= command_data[23:0];
      end
      if (write_stale_limit) begin
        stale_limit <= command_data[6:0];
      end
      if (write_sine_addr) begin
        sine_address <= command_data[9:0];
      end else if (sine_step) begin
        sine_address <= sine_address + 10'd1;
      end
      if (sine_done && !command_write) begin
        sine_read_pending <= 1'b1;
      end else if (fetch || read_commit) begin
        sine_read_pending <= 1'b0;
      end
    end
  end

  assign sine_addr      = sine_address;
  assign readout_enable = control[1];

  // Status flags, set wins over write-1-to-clear
  logic table_error;
  logic refused_pending;
  logic framing_error_flag;
  logic overflow_flag;
  logic status_idle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_error        <= 1'b0;
      refused_pending    <= 1'b0;
      framing_error_flag <= 1'b0;
      overflow_flag      <= 1'b0;
      status_idle        <= 1'b0;
    end else begin
      table_error        <= write_refused | (read_commit & refused_pending) |
                            (table_error & ~(write_status & command_data[8]));
      if (fetch) begin
        refused_pending <= table_refused;
      end else if (read_commit) begin
        refused_pending <= 1'b0;
      end
      framing_error_flag <= framing_error |
                            (framing_error_flag & ~(write_status & command_data[9]));
      overflow_flag      <= overflow |
                            (overflow_flag & ~(write_status & command_data[10]));
      status_idle        <= fifo_empty & projection_idle & (&bank_idle) & age_idle;
    end
  end

  // ==========================================================================
  // Clear and BIST sequence (rst_core_n)
  // ==========================================================================

  // A core reset starts the sequence in the drain step, so every core reset
  // is followed by a clear. The port is paused by input_enable first, and hold
  // is raised only once the FIFO and the projection have drained.
  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_DRAIN,
    SEQUENCE_HOLD,
    SEQUENCE_BIST,
    SEQUENCE_CLEAR,
    SEQUENCE_WAIT
  } sequence_state_t;

  sequence_state_t sequence_state;
  sequence_state_t sequence_next;

  logic       sequence_bist;
  logic [5:0] settle;
  logic [5:0] settle_next;
  logic       drained;
  logic       quiet;
  logic       clearing;
  logic       command_clear;
  logic       command_bist;
  logic       bist_finished;

  assign drained       = fifo_empty & projection_idle & (&bank_idle) & age_idle;
  assign quiet         = (&bank_idle) & age_idle & readout_idle;
  assign clearing      = (|bank_clear_busy) | age_clear_busy;
  assign command_clear = write_command & command_data[0];
  assign command_bist  = write_command & command_data[1];
  assign bist_finished = (sequence_state == SEQUENCE_BIST) & bist_done;

  always_comb begin
    sequence_next = sequence_state;
    settle_next   = settle + 6'd1;
    case (sequence_state)
      SEQUENCE_IDLE: begin
        settle_next = '0;
        if (command_clear || command_bist) begin
          sequence_next = SEQUENCE_DRAIN;
        end
      end
      SEQUENCE_DRAIN: begin
        if (settle == PAUSE_SETTLE) begin
          settle_next = settle;
          if (drained) begin
            sequence_next = SEQUENCE_HOLD;
            settle_next   = '0;
          end
        end
      end
      SEQUENCE_HOLD: begin
        if (!quiet) begin
          settle_next = '0;
        end else if (settle == HOLD_SETTLE) begin
          sequence_next = sequence_bist ? SEQUENCE_BIST : SEQUENCE_CLEAR;
          settle_next   = '0;
        end
      end
      SEQUENCE_BIST: begin
        settle_next = '0;
        if (bist_done) begin
          sequence_next = SEQUENCE_CLEAR;
        end
      end
      SEQUENCE_CLEAR: begin
        if (settle == CLEAR_SETTLE) begin
          sequence_next = SEQUENCE_WAIT;
        end
      end
      default: begin
        settle_next = '0;
        if (!clearing) begin
          sequence_next = SEQUENCE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_state <= SEQUENCE_DRAIN;
      settle         <= '0;
      sequence_bist  <= 1'b0;
      hold           <= 1'b0;
      clear_start    <= 1'b0;
      bist_start     <= 1'b0;
      input_enable   <= 1'b0;
    end else begin
      sequence_state <= sequence_next;
      settle         <= settle_next;
      if (sequence_state == SEQUENCE_IDLE) begin
        sequence_bist <= command_bist;
      end else if (bist_finished) begin
        sequence_bist <= 1'b0;
      end
      hold           <= (sequence_next != SEQUENCE_IDLE) & (sequence_next != SEQUENCE_DRAIN);
      clear_start    <= (sequence_next == SEQUENCE_CLEAR) & (sequence_state != SEQUENCE_CLEAR);
      bist_start     <= (sequence_next == SEQUENCE_BIST) & (sequence_state != SEQUENCE_BIST);
      input_enable   <= (sequence_next == SEQUENCE_IDLE) & (write_control ? command_data[0] : control[0]);
    end
  end

  // BIST result
  logic [9:0] bist_result;
  logic       bist_done_flag;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_result    <= '0;
      bist_done_flag <= 1'b0;
    end else if (bist_finished) begin
      bist_result    <= bist_fail;
      bist_done_flag <= 1'b1;
    end
  end

  // Table access needs input disabled, the datapath idle and no BIST running
  logic clear_running;
  logic bist_running;

  assign clear_running = (sequence_state != SEQUENCE_IDLE) & ~sequence_bist;
  assign bist_running  = sequence_bist | bist_busy;
  assign table_open    = ~control[0] & status_idle & ~bist_running;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (command_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONTROL:     read_value[1:0] = control;
      ADDRESS_STATUS: begin
        read_value[0]  = clear_running;
        read_value[1]  = bist_running;
        read_value[2]  = bist_done_flag;
        read_value[3]  = status_idle;
        read_value[8]  = table_error;
        read_value[9]  = framing_error_flag;
        read_value[10] = overflow_flag;
      end
      ADDRESS_BIST_RESULT: read_value[9:0] = bist_result;
      ADDRESS_AGE_TICK:    read_value[23:0] = age_tick;
      ADDRESS_STALE_LIMIT: read_value[6:0] = stale_limit;
      ADDRESS_EPOCH:       read_value[7:0] = epoch;
      ADDRESS_SINE_ADDR:   read_value[9:0] = sine_address;
      default:             read_value = '0;
    endcase
  end

endmodule
