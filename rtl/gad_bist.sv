// ============================================================================
// gad_bist.sv
// March C- sequencer driving the memory BIST bus
// ============================================================================

module gad_bist (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_enable,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [16:0] bist_bus
);

  // Elements, in order:
  //   0  up    w0
  //   1  up    r0  w1
  //   2  up    r1  w0
  //   3  down  r0  w1
  //   4  down  r1  w0
  //   5  up    r0  r0 on port B
  //   6  up    w1  r1 on port B
  localparam logic [2:0] LAST_ELEMENT = 3'd6;

  // Idle cycles with the enable held, before the first and after the last access
  localparam logic [3:0] EDGE_IDLE   = 4'd1;
  // Cycles after the enable falls until every collar has compared its last read
  localparam logic [3:0] DRAIN_COUNT = 4'd9;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_LEAD,
    BIST_RUN,
    BIST_TAIL,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;

  logic [2:0] element;
  logic       operation;
  logic [9:0] address;
  logic [3:0] wait_count;

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------

  logic descending;
  logic last_operation;
  logic last_address;
  logic next_descending;
  logic access_write;
  logic access_read;
  logic access_port_b;
  logic background;

  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_operation  = (element == 3'd0) | operation;
  assign last_address    = descending ? (address == 10'd0) : (address == 10'd1023);

  always_comb begin
    access_write  = 1'b0;
    access_read   = 1'b0;
    access_port_b = 1'b0;
    background    = 1'b0;
    case (element)
      3'd0: begin
        access_write = 1'b1;
      end
      3'd1, 3'd3: begin
        access_write = operation;
        access_read  = ~operation;
        background   = operation;
      end
      3'd2, 3'd4: begin
        access_write = operation;
        access_read  = ~operation;
        background   = ~operation;
      end
      3'd5: begin
        access_read   = 1'b1;
        access_port_b = operation;
      end
      default: begin
        access_write  = ~operation;
        access_read   = operation;
        access_port_b = operation;
        background    = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Sequencer and bus registers run from one gated clock. In idle only the
  // edge that ends the done pulse changes them (done falls and wait_count
  // clears), so done is part of the enable. The reset term clocks them while
  // a power-up reset is held.
  logic sequencer_load;
  logic sequencer_clk;

  assign sequencer_load = bist_start | bist_busy | bist_done | !rst_core_n;

  gad_clock_gate u_sequencer_gate (
    .clk         (clk_core),
    .enable      (sequencer_load),
    .test_enable (scan_enable),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state      <= BIST_IDLE;
      element    <= '0;
      operation  <= 1'b0;
      address    <= '0;
      wait_count <= '0;
      bist_done  <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      case (state)
        BIST_IDLE: begin
          wait_count <= '0;
          if (bist_start) begin
            state <= BIST_LEAD;
          end
        end
        BIST_LEAD: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == EDGE_IDLE) begin
            state      <= BIST_RUN;
            wait_count <= '0;
          end
        end
        BIST_RUN: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= next_descending ? 10'd1023 : 10'd0;
            end else begin
              element <= '0;
              address <= '0;
              state   <= BIST_TAIL;
            end
          end
        end
        BIST_TAIL: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == EDGE_IDLE) begin
            state      <= BIST_DRAIN;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_COUNT) begin
            state     <= BIST_IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign bist_busy = state != BIST_IDLE;

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------

  logic running;

  assign running = state == BIST_RUN;

  always_ff @(posedge sequencer_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus[0]    <= (state == BIST_LEAD) | running | (state == BIST_TAIL);
      bist_bus[1]    <= running;
      bist_bus[2]    <= running & access_write;
      bist_bus[3]    <= running & access_read;
      bist_bus[13:4] <= address;
      bist_bus[14]   <= running & background;
      bist_bus[15]   <= running & access_read;
      bist_bus[16]   <= running & access_port_b;
    end
  end

endmodule
