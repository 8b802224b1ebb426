..
   ============================================================================
   power_r24.rst
   Power integrity of run r24 at the full-rate workload
   ============================================================================

=====================================
power_r24: power integrity of run r24
=====================================

1 Setup
=======

The figures of r24 are those of the power and ir checks of its sign-off
command (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
4801fa6), and the r23 figures those of ``runs/power_r23.rst``. Both count
the activity of the workload run from its printed ``traffic_start_ns`` to
its ``traffic_end_ns``, at the typical corner (typ_1p20V_25C) in the func
mode. The bench of r24 holds ``rst_n_i`` high for 300 ns before the power-on
reset, so its window is 515,500 to 985,903 ns, the same traffic 305 ns
later than r23's 515,195 to 985,603 ns. The static drop was solved for VDD
and VSS with ideal supplies at the five TopMetal2 pad pins of each net,
without the pads' own current.

2 Power
=======

The power is given in the following table. The groups of the sign-off
command add up to the total, as do internal, switching and leakage power.
The last row is the clk_core network and registers of the clock gating
report (``runs/clock_gating_r23.rst`` and ``runs/clock_gating_r24.rst``).

==============================  ===========  ===========  ======
Figure                          r23 window   r24 window   Change
==============================  ===========  ===========  ======
total                           55.90 mW     56.06 mW     +0.3%
clock network                   9.14 mW      9.33 mW      +2.1%
sequential                      10.27 mW     10.27 mW     0.0%
combinational                   2.48 mW      2.45 mW      -1.3%
memories                        18.05 mW     18.05 mW     0.0%
pad cells                       15.95 mW     15.95 mW     0.0%
internal                        35.58 mW     35.72 mW     +0.4%
switching                       20.28 mW     20.30 mW     +0.1%
leakage                         0.03 mW      0.03 mW      0.0%
energy of the counted run       26.3 uJ      26.4 uJ      +0.3%
clk_core network and registers  18.11 mW     18.33 mW     +1.2%
==============================  ===========  ===========  ======

The clock gates put 7,200 of the 8,566 clk_core registers behind 123 gates,
cloned to 168 in the tree (84.1%, as in r23), and the registers see 23.0%
of the clock edges that they would see without gates. The 1,366 ungated
registers take 6.20 mW (4.53 uW each), and the gated ones 3.42 mW (0.47 uW
each). The tree above the gates takes 7.28 mW with 448 buffers (r23: 427
buffers, 7.03 mW). The core takes 40.1 mW from VDD, 33.4 mA at 1.2 V.

3 Static drop
=============

The sign-off checks the drop at the workload's power against 1.6% of the
supply, the specification's 2% at 1.25 times the workload. The drop at each
power is given in the following table.

=====  ==========  ==========  ===============  =============
Net    r23 window  r24 window  r24, 1.25 x      Limit, 1.25 x
=====  ==========  ==========  ===============  =============
VDD    0.46%       0.47%       6.99 mV (0.58%)  24.0 mV (2%)
VSS    0.43%       0.43%       6.46 mV (0.54%)  24.0 mV (2%)
=====  ==========  ==========  ===============  =============

The ir check of r24 reported::

    drop/VDD  pass  0.46592 % (at most 1.6), 5.59 mV at wire12775 (1587.8, 1644.75)
    drop/VSS  pass  0.43117 % (at most 1.6), 5.17 mV at max_cap11497 (1539.8, 1390.74)

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the grid current at each pad::

    python3 flow/lib/drop_map.py build/signoff/gadolinite runs/power_r24_drop.png --run r24
    VDD: worst drop 5.59 mV (0.466%), 40.1 mW, pads 9.8, 2.3, 3.6, 6.6, 11.1 mA, in all 33.4 mA
    VSS: worst drop 5.17 mV (0.431%), 40.1 mW, pads 12.0, 7.6, 1.4, 1.2, 11.1 mA, in all 33.4 mA

.. image:: power_r24_drop.png

The worst drop of both rails lies near the root of the H-tree in the
core's centre, far from every pad, as in r23.

4 Current density
=================

The own current-density check (``signoff/checks/current_density.py``, a
step of ``make check-own``) judges every segment of the grid at 1.25 times
the current of the drop analysis against 70% of the DC limits of the
technology LEF. The worst segment of each run is given in the following
table.

=========  ==========  ==========
Layer      r23 window  r24 window
=========  ==========  ==========
Metal1     30.2%       25.7%
Metal5     2.7%        2.7%
TopMetal1  3.4%        3.4%
TopMetal2  3.2%        3.2%
TopVia1    7.1%        7.1%
TopVia2    5.6%        5.6%
Via1-Via4  2.2%        1.8%
=========  ==========  ==========

The worst Metal1 segment is a cell supply pin on VDD at (419.54, 1198.26)
on the west side. No segment was left unjudged.

5 Not checked
=============

- Dynamic drop, against which decap would be placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- Glitch power: the activity comes from a run without cell delays.
