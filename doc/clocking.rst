.. ============================================================================
.. clocking.rst
.. Clocks, modes, resets and timing constraints
.. ============================================================================

=====================================
Gadolinite-RSC clocks and constraints
=====================================

1 Clocks
========

Three clocks enter the chip and two are forwarded. Each is defined on a port,
so every clock latency inside the chip, the input pad included, is part of the
chip's timing. The clocks are listed in the following table.

=============  ===========  =====================  ==========  ==============================================
Clock          Port         func, bist             shift       Source
=============  ===========  =====================  ==========  ==============================================
clk_core       clk_i        9.523 ns (8.333 ns)    40.0 ns     pad
clk_video      vid_clk_i    20.0 ns                not used    pad, through the test clock multiplexer
clk_spi        spi_sclk_i   100.0 ns               not used    pad, through the test clock multiplexer
clk_readout    rd_clk_o     19.046 ns (16.666 ns)  not used    clk_core divided by two in the readout unit
clk_video_out  vid_clk_o    20.0 ns                not used    vid_clk_i, from its input pad straight to the output pad
=============  ===========  =====================  ==========  ==============================================

The periods in parentheses are those of the 120 MHz grade. The grades share
every other constraint, and each grade's file sets only the clk_core period
before it reads the mode's constraints (make check-grades).

``gad_clock_reset`` holds two ``gad_clock_mux`` instances, which pass the pad
clocks to the video and SPI domains in functional use and ``clk_core`` when
``test_mode_i`` is 1. The returned video clock is taken ahead of its
multiplexer, so ``vid_clk_o`` follows ``vid_clk_i`` in every mode. The divider
of ``rd_clk_o`` drives only its pad, and the readout logic runs on ``clk_core``
with an enable, so no register is clocked by a divided clock.

Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty of
0.05 ns. Cell and net delays are derated by 5% early and late. The memories and
pads have slow, typical and fast views, so no cell takes the 10% derate of a
typical-only view.

2 Modes
=======

The chip is signed off in three modes, set by case analysis as given in the
following table.

=====  ===========  =========  ===============================  ================================
Mode   test_mode_i  scan_en_i  Memory BIST enables              Clocks defined
=====  ===========  =========  ===============================  ================================
func   0            0          0                                all five
shift  1            1          free                             clk_core only
bist   0            0          1                                all five
=====  ===========  =========  ===============================  ================================

The BIST enables are the ``A_BIST_EN`` pins of the ten memories and the
``B_BIST_EN`` pin of the age plane. In ``shift`` every flip-flop is clocked by
``clk_core``, and ``vid_clk_i`` and ``spi_sclk_i`` reach no flip-flop, so they
are timed as data. The tester drives and samples every pin against ``clk_i`` in
this mode. An input changes 5 to 10 ns after the clock edge, a quarter of the
shift period at most, and an output is sampled 5 ns before the next edge. Outside shift
the scan pins have no outside budget and are held to one core period.

3 Resets
========

3.1 Reset outputs
-----------------

``gad_clock_reset`` builds every reset from ``rst_n_i`` and the two soft-reset
bits of RESET_CTRL, which are levels in the SPI domain. Each synchronizer is a
``gad_sync`` of two stages, cleared by ``rst_n_i``. The outputs are given in
the following table. In test mode each reset output is ``rst_n_i`` itself.

===============  ======  ==================================================================
Output           Domain  Functional source
===============  ======  ==================================================================
rst_por_n        core    ``rst_n_i``, released through a synchronizer
rst_core_n       core    ``rst_n_i`` or the synchronized core soft reset, through a synchronizer
rst_video_n      video   ``rst_n_i`` or the synchronized video soft reset, through a synchronizer
rst_spi_n        SPI     ``rst_n_i``, not synchronized, so it must not rise during a frame
fifo_wr_rst_n    video   ``rst_video_n``, or the core reset state synchronized to video
fifo_rd_rst_n    core    ``rst_core_n``, or the video reset state synchronized to core
mem_disable      core    the synchronized core soft reset, or ``rst_core_n`` low
===============  ======  ==================================================================

