.. ============================================================================
.. specification.rst
.. Chip specification: architecture, floorplan and budgets
.. ============================================================================

===================================
Gadolinite-RSC design specification
===================================

1 Design
========

Gadolinite-RSC converts radar video from up to eight coastal sites into one
256 x 256 mosaic of 8-bit cells. A front-end FPGA sends sweeps on a 16-bit
video port at 50 MHz. The core projects every range sample into mosaic
coordinates, merges it into one of eight raster banks, stamps the age of the
tile it touched, and streams the mosaic out on a readout port with a stale flag
per tile. SPI configures the sites, loads the sine table and starts memory BIST.

The chip is implemented flat as one level, ``gadolinite``, in IHP SG13G2 with
76 pads and ten SRAM macros. One die is signed off as two speed grades, with
the core clock at 105 MHz in the base grade and at 120 MHz in the grade
``gadolinite_120`` (section 2.1). Everything seen at
the pins and through the registers is given in the Gadolinite-RSC interface
specification. Unit boundaries are given in the Gadolinite-RSC integration
notes. This document gives the architecture behind them, the floorplan and the
budgets.

2 Clocks and modes
==================

The clocks are listed in the following table. Their names are those of the
constraints and of the sign-off limits, and their periods are given for each
speed grade in section 2.1.

=============  ================  ====================================================
Clock          Source            Clocks
=============  ================  ====================================================
clk_core       pad clk_i         every core register and all ten SRAMs
clk_video      pad vid_clk_i     video capture, FIFO write side, pause
clk_spi        pad spi_sclk_i    SPI shift logic and RESET_CTRL
clk_readout    port rd_clk_o     generated, clk_core divided by two
clk_video_out  port vid_clk_o    generated, vid_clk_i returned with the pause line
=============  ================  ====================================================

The readout logic runs on clk_core with an enable on every second cycle. No
register is clocked by the divided clock, and the divider register drives only
the rd_clk_o pad. Video and SPI are asynchronous to the core. Every crossing
goes through a two-stage synchronizer, a Gray-coded pointer or a toggle with
held data.

Three timing modes are signed off. In ``func`` both test inputs are low and
BIST is off. In ``shift`` test_mode_i and scan_en_i are high and clk_i runs at
40 ns. Clock multiplexers then feed clk_core to the video and SPI domains, so
every flip-flop shifts on one clock. In ``bist`` the memories' BIST enable pins
are held at 1 and the BIST paths are timed at clk_core.

2.1 Speed grades
----------------

The same RTL, netlist and layout are signed off as two speed grades, the base
grade ``gadolinite`` and the 120 MHz grade ``gadolinite_120``. They differ
only in the period of clk_core in func and bist, and in the readout clock
derived from it. The periods of each grade are given in the following table.

=============  =============  ==========  ==========  =============
Port           Clock          Modes       Base grade  120 MHz grade
=============  =============  ==========  ==========  =============
clk_i          clk_core       func, bist  9.523 ns    8.333 ns
clk_i          clk_core       shift       40.0 ns     40.0 ns
rd_clk_o       clk_readout    func, bist  19.046 ns   16.666 ns
vid_clk_i      clk_video      func, bist  20.0 ns     20.0 ns
vid_clk_o      clk_video_out  func, bist  20.0 ns     20.0 ns
spi_sclk_i     clk_spi        func, bist  100 ns      100 ns
=============  =============  ==========  ==========  =============

Everything else is common to the two grades: the pins and their board
budgets, the board load and input driver, the clock uncertainty, the three
modes, the outline, the memories and the throughput at the video port. The
video port rate is set by vid_clk_i, so the 120 MHz grade accepts no more
video than the base grade, and only the readout streams faster. rd_clk_o runs
at half the core clock in either grade, and the readout outputs keep their
output delay budget, so the chip's share of the readout port paths (section
7) is shorter in the 120 MHz grade by the difference of the two rd_clk_o
cycles.

