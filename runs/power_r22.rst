..
   ============================================================================
   power_r22.rst
   Power integrity of run r22 at the full-rate workload
   ============================================================================

=====================================
power_r22: power integrity of run r22
=====================================

1 Setup
=======

The figures of r22 are those of the power and ir checks of its sign-off
command (``make signoff`` from a clean checkout of 3f8fa65). The r21
figures are those of ``runs/power_r21.rst``. Since commit 5374b98 the power
check counts the activity of the workload run from its
printed ``traffic_start_ns`` to its ``traffic_end_ns``, 515,195 to 985,603
ns of the 1.645 ms run, at the typical corner (typ_1p20V_25C) in the func
mode. The r20 figures of the window were read on r20's build by ``signoff
run signoff/gadolinite.toml --only power,ir`` with that setting and an
output folder of its own, and the r20 averages are those of
``runs/power_r20.rst``. The static drop was solved for VDD and VSS with
ideal supplies at the five TopMetal2 pad pins of each net, without the
pads' own current.

2 The window
============

The window holds the sustained full-rate part of the workload. The bench's
own figures of the run (its log of the activity run) are the following::

    workload: accepted_pct 100.000 (23520 of 23520 offered words, 0 pauses seen)
    FIGURE traffic_start_ns 515195
    FIGURE traffic_end_ns 985603