3.2 Sequences
-------------

After ``rst_n_i`` rises, ``rst_por_n`` and ``rst_core_n`` are released at the
second rising edge of ``clk_core``, and ``rst_video_n`` at the second rising
edge of the video clock. ``fifo_rd_rst_n`` is released three core edges after
``rst_video_n``, and ``fifo_wr_rst_n`` three video edges after ``rst_core_n``.

A soft reset is synchronized for assertion as well as release, so running logic
never sees a reset in the middle of a cycle. The core sequence is given in the
following table, in rising edges of ``clk_core`` after RESET_CTRL.core_reset
is set (asserted column) or cleared (released column). The video sequence is the same in video edges, without
``mem_disable``.

==============  ===========  ===========
Signal          Asserted     Released
==============  ===========  ===========
mem_disable     2            4
rst_core_n      4            4
fifo_rd_rst_n   4            5
==============  ===========  ===========

``mem_disable`` therefore rises two core cycles before ``rst_core_n`` falls and
falls with its release. A unit that gates its memory enable directly, or
through one register, has the memory disabled on the edge at which the reset
clears its registers. The write end of the ingress FIFO enters reset within
three video cycles of ``rst_core_n``, well inside the 200 ns minimum length of a
soft reset, and leaves it after the read end, so both ends restart empty.

3.3 Test mode
-------------

In test mode the synchronizers, the soft-reset bits and the chip-select term of
the SPI frame reset are bypassed, and every flip-flop is reset by ``rst_n_i``
directly. Shifting through the synchronizer and RESET_CTRL flip-flops therefore
never resets a domain. ``rst_n_i`` must be held high while shifting.

4 Port budgets
==============

Every port has a pad cell, so each budget counts from the clock's edge at the
package pin. The chip's share of a period is what the board leaves, and covers
the input pad of the clock, the clock tree, the data pads and the wiring. The
budgets are given in the following table, with the chip's share at the slow
corner.

===========================================  =============  ===========  ============  ====================================
Ports                                        Clock          Input delay  Output delay  Chip's share
===========================================  =============  ===========  ============  ====================================
vid_data_i, vid_valid_i, vid_hdr_i           clk_video      2.0 to 13.0                7.0 ns, plus the video clock latency
vid_pause_o                                  clk_video_out               0.0 to 13.0   7.0 ns after vid_clk_o at the pin
rd_data_o, rd_valid_o, rd_sof_o, rd_stale_o  clk_readout                 0.0 to 9.0    10.05 ns after rd_clk_o at the pin
rd_ready_i                                   clk_readout    0.0 to 8.5                 3.6 ns after rd_clk_o's own 5.1 ns
spi_mosi_i, spi_cs_n_i                       clk_spi        0.0 to 40.0                60 ns to the next rising edge
spi_miso_o                                   clk_spi                     0.0 to 40.0   10 ns after the falling edge
scan_in_i, scan_out_o (func, bist)           clk_core       0.0 to 0.0   0.0 to 0.0    one core period
every signal port in shift                   clk_core       5.0 to 10.0  0.0 to 5.0    30 ns in, 35 ns out
===========================================  =============  ===========  ============  ====================================

Hold at the video inputs needs the latency of the video clock to its capture
registers, input pad and multiplexer included, to stay below 2.0 ns plus the
delay of the data pad, so those registers sit next to the west pads.

The readout data and ``rd_clk_o`` leave on the same ``clk_core`` edge through
matching paths, so hold at those pins needs the data to lag the clock. The
physical flow adds that delay ahead of the data pads, where setup has several
nanoseconds to spare.

