..
   ============================================================================
   place_07.rst
   Core sized from the measured cell area
   ============================================================================

================================================
place_07: core sized from the measured cell area
================================================

1 Cause
=======

At queue depth 4 the placed cell area fell to about 0.792 mm2, and the core,
sized from the plan's estimate of 0.86 mm2, gave 51.9% utilization in
place_06, outside the 53% target of the floorplan check.

2 Fix
=====

The flow sizes the core from GAD_CELL_AREA_UM2, now the measured 792,000 um2.
With the 2.516 mm2 of macros at 53%, the core is about 2,498 um square, and
the die follows at 3,180 um. Everything else is as in place_06.

3 Results
=========

Both runs are at the slow corner in func, with ideal clocks.

============================  ===========  ===========
Figure                        place_06     place_07
============================  ===========  ===========
die (um)                      3,210        3,180
utilization                   51.9%        53.0%
WNS (ns)                      -0.217       -0.192
TNS (ns)                      -3.43        -4.01
hold, slow corner (ns)        -0.435       -0.444
floorplan check               9 of 10      10 of 10
run time (s)                  562          647
============================  ===========  ===========

The worst path is again a bank merge stage::

    u_bank0.w_data[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.85    9.04   -0.19 (VIOLATED)

4 Not checked
=============

The outline is not frozen: the clock tree, hold repair, spare groups and decap
still add area, and the plan fixes the outline at RTL freeze. Hold is
computed with ideal clocks. No routing was run.
