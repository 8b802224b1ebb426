..
   ============================================================================
   t22.rst
   Third attempt at the clk_core spread, after run r21
   ============================================================================

====================================================
t22: third attempt at the clk_core spread, after r21
====================================================

1 Setup
=======

Run r21 met every tree target but the spread of insertion over the clk_core
registers, and its sign-off failed one shift-mode port skew (section 3).
Trial t22 ran the flow with the changes of section 3 from the placement to
the GDS, with 6 threads, in a copy of a build whose stamps were renewed.
Its placement equals r21's (the flow's stages up to placement are
unchanged and repeat exactly). Its clock figures
were read by ``flow/lib/clock_figures.tcl`` on the flow's own extraction of
the repaired database (5_repaired_slow.spef), and its timing by the
sign-off command on the final database with ``--only
parasitics,slack,clocks,electrical,corners``. The same reading of r21's
flow extraction gave the figures in the r21 column, which sign-off's own
extraction later confirmed within a few ps (``runs/r21.rst``).

2 Cause in r21
==============

The clock figures of r21 by leaf box of the H-tree, late arrival at the
slow corner, showed two boxes 0.4 ns after the rest: the south-west and
the south-east boxes, whose registers lie in the south strip. The H-tree
cut the lower half of the core at its middle, so those boxes held both the
south strip and the bottom of corridor B, with the memory row of banks 5
to 7 between them, and their nodes and local trees joined the two across
the row. Metal4 may not cross a memory and Metal5 runs across, so the clock
nets, kept on those two layers, ran round the row through the gaps between
banks or along the core's edge. The picture ``runs/r21_clock_tree.png``
shows those runs.

3 Changes
=========

- A box is cut at a macro row rather than at its middle where the row lies
  in the box's middle half, so the south strip and the corridors get boxes
  of their own.
- A node whose branch would cross a macro row is moved sideways to a gap in
  that row.
- A group of sinks is cut at an empty band over 150 um wide whatever its
  size (in r21 only groups over the fanout were).
- The test side of the clock multiplexers enters the tree four stages above
  the registers instead of three. In shift, the falling-edge SPI flip-flop
  ``u_spi.spi_miso``, a port register of the scan-in side, came 1.243 ns
  after the clk_core mean in r21, over the port skew limit of 1.2 ns, and
  sign-off's clocks check failed on it.

The trial ran three times on the same placement. The first (t22) had the
changes above. In the second (t22b) the ECO stage repaired hold to 0.1 ns
instead of 0.02 ns, because t22's ECO had read +0.027 ns at a chain head
after repair and -0.064 ns once rerouted and extracted: it put delay cells
on 204 endpoints and still read -0.057 ns at the chain head, so the change
was dropped. In the third (t22c) each chain starts at the end of its piece
nearer its input pad, so that the pad's net is short.

4 Results
=========

The figures are given in the following table, with r20's sign-off reading
for reference. The t22 columns are the flow's extraction and, for setup,
hold and clocks, the sign-off command with ``--only``.

=================================  =========  =========  =========  =========
Figure                             r20        r21        t22        t22c
=================================  =========  =========  =========  =========
clk_core spread (ns)               0.619      0.675      0.470      0.515
clk_core mean insertion (ns)       2.818      2.653      2.598      2.608
levels from the port               12 to 18   11 to 12   11 to 12   11 to 12
tree buffers and dummy loads       2,749      1,390      1,454      1,454
hold cells after the tree          902        63         82         82
hold cells of the ECO stage        0          130        3          5
setup, slow corner (ns)            +0.479     +0.514     +0.520     +0.483
hold, fast corner (ns)             +0.022     +0.017     -0.064     -0.041
sign-off clocks check              pass       fail       pass       pass
=================================  =========  =========  =========  =========

