.. ============================================================================
.. bank.rst
.. Raster bank: pipeline, ports, protocol model
.. ============================================================================

=============================
Gadolinite-RSC raster bank
=============================

1 Raster bank
=============

1.1 Design
----------

Each of the eight banks holds one single-port SRAM of 1024 words of 64 bits,
a queue of QUEUE_DEPTH update entries and a four-stage read-merge-write
pipeline. A word holds eight cells, and the byte lane of an entry selects cell
``8 lane + 7`` down to ``8 lane``. The queue is written from the distribution
hop and pops its head into the pipeline. A credit pulse leaves the bank in the
cycle of every pop.

The stages of an update that enters R in cycle ``t`` are given in the
following table.

=====  =======  =======================================================================================================
Cycle  Stage    Action
=====  =======  =======================================================================================================
t      R        pop, credit pulse; the address drives the SRAM when the update reads
t+1    D        SRAM output captured in registers at the macro pins; source and lane for M chosen; blend terms formed
t+2    M        cell gathered from its source word and merged; source word registered
t+3    W        merged cell inserted into the source word, written with the bit mask of its lane; history updated
=====  =======  =======================================================================================================

The D registers have no logic in front of them, because the SRAM clock to
output is 7.35 ns at the slow corner. They load in every cycle, and the merge,
the return chain and the BIST collar all read them.

1.2 Port priority and forwarding
--------------------------------

The SRAM port takes one operation a cycle, in this order of priority: the
write of the update in W, a reserved readout read, a clear write, a read for
the queue head. The head pops in cycle ``t`` when the queue is not empty, no
clear runs, no readout read is reserved for cycle ``t + 3``, and either the
head skips its read or the port is free in cycle ``t``.

The head skips its read only when an update to the same word entered R in one
of the three previous cycles, which is when that word is in D, M or W. In M it
takes the word from the youngest older update to the same word in W or in the
history of the last two written words, and from the D registers only when
there is none. The choice is made in D and registered as one bit a source,
with the lane as a one-hot. M gathers the 8-bit cell of the update from the
chosen word with these bits and passes the whole source word on to W. When the
update in W wrote the same cell, the cell comes from ``w_cell``, the merged
cell that W holds beside the merge logic, so that a run of updates to one cell
never crosses the SRAM pins between merges. A run of updates to one
word merges one cell a cycle. Updates to different words share the port
between reads and writes, in bursts of three reads and three writes, and merge
one cell every two cycles.

A run of three or more updates to one word keeps W busy in every cycle after
its first write. An update to another word of the same bank, which needs a
read, therefore waits three cycles after the last pop of the run until W is
free. The queue must ride out these three cycles on top of the four credits
that the credit loop holds at one update a cycle, and a reserved readout slot
can take one more cycle, so QUEUE_DEPTH is 8. The bench's rate run gives the
figures in the following table. Its rays along y at 1/8 cell a sample change
word every 16 samples in one bank. The peak FIFO fill is taken over the whole
run, against the pause threshold of 10 words.

=============  ======================  ===============
QUEUE_DEPTH    Accepted, rays along y  Peak FIFO fill
=============  ======================  ===============
4              93.9%                   paused
5              96.5%                   paused
6              98.5%                   paused
7              100%                    6 words
8              100%                    5 words
=============  ======================  ===============

The merge is exact integer arithmetic. Maximum keeps the larger of cell and
sample. Blend gives ``c + trunc((v - c) w / 256)``, which M forms as one
multiply-add,

    ``floor((c (256 - w) + v w + 255 [v < c]) / 256)``.

The row of 255 turns the floor into a truncation when the sample is below the
cell, and the sum fits in 16 bits because ``256 - w`` and ``w`` add to 256. The
terms ``v w`` and ``256 - w`` depend only on the queue entry, so D forms them
and M holds them in registers (25 bits a bank). M then holds one product,
``c (256 - w)``, and one add: the cell enters the partial products at once,
with no subtraction in front, and the compare ``v < c`` serves both modes.
With both products in M (run r19), the sign-off's comparison of the final
netlist with the RTL left the top bit of the sum undecided and failed; with
the terms registered it passes on the synthesized netlist. The identity holds for every cell,
sample and weight, and the exhaustive merge check of the verification plan
(section 7) compares the RTL with the formula of the interface specification
over all of them.

In W the merged cell enters the source word through one multiplexer a lane,
selected by a compare of the lane with a constant. A variable part-select on the left side
gives the same logic in synthesis, but Yosys writes it out as a select with a
negative start, which Verilator reads as 0. The mutants check simulates the
RTL in that written form, where such a merge would store 0 in lanes 1 to 7.

1.3 Readout reads
-----------------

