// ============================================================================
// gad_projection_stepper.sv
// Per-sample stepping, cell decode, update and stamp issue
// ============================================================================

module gad_projection_stepper (
  input  logic               clk_core,
  input  logic               rst_core_n,

  // Data words and, with the first word of a sweep, its header result
  input  logic               load,
  input  logic               load_start,
  input  logic [15:0]        load_data,
  input  logic signed [35:0] start_x,
  input  logic signed [35:0] start_y,
  input  logic signed [16:0] step_x,
  input  logic signed [16:0] step_y,
  input  logic               mode,
  input  logic [7:0]         weight,
  output logic               accept,

  // Issue against the credits
  input  logic               hold,
  input  logic [7:0]         has_credit,
  output logic               issue,
  output logic [2:0]         issue_bank,
  output logic               busy,

  // Update and stamp
  output logic               upd_valid,
  output logic [2:0]         upd_bank,
  output logic [29:0]        upd_entry,
  output logic               stamp_valid,
  output logic [11:0]        stamp_tile
);

  // ==========================================================================
  // Stepper
  // ==========================================================================

  logic signed [35:0] position_x;
  logic signed [35:0] position_y;
  logic signed [16:0] sweep_step_x;
  logic signed [16:0] sweep_step_y;
  logic               sweep_mode;
  logic [7:0]         sweep_weight;
  logic [15:0]        word;
  logic               word_valid;
  logic               second;
  logic               first;
  logic               advance;
  logic               sample_valid;
  logic               sample_advance;

  assign advance = word_valid & (!sample_valid | sample_advance);
  assign accept  = !word_valid | (second & advance);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      second     <= 1'b0;
      first      <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
      second     <= 1'b0;
      first      <= load_start;
    end else if (advance) begin
      word_valid <= !second;
      second     <= !second;
      first      <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      word <= load_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load && load_start) begin
      position_x   <= start_x;
      position_y   <= start_y;
      sweep_step_x <= step_x;
      sweep_step_y <= step_y;
      sweep_mode   <= mode;
      sweep_weight <= weight;
    end else if (advance) begin
      position_x <= position_x + 36'(sweep_step_x);
      position_y <= position_y + 36'(sweep_step_y);
    end
  end

  // ==========================================================================
  // Cell decode
  // ==========================================================================

  // The cell is the position shifted by 14, in range when bits 35:22 are 0
  logic [7:0] cell_x;
  logic [7:0] cell_y;
  logic       in_range;
  logic [2:0] bank;

  assign cell_x   = position_x[21:14];
  assign cell_y   = position_y[21:14];
  assign in_range = (position_x[35:22] == '0) & (position_y[35:22] == '0);
  assign bank     = {cell_y[2], cell_x[3:2] + cell_y[4:3]};

  logic [7:0] sample_x;
  logic [7:0] sample_y;
  logic [7:0] sample_value;
  logic       sample_in_range;
  logic       sample_first;
  logic       sample_mode;
  logic [7:0] sample_weight;
  logic [2:0] sample_bank;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= 1'b1;
    end else if (sample_advance) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      sample_x        <= cell_x;
      sample_y        <= cell_y;
      sample_value    <= second ? word[15:8] : word[7:0];
      sample_in_range <= in_range;
      sample_first    <= first;
      sample_mode     <= sweep_mode;
      sample_weight   <= sweep_weight;
      sample_bank     <= bank;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A dropped sample leaves at once. A sample in range waits for a credit of
  // its bank and for hold to fall. Tile tracking restarts under hold, because
  // the clear or BIST behind it sets every stamp to 0, so the first sample
  // issued after it stamps its tile even inside an open sweep.
  logic        tile_valid;
  logic [11:0] tile;
  logic [11:0] last_tile;
  logic        tracking;

  assign issue          = sample_valid & sample_in_range & !hold & has_credit[sample_bank];
  assign issue_bank     = sample_bank;
  assign sample_advance = issue | (sample_valid & !sample_in_range);
  assign tile           = {sample_y[7:2], sample_x[7:2]};
  assign tracking       = tile_valid & !sample_first;
  assign busy           = word_valid | sample_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tile_valid <= 1'b0;
    end else if (issue) begin
      tile_valid <= 1'b1;
    end else if (hold || (sample_advance && sample_first)) begin
      tile_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      last_tile <= tile;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      upd_valid   <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      upd_valid   <= issue;
      stamp_valid <= issue & (!tracking | (tile != last_tile));
    end
  end

  // Entry: word address {ty[5:1], tx[5:2], y[1]}, lane {y[0], x[1:0]},
  // sample, mode, weight
  always_ff @(posedge clk_core) begin
    if (issue) begin
      upd_bank   <= sample_bank;
      upd_entry  <= {sample_y[7:3], sample_x[7:4], sample_y[1], sample_y[0], sample_x[1:0], sample_value, sample_mode, sample_weight};
      stamp_tile <= tile;
    end
  end

endmodule