Every input is driven by ``sg13g2_buf_4`` and every output carries 10 pF. The
outputs use ``sg13g2_IOPadOut16mA``, which takes about 4.2 ns into 10 pF at the
slow corner. The 4 mA pad takes 8.6 ns, which would leave the readout data
almost no time, and the 30 mA pad gains only 0.2 ns for twice the switching
current. The board load exceeds the pads' Liberty limit of about 2 pF but lies
inside their tables, so their outside pins are listed as such in the sign-off
configuration.

5 Timing exceptions
===================

The only false paths inside one clock are those from the scan inputs in func
and bist, where the chains never shift. The only multicycle paths are the
readout port's, between clk_core and the clk_readout that is derived from it.
Every exception is listed in the following table with its reason and the check
that covers it.

==================================================  ==========  ==============================================  ==========================
Exception                                           Modes       Reason                                          Covered by
==================================================  ==========  ==============================================  ==========================
case analysis on test_mode_i and scan_en_i          all         selects the mode (section 2)                    the modes themselves
case analysis on the memories' BIST enables         func, bist  selects functional or BIST memory pins          the modes themselves
max delay 10.0 ns from rst_n_i, hold cut            func, bist  asynchronous reset, released by synchronizers   sign-off crossings (reset)
max delay 8.0 ns, clk_core and clk_video, hold cut  func, bist  Gray pointers, synchronized levels, FIFO words  sign-off crossings, bench
max delay 8.0 ns, clk_core and clk_spi, hold cut    func, bist  toggles with held bundles, soft-reset levels    sign-off crossings, bench
max delay 8.0 ns, clk_spi to clk_video, hold cut    func, bist  synchronized video soft-reset level             sign-off crossings
multicycle 2, clk_core to the readout outputs       func, bist  output registers load only on the rd_clk_o      bench assertion on the
                                                                rising edge, and a core soft reset clears       readout pins, also at
                                                                them synchronously on that edge                 core soft resets
multicycle 2, rd_ready_i to clk_core                func, bist  ready register loads only on the rd_clk_o       bench ``readout_ready``
                                                                rising edge
false path from scan_in_i to clk_core               func, bist  reaches only SCD pins of flops whose SCE        ``make check-scan-ports``
                                                                follows scan_en_i, which is held low
==================================================  ==========  ==============================================  ==========================

Each crossing bound is 8.0 ns in both grades, below the 8.333 ns core period
of the faster grade, and ignores clock latency. It keeps the skew between the
bits of a Gray pointer below the shorter period of the two domains, so that
the read pointer cannot step twice within it, and lets a held bundle settle before its toggle can be seen on the
other side. Hold between unrelated clocks has no meaning and is cut, while
setup keeps the bound. No clock groups are used.

The scan ports keep their budgets of section 4, and shift still times them.
In func and bist ``scan_en_i`` is low, so every flop loads its D input and
ignores SCD. The paths from ``scan_in_i`` into clk_core are therefore cut. The
first flop of chain 1 (``u_spi.spi_miso``) is clocked by clk_spi, so its path
keeps the crossing bound of 8.0 ns. Each ``scan_out_o`` is the AND of a
chain's last flop with ``test_mode_i``, which is low as well, so the timer
finds no path to it and no exception is needed there.

The own check ``make check-scan-ports`` proves this structure on the final
database. Each ``scan_in_i`` pad must reach nothing but SCD pins, through
buffers, inverters and delay cells, and each of those flops must take SCE
from the ``scan_en_i`` pad through buffers without inversion. The net between
each gate and its output pad must be read by nothing inside the chip, and
both test inputs must be held at 0 by the func and bist constraints. The
check fails on a copy of the database with a scan input wired to a D pin, a
scan enable moved to ``test_mode_i`` and a gated scan output read by a flop.

Without the cut, hold repair and the ECO stage met the input delay of 0.0 ns
with delay cells ahead of the first flop of three chains. Their count in run
r22 is given in the following table. The check's report lists these cells for
every run.

