.. ============================================================================
.. integration.rst
.. Unit boundaries, board integration, test and hand-off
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

The clock gates of the banks and of the other units take the chip's scan
enable on a ``scan_enable`` input as their test enable (the clocking notes,
section 8).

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

4 Clocks on the board
=====================

The chip takes three clocks and returns two. They are listed in the
following table with the source each needs on the board. clk_i runs at
105 MHz for the base grade ``gadolinite`` and at 120 MHz for the grade
``gadolinite_120``, and the board must supply the frequency of the grade
that the part was signed off at. The other clocks are the same in both
grades.

============  =====  ======================  ===============================================================
Pin           Dir    Frequency               Source and relation
============  =====  ======================  ===============================================================
clk_i         in     105 or 120 MHz, 25 MHz  board oscillator, at the grade's frequency in use and BIST,
                                             25 MHz in scan shift
vid_clk_i     in     50 MHz                  front-end FPGA, asynchronous to clk_i
spi_sclk_i    in     at most 10 MHz          SPI master, runs only while spi_cs_n_i is low
rd_clk_o      out    half of clk_i           clk_i divided by two, the clock of the readout receiver
vid_clk_o     out    50 MHz                  vid_clk_i returned through its input and output pads
============  =====  ======================  ===============================================================

The constraints give every clock 0.3 ns of setup uncertainty and 0.05 ns of
hold uncertainty, so the jitter of the board clocks must stay inside them.
``clk_i`` must run whenever ``rst_n_i`` is low, and ``vid_clk_i`` must run
for the video side to leave reset. The video and SPI clocks need no phase
relation to ``clk_i``.

5 Supplies
==========

The core runs from VDD at 1.2 V and the pads from IOVDD at 3.3 V. The chip
is signed off at 1.08 V and 3.0 V at 125 C, at 1.2 V and 3.3 V at 25 C, and
at 1.32 V and 3.6 V at -40 C. The 18 supply pads are listed in the following
table by edge.

=======  ===================  ===================  ===========  ===========
Edge     VDD                  VSS                  IOVDD        IOVSS
=======  ===================  ===================  ===========  ===========
north    vdd_n0, vdd_n1       vss_n0, vss_n1       iovdd_n0     iovss_n0
east     vdd_e0               vss_e0               iovdd_e0     iovss_e0
south    vdd_s0               vss_s0               iovdd_s0     iovss_s0
west     vdd_w0               vss_w0               iovdd_w0     iovss_w0
=======  ===================  ===================  ===========  ===========

The supply current of run r24 is given in the following table, at the
typical corner over the sustained full-rate part of the workload bench run
(0.47 ms of video at full rate with readout streaming), and at 1.25 times
that power, which the supply limits are set for. The per-pad figures are the
currents into the grid at each pad in the static drop analysis.

================================  ==================  ==================
Figure                            Full-rate workload  1.25 x workload
================================  ==================  ==================
core power, VDD                   40.1 mW             50.1 mW
core current, all five VDD pads   33.4 mA             41.8 mA
largest VDD pad (vdd_e0)          11.1 mA             13.9 mA
largest VSS pad (vss_w0)          12.0 mA             15.0 mA
static drop on VDD                5.59 mV (0.47%)     6.99 mV (0.58%)
static drop on VSS                5.17 mV (0.43%)     6.46 mV (0.54%)
pad cells                         16.0 mW             19.9 mW
================================  ==================  ==================

The drop limit is 2% of 1.2 V on each rail at 1.25 times the workload. The
pad cells' power is split between IOVDD and VDD in their Liberty views, and
the sign-off reports it as one figure and analyses neither IO rail. The drop
map and the per-pad currents are given in the power integrity record of run
r24.

These figures are those of the base grade. The 120 MHz grade is judged at
its own workload against the same limits, with drop and current density at
1.25 times its own power.

6 Board timing
==============

6.1 Budgets and margins
-----------------------

Every port is timed from the edge of its clock at the package pin, with
10 pF on every output and an input driver equal to ``sg13g2_buf_4``. The
budgets are given in the Gadolinite-RSC interface specification (video port
in section 4.1, SPI in section 6.1, readout port in section 8.1), and with
the chip's share of each period in the Gadolinite-RSC clocks and
constraints (section 4). A setup margin below is time the board may add to
the maximum delay of its budget, and a hold margin is time it may take from
the minimum. ``spi_cs_n_i`` resets the SPI frame logic asynchronously, so
its margins are the recovery and removal of that reset.

