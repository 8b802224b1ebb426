// ============================================================================
// gad_readout_address.sv
// Raster read addresses, bank announcements and stamp requests
// ============================================================================

module gad_readout_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       readout_enable,
  input  logic       hold,

  // Room in the output FIFO and in the age plane request queue
  input  logic       space,
  input  logic       age_space,

  // Read being announced, for the output FIFO
  output logic       announce,
  output logic       announce_sof,
  output logic       announce_half,
  output logic [1:0] announce_lane,

  // Announcement to the banks
  output logic [7:0] rd_request,
  output logic [9:0] rd_address,

  // Stamp request to the age plane
  output logic       age_request,
  output logic [9:0] age_word
);

  // --------------------------------------------------------------------------
  // Raster position
  // --------------------------------------------------------------------------

  // One read covers four cells of one line, so a line is 64 reads and a
  // frame 16384.
  logic [7:0] line;
  logic [5:0] tile_x;
  logic [1:0] spacing;

  assign announce = readout_enable & ~hold & (spacing == 2'd0) & space & age_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line    <= '0;
      tile_x  <= '0;
      spacing <= '0;
    end else begin
      if (!readout_enable) begin
        line   <= '0;
        tile_x <= '0;
      end else if (announce) begin
        tile_x <= tile_x + 6'd1;
        if (tile_x == 6'd63) begin
          line <= line + 8'd1;
        end
      end
      if (announce) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  assign announce_sof  = (line == 8'd0) && (tile_x == 6'd0);
  assign announce_half = line[0];
  assign announce_lane = tile_x[1:0];

  // --------------------------------------------------------------------------
  // Bank interleave
  // --------------------------------------------------------------------------

  // Tile row ty is line[7:2]. Bank {ty[0], (tx[1:0] + ty[2:1]) mod 4}, word
  // {ty[5:1], tx[5:2], y[1]}.
  logic [2:0] bank;
  logic [9:0] word;

  assign bank = {line[2], tile_x[1:0] + line[4:3]};
  assign word = {line[7:3], tile_x[5:2], line[1]};

  // --------------------------------------------------------------------------
  // Announcement registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_request  <= '0;
      age_request <= 1'b0;
    end else begin
      rd_request  <= announce ? (8'd1 << bank) : 8'd0;
      age_request <= announce;
    end
  end

  logic address_load;
  logic address_clk;

  assign address_load = announce;

  gad_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_address <= '0;
      age_word   <= '0;
    end else begin
      rd_address <= word;
      age_word   <= {line[7:2], tile_x[5:2]};
    end
  end

endmodule