An announcement on ``rd_request`` and ``rd_address`` is registered in the
cycle it arrives (cycle ``a``) and travels down a seven-stage shift register.
Its timing for chain position ``p`` is given in the following table.

============  ===================================================================
Cycle         Event
============  ===================================================================
a             announcement registered
a + 1 + p     no head pops, because its write would land in the reserved slot
a + 4 + p     readout read on the SRAM port
a + 6 + p     word in the D registers
a + 7 + p     word on ``ret_out_data`` of this bank
a + 10        word on ``ret_out_data`` of the last bank of the chain
============  ===================================================================

In every other cycle a bank passes ``ret_in`` to ``ret_out`` through its
register. A read returns the SRAM contents of its cycle and does not see updates
in flight. No merge write ever takes a reserved slot, so the read is never
moved. Announcements may arrive in consecutive cycles.

1.4 Clear
---------

The register sequencer holds the projection and the readout, waits until the
banks and the projection are idle, and pulses ``clear_start`` for one cycle.
The bank then invalidates its history, sets ``clear_busy`` in the next cycle
and writes zeros with a full mask to addresses 0 to 1023, one word in every
cycle that the port has free. ``clear_busy`` falls after the write of address
1023, 1024 cycles after the pulse when no readout read intrudes. ``idle`` is 1
when the queue and the D, M and W stages are empty. It does not cover a clear
or announced readout reads.

1.5 BIST collar
---------------

``gad_bist_collar`` serves the banks and the sine table, with the parameter
DATA_WIDTH. It registers the BIST bus once and drives the macro's BIST pins
from that register: A_BIST_EN from the enable bit, A_BIST_WEN, A_BIST_REN and
A_BIST_ADDR from their fields, and every bit of A_BIST_DIN from the
background. The wrapper ties A_BIST_BM to all ones and A_BIST_CLK to the core
clock.

The macro allows no access in the cycle before and the cycle after A_BIST_EN
changes. The collar compares the incoming enable bit, its register and a
delayed copy, and lets a BIST access through only while all three are 1. While
any of them is 1 it raises ``bist_block``, which holds the functional memory
enable low. A check read at register cycle ``s`` is compared in cycle ``s + 2``
against the background, using the captured word that the owner of the macro
passes in. ``bist_fail`` is sticky and is cleared at a BIST start, the cycle
in which the registered enable bit rises. ``mem_disable`` holds both memory
enables low.

1.6 Ports
---------

The ports of ``gad_bank`` are listed in the following table. ``scan_enable``
is added to the unit boundary of the integration notes, for the clock gates of
the queue and the history, and must be the chip's scan enable.

===================  =====  =====  ====================================================
Port                 Dir    Width  Function
===================  =====  =====  ====================================================
clk                  in     1      core clock
rst_n                in     1      core reset, active low
mem_disable          in     1      forces both SRAM memory enables low
scan_enable          in     1      test enable of the clock gates
chain_position       in     2      position on the return chain, 0 at the far end
upd_valid            in     1      update from the distribution hop
upd_entry            in     30     update entry (integration notes, section 3.2)
credit               out    1      one pulse a pop, a function of registers only
rd_request           in     1      readout announcement
rd_address           in     10     word address of the announced read
ret_in_valid         in     1      return chain from the previous bank
ret_in_data          in     64     return chain data from the previous bank
ret_out_valid        out    1      return chain to the next bank
ret_out_data         out    64     return chain data to the next bank
clear_start          in     1      one-cycle clear pulse
clear_busy           out    1      clear running, from the cycle after the pulse
idle                 out    1      queue and pipeline empty
bist_bus             in     17     BIST broadcast bus (integration notes, section 3.7)
bist_fail            out    1      sticky BIST fail flag
===================  =====  =====  ====================================================

The queue depth is the parameter QUEUE_DEPTH, legal from 4 to 12. The top
level sets it to 8 and passes the same value to the projection, whose credit
counters load it.

1.7 Size and timing
-------------------

The flow's synthesis of one bank alone gives the counts in the following
table. Logic cells exclude buffers and ties, as the chip's cell target does.

=============  ======  =============  =======  ===========
QUEUE_DEPTH    Flops   Combinational  Buffers  Logic cells
=============  ======  =============  =======  ===========
4              661     2,146          160      2,807
7              753     2,281          171      3,034
8              784     2,289          171      3,073
12             906     2,521          198      3,427
=============  ======  =============  =======  ===========

At depth 8 the bank is about 770 cells above its planned 2,300. The merge takes
about 940 cells, most of them in the 9 x 8 bit product, and the queue about
750. The queue and history registers load through nine clock gates, which
saves about 770 cells against enable multiplexers. Three more gates serve the
capture, the D, M and W stages and the return data, so that twelve gates
clock 612 of the bank's registers (the clocking notes, section Clock
gating).