.. include:: interface_margins.rst

The 120 MHz grade's margins on the same layout are given below. The readout
outputs and ``rd_ready_i`` are timed against the faster ``rd_clk_o`` and
lose setup margin, while the other interfaces keep theirs.

.. include:: interface_margins_120.rst

The smallest margins are the setup of ``spi_miso_o`` and ``rd_ready_i`` at
the slow corner and the hold of ``vid_pause_o`` at the fast corner. An
output load above 10 pF takes from the setup margins of the outputs.

The margins are those of the base grade. The board budgets are the same in
the 120 MHz grade, but the readout outputs and ``rd_ready_i`` are timed over
one cycle of ``rd_clk_o``, so their setup margins there are smaller by the
difference of the two ``rd_clk_o`` cycles. Their hold margins and the
margins of the video and SPI ports do not depend on the grade.

6.2 Video port
--------------

The FPGA drives the video inputs against the rising edge of ``vid_clk_i``
at the chip's pin. It must sample ``vid_pause_o`` with ``vid_clk_o``,
which carries ``vid_clk_i`` back beside the pause line through the same
kind of pads, so the board delay of the pause cancels against that of the
clock when the two traces are matched. The stop latency of four video
cycles counts edges of ``vid_clk_o``.

6.3 Readout port and forwarded clock
------------------------------------

``rd_clk_o`` is made by a divider register on ``clk_core`` that drives only
its pad. The readout output registers also run on ``clk_core`` and load on
the edge that raises ``rd_clk_o``, so data and clock leave the chip on the
same edge through the same 16 mA output pads. A line of six delay cells
(``sg13g2_dlygate4sd3``, about 4.2 ns at the slow corner and 1.8 ns at the
fast one) ahead of each readout pad makes the data lag the clock at the
pins.

The receiver must take ``rd_clk_o`` as its clock, sample the readout
outputs on its rising edge and drive ``rd_ready_i`` from that edge. At the
pins the outputs change no earlier than the readout hold margin after the
rising edge of ``rd_clk_o`` (0.72 ns at the fast corner) and are valid
9.0 ns before the next rising edge. The receiver's hold time, plus the delay
of the clock trace over the data traces, must therefore stay below 0.72 ns,
so ``rd_clk_o`` and the 19 readout outputs are routed as one matched group.
``rd_clk_o`` lags ``clk_i`` by the forwarded delay in the table above, so
the receiver must not time the readout outputs against ``clk_i``. The
transfer rule is given in the Gadolinite-RSC interface specification
(section 8.1).

6.4 SPI
-------

SPI is mode 0. ``spi_mosi_i`` and ``spi_cs_n_i`` are sampled on the rising
edge of ``spi_sclk_i``, and ``spi_miso_o`` is launched on the falling edge.
``spi_cs_n_i`` must fall at least half an sclk period before the first
rising edge, and stay high for at least 200 ns between frames.

7 Reset sequence
================

The resets are given in the following table with their minimum length. The
minimum lengths are those of the Gadolinite-RSC interface specification
(section 3.1).

=======================  ==================  ========  ===================================================
Reset                    Applied by          Minimum   Condition
=======================  ==================  ========  ===================================================
chip reset               ``rst_n_i`` low     100 ns    ``clk_i`` running, no SPI frame while low or rising
core soft reset          RESET_CTRL bit 0    200 ns    set and cleared by two SPI writes of address 0x7F
video soft reset         RESET_CTRL bit 1    200 ns    set and cleared by two SPI writes of address 0x7F
=======================  ==================  ========  ===================================================

``rst_n_i`` reaches the SPI logic without a synchronizer, because the SPI
clock runs only inside a frame, so no frame may be sent while it is low or
rising. Any two SPI frames already exceed 200 ns. After power-up the chip is
started as follows:

1. Hold ``test_mode_i`` and ``scan_en_i`` low, start ``clk_i`` and
   ``vid_clk_i``, and hold ``rst_n_i`` low for at least 100 ns.
