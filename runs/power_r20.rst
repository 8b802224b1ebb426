..
   ============================================================================
   power_r20.rst
   Power integrity of run r20
   ============================================================================

=====================================
power_r20: power integrity of run r20
=====================================

1 Setup
=======

The power and drop figures are those of the power and ir checks of the
release run on the build of r20 (``signoff run --release`` on the build of
``make signoff`` from a clean checkout of ef7429f); the sign-off command of
the same build gives the same figures. Power was computed at the typical
corner (typ_1p20V_25C) in the func mode, with the activity of the workload
bench run on the final netlist: 560 sweeps of 40 data words from eight sites
with readout at full speed, 1.645 ms in all. The static drop was solved for
VDD and VSS with ideal supplies at the five TopMetal2 pad pins of each net,
without the pads' own current. The record before this one is
``runs/power_r13.rst``.

2 Power
=======

The power of the workload is given in the following table. The groups add
up to the total, as do internal, switching and leakage power.

=========================  ===========  ===========
Figure                     r20          r13
=========================  ===========  ===========
total                      81.54 mW     79.23 mW
clock network              32.37 mW     31.30 mW
sequential                 24.33 mW     23.10 mW
combinational              0.96 mW      0.95 mW
memories                   8.66 mW      8.66 mW
pad cells                  15.22 mW     15.22 mW
internal                   56.44 mW     54.17 mW
switching                  25.06 mW     25.04 mW
leakage                    0.04 mW      0.02 mW
energy of the run          134.1 uJ     130.3 uJ
=========================  ===========  ===========

The clock network and the registers take 2.3 mW more than in r13, which
had 280 clk_core registers fewer (8,258 against 8,538 in the clock figures):
the rebuilt merge stage and its registered blend terms. Without the pad cells the core takes 66.3 mW from VDD, 55.3 mA
at 1.2 V, which is the current of the drop analysis. Activity comes from a
run without cell delays, so glitch power is left out. The figure is an
average over the whole run, of which the video traffic fills 0.47 ms
(0.515 to 0.986 ms), so the power during traffic alone was not measured.

3 Static drop
=============

The sign-off checks the drop at the workload's power against 1.6% of the
supply, the limit of the locked limits file. Static drop is linear in the
current, so that limit is the specification's 2% at 1.25 times the
workload. The ir check reported::

    drop/VDD  pass  0.71442 % (at most 1.6), 8.57 mV at clkbuf_7_75__f_clk_core_regs (1337.52, 2142.75)
    drop/VSS  pass  0.75133 % (at most 1.6), 9.02 mV at wire12829 (1083.24, 922.697)

The drop at both powers is given in the following table.

=====  ===================  ===================  ==========================
Net    Workload             1.25 x workload      Limit at 1.25 x workload
=====  ===================  ===================  ==========================
VDD    8.57 mV (0.71%)      10.71 mV (0.89%)     24.0 mV (2%)
VSS    9.02 mV (0.75%)      11.27 mV (0.94%)     24.0 mV (2%)
=====  ===================  ===================  ==========================

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the current of the grid segments
at each pad::

    python3 flow/lib/drop_map.py build/signoff/release runs/power_r20_drop.png --run r20
    VDD: worst drop 8.57 mV (0.714%), 66.3 mW, pads 16.6, 3.9, 5.8, 10.6, 18.3 mA, in all 55.3 mA
    VSS: worst drop 9.02 mV (0.751%), 66.3 mW, pads 19.8, 12.8, 2.2, 1.9, 18.5 mA, in all 55.2 mA

.. image:: power_r20_drop.png

The current of each pad is given in the following table. The west and east
pads carry about two thirds of the current of each net.

=====  ==========  ==========  ================
Net    Pad         Workload    1.25 x workload
=====  ==========  ==========  ================
VDD    vdd_w0      16.6 mA     20.8 mA
VDD    vdd_s0      3.9 mA      4.9 mA
VDD    vdd_n0      10.6 mA     13.3 mA
VDD    vdd_n1      5.8 mA      7.3 mA
VDD    vdd_e0      18.3 mA     22.9 mA
VSS    vss_w0      19.8 mA     24.8 mA
VSS    vss_s0      12.8 mA     16.0 mA
VSS    vss_n0      1.9 mA      2.4 mA
VSS    vss_n1      2.2 mA      2.8 mA
VSS    vss_e0      18.5 mA     23.1 mA
=====  ==========  ==========  ================

The worst drop of VDD lies at a clock buffer at the lower edge of the upper
logic corridor, and that of VSS at a buffer at the lower edge of the lower
corridor, both far from every pad.

4 Current density
=================

The own current-density check (``make check-current-density``, a step of
``make check-own`` in r20's ``make signoff``) judged every segment of the
project's grid at 1.25 times the workload's current, against 70% of the DC
limits of the technology LEF. Segments inside the pad cells and the
memories belong to those cells' own design and are listed as not judged.
The result by layer is given in the following table.

=========  =========  ======  =============  ==========================================
Layer      Judged     Worst   Inside cells   Shapes
=========  =========  ======  =============  ==========================================
Metal1     997,486    62.1%   0              followpins, cell supply pins
Metal2     956        1.0%    10             via metal
Metal3     1,912      0.1%    668            via metal
Metal4     956        0.1%    21,396         via metal
Metal5     26,274     4.0%    668            stripes, fill of the grid
TopMetal1  18,279     5.7%    648            stripes, ring, via metal
TopMetal2  19,457     5.0%    35             stripes, ring, bond pad pins
Via1-Via4  82,612     6.6%    0              vias and via arrays, by cuts
TopVia1    17,731     10.0%   0              vias, by cuts
TopVia2    4,076      8.8%    0              vias, by cuts
=========  =========  ======  =============  ==========================================

The worst segment is a VSS Metal1 piece 0.26 um wide on a cell's supply pin
at (1401.18, 2139.78). No segment of the grid was left unjudged.

5 Decap
=======

The final layout of r20 holds 6.00% of the row area in decap (16,953 cells,
209,797 um2; own check in ``make check-own``), against the 5% minimum. The
decap is spread evenly over free sites, and not placed by the drop map,
because the kit's insert_decap stopped or crashed at this size (r3).

6 Not checked
=============

- Dynamic drop, against which the decap is placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- The power during the video traffic alone, above the run's average.
