..
   ============================================================================
   place_05.rst
   SPI, BIST and resets held in the south strip
   ============================================================================

=================================================
place_05: SPI, BIST and resets in the south strip
=================================================

1 Cause
=======

In place_04 the 200 um strip beneath row 4 stayed empty. The placer had drawn
SPI, BIST and the clock and reset block into corridor B, where the storage
cells of u_spi lay between y = 1,126 and 1,210 um, among the merge logic of
banks 4 to 7. The plan puts these units in the south strip, next to their
pads.

2 Fix
=====

``macros.tcl`` now makes an inclusive region of the strip (core width, from
the core's south edge to a halo below row 4) and puts the units in it. Flat
synthesis names only storage cells by unit, so each unit's logic is grown
backwards from its storage cells: a cell joins when all its loads are already
in the unit. That gave 591 cells, 150 of them storage cells. Other cells and
repair buffers may still use the strip. The floorplan check gained a line that
holds the units' storage cells below row 4.

3 Results
=========

Both runs use the same RTL (37,377 logic cells) and the same repair steps.
The figures are at the slow corner in func.

============================  ========  ========
Figure                        place_04  place_05
============================  ========  ========
WNS, all groups (ns)          -5.589    -5.580
TNS (ns)                      -161.9    -100.7
clk_core register WNS (ns)    -0.85     -0.09
rd_ready_i to its register    -1.00     -1.02
cell area (um2)               882,421   883,934
utilization                   53.3%     53.3%
run time (s)                  642       581
============================  ========  ========

The worst register paths are now::

    u_bank6.w_data[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.84    8.93   -0.09 (VIOLATED)
    u_bank0.w_data[54]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.83    8.87   -0.04 (VIOLATED)

Register paths meet the placement target of -0.48 ns. Every floorplan check
passes, the chains included (four of 2,055 flops). The flow check still fails
on the two forwarded clock ports without output delay, and the readout ports
keep their -5.58 ns until the constraints give the clk_core to clk_readout
relation (place_01).

4 Not checked
=============

Hold is computed with ideal clocks before the clock tree. No routing was run.