The layout is closed against the 120 MHz constraints, so the base grade holds
with about 1.2 ns more setup margin. Both grades' constraints come from one
source per mode, and make check-grades proves that they differ only in the
clk_core period and that every clock crossing bound lies below the shorter
core period.

3 Units and data flow
=====================

The units are given in the following table in data-flow order, with their
planned size in synthesized logic cells.

==============  ============================================================  ===========  =========
Unit            Function                                                      Macro        Cells
==============  ============================================================  ===========  =========
ingress         video capture at the pads, Gray-coded FIFO of 16 words,       none         1,200
                pause
projection      header engine, sine lookup, site table, stepping, tile and    sine table   5,500
                bank decode, credits
distribution    one registered hop each way for updates and credits           none         800
bank (x8)       write queue, read-merge-write pipeline with forwarding,       one bank     8 x 2,300
                readout port, BIST collar
age plane       stamp writes, readout reads, scrubbing of expired stamps      age plane    1,000
readout         raster addresses, gather chains, stale compare, output FIFO   none         2,000
                and registers at the pads
SPI, registers  SPI slave, register file, toggle handshake, clear sequencing  none         1,200
BIST            March C- sequencer, broadcast bus, fail flags                 none         1,000
==============  ============================================================  ===========  =========

The total is about 31,000 cells. The 32,000-cell target counts the synthesized
netlist's logic cells without buffers and ties. Layout adds about 1,800
spare-group cells, some 400 clock buffers and the hold delay cells. The queue
depth QUEUE_DEPTH is a parameter from 4 to 12, set once in the top level. The
first synthesis gave 34,956 logic cells at depth 4, the nearest to 32,000, but
at depth 4 a bank cannot ride out the three cycles in which it waits for W
after a run of updates to one word, and the port paused below full rate. The
depth is therefore 8, the smallest that sustains full rate in every rate case
of the testbench (see the bank notes). The merge stage of the banks was
rebuilt after RTL freeze to close setup (bank notes, section 1.8), which
added 3,421 logic cells in the synthesis of trial t3. After run r19 its blend
terms were registered one stage earlier, so that the sign-off's comparison of
the netlist with the RTL decides the merge (bank notes, section 1.2): 645
logic cells and 136 flip-flops more in synthesis (41,599 logic cells).

3.1 Projection
--------------

The header engine starts the sine read on header word 0 and forms start range
times step on word 1, with the other products in parallel. Its latency is at
most eight core cycles from word 0. About four of those are hidden behind the
two header words. The rest is made up by the 5% rate headroom of the base
grade, which is 0.1 cycle a data word, so a sweep of 40 data words recovers the
four cycles. This gives the minimum sweep length of the interface
specification. The 120 MHz grade has more headroom, but the header keeps its
eight cycles, because a ninth would break 40-word sweeps in the base grade.

Each sample leaves the projection as one update to one bank. The projection
holds a credit counter per bank, loaded with QUEUE_DEPTH, and issues a sample
only when its bank has a credit. The update bus and the credit return take one
registered hop each way whatever the distance, so the credit loop is four
cycles, and a returned credit is spent in the cycle it arrives. Four credits
sustain one update a cycle into a bank whose queue head pops every cycle. The
other entries cover the cycles in which a bank pops nothing: three while W
drains after a run of updates to one word, before another word is read, and
one for a reserved readout slot (section 3.2). When a sample waits for a
credit, the projection stalls, the FIFO fills and vid_pause_o rises.

3.2 Bank pipeline
-----------------

Each bank has one single-port SRAM and a queue of 30-bit entries. The pipeline
has four stages after the queue. In R the address drives the SRAM, which
samples it at the end of the cycle. In D the SRAM output is captured in
registers at the macro pins with no logic in between, because the SRAM's clock
to output is 7.35 ns at the slow corner. M gathers the cell from its source
word and merges it, and in W the merged cell is inserted into the source word,
which drives the SRAM and writes at the end of the cycle. A write therefore
reaches the SRAM exactly three cycles after its read.