The spread is 0.47 to 0.52 ns against the target of 0.30 ns. The south
boxes now arrive early rather than late: their 16 to 67 registers hang
from local trees of single-load buffers, which run about 0.2 ns faster
than the full trees of eight of the corridor boxes (590 to 1,190
registers). The history registers, behind a gate and its buffer, are the
latest (up to 2.99 ns against 2.84 ns for the ungated ones in t22).

The hold miss of t22 and t22c is a chain head, whose scan input comes from
its pad with no input delay in the flow's constraints (func and bist time
it, shift gives the pad 5 ns). The ECO stage repaired it on estimated
parasitics of the new delay cells' nets, and the routed nets came out
faster: both read it at ``u_projection.u_sites.table_north[29]``, the head
of chain 0 (-0.064 and -0.041 ns). r21's ECO stage, which repaired 108
endpoints, left +0.017 ns. A second ECO round on the extracted routes, or
delay cells placed beside the chain head where their nets are short, is
the next step. Neither t22 nor t22c has been through a full sign-off.

The sign-off command's reading of t22c, with ``--only
parasitics,slack,clocks,electrical,corners``, was::

    FAIL  slack        55 of 57 items passed, 146 s
            fail hold/func/fast_1p32V_m40C: -0.041257 ns (at least 0), scan_in_i[0] to u_projection.u_sites.table_north[29]$_DFFE_PN0P_/SCD; 1 of 19495 endpoints miss, by 0.04126 ns in all
    PASS  clocks       27 of 27 items passed, 259 s

5 t22d: the ECO stage in rounds
===============================

Trial t22d ran the ECO stage of commit 3f8fa65 on t22c's routed database,
in the same copy, with 8 threads, and then the final stage and the
sign-off command with ``--only parasitics,slack,clocks,electrical`` and
4 threads. The ECO stage now repairs in rounds, each on the extraction
of the round before, and ends at the first round that finds nothing to
mend. In front of each endpoint that misses hold on the extracted routes
and whose net the resizer left as it was, a round puts one of the kit's
delay cells beside the pin: the smallest whose fast delay covers the miss
and the 0.02 ns target, where the endpoint's setup slack leaves 0.3 ns
over the cell's slow delay. On t22c's routed database the resizer inserted
5 cells on the endpoints of its margin and left the four true misses
alone, as in t22c, which the first round's report shows::

    routed    fast  setup_wns_ns    5.725  setup_tns_ns     0.000  hold_wns_ns   -0.104
    round 1 hold miss -0.104 ns, setup slack 7.533691 ns: sg13g2_dlygate4sd3_1 at u_bank7.recent_data[24]$_DFF_P_/SCD
    round 1 hold miss -0.041 ns, setup slack 7.365533 ns: sg13g2_dlygate4sd1_1 at u_projection.u_sites.table_north[29]$_DFFE_PN0P_/SCD
    round 1 hold miss -0.005 ns, setup slack 6.899547 ns: sg13g2_dlygate4sd1_1 at u_bank6.u_sram.u_macro/A_DIN[38]
    round 1 hold miss -0.001 ns, setup slack 4.400631 ns: sg13g2_dlygate4sd1_1 at u_bank6.u_sram.u_macro/A_ADDR[1]
    round 1 repaired  20 nets rerouted, 0 antenna diodes beside gate pins
    eco_1     fast  setup_wns_ns    5.725  setup_tns_ns     0.000  hold_wns_ns    0.022
    round 2 unchanged

An earlier version placed each delay cell at its endpoint cell's origin;
for the memory pin that put it 700 um away, and its net broke the pin's
slew limit (0.644 ns against 0.595 ns), so the cell now goes beside the
pin. The sign-off command then read::

    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   28 of 28 items passed, 165 s
    PASS  slack        57 of 57 items passed, 166 s
    PASS  clocks       27 of 27 items passed, 283 s
    figures: period_ns=9.523 setup_slack_ns=0.48346 hold_slack_ns=0.021628

This is the flow of the closure run r22 (``runs/r22.rst``).