=====  ==================================  ===========  ===========
Chain  First flop                          Head cells   Tail cells
=====  ==================================  ===========  ===========
0      u_projection.u_sites.table_north    4            0
1      u_spi.spi_miso (falling edge)       0            0
2      u_bank7.recent_data                 5            0
3      u_bank7.older_data                  4            0
=====  ==================================  ===========  ===========

6 Clock domain crossings
========================

Every signal that passes between the core, video and SPI domains, and every
use of ``rst_n_i``, is listed in the following table with its structure. The
sign-off crossing check holds the final netlist to these structures. Gray
coding, the stability of held bundles and the order of resets are checked by
the bench.

=============================  ===========  ===========  ====================================================
Crossing                       From         To           Structure
=============================  ===========  ===========  ====================================================
chip reset release             rst_n_i      core, video  two-stage reset synchronizers
chip reset of the SPI domain   rst_n_i      SPI          none, sclk is stopped outside frames
soft resets                    SPI          core, video  two-stage synchronizers, then the reset synchronizer
reset state for the FIFO ends  core, video  video, core  two-stage synchronizers
FIFO pointers                  video, core  core, video  Gray code, two-stage synchronizers
FIFO words                     video        core         read behind the synchronized write pointer
pause controls                 core         video        two-stage synchronizers
overflow                       video        core         toggle, two-stage synchronizer
requests                       SPI          core         toggle with a held bundle
replies                        core         SPI          toggle with a held bundle
scan outputs outside shift     any          scan_out_o   none, sampled only in shift
=============================  ===========  ===========  ====================================================

7 Clock tree figures
====================

7.1 Trees of run r8
-------------------

The figures of this section come from the final database and sign-off
parasitics of run r8, in mode func, with one corner loaded in each session.
They were generated by ``flow/lib/clock_figures.tcl`` (``make -f
signoff/checks.mk clock-figures``), which writes one report for each corner.
An arrival is taken from the clock edge at the chip's clock port to the sink,
as the mean of the early and late arrival, so the 5% derates cancel. Levels
count the buffers and inverters from the port to the sink, without the clock
gates. For ``rd_clk_o`` and ``vid_clk_o`` the sink is the outside pin of the
output pad. The structure of the trees is given in the following table, with
the median and the greatest number of levels.

===================  =====  =======  =====  =========================================
Sinks                Count  Median   Max    Tree cells
===================  =====  =======  =====  =========================================
clk_core registers   8,258  16       16     1,961 buffers, 552 dummy loads, 72 gates
clk_core memories    11     7        8      in the clk_core tree
clk_video registers  330    7        7      61 buffers, 10 dummy loads
clk_spi registers    96     3        4      20 buffers and inverters, 1 dummy load
rd_clk_o             1      16       16     the clk_core tree and the divider flop
vid_clk_o            1      2        2      the clk_video tree ahead of its multiplexer
===================  =====  =======  =====  =========================================

The registers behind the clock gates have 9 to 11 levels. The arrivals and
the skew on timing paths are given in the following table in ns. The path skew is the capture
arrival less the launch arrival on the worst path to each endpoint, launched
and captured by the same clock. The setup column gives the least of these
over setup paths and the hold column the greatest over hold paths, which are
the values that cost the most. The memory row counts the paths from registers
into the memories.

===================  ======  =====  =====  =====  ======  ======  ======
Sinks                Corner  Min    Mean   Max    Spread  Setup   Hold
===================  ======  =====  =====  =====  ======  ======  ======
clk_core registers   slow    2.166  2.588  2.985  0.819   -0.811  0.801
clk_core registers   fast    0.924  1.156  1.406  0.482   -0.473  0.470
clk_core memories    slow    1.640  1.867  2.078  0.438   -1.304  -0.498
clk_core memories    fast    0.698  0.843  0.968  0.270   -0.667  -0.221
clk_video registers  slow    1.502  1.640  1.714  0.212   -0.057  0.063
clk_video registers  fast    0.634  0.696  0.730  0.096   -0.026  0.031
clk_spi registers    slow    1.552  1.606  2.357  0.805   -0.084  0.728
clk_spi registers    fast    0.614  0.642  0.935  0.321   -0.044  0.310
rd_clk_o             slow           8.049
rd_clk_o             fast           3.426
vid_clk_o            slow           4.992
vid_clk_o            fast           2.121
===================  ======  =====  =====  =====  ======  ======  ======