On the synthesized netlist at the slow corner, with ideal clocks and no wires,
the merge stage reaches the W registers 6.0 ns after the clock edge, against
its budget of 6 ns of logic. The SRAM output reaches the D registers at
7.27 ns, the SRAM inputs settle by 2.4 ns and ``credit`` leaves at 2.5 ns.

The counts above predate the source select of one bit a source and the blend
of section 1.2. With both, the bank at depth 8 has 3,101 logic cells and 785
flip-flops in the same synthesis, and its merge stage 6.06 ns. Without wires
the two changes are lost in the mapping noise. Placed with the chip flow,
they shorten the merge stage as given in the following table (slow corner,
ideal clocks, wires estimated from the placement, queue depth 8). Before
them, the select took 1.8 ns from its register to the word multiplexer, and
the product ended in a chain of ten XOR gates (2.3 ns). After them, the select
takes 1.2 ns and the chain has four gates.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
worst merge path, arrival (ns)         9.49        8.89
worst merge path, slack (ns)           -0.607      -0.061
clk_core TNS (ns)                      -35.3       -0.58
=====================================  ==========  ==========

1.8 Merge stage after run r18
-----------------------------

Run r18 missed setup at the slow corner by 0.466 ns on 57 merge endpoints of
banks 6 and 4. The merge stage then selected the whole source word with one
register bit a source, gathered the cell from it across the 620 um of a bank's
data pins, formed the blend as a subtraction in front of the product and
broadcast the merged cell back to the 64 W registers at the pins. The stage
was rebuilt as described in section 1.2. Only the cell crosses to the merge
logic, the blend is one multiply-add with no subtraction in front, and the
merged cell stays in ``w_cell`` beside the merge logic until W inserts it.

The worst merge path after the clock tree is given in the following table,
for the database of run r18 and for the placed trial t3 of the rebuilt stage
(slow corner, propagated clocks, wires estimated from the placement, the same
script for both). The flow's repair stops at a setup margin of 0.3 ns, so the
segments show what it left on each path rather than the depth of the logic.

=========================================  ==============  ==============
Segment (ns)                               r18, bank 4     t3, bank 7
=========================================  ==============  ==============
launch clock latency                       3.792           3.424
clock to output of the select register     0.403           0.317
select fanout buffers                      0.673           1.329
word select and cell gather                1.259           1.346
cell fanout into the arithmetic            (in gather)     0.572
blend arithmetic and mode select           5.319           4.730
lane insert and broadcast to W             0.885           none
required time at the endpoint              12.111          12.219
slack                                      -0.220          +0.500
=========================================  ==============  ==============

The path of r18 ends at ``w_data[63]`` and that of t3 at ``w_cell[7]``. In r18
the gather ended in a nand3_1 that drove 279 um across the data pins
(0.666 ns). The rebuilt stage adds about 430 logic cells a bank, most of them
in the second product and the cell gather, and 18 flip-flops. The figures
come from ``flow/lib/merge_path.tcl``, which reads +0.500 ns on r19's tree
database, as t3 did.

After run r19 the terms ``v w`` and ``256 - w`` moved to D (section 1.2),
for 17 flip-flops more a bank. The worst merge path of run r20 after the
tree, by the same script, is +0.493 ns, from ``u_bank3.m_source[3]`` to
``u_bank3.w_cell[7]``: the stage's path is the same, since it runs from the
source select through the cell gather and the product of the cell, which
did not move.

1.9 Merge stage at 120 MHz
--------------------------

Timed at 120 MHz, the database of run r25 missed setup by 0.745 ns on 25 merge
endpoints (runs/t27.rst). The loop from ``w_cell`` back to ``w_cell`` kept
+0.15 to +0.56 ns in every bank, so the loop itself fits a cycle of 8.333 ns
and no stage is added to it. The failing paths started at ``m_source``, whose
bits each selected a whole source word for W and, ANDed with the registered
lane one-hot, the source's cell for the gather, a fanout of 72 loads behind
four buffers.

D now registers a one-hot lane select for each source (``select_write``,
``select_recent``, ``select_older``, ``select_capture``), each bit driving
the eight bits of one lane of the gather, and ``m_source`` serves only the
word select into ``w_base``. The stage keeps its three cycles from read to
write, so the reserved readout slot, the read-skip window and the history of
section 1.2 do not move, and the protocol model stands as it is. The change
adds 23 flip-flops a bank.

2 Bank pipeline protocol model
==============================

2.1 Model
---------

A Murphi model checks the bank pipeline cycle by cycle with rumur: the
projection's credit counter, the update and credit hop registers, the queue,
the port priority, the reserved readout slots, the R, D, M and W stages, the
history and the clear. The projection, the readout and the register sequencer
choose their inputs freely in every cycle within the protocol. The bank
follows the RTL. The merge uses maximum and a blend of weight 3/4, which do
not commute, so any reordering of updates to one cell changes its value.

