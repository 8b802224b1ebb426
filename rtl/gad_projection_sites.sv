// ============================================================================
// gad_projection_sites.sv
// Site table registers and lookup
// ============================================================================

module gad_projection_sites (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_enable,

  // Register access
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] cfg_rdata,

  // Lookup for the header engine while a word is offered
  input  logic        lookup,
  input  logic [2:0]  site,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] scale,
  output logic [11:0] north,
  output logic        mode,
  output logic [7:0]  weight
);

  localparam logic [1:0] FIELD_ORIGIN_X = 2'd0;
  localparam logic [1:0] FIELD_ORIGIN_Y = 2'd1;
  localparam logic [1:0] FIELD_SCALE    = 2'd2;
  localparam logic [1:0] FIELD_CONFIG   = 2'd3;

  logic [15:0] table_origin_x [8];
  logic [15:0] table_origin_y [8];
  logic [15:0] table_scale    [8];
  logic [11:0] table_north    [8];
  logic        table_mode     [8];
  logic [7:0]  table_weight   [8];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Sites occupy 0x10 to 0x2F, four registers each
  logic       hit;
  logic [2:0] access_site;
  logic [1:0] access_field;

  assign hit          = !cfg_addr[6] & (cfg_addr[5] ^ cfg_addr[4]);
  assign access_site  = {cfg_addr[5], cfg_addr[3:2]};
  assign access_field = cfg_addr[1:0];

  // ==========================================================================
  // Table
  // ==========================================================================

  // The table is clocked only by configuration writes that hit it. Every
  // gated group with an asynchronous reset also takes a clock while its
  // reset is low, because a reset held low from power-up has no falling
  // edge and simulation then applies it only on a clock edge.
  logic table_load;
  logic table_clk;

  assign table_load = (cfg_write & hit) | !rst_core_n;

  gad_clock_gate u_table_gate (
    .clk         (clk_core),
    .enable      (table_load),
    .test_enable (scan_enable),
    .gated_clk   (table_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : g_site
    logic selected;

    assign selected = cfg_write & hit & (access_site == 3'(index));

    always_ff @(posedge table_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        table_origin_x[index] <= '0;
        table_origin_y[index] <= '0;
        table_scale[index]    <= '0;
        table_north[index]    <= '0;
        table_mode[index]     <= 1'b0;
        table_weight[index]   <= '0;
      end else if (selected) begin
        case (access_field)
          FIELD_ORIGIN_X: begin
            table_origin_x[index] <= cfg_data[15:0];
          end
          FIELD_ORIGIN_Y: begin
            table_origin_y[index] <= cfg_data[15:0];
          end
          FIELD_SCALE: begin
            table_scale[index] <= cfg_data[15:0];
          end
          FIELD_CONFIG: begin
            table_north[index]  <= cfg_data[11:0];
            table_mode[index]   <= cfg_data[12];
            table_weight[index] <= cfg_data[23:16];
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Lookup and read-back
  // ==========================================================================

  // Read-back shares the lookup multiplexers. Table access is allowed only
  // while input is disabled and the FIFO is empty, so no word is offered
  // then.
  logic [2:0] index;

  assign index    = lookup ? site : access_site;
  assign origin_x = table_origin_x[index];
  assign origin_y = table_origin_y[index];
  assign scale    = table_scale[index];
  assign north    = table_north[index];
  assign mode     = table_mode[index];
  assign weight   = table_weight[index];

  always_comb begin
    cfg_rdata = '0;
    if (hit) begin
      case (access_field)
        FIELD_ORIGIN_X: begin
          cfg_rdata[15:0] = origin_x;
        end
        FIELD_ORIGIN_Y: begin
          cfg_rdata[15:0] = origin_y;
        end
        FIELD_SCALE: begin
          cfg_rdata[15:0] = scale;
        end
        FIELD_CONFIG: begin
          cfg_rdata[11:0]  = north;
          cfg_rdata[12]    = mode;
          cfg_rdata[23:16] = weight;
        end
      endcase
    end
  end

endmodule
