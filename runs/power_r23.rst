..
   ============================================================================
   power_r23.rst
   Power integrity of run r23 at the full-rate workload
   ============================================================================

=====================================
power_r23: power integrity of run r23
=====================================

1 Setup
=======

The figures of r23 are those of the power and ir checks of its sign-off
command (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
28f8127), and the r22 figures those of ``runs/power_r22.rst``. Both count
the activity of the workload run from its printed ``traffic_start_ns`` to
its ``traffic_end_ns``, 515,195 to 985,603 ns, at the typical corner
(typ_1p20V_25C) in the func mode. The window and the bench are unchanged,
so the two runs see the same traffic: the video port takes one word in each
cycle of ``vid_clk_i`` and the readout streams through the whole window. The
static drop was solved for VDD and VSS with ideal supplies at the five
TopMetal2 pad pins of each net, without the pads' own current.

2 Power
=======

The power is given in the following table. The groups of the sign-off
command add up to the total, as do internal, switching and leakage power.
The last row is the clk_core network and registers of the clock gating
report (``runs/clock_gating_r22.rst`` and ``runs/clock_gating_r23.rst``).

==============================  ===========  ===========  ======
Figure                          r22 window   r23 window   Change
==============================  ===========  ===========  ======
total                           74.88 mW     55.90 mW     -25.4%
clock network                   13.58 mW     9.14 mW      -32.7%
sequential                      24.85 mW     10.27 mW     -58.7%
combinational                   2.43 mW      2.48 mW      +2.2%
memories                        18.07 mW     18.05 mW     -0.1%
pad cells                       15.95 mW     15.95 mW     0.0%
internal                        51.64 mW     35.58 mW     -31.1%
switching                       23.21 mW     20.28 mW     -12.6%
leakage                         0.03 mW      0.03 mW      0.0%
energy of the counted run       35.2 uJ      26.3 uJ      -25.4%
clk_core network and registers  37.12 mW     18.11 mW     -51.2%
==============================  ===========  ===========  ======

The clock gates of the clocking notes (section 8) put 7,200 of the 8,566
clk_core registers behind 123 gates, cloned to 168 in the tree (84.1%,
against 3,104 of 8,538 and 36.4% in r22). The registers see 23.0% of the
clock edges that they would see without gates (65.5% in r22). The 1,366
ungated registers take 6.20 mW (4.54 uW each), and the gated ones 3.42 mW
(0.48 uW each). The tree above the gates takes 7.03 mW, with 427 buffers
against r22's 950 buffers and 12.50 mW, because the leaves of the gated
registers now hang below their gates (1,127 buffers, 1.09 mW). The core
takes 39.9 mW from VDD, 33.3 mA at 1.2 V.

3 Static drop
=============

The sign-off checks the drop at the workload's power against 1.6% of the
supply, the specification's 2% at 1.25 times the workload. The drop at each
power is given in the following table.

=====  ==========  ==========  ===============  =============
Net    r22 window  r23 window  r23, 1.25 x      Limit, 1.25 x
=====  ==========  ==========  ===============  =============
VDD    0.62%       0.46%       6.96 mV (0.58%)  24.0 mV (2%)
VSS    0.63%       0.43%       6.40 mV (0.53%)  24.0 mV (2%)
=====  ==========  ==========  ===============  =============

The ir check of r23 reported::

    drop/VDD  pass  0.46433 % (at most 1.6), 5.57 mV at wire12842 (1587.8, 1644.75)
    drop/VSS  pass  0.42642 % (at most 1.6), 5.12 mV at clock_tree_h (1579.92, 1640.91)

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the grid current at each pad::

    python3 flow/lib/drop_map.py build/signoff/gadolinite runs/power_r23_drop.png --run r23
    VDD: worst drop 5.57 mV (0.464%), 39.9 mW, pads 9.8, 2.3, 3.5, 6.6, 11.1 mA, in all 33.3 mA
    VSS: worst drop 5.12 mV (0.426%), 39.9 mW, pads 12.0, 7.6, 1.4, 1.2, 11.1 mA, in all 33.3 mA

.. image:: power_r23_drop.png

The worst drop of both rails lies at the root of the H-tree in the core's
centre, far from every pad, as in r22.

4 Current density
=================

The own current-density check (``signoff/checks/current_density.py``, a
step of ``make check-own``) judges every segment of the grid at 1.25 times
the current of the drop analysis against 70% of the DC limits of the
technology LEF. The worst segment of each run is given in the following
table.

=========  ==========  ==========
Layer      r22 window  r23 window
=========  ==========  ==========
Metal1     43.2%       30.2%
Metal5     3.8%        2.7%
TopMetal1  5.0%        3.4%
TopMetal2  4.6%        3.2%
TopVia1    9.9%        7.1%
TopVia2    8.1%        5.6%
Via1-Via4  2.4%        2.2%
=========  ==========  ==========

The worst Metal1 segment is a cell supply pin on VDD at (341.46, 495.18) in
the south-west corner. No segment was left unjudged.

5 Not checked
=============

- Dynamic drop, against which decap would be placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- Glitch power: the activity comes from a run without cell delays.
