..
   ============================================================================
   r5.rst
   First full sign-off run
   ============================================================================

==============================================
r5: first full sign-off run
==============================================

1 Setup
=======

Commit 612c33a (RTL frozen at b336012, queue depth 8, 37,533 logic cells),
taken through the whole flow: placement with spare groups and the scan
enable tree, the clock tree with its repair, global routing without repair,
decap to 6% of the rows, detailed routing with antenna repair, the ECO stage
as a timing check of the routed database (its form of commit 12869c6), the GDS,
seal ring and density fill. The sign-off command then ran in full on it from
commit 528a959's sources.

The flow took 64 minutes on 6 to 8 threads, 40 of them in detailed routing
with its antenna rounds. The die is 3,280 um and the core 2,598 um.

2 Results
=========

The flow's own reading after extraction, both corners in one session::

    extracted  setup_wns_ns    1.214  setup_tns_ns     0.000  hold_wns_ns   -0.066

Sign-off passed lock, design, size, structure, bench, antenna, placement,
equiv, coverage, parasitics, corners, constrained, sdc, exceptions, power,
macros, gatesim (22 of 22), lvs (26 of 26), rtl and mutants. The misses:

=============  =============================================================
Check          Miss
=============  =============================================================
crossings      the scan-output entry matches nothing once the outputs are
               gated by test_mode_i
grid           4,708 supply pins on no net: spare and readout delay cells
               marked dont_touch before global_connect, which then skips them
ir             not measured, for the same cells
electrical     205 pins over their slew limit (3.48 ns at the SRAM BIST
               address pins, limit 0.60 ns), 46 over capacitance (787 fF)
slack          -6.26 ns in func and bist on the BIST sequencer (309
               endpoints); in shift -0.67 ns at spi_miso_o, -0.95 ns removal
               at the reset synchronizers, -2.30 ns hold from the functional
               inputs
clocks         367 ps slew at the typical corner on 17 SPI-domain clock pins
routing        the 58 bond-pad ports on TopMetal2 read as nets above Metal5
drc            global Metal2 density 35.0% against its 35% floor (M2.j);
               the extra rules pass (the deck ran 91 minutes)
record         no runs/signoff.csv row yet
=============  =============================================================

The workload's power was 75.8 mW, and the goal bench_accepted_pct of 100
passed.

Func hold passed at every corner, as did the readout port with its delay
lines.

The slow BIST path runs through minimum-size gates driving about 200 fF
each, with slews of 1 to 2 ns a stage::

     2  286.1995  1.9765  1.7266  12.5006 ^ _57568_/Y (sg13g2_nor2_2)
     2  245.8726  1.6235  2.0950  14.5956 v _57569_/Y (sg13g2_inv_1)

Placement parasitics read these long nets about a third lighter than the
extraction, and with repair skipped on global-route parasitics nothing sized
them again.

3 Fixes that followed
=====================

- global_connect runs before cells are marked dont_touch.
- Slew and capacitance are repaired after the tree with a 40% margin.
- Shift holds rst_n_i high by case analysis, and the tester timing in shift
  is 5 to 10 ns after the edge on inputs and 5 ns before it on outputs.
- The scan-output crossing entry is removed.
- Density fill aims Metal2 at 60% of the way between its limits (37.2% on
  this GDS).

4 Not mended
============

The SPI clock slew needs the cloned clock inverter upsized after the tree.
The bond-pad ports are listed as a fault of the check.