The model is small enough to check exhaustively: two words of two cells, cell
values 0 to 3, samples 0 and 3. Words and cells are symmetric. Readout reads
carry no address, because no merge uses the word they return, and the model
holds the SRAM output undefined after every cycle without a merge read, so a
merge that used a stale word would stop the check. Chain position 0 gives the
shortest notice of a reserved slot, and a larger position only delays both
taps of the announcement register.

The checks are given in the following table.

====================================  ======================================================================
Check                                 Form
====================================  ======================================================================
in-order merge                        every merged cell equals the in-order merge of the updates issued so far
drained mosaic                        once drained, the SRAM equals the in-order merge
reserved slots                        no merge write in a cycle reserved for a readout read
forwarding                            an update that skipped its read finds its word in W or the history
credits                               credits at the projection + hop registers + queue entries = depth
queue                                 no push into a full queue
clear                                 at ``clear_start`` no update, credit, pipeline stage or read is in flight
progress                              no state other than the drained end state stutters
====================================  ======================================================================

Every cell after a clear starts from 0 in the reference, so the in-order check
also finds an update that restores a cleared cell.

2.2 Results
-----------

``make model`` runs the checks in the following table, each limited to five
minutes. The verifiers are compiled with ``-O2 -mcx16`` and run on four
threads.

=============================  ======  =======  =====  ======  ============  =========  ======
Run                            Depth   Updates  Reads  Clears  States        Rules      Time
=============================  ======  =======  =====  ======  ============  =========  ======
bank pipeline                  4       5        1      1       24,495,011    72.4 M     125 s
bank pipeline, two reads       4       5        2      0       19,960,423    60.5 M     116 s
original read-skip rule        4       4        0      0       260,678       0.39 M     1 s
=============================  ======  =======  =====  ======  ============  =========  ======

The first two pass, and the third stops at its counterexample. Five updates and one clear, or two reads without a clear,
is the largest size that stays near two minutes. Sequences of six or more
updates to one bank and a clear with two reads are left out.

2.3 Counterexamples
-------------------

The plan let an update skip its read whenever its word was anywhere in R, D,
M, W or the history. The model finds the four-update sequence in the
following table, with the cycles counted from the first update's R.

=====  ==============================================================================
Cycle  Event
=====  ==============================================================================
0      A1 (blend toward 3) enters R and reads word A
1      B1 enters R and reads word B
2      B2 enters R without a read, B1 being in D
3      A1 writes word A, which enters the history
4      A2 (blend toward 0) enters R without a read, because A is in the history; B1 writes
5      B2 writes; the history now holds B2 and B1
6      A2 in M finds no copy of A and merges into the D registers, which hold word B
=====  ==============================================================================

The cell ends at 0 instead of 1. The five-word sequence X, A, B, C, D followed
by A eight cycles after the first A fails the same way, because the reads and
writes of B, C and D push A out of the history before the second A reaches M.
The window of three cycles closes this: a write from an update that entered R
one to three cycles earlier lands at ``t``, ``t + 1`` or ``t + 2``, and so is
in W or the two-word history in cycle ``t + 2``.

Further counterexamples, each found by changing one rule of the model, are
given in the following table.

===============================================  ========================================================
Change                                           Result
===============================================  ========================================================
sequencer trusts idle in the cycle hold rises    clear starts with an update in the hop register
history not invalidated by a clear               an update after the clear restores a cell of the old word
history of one word                              an update without a read finds no copy (depth 3 and up)
read also skipped for the newest history word    an update without a read finds no copy
reserved slot not checked at the pop             a merge write lands in a reserved read slot
credit on push instead of pop                    credit conservation fails
===============================================  ========================================================

2.4 Decisions
-------------

The model settled the points in the following table, which the plan left
open.

==============================================  ======================================================================
Point                                           Decision
==============================================  ======================================================================
read-skip window                                three cycles, counted from R; a longer window loses the older write
idle before a clear                             only idle seen while hold was already high counts
history at a clear                              invalidated by ``clear_start``; clear writes do not enter it
pop condition                                   slot ``t + 3`` free, and port free in ``t`` unless the read is skipped
credit timing                                   pulse in the pop cycle from registers only, for a credit loop of four
model depth                                     at least 3; depth 2 misses the one-word history failure
==============================================  ======================================================================

A window of two cycles is also safe. The head then waits one cycle when the
same word is in W and reads after that write, which costs a cycle in runs at
distance three. An update that reads never finds a newer copy in W or the
history, because a write that lands after its read would have made it skip
the read. The lookup for such updates is kept, and returns the same word as
the D registers.
