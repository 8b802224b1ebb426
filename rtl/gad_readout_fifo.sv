// ============================================================================
// gad_readout_fifo.sv
// Output FIFO of reserved reads, filled in order
// ============================================================================

module gad_readout_fifo #(
  parameter int DEPTH     = 5,
  parameter int AGE_LIMIT = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Reservation when a read is announced
  input  logic        reserve,
  input  logic        reserve_sof,
  input  logic        reserve_half,
  input  logic [1:0]  reserve_lane,
  output logic        space,
  output logic        age_space,
  output logic        idle,

  // Bank data, in announcement order
  input  logic        fill_valid,
  input  logic [63:0] fill_data,

  // Stale flag, in announcement order
  input  logic        judge_valid,
  input  logic        judge_stale,
  output logic [1:0]  judge_lane,

  // Head entry
  input  logic        pop,
  output logic        head_ready,
  output logic [31:0] head_data,
  output logic        head_sof,
  output logic        head_stale
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [31:0] entry_data  [DEPTH];
  logic        entry_sof   [DEPTH];
  logic        entry_half  [DEPTH];
  logic [1:0]  entry_lane  [DEPTH];
  logic        entry_stale [DEPTH];
  logic        entry_filled[DEPTH];
  logic        entry_judged[DEPTH];

  logic [2:0] reserve_pointer;
  logic [2:0] fill_pointer;
  logic [2:0] judge_pointer;
  logic [2:0] read_pointer;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      fill_pointer    <= '0;
      judge_pointer   <= '0;
      read_pointer    <= '0;
    end else begin
      if (reserve) begin
        reserve_pointer <= advance(reserve_pointer);
      end
      if (fill_valid) begin
        fill_pointer <= advance(fill_pointer);
      end
      if (judge_valid) begin
        judge_pointer <= advance(judge_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // Tags at reservation and stale flag as it arrives
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reserve && (reserve_pointer == 3'(i))) begin
        entry_sof[i]  <= reserve_sof;
        entry_half[i] <= reserve_half;
        entry_lane[i] <= reserve_lane;
      end
      if (judge_valid && (judge_pointer == 3'(i))) begin
        entry_stale[i] <= judge_stale;
      end
    end
  end

  // Data as it arrives, one register and one gate an entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [31:0] data;
    logic        entry_data_load;
    logic        entry_data_clk;

    assign entry_data_load = fill_valid & (fill_pointer == 3'(index));

    gad_clock_gate u_entry_data_gate (
      .clk         (clk),
      .enable      (entry_data_load),
      .test_enable (scan_enable),
      .gated_clk   (entry_data_clk)
    );

    always_ff @(posedge entry_data_clk) begin
      data <= entry_half[index] ? fill_data[63:32] : fill_data[31:0];
    end

    assign entry_data[index] = data;
  end

  // Flags are cleared at pop, so an empty FIFO never shows an old entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_filled[i] <= 1'b0;
        entry_judged[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && (read_pointer == 3'(i))) begin
          entry_filled[i] <= 1'b0;
          entry_judged[i] <= 1'b0;
        end else begin
          if (fill_valid && (fill_pointer == 3'(i))) begin
            entry_filled[i] <= 1'b1;
          end
          if (judge_valid && (judge_pointer == 3'(i))) begin
            entry_judged[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign judge_lane = entry_lane[judge_pointer];

  assign head_ready = entry_filled[read_pointer] & entry_judged[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_sof   = entry_sof[read_pointer];
  assign head_stale = entry_stale[read_pointer];

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  logic [2:0] reserved_count;
  logic [2:0] data_pending;
  logic [2:0] age_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
      data_pending   <= '0;
      age_pending    <= '0;
    end else begin
      if (reserve && !pop) begin
        reserved_count <= reserved_count + 3'd1;
      end else if (!reserve && pop) begin
        reserved_count <= reserved_count - 3'd1;
      end
      if (reserve && !fill_valid) begin
        data_pending <= data_pending + 3'd1;
      end else if (!reserve && fill_valid) begin
        data_pending <= data_pending - 3'd1;
      end
      if (reserve && !judge_valid) begin
        age_pending <= age_pending + 3'd1;
      end else if (!reserve && judge_valid) begin
        age_pending <= age_pending - 3'd1;
      end
    end
  end

  assign space     = reserved_count < 3'(DEPTH);
  assign age_space = age_pending < 3'(AGE_LIMIT);
  assign idle      = (data_pending == 3'd0) && (age_pending == 3'd0);

endmodule