The memory clock pins lead the mean of the clk_core registers by 0.51 to
0.95 ns at the slow corner (mean 0.72 ns), and by 0.19 to 0.46 ns at the fast
corner. Banks 4, 6 and 7 lead most and banks 2 and 3 and the age plane least.
The clk_spi spread is that of its one falling-edge flip-flop
(``spi_miso``), which is clocked through an inverter. The rising-edge SPI
registers lie within 0.09 ns of each other.

Most of the clk_core spread comes from the split of the tree. The 5,154
registers outside the clock gates hang from a tree of 16 levels and arrive
between 2.49 and 2.99 ns (mean 2.69 ns) at the slow corner. The 3,104 registers
behind the 72 gates hang from the shallower tree of the memories and gates and
arrive between 2.17 and 2.80 ns (mean 2.42 ns). The earliest are the queue
entries of banks 4, 6 and 7. The latest are the merge and return registers of
banks 4 and 6 and the distribution registers beside them, in corridor B
between x = 1,700 and 1,850 um. Their leaf buffers are driven from buffers
in corridor A, 0.9 to 1.3 mm away, and that one net adds about 0.2 ns.

7.2 Skew in the budgets
-----------------------

Clocks are propagated in every mode, so the timer counts the skew of each
path itself. The uncertainty of 0.3 ns for setup and 0.05 ns for hold covers
the jitter of the board clocks (Gadolinite-RSC integration notes, section 4)
and holds no share for skew. The budgets of the Gadolinite-RSC design
specification, section 7, therefore assume no skew between registers. Only
the memory read path names skew, inside the 1.15 ns (1.02 ns for the age
plane) left for scan-flop setup, wire and skew, and it takes the memory clock
0.7 ns ahead of the registers.

In run r8 the skew is paid as follows, at the slow corner unless stated.

- The 112 setup endpoints below zero slack (bank merge paths, -0.611 ns) see
  between -0.22 and +0.27 ns of skew, and the worst of them +0.05 ns, so
  skew is not what fails them.
- Hold is paid on the paths from the early registers behind the clock gates
  (queue entries and history registers) into the late registers outside
  them. Each of the 67 endpoints with less than 0.2 ns of hold slack is such
  a path, with 0.11 to 0.28 ns of skew. The worst hold path of the fast
  corner (-0.004 ns) sees +0.09 ns.
- The largest register skews, -0.81 and +0.80 ns between the bank 4 queue
  entries and the distribution update entries, lie on paths with 7.5 ns of
  setup slack and 2.3 ns of hold slack.
- Paths into the memories lose 0.58 to 1.30 ns of setup to the early memory
  clock (worst slack 0.602 ns) and gain 0.50 to 1.33 ns in hold (worst slack
  0.200 ns). The read paths out of the memories gain 0.62 to 1.33 ns of setup.

The timer's own clock skew report gives the register to memory pair of
greatest skew plus the setup uncertainty (1.79 ns at the slow corner), which
is the intended memory lead and not a spread of the register tree.

7.3 Structure of the clk_core tree
----------------------------------

From commit 5374b98 on, the flow builds the clk_core tree itself
(``flow/lib/clock_tree.tcl``), and the tree builder of the flow builds only
the clk_video and clk_spi trees below their multiplexers. The tree has the
following parts, from the pad.

- A trunk of three ``sg13g2_buf_16`` repeaters, at most 450 um apart, from
  the core pin of the clock pad on the north edge down through the gap
  between banks 0 and 1 to the centre of the core.
