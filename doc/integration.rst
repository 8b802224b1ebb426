.. ============================================================================
.. integration.rst
.. Unit boundaries and integration notes
.. ============================================================================

================================
Gadolinite-RSC integration notes
================================

1 Hierarchy
===========

The top module ``gadolinite`` holds the pads, the clock and reset block and the
units. Each unit is one instance, named as in the following table.

=================  ===================  ====================================================
Instance           Module               Content
=================  ===================  ====================================================
u_clock_reset      gad_clock_reset      test clock multiplexers, reset synchronizers, soft resets
u_ingress          gad_ingress          video capture, Gray-coded FIFO of 16 words, pause
u_projection       gad_projection       header engine, sine table, site table, stepping, credits
u_distribution     gad_distribution     one registered hop each way for updates and credits
u_bank0 to 7       gad_bank             queue, R/D/M/W pipeline, readout port, BIST collar
u_age_plane        gad_age_plane        epoch, stamps, scrubber
u_readout          gad_readout          addresses, gather, stale compare, output FIFO, rd_clk_o
u_spi              gad_spi              SPI slave and RESET_CTRL in the SPI domain
u_registers        gad_registers        core register file, clear and quiesce sequencing
u_bist             gad_bist             March C- sequencer and broadcast bus
=================  ===================  ====================================================

The kit cells are reached only through the wrappers in the following table. The
kit instance inside a wrapper is ``u_macro`` for a memory and ``u_cell`` for
anything else.

======================  ===================================  ========================================
Wrapper                 Kit cell                             Instances
======================  ===================================  ========================================
gad_sram_1p_1024x64     RM_IHPSG13_1P_1024x64_c2_bm_bist     u_bankN.u_sram
gad_sram_1p_1024x32     RM_IHPSG13_1P_1024x32_c2_bm_bist     u_projection.u_sine
gad_sram_2p_1024x32     RM_IHPSG13_2P_1024x32_c2_bm_bist     u_age_plane.u_sram
gad_pad_in              sg13g2_IOPadIn                       u_pad_PORT, g_PORT[n].u_pad
gad_pad_out             sg13g2_IOPadOut16mA                  u_pad_PORT, g_PORT[n].u_pad
gad_pad_supply          sg13g2_IOPadVdd, Vss, IOVdd, IOVss   u_pad_vdd_n0 and so on
gad_clock_gate          sg13g2_slgcp_1                       where a register bank is gated
gad_clock_mux           sg13g2_mux2_2                        test clock selection
gad_sync                two flip-flops                       every synchronizer
======================  ===================================  ========================================

A_DLY and B_DLY of every memory are tied to 1.

2 Resets and clocks
===================

``gad_clock_reset`` gives each unit the signals in the following table. Every
reset is active low, asserted asynchronously by ``rst_n_i`` and released
synchronously. In test mode each of them is ``rst_n_i`` itself.

==================  =========  ============================================================
Signal              Domain     Asserted by
==================  =========  ============================================================
clk_core            core       pad clk_i
clk_video           video      pad vid_clk_i, or clk_core in test mode
clk_spi             SPI        pad spi_sclk_i, or clk_core in test mode
rst_core_n          core       rst_n_i, core soft reset (assertion synchronized too)
rst_video_n         video      rst_n_i, video soft reset (assertion synchronized too)
rst_por_n           core       rst_n_i only
rst_spi_n           SPI        rst_n_i only (not synchronized: the SPI clock runs only in frames)
fifo_wr_rst_n       video      rst_video_n, or rst_core_n seen in the video domain
fifo_rd_rst_n       core       rst_core_n, or rst_video_n seen in the core domain
mem_disable         core       two cycles ahead of a core soft reset, until the reset ends
==================  =========  ============================================================

Units that hold an SRAM force its memory enable low while ``mem_disable`` is 1.

3 Unit boundaries
=================

3.1 Ingress to projection
-------------------------

The FIFO head is offered on ``word_valid``, ``word_data[15:0]`` and
``word_hdr``, and popped in a cycle where ``word_ready`` is 1. The ingress also
gives ``fifo_empty``, a one-cycle ``overflow`` pulse in the core domain, and
``word_flush``, which clears the projection's framing state when the video end
alone was reset. It
takes ``input_enable`` and ``hold`` from the registers, both in the core domain,
and synchronizes them into the video domain to drive the pause.

3.2 Projection to distribution and banks
----------------------------------------

An update is ``upd_valid``, ``upd_bank[2:0]`` and a 30-bit ``upd_entry``. The
entry fields are given in the following table.