2. Release ``rst_n_i``. The core leaves reset at the second rising edge of
   ``clk_i`` and runs a clear of the mosaic and the age stamps, which takes
   about 1,100 core cycles (10.5 us in the base grade).
3. Read STATUS until idle (bit 3) is 1 and clear_busy (bit 0) is 0.
4. Load the sine and site tables (section 8), then AGE_TICK and
   STALE_LIMIT if they differ from their reset values.
5. Write CONTROL with input_enable and readout_enable set (0x3).

A core soft reset clears the registers of the core, so the site table and
CONTROL are loaded again after it, but the sine table keeps its contents. A
video soft reset leaves CONTROL as it was. The behaviour of the ports during
and after each reset is given in the Gadolinite-RSC interface specification
(section 3.2).

8 Programming the tables
========================

The site and sine tables can be accessed only while CONTROL.input_enable is
0 and STATUS.idle is 1, outside BIST. A refused access has no effect and
sets STATUS.table_error. Readout may keep running. The tables are loaded as
follows:

1. Write CONTROL with input_enable clear, and read STATUS until idle is 1.
2. Write SINE_ADDR (0x08) with 0.
3. Write SINE_DATA (0x09) 1024 times, entry ``i`` in write ``i``, with the
   sine of entry ``i`` in bits 31:16 and its cosine in bits 15:0. Each write
   advances SINE_ADDR by one.
4. For each site ``s`` from 0 to 7, write ORIGIN_X(s), ORIGIN_Y(s), SCALE(s)
   and SITE_CFG(s) at addresses 0x10 + 4s to 0x13 + 4s. A site that sends
   no sweeps may stay at its reset value.
5. Read STATUS. table_error (bit 8) must be 0. It is cleared by writing 1.
6. Write CONTROL with input_enable set.

The table formats and the values of a correct sine table are given in the
Gadolinite-RSC interface specification (sections 5.1 and 5.2), and the frame
in section 6.1. Every frame returns a status in clocks 13 to 16, whose ack
bit must be 1 and whose write_dropped bit, which reports the write of an
earlier frame, must be 0. To check the sine table, SINE_ADDR is set to 0 and
SINE_DATA read 1024 times. At 10 MHz a frame with its 200 ns gap takes
5.0 us, so a full sine table load takes about 5.1 ms and the site table
0.16 ms.

The sine table must be loaded after every chip reset, because its contents
are then undefined, and after every BIST, which overwrites it. The site
table must be loaded after every core reset.

9 Memory BIST
=============

BIST runs March C- on all ten memories at once. The video port is paused
and readout reads stop while it runs, and a clear follows it. BIST is
started once the clear after reset has ended (section 7, step 3: idle 1 and
clear_busy 0), because a COMMAND write during a clear is ignored. It is run
as follows:

1. Write COMMAND (0x02) with bist_start (bit 1) set.
2. Read STATUS until bist_busy (bit 1) is 0 and bist_done (bit 2) is 1.
   The test takes about 13,330 core cycles (127 us in the base grade) and
   the clear after it about 1,100 more.
3. Read BIST_RESULT (0x04). A 1 marks a failing memory, as given in the
   following table.
4. Read STATUS until clear_busy is 0, then load the sine table again.

=======  ====================  ==========================
Bit      Memory                Instance
=======  ====================  ==========================
0 to 7   bank 0 to bank 7      ``u_bankN.u_sram``
8        age plane             ``u_age_plane.u_sram``
9        sine table            ``u_projection.u_sine``
=======  ====================  ==========================

STATUS.bist_done stays set until the next core reset, so a second BIST is
followed by bist_busy alone. A write of COMMAND while a clear or BIST runs
is ignored. The sequence is described in the Gadolinite-RSC control units
(sections 3 and 4).

10 Scan test
============

Every flip-flop of the chip, the spare flip-flops included, is a scan
flip-flop on one of four chains of exactly 2,248 flip-flops (8,992 in all, run r24),
from ``scan_in_i[n]`` to ``scan_out_o[n]``. With ``test_mode_i`` at 1 the
video and SPI domains take ``clk_i``, and every reset comes straight from
``rst_n_i``, which must be held high. ``scan_en_i`` at 1 selects shift.
Shift runs on ``clk_i`` at 25 MHz (40 ns). The chains follow the order of
the clock tree, so that each hop joins registers of one leaf or of
neighbouring leaves. In run r24 the shift mode met setup and hold at every
corner (hold +0.024 ns at the fast corner), and the clock arrival of the
falling-edge SPI flip-flop at the head of chain 1 lay 1.065 ns after the
mean of the clk_core registers, within the sign-off's port skew limit of
1.2 ns (r21: 1.243 ns).

