..
   ============================================================================
   t21.rst
   Trials of the floorplan clk_core tree on r20's placement
   ============================================================================

=========================================================
t21: trials of the floorplan clk_core tree on r20's placement
=========================================================

1 Setup
=======

Each trial ran the tree stage (``make cts``, 8 threads) on r20's placed
database, in a copy of r20's build whose stamps were renewed so that only
the tree stage and later ran. The tree's own figures were read without the
rest of the stage by a short script that builds the tree on the placed
database, legalizes it and reports the clock arrival of every register with
placement parasitics. Arrivals below are the late arrival at the slow corner
from the pad's port, with the flow's wire models, and are estimates ahead of
routing. The r20 reference is the tree builder's tree of that run.

2 Trials
========

The trials are listed in the following table. Hold cells are those of the
hold repair after the tree (``hold*``), and endpoints are those under the
repair's margin of 0.05 ns at the fast corner ahead of it.

=====  ==============================================  =======  ======  =========  ==========  ===========================
Trial  Change                                          Buffers  Levels  Endpoints  Hold cells  Result
=====  ==============================================  =======  ======  =========  ==========  ===========================
r20    tree builder, 200 um buffer distance            2,191    12-18   963        902         reference
a      own clustering in levels of 8, 8, 8 then 4,     1,240    9       992        656         scan endpoints 527 to 3;
       gate as one stage, chains in tree order                                                 legalization failed
b      memory buffers kept at their pins               1,240    9       945        618         legalization failed
c      as b, database written ahead of the check       1,240    9       945        618         spare flop upsized in place
d      chains ordered nearest first, gate as two       1,251    10      413        580         groups span macro rows
       stages
e      cut at empty bands over 150 um, fanout 8 at     1,277    10      457        285         root net spans 1.9 mm
       every level
f      H-tree top, clock gate driving one buffer,      1,387    12      60         63          taken
       clock wires on Metal4 and Metal5
=====  ==============================================  =======  ======  =========  ==========  ===========================

3 Findings
==========

3.1 Scan order
--------------

Tree order alone took the scan hold endpoints from 527 to 3 in trial a. The
first order took the loads of each net along the longer side of their box,
and a hop could then join the last register of one branch to the first of
the next one, 1.5 mm away. In trial c such a hop made the repair upsize a
spare flip-flop, which stays where its group was legalized, so that it
overlapped its neighbour. Taking the nearest load first from the last
register (trial d on) keeps the hops short.

3.2 Gated branches
------------------

With the gate counted as one stage, the queue entries arrived 0.11 ns and
the history registers 0.19 ns after the ungated registers (trial c). In
the first build of the H-tree, between trials e and f, the history gate
drove its three branch buffers with a slew of 0.86 ns and took 0.79 ns. Each gate now drives one buffer beside
it, and gate and buffer count as two stages. In trial f the queue entries
arrive 0.04 ns and the history registers 0.09 ns after the ungated mean.

3.3 Long nets
-------------

Grouping by halving along the longer side put registers on both sides of a
macro row into one group (trial d, a leaf buffer driving flip-flops 420 um
apart across bank 3). Cutting first at any empty band over 150 um keeps
groups on one side of a macro (trial e). Built bottom up to a single root,
the tree's top net still joined eight buffers across the die, 1.1 pF and
1,937 um from the root, and the flow's clock wire model (about Metal2's
resistance, 2.5 ohm/um) read 1.4 ns on it. The top is now an H-tree whose
branches of one level are equally long (650, 650, 325 and 325 um), and the
clock nets are routed on Metal4 and Metal5 (0.66 ohm/um), whose mean the
flow now uses as the clock wire model.

4 Trial f
=========

Trial f is the tree of commit 5374b98. It has 1,387 buffers (1,315 in the
tree, 72 gate buffers) and 3 trunk repeaters, no dummy load, and 12 levels
at the ungated registers and 11 at the gated ones. Its arrivals at the slow
corner with placement parasitics are given in the following table.

=================  =========  =======  =======  =======
Registers          Count      Min      Mean     Max
=================  =========  =======  =======  =======
ungated            5,434      2.650    2.775    2.995
queue entries      1,920      2.755    2.815    2.909
history            1,184      2.772    2.865    2.941
=================  =========  =======  =======  =======

The spread of 0.345 ns comes from the leaf boxes' means (2.690 to 2.855 ns)
and from the largest box (1,003 registers, 2.772 to 2.995 ns), and is an
estimate ahead of routing. Ahead of hold repair 60 endpoints at the fast
corner lay under the margin: 47 at memory pins, 10 in the SPI domain and
3 at chain heads, whose scan input comes from its pad with no input delay
in the flow's constraints. No other clk_core register was under it. The repair added 63 cells, and 26 cross-domain
delay cells stand on inputs that only the test modes time as same-clock
paths. Global routing had no overflow. Setup read -0.946 ns there and
-0.338 ns after the flow's repair (r20: -0.350 ns).
