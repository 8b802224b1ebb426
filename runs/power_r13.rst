..
   ============================================================================
   power_r13.rst
   Power integrity of run r13
   ============================================================================

=====================================
power_r13: power integrity of run r13
=====================================

1 Setup
=======

The figures are those of the power and ir checks of the release run of
r13 (``signoff run --release`` on the build of ``make signoff`` from a clean
checkout of 0a1753b). Power was computed at the typical corner
(typ_1p20V_25C) in the func mode, with the activity of the workload bench
run on the final netlist: 560 sweeps of 40 data words from eight sites with
readout at full speed, 1.645 ms in all. The static drop was solved for VDD
and VSS with ideal supplies at the five TopMetal2 pad pins of each net,
without the pads' own current. r8's record is ``runs/power_r8.rst``.

2 Power
=======

The power of the workload is given in the following table. The groups add
up to the total, as do internal, switching and leakage power.

=========================  ===========  ===========
Figure                     r13          r8
=========================  ===========  ===========
total                      79.23 mW     77.77 mW
clock network              31.30 mW     29.82 mW
sequential                 23.10 mW     23.10 mW
combinational              0.95 mW      0.96 mW
memories                   8.66 mW      8.66 mW
pad cells                  15.22 mW     15.23 mW
internal                   54.17 mW     52.89 mW
switching                  25.04 mW     24.84 mW
leakage                    0.02 mW      0.04 mW
energy of the run          130.3 uJ     127.9 uJ
=========================  ===========  ===========

The clock network takes 1.5 mW more than in r8, for its 168 more buffers,
166 of them in front of the clock gates. Without the pad cells the core takes 64.0 mW from VDD, 53.3 mA at 1.2 V,
which is the current of the drop analysis. Activity comes from a run
without cell delays, so glitch power is left out. The figure is an average
over the whole run, of which the video traffic fills 0.47 ms (0.515 to
0.986 ms), so the power during traffic alone was not measured.

3 Static drop
=============

The sign-off checks the drop at the workload's power against 1.6% of the
supply, the limit of the locked limits file. Static drop is linear in the
current, so that limit is the specification's 2% at 1.25 times the
workload. The ir check reported::

    drop/VDD  pass  0.73792 % (at most 1.6), 8.86 mV at clkbuf_7_72__f_clk_core_regs (1471.44, 2142.75)
    drop/VSS  pass  0.77325 % (at most 1.6), 9.28 mV at clkbuf_leaf_23_clk_core (1084.56, 921.93)

The drop at both powers is given in the following table.

=====  ===================  ===================  ==========================
Net    Workload             1.25 x workload      Limit at 1.25 x workload
=====  ===================  ===================  ==========================
VDD    8.86 mV (0.74%)      11.08 mV (0.92%)     24.0 mV (2%)
VSS    9.28 mV (0.77%)      11.60 mV (0.97%)     24.0 mV (2%)
=====  ===================  ===================  ==========================

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the current of the grid segments
at each pad::

    python3 flow/lib/drop_map.py build/signoff/gadolinite runs/power_r13_drop.png --run r13
    VDD: worst drop 8.86 mV (0.738%), 64.0 mW, pads 16.0, 3.8, 5.5, 10.2, 17.9 mA, in all 53.3 mA
    VSS: worst drop 9.28 mV (0.773%), 64.0 mW, pads 19.1, 12.5, 2.2, 1.9, 17.7 mA, in all 53.3 mA

.. image:: power_r13_drop.png

The current of each pad is given in the following table. The west and east
pads carry about two thirds of the current of each net.

=====  ==========  ==========  ================
Net    Pad         Workload    1.25 x workload
=====  ==========  ==========  ================
VDD    vdd_w0      16.0 mA     20.0 mA
VDD    vdd_s0      3.8 mA      4.8 mA
VDD    vdd_n0      10.2 mA     12.8 mA
VDD    vdd_n1      5.5 mA      6.9 mA
VDD    vdd_e0      17.9 mA     22.4 mA
VSS    vss_w0      19.1 mA     23.9 mA
VSS    vss_s0      12.5 mA     15.6 mA
VSS    vss_n0      1.9 mA      2.4 mA
VSS    vss_n1      2.2 mA      2.8 mA
VSS    vss_e0      17.7 mA     22.1 mA
=====  ==========  ==========  ================

The worst drop of VDD lies at the lower edge of the upper logic corridor,
and that of VSS at the lower edge of the lower corridor, both near the middle
of the die and far from every pad.

4 Current density
=================

The own current-density check (``make check-current-density``) judged every
segment of the project's grid at 1.25 times the workload's current, against
70% of the DC limits of the technology LEF. Segments inside the pad cells and
the memories belong to those cells' own design and are listed as not judged.
The result by layer is given in the following table.

=========  =========  ======  =============  ==========================================
Layer      Judged     Worst   Inside cells   Shapes
=========  =========  ======  =============  ==========================================
Metal1     777,406    62.0%   0              followpins, cell supply pins
Metal2     956        1.0%    10             via metal
Metal3     1,912      0.1%    668            via metal
Metal4     956        0.1%    21,396         via metal
Metal5     26,274     3.9%    668            stripes, fill of the grid
TopMetal1  18,279     5.5%    648            stripes, ring, via metal
TopMetal2  19,457     4.8%    35             stripes, ring, bond pad pins
Via1-Via4  82,444     8.5%    0              vias and via arrays, by cuts
TopVia1    17,731     9.6%    0              vias, by cuts
TopVia2    4,076      8.5%    0              vias, by cuts
=========  =========  ======  =============  ==========================================

The worst segment is a VSS Metal1 piece 0.26 um wide on a cell's supply pin
at (1555.24, 2139.48). No segment of the grid was left unjudged.

5 Decap
=======

The final layout of r13 holds no decap: the flow inserted 6% of the row area
before detailed routing, and the ECO stage removed it with the fill cells
and put only fill back. The own check reads 0.00% against the 5% minimum,
and the missing decap's Metal1 broke the kit's Metal1 density rule in one
800 um window (M1Fil.h, 25%). The ECO stage now removes only fill cells
(commit db21c38); runs r14 and r15 kept 6.00% (16,911 cells) on the mended stage. The decap
is spread evenly over free sites, and not placed by the drop map, because
the kit's insert_decap stopped or crashed at this size (r3).

6 Not checked
=============

- Dynamic drop, against which the decap is placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- The power during the video traffic alone, above the run's average.
