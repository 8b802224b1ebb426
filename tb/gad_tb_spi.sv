// ============================================================================
// gad_tb_spi.sv
// SPI master, mode 0, 48-clock frames
// ============================================================================

`timescale 1ns / 1ps

module gad_tb_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam real HALF_PERIOD = 50.0;
  localparam real CS_GAP      = 200.0;

  realtime last_cs_rise = -1000.0;
  realtime frame_start;
  int      frames = 0;
  bit      in_frame = 1'b0;

  // Chip select rises at 0.5 ns, so the edge resets the frame logic
  // whatever state the simulator starts it in. A select without clocks is
  // no frame.
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    #0.5;
    cs_n = 1'b1;
  end

  // Earliest start of the next frame
  function automatic realtime next_start();
    return last_cs_rise + CS_GAP;
  endfunction

  task automatic wait_gap();
    if ($realtime < last_cs_rise + CS_GAP) #(last_cs_rise + CS_GAP - $realtime);
  endtask

  // ==========================================================================
  // One frame
  // ==========================================================================

  // Clock n rises at frame_start + 50 + 100 (n - 1) ns. MISO is taken 1 ns
  // before each rising edge, where mode 0 guarantees it is stable.
  task automatic frame(input  bit          read,
                       input  logic [6:0]  address,
                       input  logic [31:0] write_data,
                       input  int          clocks,
                       output logic [47:0] received);
    logic [47:0] sent;

    wait_gap();
    sent        = {read, address, 8'h00, write_data};
    received    = '0;
    in_frame    = 1'b1;
    frame_start = $realtime;
    cs_n        = 1'b0;
    mosi        = sent[47];
    for (int n = 1; n <= clocks; n++) begin
      #(HALF_PERIOD - 1.0);
      if (n <= 48) received[48 - n] = miso;
      #1.0;
      sclk = 1'b1;
      #(HALF_PERIOD);
      sclk = 1'b0;
      if (n < 48) mosi = sent[47 - n];
    end
    #(HALF_PERIOD);
    cs_n         = 1'b1;
    mosi         = 1'b0;
    last_cs_rise = $realtime;
    in_frame     = 1'b0;
    frames++;
  endtask

endmodule