The port takes one operation a cycle, in this order of priority: the write due
from W, a reserved readout read, a read for the queue head. An update skips its
read only when an update to the same word entered R in the previous three
cycles. M then takes the word from the youngest older update to that word in W
or in a history of the last two written words, and from D only when there is
none. A run of updates to one word therefore merges one cell a cycle, and
updates to different words alternate reads and writes.

The merge is a one-cycle loop, because an update to the cell just merged takes
it from ``w_cell`` in the next cycle. A register inside the loop would halve
the merge rate. A stage can be added only between the cell gather and the
arithmetic, with the ``w_cell`` bypass after it.

The readout announces each read a fixed number of cycles ahead, and the bank
admits nothing whose write would land in that slot, so readout latency is
constant and the return chains need no tags.

3.3 Age plane
-------------

The age plane holds one 8-bit stamp per tile, four to a word, in the two-port
SRAM. Port A writes with a byte mask, port B reads for readout. A background
scrubber uses the free read and write cycles to rewrite stamps older than 128
epochs to 0. A pending scrub write is cancelled when the projection writes the
same stamp, and a readout read is held while port A writes the same word.

3.4 Readout
-----------

The readout reads each bank word twice, once for each of its two lines, which
is one read every four core cycles. Each corridor has one 64-bit return chain,
one register per bank. A read is announced only when the output FIFO has space
reserved for its two transfers. rd_ready_i is registered at the east pads, so
ready gates only local registers.

4 Memories
==========

The ten macros are listed in the following table.

============  =================================  ================  ===  ===========
Instance      Macro                              Size (um)         Row  Orientation
============  =================================  ================  ===  ===========
bank 0 to 2   RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46   1    R0
bank 3        RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46   2    MX
age plane     RM_IHPSG13_2P_1024x32_c2_bm_bist   685.49 x 385.37   2    MX
sine table    RM_IHPSG13_1P_1024x32_c2_bm_bist   416.64 x 336.46   3    R0
bank 4        RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46   3    R0
bank 5 to 7   RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46   4    MX
============  =================================  ================  ===  ===========

The macros' pins are on one edge, south in R0 and north in MX. No macro is
rotated by 90 degrees, so their Metal4 supply pins stay vertical and are crossed
by horizontal Metal5 straps. The SRAM hold times on data, mask and address pins
are 0.76 to 1.05 ns at the slow corner, against a register clock to output of
about 0.35 ns. The SRAM clock pins are therefore clocked about 0.7 ns ahead of
their registers, which clears most of that hold and adds the same margin to the
read path. The same early clock costs the paths into the SRAM pins 0.6 to
1.3 ns, and these paths have a budget of their own (section 7).

5 Floorplan
===========

5.1 Outline
-----------

The macro area is 2.516 mm2 (eight banks of 0.2639 mm2, the age plane 0.2642
mm2 and the sine table 0.1402 mm2). With about 0.86 mm2 of standard cells after
the clock tree and repair, 53% utilization gives a core of 6.37 mm2, 2,524 um
square. Utilization is standard-cell area without fill, decap and spare groups,
plus macro area, over the core area. Each side of the die adds at least 336.5 um
to the core: the core ring at 4.5 um offset with two 5 um rings, the 180 um pad
cells, the 70 um bond pads and the 70 um seal-ring offset. The die is therefore
about 3.2 mm square. The floorplan script derives the die from the core and
checks it. The outline is fixed at RTL freeze from the measured cell area.

5.2 Macro rows and corridors
----------------------------

Four macro rows and two horizontal logic corridors fill the core. From the top,
row 1 (banks 0 to 2) faces corridor A from above, and row 2 (bank 3 and the age
plane) faces it from below. Row 3 (sine table and bank 4) sits back to back with
row 2 and faces corridor B from above. Row 4 (banks 5 to 7) faces corridor B
from below. A south strip of about 200 um beneath row 4 holds SPI, BIST, reset
and test control.