=========  =================================
Bits       Field
=========  =================================
29:20      word address {ty[5:1], tx[5:2], y[1]}
19:17      byte lane {y[0], x[1:0]}
16:9       sample
8          mode (1 = blend)
7:0        weight
=========  =================================

The bank is ``{ty[0], (tx[1:0] + ty[2:1]) mod 4}``. The distribution registers
each bank's copy once, next to the bank, and each bank's ``credit`` pulse once,
next to the projection. The projection holds one credit counter per bank, loaded
with QUEUE_DEPTH (parameter, 8, set in the top level) at reset, and issues an update only against a
credit. A bank returns a credit when its queue pops.

A stamp is ``stamp_valid`` and ``stamp_tile[11:0]`` = ``{ty, tx}``. The
projection stops issuing updates and stamps while ``hold`` is 1, and reports
``idle`` when it holds no word, no update is waiting and every credit is home.
Site table writes arrive as ``cfg_write``, ``cfg_addr[6:0]`` and
``cfg_data[31:0]``, and reads return on ``cfg_rdata[31:0]`` two cycles after
the address, valid while no word is offered. Sine table accesses arrive as ``sine_request``,
``sine_write``, ``sine_addr[9:0]`` and ``sine_wdata[31:0]``, and are answered by
``sine_ack`` with ``sine_rdata[31:0]``.

3.3 Readout to banks
--------------------

The readout announces a bank read with ``rd_request[7:0]`` (one bit a bank) and
``rd_address[9:0]``. A bank registers the announcement in the cycle it arrives
(cycle ``a``) and reads the SRAM at port cycle ``a + 4 + p``, where ``p`` is the
bank's position on its return chain (input ``chain_position[1:0]``, 0 at the far
end). Its word then enters the chain, which is one register per bank, so every
word reaches the readout in cycle ``a + 10`` whatever the bank. No merge write
ever uses a reserved port cycle.

The bank's clock gates take the chip's scan enable on ``scan_enable`` as
their test enable.

The return chains are ordered as follows: corridor A is bank 0, bank 3, bank 1,
bank 2; corridor B is bank 5, bank 6, bank 4, bank 7. Each link is
``ret_valid`` and ``ret_data[63:0]``.

3.4 Readout to age plane
------------------------

The readout requests a stamp word with ``age_request`` and
``age_word[9:0]`` (tile index bits 11:2). The age plane answers in order with
``age_valid``, ``age_stamps[31:0]`` and ``age_epoch[7:0]`` after a variable
delay, because a read is held while port A writes the same word. The stale
compare is in the readout, which takes ``stale_limit``. The rd_clk_o divider is
in the readout too, reset by ``rst_por_n``. Stamp
``tile[1:0]`` is in bits ``8 tile[1:0] + 7`` down to ``8 tile[1:0]``.

3.5 Registers to the units
--------------------------

``gad_registers`` drives ``input_enable``, ``readout_enable``,
``age_tick[23:0]`` and ``stale_limit[6:0]``, and sequences a clear or BIST with
``hold`` (to ingress, projection and readout), the units' ``idle`` signals, and
``clear_start`` (one cycle) to the banks and the age plane, which answer with
``clear_busy``. For BIST it pulses ``bist_start`` to ``gad_bist`` and waits for
``bist_done``. A clear follows every BIST and every core reset.

3.6 SPI to registers
--------------------

The SPI domain sends requests with a toggle ``req_toggle``, and holds
``req_write``, ``req_address[6:0]`` and ``req_data[31:0]`` steady until the
next toggle. The core answers with ``rsp_toggle``, and holds ``rsp_data[31:0]``,
``rsp_in_reset`` and ``rsp_write_dropped`` steady. The toggles, their
synchronizers and the edge detector in the core are reset only by ``rst_n_i``,
so a core soft reset never replays a request.

3.7 BIST bus
------------

``gad_bist`` broadcasts a 17-bit bus, registered once at the sequencer and once
in each memory's collar. Its fields are given in the following table.

=====  =============================================================
Bit    Field
=====  =============================================================
0      enable: the level for A_BIST_EN (and B_BIST_EN)
1      memory enable for this cycle
2      write
3      read
13:4   address
14     data background: every bit 0 or every bit 1
15     check: compare the data of this read with the background
16     port B (two-port memory only: the read uses port B)
=====  =============================================================

Each collar compares the read data two cycles after the read and keeps a sticky
``bist_fail``, which a BIST start clears.
