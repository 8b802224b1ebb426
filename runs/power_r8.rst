..
   ============================================================================
   power_r8.rst
   Power integrity of run r8
   ============================================================================

=====================================
power_r8: power integrity of run r8
=====================================

1 Setup
=======

The figures are those of the sign-off command's power and ir checks in run
r8 (``make signoff`` from a clean checkout). Power was computed at the
typical corner (typ_1p20V_25C) in the func mode, with the activity of the
workload bench run on the final netlist: 560 sweeps of 40 data words from
eight sites with readout at full speed, 1.645 ms in all. The static drop was
solved for VDD and VSS with ideal supplies at the five TopMetal2 pad pins of
each net, without the pads' own current. This record is to be renewed from
the release run.

2 Power
=======

The power of the workload is given in the following table. The groups add
up to the total, as do internal, switching and leakage power.

=========================  ===========
Figure                     r8
=========================  ===========
total                      77.77 mW
clock network              29.82 mW
sequential                 23.10 mW
combinational              0.96 mW
memories                   8.66 mW
pad cells                  15.23 mW
internal                   52.89 mW
switching                  24.84 mW
leakage                    0.04 mW
energy of the run          127.9 uJ
=========================  ===========

Without the pad cells the core takes 62.5 mW from VDD, 52.1 mA at 1.2 V,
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

    drop/VDD  pass  0.72892 % (at most 1.6), 8.75 mV at clkbuf_7_72__f_clk_core_regs (1471.44, 2142.75)
    drop/VSS  pass  0.77175 % (at most 1.6), 9.26 mV at ANTENNA_4 (1067.76, 922.32)

The drop at both powers is given in the following table.

=====  ===================  ===================  ==========================
Net    Workload             1.25 x workload      Limit at 1.25 x workload
=====  ===================  ===================  ==========================
VDD    8.75 mV (0.73%)      10.94 mV (0.91%)     24.0 mV (2%)
VSS    9.26 mV (0.77%)      11.58 mV (0.96%)     24.0 mV (2%)
=====  ===================  ===================  ==========================

The drop map below was drawn from the run's pin voltages by
``flow/lib/drop_map.py``, which also sums the current of the grid segments
at each pad::

    python3 flow/lib/drop_map.py build/signoff/gadolinite runs/power_r8_drop.png --run r8
    VDD: worst drop 8.75 mV (0.729%), 62.5 mW, pads 15.7, 3.7, 5.4, 9.9, 17.4 mA, in all 52.1 mA
    VSS: worst drop 9.26 mV (0.772%), 62.5 mW, pads 18.6, 12.2, 2.1, 1.8, 17.4 mA, in all 52.1 mA

.. image:: power_r8_drop.png

The current of each pad is given in the following table. The west and east
pads carry about two thirds of the current of each net.

=====  ==========  ==========  ================
Net    Pad         Workload    1.25 x workload
=====  ==========  ==========  ================
VDD    vdd_w0      15.7 mA     19.6 mA
VDD    vdd_s0      3.7 mA      4.6 mA
VDD    vdd_n0      9.9 mA      12.4 mA
VDD    vdd_n1      5.4 mA      6.8 mA
VDD    vdd_e0      17.4 mA     21.8 mA
VSS    vss_w0      18.6 mA     23.3 mA
VSS    vss_s0      12.2 mA     15.2 mA
VSS    vss_n0      1.8 mA      2.2 mA
VSS    vss_n1      2.1 mA      2.6 mA
VSS    vss_e0      17.4 mA     21.8 mA
=====  ==========  ==========  ================

The worst drop of VDD lies at the lower edge of the upper logic corridor,
and that of VSS at the lower edge of the lower corridor, both near the middle
of the die and far from every pad.

4 Current density
=================

The table of current density by layer comes from the own current-density
check, which is being completed to judge every segment of the grid, and will
be added here from that check.

5 Decap
=======

Decap fills 6.00% of the row area, against the 5% minimum of the
specification. The flow log of the routing stage reads::

    [INFO FLW-0870] Decap 209922 um2, 6.00% of 3498771 um2 of rows.

The decap is inserted before detailed routing by the flow's decap script,
which fills every free site with decap and fill cells, removes the fill
cells, and keeps the share given by GAD_DECAP_PCT (6) of the decap cells,
evenly in row order. The script stops the flow below GAD_DECAP_MIN_PCT (5).
The own layout check measured the same 6.00% on the final database. The
decap is therefore spread evenly over the free sites, and not placed by the
drop map, because the kit's insert_decap stopped or crashed at this size
(r3). The static drop does not depend on the decap.

6 Not checked
=============

- Dynamic drop, against which the decap is placed, was not analysed.
- Neither IO rail was analysed, and the pads' own current is left out of
  the drop of VDD and VSS.
- Current density by layer awaits the completed own check (section 4).
- The power during the video traffic alone, above the run's average.
