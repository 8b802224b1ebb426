// ============================================================================
// gad_age_scrubber.sv
// Background sweep that zeroes stamps older than 128 epochs
// ============================================================================

module gad_age_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  epoch,

  // Port requests, for one word at a time
  output logic        read_request,
  input  logic        read_grant,
  output logic        write_request,
  input  logic        write_grant,
  output logic [9:0]  word,
  output logic [3:0]  write_mask,

  // Port B data, captured two cycles after a granted read
  input  logic [31:0] read_data,

  // Stamp written on port A this cycle
  input  logic        stamp_write,
  input  logic [9:0]  stamp_word,
  input  logic [1:0]  stamp_lane
);

  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_EVALUATE,
    SCRUB_WRITE
  } scrub_state_t;

  scrub_state_t state;

  logic [3:0] expired;
  logic [3:0] expired_mask;
  logic [3:0] cancel;

  // --------------------------------------------------------------------------
  // Expiry test
  // --------------------------------------------------------------------------

  // The epoch skips 0, so the age is one less than the 8-bit difference when
  // the epoch has wrapped past the stamp.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] stamp;
    logic [7:0] difference;
    logic [7:0] age;

    assign stamp         = read_data[8*lane +: 8];
    assign difference    = epoch - stamp;
    assign age           = (epoch < stamp) ? difference - 8'd1 : difference;
    assign expired[lane] = (stamp != 8'd0) && (age > 8'd128);
  end

  // --------------------------------------------------------------------------
  // Cancel on stamp writes
  // --------------------------------------------------------------------------

  // A stamp written between the read and the scrub write is newer than the
  // value judged, so the scrub write leaves that stamp alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel <= '0;
    end else if (read_grant) begin
      cancel <= '0;
    end else if (stamp_write && (stamp_word == word)) begin
      cancel[stamp_lane] <= 1'b1;
    end
  end

  assign write_mask    = expired_mask & ~cancel;
  assign read_request  = state == SCRUB_READ;
  assign write_request = (state == SCRUB_WRITE) && (write_mask != 4'd0);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SCRUB_READ;
      word         <= '0;
      expired_mask <= '0;
    end else begin
      case (state)
        SCRUB_READ: begin
          if (read_grant) begin
            state <= SCRUB_WAIT;
          end
        end
        SCRUB_WAIT: begin
          state <= SCRUB_EVALUATE;
        end
        SCRUB_EVALUATE: begin
          expired_mask <= expired;
          if (expired != 4'd0) begin
            state <= SCRUB_WRITE;
          end else begin
            state <= SCRUB_READ;
            word  <= word + 10'd1;
          end
        end
        default: begin
          if (write_grant || (write_mask == 4'd0)) begin
            state <= SCRUB_READ;
            word  <= word + 10'd1;
          end
        end
      endcase
    end
  end

endmodule
