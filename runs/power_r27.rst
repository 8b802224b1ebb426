..
   ============================================================================
   power_r27.rst
   Power integrity of run r27 at each grade's full-rate workload
   ============================================================================

=====================================================
power_r27: power integrity of run r27 at both grades
=====================================================

1 Setup
=======

The figures are those of the power and ir checks of the two sign-off runs of
r27 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
c7d3325, the base grade run again alone, runs/r27.rst), at the typical
corner (typ_1p20V_25C) in the func mode. Each counts the activity of its
own workload run from ``traffic_start_ns`` to ``traffic_end_ns``: the same
video traffic, with clk_core at 9.523 ns or 8.333 ns. The static drop was
solved for VDD and VSS with ideal supplies at the five TopMetal2 pad pins of
each net, without the pads' own current.

2 Power
=======

The power of the two grades is given in the following table, beside r24's
base grade (runs/power_r24.rst).

==============================  ===========  ===========  =============
Figure                          r24 base     r27 base     r27 120 MHz
==============================  ===========  ===========  =============
total                           56.06 mW     56.08 mW     61.03 mW
clock network                   9.33 mW      9.09 mW      10.16 mW
sequential                      10.27 mW     10.44 mW     11.48 mW
combinational                   2.45 mW      2.56 mW      2.97 mW
memories                        18.05 mW     18.05 mW     18.95 mW
pad cells                       15.95 mW     15.95 mW     17.46 mW
internal                        35.72 mW     35.58 mW     38.37 mW
switching                       20.30 mW     20.47 mW     22.63 mW
leakage                         0.03 mW      0.03 mW      0.03 mW
energy of the counted run       26.4 uJ      26.4 uJ      28.7 uJ
clk_core network and registers  18.33 mW     18.22 mW     not judged
==============================  ===========  ===========  =============

The clk_core network and registers are judged at the base grade only, where
the target of 26.0 mW stands (runs/clock_gating_r27.rst: 84.35% of the
registers behind 123 gates, every gate within its plan). The 120 MHz grade
does the same work in the same window with more clock edges, so its core
power rises by 4.95 mW (8.8%).

3 Static drop and current density
=================================

Each grade is judged at its own workload, against 1.6% of the supply for the
drop and 70% of the DC limit at 1.25 times the workload for the current
density (``make check-current-density`` and ``make
check-current-density-120``). The figures are given in the following table.

=================================  ==========  ==========  ============
Figure                             r24 base    r27 base    r27 120 MHz
=================================  ==========  ==========  ============
core power from VDD                40.1 mW     40.1 mW     43.6 mW
worst drop, VDD                    0.47%       0.48%       0.52%
worst drop, VSS                    0.43%       0.44%       0.48%
current density, worst (Metal1)    25.7%       30.2%       33.3%
=================================  ==========  ==========  ============

The drop maps are runs/power_r27_drop.png (base grade) and
runs/power_r27_120_drop.png (120 MHz grade), written by
``flow/lib/drop_map.py``. Both peak at the centre of the clock tree's root,
as in r24.
