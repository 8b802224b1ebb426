// ============================================================================
// gad_projection_header.sv
// Header engine: sine lookup, steps and start position
// ============================================================================

module gad_projection_header (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_enable,

  // Header word 0 and the site it names
  input  logic               start,
  input  logic [11:0]        azimuth,
  input  logic [11:0]        north,
  input  logic [15:0]        origin_x,
  input  logic [15:0]        origin_y,
  input  logic [15:0]        scale,
  input  logic               mode,
  input  logic [7:0]         weight,
  output logic [9:0]         sine_address,

  // Header word 1
  input  logic               range_load,
  input  logic [15:0]        start_range,

  // Sine table word, captured at the macro two cycles after start
  input  logic [31:0]        sine_data,

  // Result, held until the first data word takes it
  input  logic               abort,
  input  logic               take,
  output logic               ready,
  output logic signed [35:0] start_x,
  output logic signed [35:0] start_y,
  output logic signed [16:0] step_x,
  output logic signed [16:0] step_y,
  output logic               sweep_mode,
  output logic [7:0]         sweep_weight
);

  // ==========================================================================
  // Stage 0: corrected azimuth and site fields
  // ==========================================================================

  logic [10:0] corrected;
  logic [1:0]  azimuth_high;
  logic [1:0]  north_high;
  logic        carry_high;
  logic [1:0]  quadrant;
  logic [15:0] origin_x_q;
  logic [15:0] origin_y_q;
  logic [15:0] scale_q;

  assign corrected    = {1'b0, azimuth[9:0]} + {1'b0, north[9:0]};
  assign sine_address = corrected[9:0];

  // One gate serves every header stage. Each register keeps its own load
  // condition, so the gate only removes the idle cycles.
  logic header_load;
  logic header_clk;

  gad_clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      (header_load),
    .test_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (start) begin
      azimuth_high <= azimuth[11:10];
      north_high   <= north[11:10];
      carry_high   <= corrected[10];
      origin_x_q   <= origin_x;
      origin_y_q   <= origin_y;
      scale_q      <= scale;
      sweep_mode   <= mode;
      sweep_weight <= weight;
    end
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Stages 1 and 2 are the SRAM read and capture. One multiplier forms the
  // x product in stage 3, the y product in stage 4, and the start offsets
  // in stages 5 and 6. Stage 5 waits for header word 1.
  logic [6:1]  stage;
  logic        range_valid;
  logic        advance_five;
  logic [15:0] start_range_q;

  assign advance_five = stage[5] & range_valid;
  assign header_load  = start | range_load | stage[3] | stage[4] | stage[5] | stage[6];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage       <= '0;
      range_valid <= 1'b0;
      ready       <= 1'b0;
    end else if (abort || take) begin
      stage       <= '0;
      range_valid <= 1'b0;
      ready       <= 1'b0;
    end else begin
      stage[1]    <= start;
      stage[2]    <= stage[1];
      stage[3]    <= stage[2];
      stage[4]    <= stage[3];
      stage[5]    <= stage[4] | (stage[5] & !range_valid);
      stage[6]    <= advance_five;
      range_valid <= range_valid | range_load;
      ready       <= ready | stage[6];
    end
  end

  always_ff @(posedge header_clk) begin
    if (range_load) begin
      start_range_q <= start_range;
    end
  end

  // Operand selects of the multiplier, registered from the next state of
  // the stages. Taken from the stage bits, they fanned out to some fifty mux
  // inputs through seven buffers, and the header missed the 120 MHz grade by
  // 0.55 ns. They have no reset, so that synthesis keeps them apart from
  // the stage bits, and nothing loads while they differ: in reset the stages
  // are 0, and the selects follow a cycle later.
  logic clear_stages;
  logic select_magnitude_x;
  logic select_magnitude_y;
  logic select_step_x;
  logic select_scale;
  logic select_origin_y;

  assign clear_stages = abort || take;

  always_ff @(posedge clk_core) begin
    select_magnitude_x <= !clear_stages && stage[2];
    select_magnitude_y <= !clear_stages && stage[3];
    select_step_x      <= !clear_stages && (stage[4] || (stage[5] && !range_valid));
    select_scale       <= !clear_stages && (stage[2] || stage[3]);
    select_origin_y    <= !clear_stages && advance_five;
  end

  // The quadrant is first used in stage 3. Its two bits are added in stage 1
  // from the registered carry, which keeps them off the path from the FIFO
  // and the site table through the azimuth adder.
  always_ff @(posedge clk_core) begin
    if (stage[1]) begin
      quadrant <= azimuth_high + north_high + 2'(carry_high);
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Quadrants 1 and 3 swap sine and cosine. Sine is negative in quadrants 2
  // and 3, and step_y, from minus cosine, is negative in quadrants 0 and 3.
  logic [15:0]        table_sine;
  logic [15:0]        table_cosine;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic [15:0]        magnitude_y_q;
  logic signed [16:0] factor;
  logic signed [16:0] factor_common;

  assign table_sine   = sine_data[31:16];
  assign table_cosine = sine_data[15:0];
  assign magnitude_x  = quadrant[0] ? table_cosine : table_sine;
  assign magnitude_y  = quadrant[0] ? table_sine : table_cosine;

  always_comb begin
    factor        = step_y;
    factor_common = $signed({1'b0, start_range_q});
    if (select_scale) begin
      factor_common = $signed({1'b0, scale_q});
    end
    if (select_magnitude_x) begin
      factor = $signed({1'b0, magnitude_x});
    end else if (select_magnitude_y) begin
      factor = $signed({1'b0, magnitude_y_q});
    end else if (select_step_x) begin
      factor = step_x;
    end
  end

  // The origin is added inside the multiplier, origin * 256 + start_range *
  // step, and is 0 for the products of stages 3 and 4.
  logic [15:0]        origin;
  logic signed [35:0] position;

  assign origin   = select_scale ? 16'd0 : (select_origin_y ? origin_y_q : origin_x_q);
  assign position = 36'($signed({origin, 8'd0})) + 36'(factor) * 36'(factor_common);

  // ==========================================================================
  // Stages 3 to 5: products and steps
  // ==========================================================================

  // A negative step is minus the ceiling of the magnitude product, which is
  // the floor of the negative product that the arithmetic shift defines.
  logic [31:0]        product;
  logic               negative_x;
  logic               negative_y;
  logic               negative;
  logic [16:0]        ceiling;
  logic signed [16:0] step;

  assign negative = stage[4] ? negative_x : negative_y;
  assign ceiling  = 17'((33'(product) + 33'h0ffff) >> 16);
  assign step     = negative ? -$signed(ceiling) : $signed({1'b0, product[31:16]});

  always_ff @(posedge header_clk) begin
    if (stage[3]) begin
      magnitude_y_q <= magnitude_y;
      negative_x    <= quadrant[1];
      negative_y    <= !(quadrant[1] ^ quadrant[0]);
    end
    if (stage[3] | stage[4]) begin
      product <= position[31:0];
    end
    if (stage[4]) begin
      step_x <= step;
    end
    if (stage[5]) begin
      step_y <= step;
    end
  end

  // ==========================================================================
  // Stages 5 and 6: start position
  // ==========================================================================

  always_ff @(posedge header_clk) begin
    if (advance_five) begin
      start_x <= position;
    end
    if (stage[6]) begin
      start_y <= position;
    end
  end

endmodule