The tester timing of the shift mode is given in the following table,
against the rising edge of ``clk_i`` at its pin. It applies to every signal
pin in that mode.

========================  =====================================================
Pins                      Timing
========================  =====================================================
every input               driven 5.0 to 10.0 ns after the rising edge
every output              strobed 5.0 ns before the next rising edge
every output              holds until at least the rising edge
========================  =====================================================

Chain 1 begins with the SPI unit's MISO flip-flop, which is clocked on the
falling edge, so ``scan_in_i[1]`` is taken 20 ns after the rising edge. The
scan margins of run r24 are given in the last table of section 6.1. The
capture cycle (``test_mode_i`` at 1, ``scan_en_i`` at 0) is not one of the
signed-off modes, so its timing is unchecked, hold between the former clock
domains in particular. No test patterns are delivered. The project's own
scan check shifts through every chain on the final netlist.

11 Hand-off views
=================

The hand-off views are given in the following table. ``make handoff``
writes them from the final database and the base grade's sign-off run, and
``make signoff`` runs it. The last column names the full run from a clean
checkout that made each view.

==============================  ================================================================  ==========
View                            Content                                                           Run
==============================  ================================================================  ==========
GDS                             the whole die with seal ring and metal fill, top cell gadolinite  r24
LEF abstract                    a 3,280 um square block, its pins on the TopMetal2 bond pads      r24
Liberty, slow and fast          timing of the chip at each corner, one corner per session         r24
Liberty, typical                timing of the chip at the typical corner                          r24
netlist                         the final netlist without fill, decap and tap cells               r24
netlist with physical cells     the final netlist with every cell and the supply connections      r24
SPEF                            parasitics of the sign-off extraction, one file per corner        r24
SDC, base grade                 the constraints of func, shift and bist, one file a mode          r24
SDC, 120 MHz grade              the constraints of func and bist at 120 MHz, one file a mode      none yet
pad list                        the Gadolinite-RSC pad list, generated from the final database    r24
==============================  ================================================================  ==========

The LEF abstract holds the 58 signal pins and the four supply nets, each
supply net with a port on every one of its pads, and obstructs the rest of
the die. Each SDC of the hand-off is one file with the shared constraints
written in. Each view was read back once by the tool that takes it in, and
in run r24 each of the 14 reads passed. The layout of r24 is not signed
off: its sign-off reads SIGNOFF OPEN with the routing check's ``tool:`` row
open.

One set of views serves both speed grades, and only the constraints differ.
The files of each grade are given in the following table.

===============================  ==========================================  =============
View                             Files                                       Grade
===============================  ==========================================  =============
GDS                              gadolinite.gds                              both
LEF abstract                     gadolinite.lef                              both
timing and physical netlists     gadolinite.v, gadolinite_physical.v         both
SPEF                             spef/CORNER.spef                            both
Liberty                          lib/gadolinite_CORNER.lib                   both
SDC of func and bist             sdc/func.sdc, sdc/bist.sdc                  base grade
SDC of func and bist             sdc/func_120.sdc, sdc/bist_120.sdc          120 MHz grade
SDC of shift                     sdc/shift.sdc                               both
pad list                         pads.csv                                    both
===============================  ==========================================  =============

The layout is the same for both grades, so the GDS, the LEF abstract, the
netlists and the parasitics are common. The Liberty models are written by
the flow's abstract step with the 120 MHz constraints, against which the
layout is closed. Their arcs do not depend on the clock period, so they
serve both grades, and the chip is timed at a grade by applying that
grade's own SDC with them. ``make signoff`` runs the sign-off of the two
grades side by side on the same build, into ``build/signoff/gadolinite``
and ``build/signoff/gadolinite_120``. Run r24 predates the speed grades, so
its hand-off holds the base grade's constraints alone, and its Liberty
models were written with them.
