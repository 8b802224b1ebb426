// ============================================================================
// gad_tb_video.sv
// Front-end FPGA model driving the video port
// ============================================================================

`timescale 1ns / 1ps

module gad_tb_video (
  input  logic        vid_clk,
  input  logic        pause,
  output logic [15:0] data,
  output logic        valid,
  output logic        hdr
);

  localparam int STREAM_WORDS = 65536;
  localparam int SEGMENTS     = 256;

  localparam logic [3:0] OP_WORD        = 4'h1;
  localparam logic [3:0] OP_IDLE        = 4'h2;
  localparam logic [3:0] OP_HOLD        = 4'h3;
  localparam logic [3:0] OP_MARKER      = 4'h4;
  localparam logic [3:0] OP_MEASURE_ON  = 4'h5;
  localparam logic [3:0] OP_MEASURE_OFF = 4'h6;
  localparam logic [3:0] OP_SEGMENT     = 4'hE;
  localparam logic [3:0] OP_END         = 4'hF;

  logic [23:0] stream [0:STREAM_WORDS-1];
  int          segment_start [0:SEGMENTS-1];
  bit          loaded;

  // ==========================================================================
  // Controls and counters
  // ==========================================================================

  int  latency          = 4;
  bit  violate          = 1'b0;
  bit  busy             = 1'b0;
  bit  abort_request    = 1'b0;
  int  releases         = 0;
  int  holding          = 0;
  int  marker_count     = 0;
  int  words_sent       = 0;
  int  measure_offered  = 0;
  int  measure_accepted = 0;
  int  pause_rises      = 0;
  bit  measuring        = 1'b0;

  int  position;
  int  idle_left;
  bit  seen;
  bit  seen_previous;
  int  cycles_seen;

  initial begin
    data  = '0;
    valid = 1'b0;
    hdr   = 1'b0;
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load(input string path);
    int handle;
    for (int i = 0; i < STREAM_WORDS; i++) stream[i] = {OP_END, 20'h0};
    for (int i = 0; i < SEGMENTS; i++) segment_start[i] = -1;
    handle = $fopen(path, "r");
    loaded = handle != 0;
    if (loaded) begin
      $fclose(handle);
      $readmemh(path, stream);
    end
    for (int i = 0; i < STREAM_WORDS; i++) begin
      if (stream[i][23:20] == OP_SEGMENT) segment_start[stream[i][7:0]] = i + 1;
    end
  endtask

  function automatic bit has_segment(input int number);
    return segment_start[number] >= 0;
  endfunction

  // ==========================================================================
  // Sending
  // ==========================================================================

  // Starts a segment and returns at once; the stream runs on the clock edges.
  task automatic start(input int number);
    position      = segment_start[number];
    idle_left     = 0;
    abort_request = 1'b0;
    releases      = 0;
    holding       = 0;
    busy          = 1'b1;
  endtask

  task automatic send(input int number);
    start(number);
    wait (!busy);
  endtask

  task automatic release_hold();
    releases++;
  endtask

  task automatic abort();
    abort_request = 1'b1;
    wait (!busy);
  endtask

  function automatic int offered_percent_thousandths();
    if (measure_offered == 0) return 100000;
    return int'((longint'(measure_accepted) * 100000) / measure_offered);
  endfunction

  task automatic clear_measure();
    measure_offered  = 0;
    measure_accepted = 0;
    pause_rises      = 0;
  endtask

  // ==========================================================================
  // Word for the next rising edge
  // ==========================================================================

  // The word for edge e+1 is driven half a cycle before it, from the pause
  // launched at edge e, which the FPGA sees at edge e+1.
  always @(negedge vid_clk) begin
    bit allowed;
    bit sent;
    bit advance;

    seen_previous = seen;
    seen          = pause;

    if (seen && !seen_previous) begin
      cycles_seen = 0;
      if (measuring) pause_rises++;
    end else if (seen) begin
      cycles_seen++;
    end
    // The edge that first shows pause high still takes a word, and so does
    // each of the next latency edges, the longest stop that the port allows.
    allowed = violate || !seen || (cycles_seen <= latency);

    sent  = 1'b0;
    valid <= 1'b0;
    hdr   <= 1'($urandom);
    data  <= 16'($urandom);

    if (busy && abort_request) begin
      busy = 1'b0;
    end

    advance = busy;
    while (advance) begin
      advance = 1'b0;
      case (stream[position][23:20])
        OP_MARKER: begin
          marker_count++;
          position++;
          advance = 1'b1;
        end
        OP_MEASURE_ON: begin
          measuring = 1'b1;
          position++;
          advance = 1'b1;
        end
        OP_MEASURE_OFF: begin
          measuring = 1'b0;
          position++;
          advance = 1'b1;
        end
        OP_HOLD: begin
          if (releases > holding) begin
            holding++;
            position++;
            advance = 1'b1;
          end
        end
        OP_IDLE: begin
          if (idle_left == 0) idle_left = int'(stream[position][15:0]);
          idle_left--;
          if (idle_left == 0) position++;
        end
        OP_WORD: begin
          if (measuring) measure_offered++;
          if (allowed) begin
            valid <= 1'b1;
            hdr   <= stream[position][16];
            data  <= stream[position][15:0];
            sent  = 1'b1;
            words_sent++;
            if (measuring) measure_accepted++;
            position++;
          end
        end
        default: begin
          busy = 1'b0;
        end
      endcase
    end

    if (busy && !sent) begin
      case (stream[position][23:20])
        OP_WORD, OP_IDLE, OP_HOLD: ;
        default: busy = 1'b0;
      endcase
    end
    if (busy && sent) begin
      case (stream[position][23:20])
        OP_SEGMENT, OP_END: busy = 1'b0;
        default: ;
      endcase
    end
  end

endmodule