- An H-tree of four levels over the core. Each node halves its box, across
  x and y by turns, and drives the two nodes at the centres of the halves,
  so that the branches of one level are about equally long (650, 650, 325
  and 325 um). Where a macro row lies in the middle half of a box, the box
  is cut along that row instead, so the south strip and the corridors get
  boxes of their own. A node that falls on a macro or its halo is moved to
  the nearest row, and a node whose branch would cross a macro row is
  moved sideways to a gap in that row, because Metal4 may not cross a
  memory and Metal5 runs across. There are sixteen leaf boxes.
- Below each leaf box, the sinks in the box clustered in four levels of at
  most 8, the kit's fanout limit (``sg13g2_buf_4`` at the registers,
  ``sg13g2_buf_8`` above them, ``sg13g2_buf_16`` higher up). A group is cut
  first at any empty band over 150 um wide, so that no group spans a macro,
  and otherwise halved along the longer side of its box. Each buffer stands
  at the centre of its group's box.

Every ungated register is 12 buffers and inverters from the port. A gated branch enters
the tree as high as it is deep, so that it stays level with the rest. Its
gate drives one buffer beside it, and gate and buffer count as two stages.
A gate of more than 64 registers is cloned on the same enable, test enable
and clock, one clone for each group of at most 64 registers, placed among
them, so that every gated branch enters at most three stages above the
registers. The gate itself keeps the first group and moves among it, since
in run r24, left where the placer had put it, the projection header's gate
drove its branch buffer 463 um away and its registers arrived 0.5 ns after
all others. A leaf box with more than eight local roots hangs them under
several buffers side by side at its centre, all of them children of the
parent node, so that their branches keep the depth of the others.
Driving its branch itself, the ``sg13g2_slgcp_1`` of a history register
file took 0.79 ns with a slew of 0.86 ns. Each memory has a buffer beside
its clock pins that enters the tree two stages above the registers, which
keeps a lead of about 0.3 ns for the read paths. The test side of the two
clock multiplexers enters four stages above the registers, because in
shift the multiplexer and the video or SPI tree come below it. No dummy
load is used.

Clock nets are routed on Metal4 and Metal5 only (``GAD_CLOCK_LAYERS``),
whose resistance is about a quarter of Metal2's, so that the 650 um
branches need no repeaters. The flow's clock wire model is their mean.

The scan chains are stitched again after the tree in its order, depth first
from the pad and nearest first from the last register, so that a hop joins
two registers of one leaf or of neighbouring leaves. The order is cut into
four equal pieces, each piece goes to the chain whose pads lie nearest to
it, and each chain starts at the end of its piece nearer its input pad. The trials that led to
this structure are recorded in the run record of trial t21.

7.4 Earlier trees
-----------------

Up to run r20 the tree builder of the flow built the whole clk_core tree
with buffers at most 200 um apart. It put the clock gates and the memories
on a shallow branch, so the flow put a chain of up to six buffers in front
of each gate to bring its registers level. Legalization took some of its
branch buffers across macro rows, so the flow also gave far sinks repeaters
of their own. In r20 the clk_core registers sat 12 to 18 levels from the
port, on 2,191 tree buffers and 558 dummy loads, with an arrival spread of
0.619 ns at the slow corner, and the hold repair put in 994 delay cells.

8 Clock gating
==============

8.1 Gated groups
----------------

Every clk_core register group of 16 or more registers that takes a new value
in fewer than half of the cycles of the workload's full-rate window is
clocked through a ``gad_clock_gate`` (``sg13g2_slgcp_1``). The reason is the
breakdown of the ungated registers in the clock gating report of run r22,
where 5,434 ungated registers took 23.23 mW of the chip's 74.88 mW. The
enable of a gate is the existing load condition of its group, so no function
changes. Stages that copy into each other, or that load from the same decode,
share one gate whose enable is the OR of their load conditions, and each
register keeps its own condition inside. The test enable of every gate is
the core scan enable, so every register is clocked in shift. A reset does
not open a gate, because an asynchronous reset needs no clock. In simulation
it acts on its falling edge only, so the bench holds rst_n_i high for 300 ns
with the clocks running before the power-on reset, which gives every
internal reset that edge from a start of all zeros or all ones.