Rows 2 and 3 are centred and leave a west strip and an east strip of about
500 um between the corridors. The west strip holds ingress and projection next
to the video pads, with the sine table at its corner. The east strip holds the
readout next to its pads, with the age plane at its corner. Each bank's queue
and pipeline sit against its pin edge, and the update and return buses run
along the corridor centres. The clock enters from the north pad through a 60 um
gap between banks 0 and 1. Macros have a 40 um halo, and the channels between
macro rows get soft blockages at their mouths.

The height adds up as follows: rows of 336.5, 385.4, 336.5 and 336.5 um, two
corridors of about 440 um and the south strip of 200 um make 2,475 um, which
leaves about 50 um of the 2,524 um core for halos at the core edge. Row 1 is
three banks of 784.5 um with the 60 um clock gap and one 40 um halo, 2,453 um
wide.

5.3 Power grid and layers
-------------------------

Signals route on Metal1 to Metal5. The grid uses TopMetal1 (vertical) and
TopMetal2 (horizontal) stripes over the whole core, a core ring on both, and
horizontal Metal5 straps over each macro down to its Metal4 supply pins. Five
core VDD and five VSS pads feed the ring from all sides. Decap fills at least 5%
of the row area, inserted before detailed routing. A tied-off spare group (two
NAND2, two NOR2, two inverters, one MUX2, two scan flip-flops) is placed in every
150 x 150 um square of the core that contains rows.

6 Test
======

Every flip-flop, the spare flip-flops included, is a scan flip-flop on one of
four chains of exactly equal length, stitched by placement, under scan_en_i.
Chains run from scan_in_i[n] to scan_out_o[n]. The scan ports exist in the RTL
with outputs tied low, and are rewired at insertion. No chain ends on the first
stage of a synchronizer. Clock gates use the kit's gate with a test enable,
held open in shift. In test mode every reset comes straight from rst_n_i.

7 Budgets
=========

The main timing budgets of the base grade are given in the following table,
at the slow corner with 5% OCV and 0.3 ns setup uncertainty.

=========================================  ================================================================
Path                                       Budget
=========================================  ================================================================
SRAM clock to captured data                7.72 ns with derate (7.85 ns for the age plane), leaving 1.15 ns
                                           (1.02 ns) for scan-flop setup, wire and skew before the 0.7 ns
                                           early SRAM clock is counted
merge stage logic                          6 ns
register to SRAM address, data, mask and   one core cycle less the SRAM setup and the early SRAM clock
enable pins                                (section 4). A pin that fails is driven from a register beside
                                           the macro, decided a cycle ahead
one distribution, credit or return hop     the whole die, about 2.8 mm of buffered wire at 0.6 ns/mm
video input after the pad clock            7.0 ns (20 ns cycle, 13.0 ns input delay), pad 0.7 to 1.2 ns
vid_pause_o after vid_clk_o at the pins    7.0 ns
readout data after rd_clk_o at the pins    10.05 ns (19.046 ns cycle, 9.0 ns output delay)
rd_ready_i to its register at the pad      3.6 ns, after rd_clk_o's own 5.1 ns to the pin and 8.5 ns outside
spi_miso_o after the falling sclk edge     10 ns
=========================================  ================================================================

The 120 MHz grade takes about 1.2 ns from every path timed in one clk_core
cycle, and twice that from the readout data and rd_ready_i, which are timed
over one rd_clk_o cycle. The video, pause and SPI budgets are the same in both
grades.

The output pads take about 4.3 ns into 10 pF at the slow corner, and the input
pads 0.7 to 1.2 ns. Power is estimated at 80 to 100 mW at the typical corner, so
each of the five VDD pads carries about 20 mA at 1.25 times the workload. The
static IR drop limit is 2% per rail at 1.25 times the workload's power, which is
1.6% at the workload's power because the drop is linear in current. Each speed
grade is judged at its own workload, so the drop and current density of the
120 MHz grade are taken at 1.25 times its own power. The target of at most
26.0 mW for the clk_core network and registers is set for the base grade.
