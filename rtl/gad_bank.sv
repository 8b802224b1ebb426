// ============================================================================
// gad_bank.sv
// Raster bank: write queue and read-merge-write pipeline
// ============================================================================

module gad_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_disable,
  input  logic        scan_enable,
  input  logic [1:0]  chain_position,

  // Updates from the distribution hop, credits back
  input  logic        upd_valid,
  input  logic [29:0] upd_entry,
  output logic        credit,

  // Readout announcements and return chain
  input  logic        rd_request,
  input  logic [9:0]  rd_address,
  input  logic        ret_in_valid,
  input  logic [63:0] ret_in_data,
  output logic        ret_out_valid,
  output logic [63:0] ret_out_data,

  // Clear and status
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,

  // BIST
  input  logic [16:0] bist_bus,
  output logic        bist_fail
);

  // One bit a source, so that M gates each word with its own register bit
  typedef struct packed {
    logic older;
    logic recent;
    logic write;
    logic capture;
  } source_t;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic        head_valid;
  logic [29:0] head_entry;
  logic [9:0]  head_word;
  logic        pop;

  gad_bank_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (30)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (upd_valid),
    .push_entry  (upd_entry),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_entry  (head_entry)
  );

  assign head_word = head_entry[29:20];

  // The credit leaves in the cycle of the pop. The pop is decided from
  // registers only, with no input in its cone, because the credit then
  // crosses the die to the distribution register in the same cycle.
  assign credit = pop;

  // ==========================================================================
  // Readout announcements
  // ==========================================================================

  // Stage k holds the announcement that arrived k cycles ago. Its read takes
  // port cycle a + 4 + p, where a merge popped in cycle a + 1 + p would write.
  logic [7:1]      announce_valid;
  logic [9:0]      announce_address [1:7];
  logic            read_slot;
  logic [9:0]      read_address;
  logic            write_slot_reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_valid <= '0;
    end else begin
      announce_valid <= {announce_valid[6:1], rd_request};
    end
  end

  // The address stages stay on the free clock. They are the same in every
  // bank, and synthesis keeps one copy of them for all eight, which a gate
  // in each bank would split.
  logic [1:0] readout_delay;

  always_ff @(posedge clk) begin
    announce_address[1] <= rd_address;
    for (int stage = 2; stage <= 7; stage++) begin
      announce_address[stage] <= announce_address[stage-1];
    end
  end

  assign read_slot           = announce_valid[3'd4 + 3'(chain_position)];
  assign read_address        = announce_address[3'd4 + 3'(chain_position)];
  assign write_slot_reserved = announce_valid[3'd1 + 3'(chain_position)];

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic        d_valid;
  logic [9:0]  d_word;
  logic [2:0]  d_lane;
  logic [7:0]  d_sample;
  logic        d_blend;
  logic [7:0]  d_weight;

  logic        m_valid;
  logic [9:0]  m_word;
  logic [2:0]  m_lane;
  logic [7:0]  m_sample;
  logic        m_blend;
  logic [15:0] m_sample_weight;
  logic [8:0]  m_keep;
  source_t     m_source;
  logic        m_select_cell;

  logic        w_valid;
  logic [9:0]  w_word;
  logic [2:0]  w_lane;
  logic [63:0] w_base;
  logic [7:0]  w_cell;
  logic [63:0] w_data;

  logic        recent_valid;
  logic [9:0]  recent_word;
  logic [63:0] recent_data;
  logic        older_valid;
  logic [9:0]  older_word;
  logic [63:0] older_data;

  logic [63:0] capture;
  source_t     source;
  logic [15:0] d_sample_weight;
  logic [8:0]  d_keep;
  logic [63:0] source_word;
  logic [7:0]  source_cell;
  logic [7:0]  merged_cell;
  logic [7:0]  select_write;
  logic [7:0]  select_recent;
  logic [7:0]  select_older;
  logic [7:0]  select_capture;
  logic [7:0]  lane_select;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The head skips its read only when an update to the same word entered R
  // in one of the last three cycles (now in D, M or W). Its write is then
  // still in W or the history when it reaches M, which a wider window would
  // not guarantee.
  logic forward;
  logic head_read;

  assign forward = (d_valid && (d_word == head_word))
                || (m_valid && (m_word == head_word))
                || (w_valid && (w_word == head_word));

  assign pop = head_valid
            && !clear_busy
            && !write_slot_reserved
            && (forward || (!w_valid && !read_slot));

  assign head_read = pop && !forward;

  // ==========================================================================
  // SRAM port: W write, reserved read, clear write, queue head read
  // ==========================================================================

  logic        bist_block;
  logic        clear_write;
  logic        port_enable;
  logic        port_write;
  logic [9:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] port_mask;
  logic [9:0]  clear_address;

  assign clear_write = clear_busy && !w_valid && !read_slot && !bist_block;

  always_comb begin
    port_enable  = 1'b1;
    port_write   = 1'b0;
    port_address = head_word;
    port_data    = w_data;
    port_mask    = 64'hff << {w_lane, 3'b000};
    if (w_valid) begin
      port_write   = 1'b1;
      port_address = w_word;
    end else if (read_slot) begin
      port_address = read_address;
    end else if (clear_busy) begin
      port_enable  = clear_write;
      port_write   = 1'b1;
      port_address = clear_address;
      port_data    = '0;
      port_mask    = '1;
    end else begin
      port_enable  = head_read;
    end
  end

  // ==========================================================================
  // SRAM and BIST collar
  // ==========================================================================

  logic [63:0] sram_q;
  logic        sram_enable;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [9:0]  bist_address;
  logic [63:0] bist_data;

  gad_sram_1p_1024x64 u_sram (
    .clk                (clk),
    .enable             (sram_enable),
    .write              (port_write),
    .read               (~port_write),
    .address            (port_address),
    .data               (port_data),
    .mask               (port_mask),
    .q                  (sram_q),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          ('1)
  );

  assign sram_enable = port_enable & ~bist_block & ~mem_disable;

  // D: registers at the macro pins with no logic in front, for the 7.35 ns
  // clock to output of the macro. The macro changes its output only at an
  // edge that samples a read (A_MEN with A_REN, from the port or the BIST
  // pins), and holds it through writes and while disabled. The capture
  // therefore loads in the cycle after each read, which keeps the word that
  // the merge, the return chain and the BIST compare read.
  logic memory_read;
  logic capture_load;
  logic capture_clk;

  assign memory_read = (sram_enable & ~port_write) | (bist_memory_enable & bist_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= 1'b0;
    end else begin
      capture_load <= memory_read;
    end
  end

  gad_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_q;
  end

  // The collar stays on the free clock. Its bus registers are the same in
  // every collar, and synthesis keeps one copy of them for all, which a
  // gate in each bank would split.
  gad_bist_collar #(
    .DATA_WIDTH (64)
  ) u_bist_collar (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .capture            (capture)
  );

  // ==========================================================================
  // R/D/M/W stages
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      m_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      d_valid <= pop;
      m_valid <= d_valid;
      w_valid <= m_valid;
    end
  end

  // D, M and W load through one gate. The queue head stands in for the pop,
  // whose cone is too deep for the gate's setup, and D loads the head in
  // cycles without a pop, which nothing reads while d_valid is low.
  logic pipe_load;
  logic pipe_clk;

  assign pipe_load = head_valid | d_valid | m_valid;

  gad_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_load),
    .test_enable (scan_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    d_word   <= head_entry[29:20];
    d_lane   <= head_entry[19:17];
    d_sample <= head_entry[16:9];
    d_blend  <= head_entry[8];
    d_weight <= head_entry[7:0];

    m_word              <= d_word;
    m_lane              <= d_lane;
    m_sample            <= d_sample;
    m_blend             <= d_blend;
    m_sample_weight     <= d_sample_weight;
    m_keep              <= d_keep;
    m_source            <= source;
    m_select_cell       <= source.write && (m_lane == d_lane);
    select_write        <= {8{source.write && (m_lane != d_lane)}} & lane_select;
    select_recent       <= {8{source.recent}} & lane_select;
    select_older        <= {8{source.older}} & lane_select;
    select_capture      <= {8{source.capture}} & lane_select;

    w_word   <= m_word;
    w_lane   <= m_lane;
    w_base   <= source_word;
    w_cell   <= merged_cell;
  end

  assign lane_select = 8'b1 << d_lane;

  // Source for M, chosen in D from what W and the history will hold a cycle
  // later: the youngest older write to the same word, else the D registers.
  always_comb begin
    source = '0;
    if (m_valid && (m_word == d_word)) begin
      source.write = 1'b1;
    end else if (w_valid && (w_word == d_word)) begin
      source.recent = 1'b1;
    end else if (w_valid && recent_valid && (recent_word == d_word)) begin
      source.older = 1'b1;
    end else if (!w_valid && recent_valid && (recent_word == d_word)) begin
      source.recent = 1'b1;
    end else if (!w_valid && older_valid && (older_word == d_word)) begin
      source.older = 1'b1;
    end else begin
      source.capture = 1'b1;
    end
  end

  // M: merge
  // Only the cell crosses to the merge logic, gathered by one-hot lane
  // selects of each source, formed in D and registered. With the source and
  // the lane registered apart, the source bit fanned out to 72 loads ahead
  // of the gather, and the merge missed the 120 MHz grade by 0.75 ns. A cell merged in the previous cycle comes from w_cell,
  // a register beside the merge logic, and not from the word at the SRAM
  // pins.
  assign source_word = ({64{m_source.write}}   & w_data)
                     | ({64{m_source.recent}}  & recent_data)
                     | ({64{m_source.older}}   & older_data)
                     | ({64{m_source.capture}} & capture);

  always_comb begin
    source_cell = {8{m_select_cell}} & w_cell;
    for (int index = 0; index < 8; index++) begin
      source_cell |= ({8{select_write[index]}}   & w_base[8*index +: 8])
                   | ({8{select_recent[index]}}  & recent_data[8*index +: 8])
                   | ({8{select_older[index]}}   & older_data[8*index +: 8])
                   | ({8{select_capture[index]}} & capture[8*index +: 8]);
    end
  end

  // The blend terms v w and 256 - w are formed in D from the queue entry
  // and registered, so that M holds one product, c (256 - w), and one add.
  // With both products in M, the merge was one cone of two 8 x 9 products,
  // whose top bit the sign-off's comparison of the netlist with the RTL
  // left undecided, and the comparison failed (run r19).
  gad_bank_merge_terms u_merge_terms (
    .sample        (d_sample),
    .weight        (d_weight),
    .sample_weight (d_sample_weight),
    .keep          (d_keep)
  );

  gad_bank_merge u_merge (
    .stored        (source_cell),
    .sample        (m_sample),
    .blend         (m_blend),
    .sample_weight (m_sample_weight),
    .keep          (m_keep),
    .result        (merged_cell)
  );

  // W: the merged word, written to the SRAM and the history. The lane insert
  // is written over constant part-selects, because Yosys writes a variable
  // part-select on the left side with a negative start, which Verilator
  // reads as 0.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      w_data[8*index +: 8] = (w_lane == 3'(index)) ? w_cell : w_base[8*index +: 8];
    end
  end

  // ==========================================================================
  // History of the last two written words
  // ==========================================================================

  // A clear invalidates it, so no update after the clear merges into a word
  // written before it. The words load through a clock gate on W.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      older_valid  <= 1'b0;
    end else if (clear_start) begin
      recent_valid <= 1'b0;
      older_valid  <= 1'b0;
    end else if (w_valid) begin
      recent_valid <= 1'b1;
      older_valid  <= recent_valid;
    end
  end

  logic history_clk;

  gad_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    recent_word <= w_word;
    recent_data <= w_data;
    older_word  <= recent_word;
    older_data  <= recent_data;
  end

  // ==========================================================================
  // Return chain
  // ==========================================================================

  // The reserved read of port cycle a + 4 + p is in the D registers two
  // cycles later and leaves on the chain in cycle a + 7 + p.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_delay <= '0;
      ret_out_valid <= 1'b0;
    end else begin
      readout_delay <= {readout_delay[0], read_slot};
      ret_out_valid <= ret_in_valid | readout_delay[1];
    end
  end

  // The data register loads with every valid word. Between words it holds
  // the last one, which the gather at the chain end does not store.
  logic return_load;
  logic return_clk;

  assign return_load = ret_in_valid | readout_delay[1];

  gad_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_out_data <= readout_delay[1] ? capture : ret_in_data;
  end

  // ==========================================================================
  // Clear
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_write) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == '1) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign idle = !head_valid && !d_valid && !m_valid && !w_valid;

endmodule