The enables of the register file, the site table and the BIST sequencer
keep their reset term. From a random start the core reset can already be
low when rst_n_i falls, because the soft reset bit of the SPI port may
start at 1, and it then has no falling edge in simulation. Without the
term, the three groups keep their start values. With the terms taken out
and Verilator's random start (``+verilator+rand+reset+2``), 46 of 3,000
seeds gave the core reset no falling edge; seeds 65, 82 and 144 failed the
registers run and seeds 1006 and 2253 failed every run, while the RTL with
the terms reset all three groups in all 3,000 seeds and passed those runs.
The sign-off's gate-level runs start from random states, so the terms stay.
On silicon the low level of the reset would hold these registers either
way.

A memory capture loads from its macro in every cycle. Its gate is enabled by
a registered copy of every read of the macro, from the functional, readout,
SPI and BIST pins alike, because the macro changes its output only on an
edge that reads and holds it through writes and while disabled. The capture
therefore holds the word that the macro output holds, for every reader. A
pass-through register is gated by the valid of the word that it passes.

The gates are listed in the following table. Registers are counted in the
synthesized netlist, for one bank where the unit is ``u_bank*``. The duty is
the planned enable duty, the share of cycles of the window in which the
enable is high on the RTL bench (``make clock-gate-plan``, bank means). The
saving is estimated from run r22's figures of 4.28 uW for an ungated
register and 0.31 uW for a gated one, as 3.97 uW a register times the share
of cycles that the gate removes, for all instances together.

=================================================  =========  ================================================  ========  ===========
Gate                                               Registers  Enable                                            Duty (%)  Saving (mW)
=================================================  =========  ================================================  ========  ===========
``u_bank*.u_capture_gate``                         64         registered read of the macro, functional or BIST      7.20        1.886
``u_bank*.u_pipe_gate``                            176        queue head valid, D valid or M valid                 19.33        4.509
``u_bank*.u_return_gate``                          64         return input valid or own readout word                7.81        1.874
``u_bank*.u_history_gate``                         148        W valid (before this change)                         11.11            -
``u_bank*.u_queue.g_entry[*].u_clock_gate``        30         push into the entry (before this change)              1.39            -
``u_distribution.g_bank[*].u_entry_gate``          30         update valid for the bank                            11.10        0.847
``u_projection.u_sites.u_table_gate``              552        configuration write to the site table                 0.00        2.191
``u_projection.u_header.u_header_gate``            230        header start, range load or stages 3 to 6             6.69        0.852
``u_projection.u_sram_data_gate``                  32         sine table write request                              0.00        0.127
``u_projection.u_sine_capture_gate``               32         registered read of the sine table                     1.13        0.126
``u_age_plane.u_queue_word_gate``                  20         age request                                          25.00        0.060
``u_age_plane.u_read_capture_gate``                32         registered read of port B                            50.00        0.064
``u_age_plane.u_bist_collar.u_bus_gate``           16         BIST enable on the bus or in its register             0.00        0.064
``u_age_plane.u_bist_collar.u_a_capture_gate``     32         registered BIST read of port A                        0.00        0.127
``u_readout.u_address.u_address_gate``             11         announcement                                         25.00        0.033
``u_readout.u_gather.u_a_data_gate``               64         return chain A valid                                 12.56        0.222
``u_readout.u_gather.u_b_data_gate``               64         return chain B valid                                 12.44        0.222
``u_readout.u_fifo.g_entry[*].u_entry_data_gate``  32         fill valid at the fill pointer                        5.00        0.603
``u_readout.u_output.u_output_gate``               21         core edge that raises ``rd_clk_o``                   50.00        0.042
``u_registers.u_register_gate``                    120        command, reply or settings load                       0.00        0.476
``u_bist.u_sequencer_gate``                        38         BIST start, busy or done                              0.00        0.151
=================================================  =========  ================================================  ========  ===========

