// ============================================================================
// gad_projection.sv
// Framing, header engine, sine table, stepping and credits
// ============================================================================

module gad_projection #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         mem_disable,
  input  logic         scan_enable,

  // Ingress FIFO head
  input  logic         word_valid,
  input  logic [15:0]  word_data,
  input  logic         word_hdr,
  output logic         word_ready,
  input  logic         word_flush,

  // Registers
  input  logic         hold,
  output logic         idle,
  output logic         framing_error,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [31:0]  cfg_rdata,
  input  logic         sine_request,
  input  logic         sine_write,
  input  logic [9:0]   sine_addr,
  input  logic [31:0]  sine_wdata,
  output logic         sine_ack,
  output logic [31:0]  sine_rdata,

  // Updates and stamps
  output logic         upd_valid,
  output logic [2:0]   upd_bank,
  output logic [29:0]  upd_entry,
  input  logic [7:0]   credit,
  output logic         stamp_valid,
  output logic [11:0]  stamp_tile,

  // Memory BIST
  input  logic [16:0]  bist_bus,
  output logic         bist_fail
);

  // ==========================================================================
  // Site table
  // ==========================================================================

  logic [15:0] site_origin_x;
  logic [15:0] site_origin_y;
  logic [15:0] site_scale;
  logic [11:0] site_north;
  logic        site_mode;
  logic [7:0]  site_weight;

  gad_projection_sites u_sites (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_enable (scan_enable),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_rdata   (cfg_rdata),
    .lookup      (word_valid),
    .site        (word_data[14:12]),
    .origin_x    (site_origin_x),
    .origin_y    (site_origin_y),
    .scale       (site_scale),
    .north       (site_north),
    .mode        (site_mode),
    .weight      (site_weight)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================

  // run counts consecutive header words, saturating at three. A run of two
  // followed by a data word starts a sweep. Any other run is a framing
  // error, and data words are discarded until the next run of two.
  localparam logic [1:0] RUN_NONE  = 2'd0;
  localparam logic [1:0] RUN_ONE   = 2'd1;
  localparam logic [1:0] RUN_TWO   = 2'd2;
  localparam logic [1:0] RUN_LONG  = 2'd3;

  logic [1:0] run;
  logic       sweep_open;
  logic       header_ready;
  logic       stepper_accept;
  logic       pop;
  logic       pop_header;
  logic       pop_data;
  logic       header_start;
  logic       range_load;
  logic       sweep_start;
  logic       sweep_word;
  logic       header_abort;
  logic       error_run_long;
  logic       error_run_one;

  // Word 0 waits while a sine table access takes the SRAM address register
  always_comb begin
    word_ready = 1'b0;
    if (!word_flush) begin
      if (word_hdr) begin
        word_ready = (run != RUN_NONE) | !sine_request;
      end else if (run == RUN_TWO) begin
        word_ready = header_ready & stepper_accept;
      end else if (run == RUN_NONE && sweep_open) begin
        word_ready = stepper_accept;
      end else begin
        word_ready = 1'b1;
      end
    end
  end

  assign pop            = word_valid & word_ready;
  assign pop_header     = pop & word_hdr;
  assign pop_data       = pop & !word_hdr;
  assign header_start   = pop_header & (run == RUN_NONE);
  assign range_load     = pop_header & (run == RUN_ONE);
  assign error_run_long = pop_header & (run == RUN_TWO);
  assign error_run_one  = pop_data & (run == RUN_ONE);
  assign sweep_start    = pop_data & (run == RUN_TWO);
  assign sweep_word     = pop_data & (sweep_start | ((run == RUN_NONE) & sweep_open));
  assign header_abort   = word_flush | error_run_long | error_run_one;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run           <= RUN_NONE;
      sweep_open    <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= error_run_long | error_run_one;
      if (word_flush) begin
        run        <= RUN_NONE;
        sweep_open <= 1'b0;
      end else if (pop_header) begin
        sweep_open <= 1'b0;
        if (run != RUN_LONG) begin
          run <= run + 2'd1;
        end
      end else if (pop_data) begin
        run <= RUN_NONE;
        if (sweep_start) begin
          sweep_open <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Header engine
  // ==========================================================================

  logic [9:0]         engine_address;
  logic [31:0]        sine_capture;
  logic signed [35:0] header_start_x;
  logic signed [35:0] header_start_y;
  logic signed [16:0] header_step_x;
  logic signed [16:0] header_step_y;
  logic               header_mode;
  logic [7:0]         header_weight;

  gad_projection_header u_header (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_enable  (scan_enable),
    .start        (header_start),
    .azimuth      (word_data[11:0]),
    .north        (site_north),
    .origin_x     (site_origin_x),
    .origin_y     (site_origin_y),
    .scale        (site_scale),
    .mode         (site_mode),
    .weight       (site_weight),
    .sine_address (engine_address),
    .range_load   (range_load),
    .start_range  (word_data),
    .sine_data    (sine_capture),
    .abort        (header_abort),
    .take         (sweep_start),
    .ready        (header_ready),
    .start_x      (header_start_x),
    .start_y      (header_start_y),
    .step_x       (header_step_x),
    .step_y       (header_step_y),
    .sweep_mode   (header_mode),
    .sweep_weight (header_weight)
  );

  // ==========================================================================
  // Stepper and credits
  // ==========================================================================

  logic       issue;
  logic [2:0] issue_bank;
  logic [7:0] has_credit;
  logic       credits_home;
  logic       stepper_busy;

  gad_projection_stepper u_stepper (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .load        (sweep_word),
    .load_start  (sweep_start),
    .load_data   (word_data),
    .start_x     (header_start_x),
    .start_y     (header_start_y),
    .step_x      (header_step_x),
    .step_y      (header_step_y),
    .mode        (header_mode),
    .weight      (header_weight),
    .accept      (stepper_accept),
    .hold        (hold),
    .has_credit  (has_credit),
    .issue       (issue),
    .issue_bank  (issue_bank),
    .busy        (stepper_busy),
    .upd_valid   (upd_valid),
    .upd_bank    (upd_bank),
    .upd_entry   (upd_entry),
    .stamp_valid (stamp_valid),
    .stamp_tile  (stamp_tile)
  );

  gad_projection_credits #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_credits (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .issue      (issue),
    .issue_bank (issue_bank),
    .credit     (credit),
    .has_credit (has_credit),
    .all_home   (credits_home)
  );

  // A header held by the engine is not counted, because it issues nothing
  // until its data arrives and input may be disabled between its words.
  assign idle = !stepper_busy & credits_home;

  // ==========================================================================
  // Sine table port
  // ==========================================================================

  // Address, enable and data registers sit at the macro pins. A register
  // access takes the port in its request cycle and is answered three cycles
  // later with the captured word.
  logic [9:0]  sram_address;
  logic        sram_enable;
  logic        sram_write;
  logic [31:0] sram_data;
  logic [2:1]  access_stage;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      access_stage <= '0;
      sine_ack     <= 1'b0;
    end else begin
      sram_enable  <= sine_request | header_start;
      sram_write   <= sine_request & sine_write;
      access_stage <= {access_stage[1], sine_request};
      sine_ack     <= access_stage[2];
    end
  end

  always_ff @(posedge clk_core) begin
    if (sine_request) begin
      sram_address <= sine_addr;
    end else if (header_start) begin
      sram_address <= engine_address;
    end
  end

  logic sram_data_load;
  logic sram_data_clk;

  assign sram_data_load = sine_request;

  gad_clock_gate u_sram_data_gate (
    .clk         (clk_core),
    .enable      (sram_data_load),
    .test_enable (scan_enable),
    .gated_clk   (sram_data_clk)
  );

  always_ff @(posedge sram_data_clk) begin
    sram_data <= sine_wdata;
  end

  assign sine_rdata = sine_capture;

  // ==========================================================================
  // Sine table SRAM and BIST collar
  // ==========================================================================

  logic        bist_block;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [9:0]  bist_address;
  logic [31:0] bist_data;
  logic [31:0] sram_q;
  logic        memory_enable;

  assign memory_enable = sram_enable & !mem_disable & !bist_block;

  gad_sram_1p_1024x32 u_sine (
    .clk                (clk_core),
    .enable             (memory_enable),
    .write              (sram_write),
    .read               (!sram_write),
    .address            (sram_address),
    .data               (sram_data),
    .mask               ('1),
    .q                  (sram_q),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          ('1)
  );

  // Captured at the macro pins with no logic in front. q changes only on an
  // edge that reads, from the functional or the BIST pins, so the capture is
  // clocked on the edge after each read and holds exactly the macro's q.
  logic sine_read;
  logic sine_capture_load;
  logic sine_capture_clk;

  assign sine_read = bist_enable ? (bist_memory_enable & bist_read) : (memory_enable & !sram_write);

  always_ff @(posedge clk_core) begin
    sine_capture_load <= sine_read;
  end

  gad_clock_gate u_sine_capture_gate (
    .clk         (clk_core),
    .enable      (sine_capture_load),
    .test_enable (scan_enable),
    .gated_clk   (sine_capture_clk)
  );

  always_ff @(posedge sine_capture_clk) begin
    sine_capture <= sram_q;
  end

  gad_bist_collar #(
    .DATA_WIDTH (32)
  ) u_bist_collar (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .mem_disable        (mem_disable),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail),
    .bist_block         (bist_block),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .capture            (sine_capture)
  );

endmodule