The video port takes 23,520 words in the 470.4 us of the window, one word
in each 20 ns cycle of ``vid_clk_i``, and ``vid_pause_o`` never rises. The
readout runs with ``rd_ready_i`` held high and the frame streaming, so
``rd_valid_o`` is high 99.99% of the window and ``vid_valid_i`` 99.998%
(the activity file's duty of each port). The video port runs at full rate
and the readout streams through the whole window.

3 Power
=======

The power is given in the following table. The groups add up to the total,
as do internal, switching and leakage power.

=========================  ===========  ===========  ===========  ===========
Figure                     r20 average  r20 window   r21 window   r22 window
=========================  ===========  ===========  ===========  ===========
total                      81.54 mW     94.65 mW     74.03 mW     74.88 mW
clock network              32.37 mW     33.04 mW     12.73 mW     13.58 mW
sequential                 24.33 mW     25.10 mW     24.85 mW     24.85 mW
combinational              0.96 mW      2.50 mW      2.44 mW      2.43 mW
memories                   8.66 mW      18.07 mW     18.07 mW     18.07 mW
pad cells                  15.22 mW     15.95 mW     15.95 mW     15.95 mW
internal                   56.44 mW     67.47 mW     50.72 mW     51.64 mW
switching                  25.06 mW     27.15 mW     23.28 mW     23.21 mW
leakage                    0.04 mW      0.04 mW      0.03 mW      0.03 mW
energy of the counted run  134.1 uJ     44.5 uJ      34.8 uJ      35.2 uJ
=========================  ===========  ===========  ===========  ===========

At full rate the memories take twice their average, and the whole chip
16% more than its average in r20. The floorplan clock tree takes the
clock network from r20's 33.04 mW to 13.58 mW on the same window, 59%
less, with 1,454 tree buffers and no dummy load against 2,191 buffers and
558 dummy loads, most of them ``sg13g2_buf_16`` in r20 and ``sg13g2_buf_4``
at the leaves in r22. Against r21 the tree of r22 has 64 more buffers
above the gates (950 against 886), where its H-tree boxes are cut at the
macro rows, and its network takes 0.85 mW more. The core then takes
58.9 mW from VDD, 49.1 mA at 1.2 V.

4 Clock gating
==============

``make clock-gating`` (``flow/lib/clock_gating.py``) read the window's
activity and per-instance power. Its report is
``runs/clock_gating_r22.rst``. Of the 8,538 clk_core registers, 3,104
(36.4%) sit behind the 72 clock gates, eight queue entries and one history
register file in each bank. The enable duties in the window are given in
the following table, in the range over the eight banks.

=============================  =====  =========  ==============  ==============
Group in each bank             Gates  Registers  Enable duty     Registers (mW)
=============================  =====  =========  ==============  ==============
queue entries                  8      240        1.34 to 1.42%   0.037 to 0.039
history register file          1      148        10.72 to 11.37% 0.080 to 0.084
=============================  =====  =========  ==============  ==============

The gated registers take 0.96 mW in all and the 5,434 ungated ones 23.23
mW (4.28 uW each against 0.31 uW), and the clock tree above the gates
12.50 mW. The registers that run at every edge thus take most of the
sequential power. The report lists them by kind only. Gating a further
group would first need its enable duty, which the activity file holds for
every register.

In r22's ``make signoff`` the step stopped at a router's antenna diode on
a clock net (``ANTENNA_31``), a cell that the script did not know, and
failed. The script now counts such diodes; the report above is that
script's on r22's sign-off output, run after the sign-off.

5 Static drop
=============

The sign-off checks the drop at the workload's power against 1.6% of the
supply, the specification's 2% at 1.25 times the workload, since static drop
is linear in the current. The drop at each power is given in the following
table.

=====  ===========  ===========  ===========  ===========  ===============  ===========
Net    r20 average  r20 window   r21 window   r22 window   r22, 1.25 x      Limit, 1.25 x
=====  ===========  ===========  ===========  ===========  ===============  ===========
VDD    0.71%        0.83%        0.61%        0.62%        9.25 mV (0.77%)  24.0 mV (2%)
VSS    0.75%        0.87%        0.63%        0.63%        9.51 mV (0.79%)  24.0 mV (2%)
=====  ===========  ===========  ===========  ===========  ===============  ===========

The ir check of r22 reported::

    drop/VDD  pass  0.6165 % (at most 1.6), 7.4 mV at clock_tree_h (1579.92, 1643.79)
    drop/VSS  pass  0.63408 % (at most 1.6), 7.61 mV at clock_tree_h0011 (1315.44, 1172.19)

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the grid current at each pad::

    python3 flow/lib/drop_map.py build/signoff/gadolinite runs/power_r22_drop.png --run r22
    VDD: worst drop 7.40 mV (0.617%), 58.9 mW, pads 14.7, 3.5, 5.1, 9.5, 16.3 mA, in all 49.1 mA
    VSS: worst drop 7.61 mV (0.634%), 58.9 mW, pads 17.6, 11.4, 2.0, 1.8, 16.3 mA, in all 49.1 mA

.. image:: power_r22_drop.png

The worst drop of VDD lies at the root of the H-tree in the core's centre,
and that of VSS at an H-tree node in corridor B, both far from every pad.
The drop at the window's power meets the specification with a margin of
more than half, so the grid was left as it is, and the decap stays spread
evenly: the drop map calls for none at a particular place.

6 Current density
=================

The own current-density check (``signoff/checks/current_density.py``, a
step of ``make check-own``) judges every segment of the project's grid at
1.25 times the current of the sign-off's drop analysis, which is that of
the window, against 70% of the DC limits of the technology LEF. The worst
segment of each run is given in the following table.

=========  ===========  ===========  ===========  ===========
Layer      r20 average  r20 window   r21 window   r22 window
=========  ===========  ===========  ===========  ===========
Metal1     62.1%        61.5%        41.7%        43.2%
Metal5     4.0%         5.0%         3.8%         3.8%
TopMetal1  5.7%         6.7%         5.0%         5.0%
TopMetal2  5.0%         6.1%         4.5%         4.6%
TopVia1    10.0%        12.8%        9.8%         9.9%
TopVia2    8.8%         10.7%        8.0%         8.1%
Via1-Via4  6.6%         6.6%         2.7%         2.4%
=========  ===========  ===========  ===========  ===========

The worst Metal1 segments are cell supply pins. In r20 the worst lay
beside a ``sg13g2_buf_16`` of the tree builder at (1401.18, 2139.78), in
r21 at (424.33, 1183.14) in the west strip, and in r22 on VDD at
(2938.62, 494.51) at the core's east edge. No segment was left unjudged.

7 Not checked
=============

- Dynamic drop, against which decap would be placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- Glitch power: the activity comes from a run without cell delays.