The estimate adds up to 14.4 mW of the 37.12 mW that the clk_core network
and registers took in run r22, before any change of the tree. Run r23
measured them at 18.11 mW, 19.01 mW less, because the leaf buffers of the
gated registers now run behind their gates as well (``runs/power_r23.rst``). The readout
output stage and the age plane read capture load in exactly half of the
cycles, and are gated because the readout output loads only on the core
edge that raises ``rd_clk_o``.

8.2 Readers while a gate is closed
----------------------------------

Each group is read in cycles in which its gate is closed. The following
table names those readers and the bench runs that exercise them, on the RTL
and on both netlists.

==============================  ================================================================  ==========================================
Group                           Reader while closed                                               Bench runs
==============================  ================================================================  ==========================================
bank capture                    merge in M, return chain, collar compare                          ``workload``, ``forwarding``,
                                                                                                  ``readout_ready``, ``bist``
bank D, M and W                 forward and source compares (qualified by the valids), SRAM       ``workload``, ``forwarding``, ``rate``
                                data pins on idle cycles
bank return data                next bank's return input, gather (stored only when valid)         ``readout_ready``, ``workload``
distribution entries            bank queue push (only with the valid)                             ``workload``, ``forwarding``
site table                      header lookup, SPI read-back                                      ``registers``, ``workload``
projection header               multiplier, step rounding, stepper load                           ``workload``
sine table data and capture     sine table write, header, SPI read-back, BIST compare             ``registers``, ``workload``, ``bist``
age plane queue and capture     port B address, stale judge, scrubber, BIST compare               ``age``, ``workload``, ``bist``
two-port collar                 macro BIST pins, compare                                          ``bist``
readout address, gather, FIFO   banks, age plane request, FIFO write and read, output stage       ``readout_ready``, ``workload``, ``framing``
readout output                  pads ``rd_*_o``                                                   ``readout_ready``, ``workload``
register file                   decode, table strobes, SPI reply, datapath settings               ``registers``, ``resets``, ``age``
BIST controller                 collars, register file                                            ``bist``, ``resets``
==============================  ================================================================  ==========================================

The bank's return data reads the capture only after the reserved read of its
slot, so the word does not depend on updates in flight. The ``bist`` run reads
out a written raster with the input disabled to show this.

8.3 Groups left on the free clock
---------------------------------

The clk_core groups of 16 or more registers that stay ungated are listed in
the following table with their reasons.

======================================  =========  =============================================================
Group                                   Registers  Reason
======================================  =========  =============================================================
spare flip-flops                        451        a metal ECO must find a balanced clock at each spare, which a
                                                   gate tied low would not give
projection stepper                      169        loads in 93.1% of the cycles (word, sweep, position, sample)
                                                   and 88.9% (update entry) of the window
bank announce addresses                 70         the same in all eight banks, so synthesis keeps one copy,
                                                   which a gate in each bank would split into eight
bank BIST collars                       22         the bus registers are shared by all collars in the same way
age plane epoch counter                 24         counts in every cycle
======================================  =========  =============================================================

The groups on clk_video (ingress capture and FIFO storage) and clk_spi (SPI
shift and request registers) are not gated, because the power targets are
those of clk_core.

8.4 Checks
----------

Each gate's passed share in the window, the density of its gated clock over
that of ``clk_i``, is judged by ``make clock-gating`` against its planned duty
within 3 points plus 10% of the plan. A gate tied open passes 100% of the
edges and breaks that margin for every plan below 88%, and no gate is
planned above 50%. ``make test-own-checks`` shows the check failing on a copy
of the activity with one enable tied high. The ``bist`` run of the bench
runs a second BIST after one reset on fault-free models. With a stuck cell
only in the second, it is run on the final netlist by ``make
check-bist-netlist`` and must report that memory's fail bit.
