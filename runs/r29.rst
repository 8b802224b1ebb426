.. ============================================================================
.. r29.rst
.. New layout with antenna diodes at the memories and pad cells
.. ============================================================================

===========================================================
Run r29: antenna diodes at the memories and the pad cells
===========================================================

1 Run
=====

Run r29 is a new layout of both speed grades. Its only change against run
r28 is in the flow: an antenna diode at every signal input of a memory or
pad cell and beside every standard cell input that such a cell drives,
placed in the global route stage (``flow/lib/macro_antenna.tcl``). The RTL,
bench, constraints and every other flow setting are those of r28.

The flow (``make final``, 8 threads) ran from a clean clone of commit
a538668. Its stages to the clock tree were taken from a clean rebuild of
commit d36a4d8 (flow inputs equal to r28's) in the same session, whose
input hashes they share but for the clock tree stage's settings file, so
the clock tree stage and every later one ran again. The global route
stage started at 08:35 and the GDS was written at 09:34. The base grade's
sign-off (``make signoff-run-base SIGNOFF_ARGS=--record``) ran alone from a
clean clone of a538668 on that build from 10:21 to 12:00. The 120 MHz
grade was judged by ``signoff run signoff/gadolinite_120.toml --only``
with every check but drc, lvs and record, from 11:53 to 12:26
(section 4).

The rebuild of d36a4d8 reproduced r28: its ECO rounds read -0.026, -0.010,
-0.015 and -0.010 ns at 120 MHz, as r28's did, and it is the layout on
which the GDS antenna check was seen to fail (section 3).

2 Changes
=========

===============================  ==========================================================================
Change                           Rule and effect
===============================  ==========================================================================
diodes at hard blocks            check_antennas reads the memories' abstracts, whose own wire from a pin to
                                 its gates takes up to 82.4 of the ratio limit of 200 (ANTENNAMAXAREACAR),
                                 and counts a driver as protection on every layer, also where only a higher
                                 metal joins it. Each signal input of a memory or pad cell gets one
                                 sg13g2_antennanp straight out from its pin, a halo (40 um) past the
                                 block's edge, and each standard cell input that a memory or pad cell
                                 drives gets one beside its cell, before the router's own repair.
                                 2,789 diodes at input pins, 639 beside gates; 5 diodes at pad inputs
                                 were removed after legalization, more than three halos (120 um) from
                                 their pins (section 3.2).
GAD_MACRO_HALO                   the halo reaches the global route stage under this name, since the flow
                                 passes MACRO_PLACE_HALO to the floorplan stage only
===============================  ==========================================================================

The run carries 3,663 antenna diodes in all (r28: 261): 2,762 at memory
inputs, 22 at pad inputs, 608 beside gates that the memories drive, 31
beside gates that pad cells drive, and the south strip's and the router's
own. The clock tree carries 23 of them, at the memories' clock pins.

3 Antennas on the GDS
=====================

3.1 The check
-------------

``make check-antenna-gds`` (own check, ``signoff/checks/antenna_gds.py``)
runs a copy of the kit's antenna deck, made at run time, with three edits:
the diode flag is 0 on every net, and each layer's ratio counts only where
no source, drain or diode over 0.16 um2 is joined through the layers up to
it. Every cumulative metal ratio is held to 200 and every via ratio to 20,
the technology LEF's limits without a diode. It reads the GDS, with the
metal and gates inside the memories and pad cells. The kit's deck passes
such gates, because it sets a net's diode flag once from the whole net.

Its failing case (``make test-own-antenna_gds``, also in CI) is a gate of
0.2 um2 under a 100 um2 Metal1 plate that reaches a 1 um2 diode only on
Metal2: the check reads ``FAIL  Ant.b_Metal1  1 gates over 200 without a
joined diode, worst ratio 500.0``. The kit's deck reads no fault in it. The
same layout with the diode joined on Metal1 passes every category.

3.2 Results
-----------

=====================================  ===============================  ===================================
Layout                                 Gates over 200                   Where
=====================================  ===============================  ===================================
rebuild of d36a4d8 (as r28)            4 gates on 2 nets, 225.1 and     inside u_bank5.u_sram.u_macro (its
                                       214.9 on Metal3                  BIST address input A_BIST_ADDR[0])
                                                                        and inside u_bank7.u_sram.u_macro
r29                                    6 gates on 1 net, 202.8 on       the flop u_bank1.ret_out_valid
                                       Metal4                           (sg13g2_sdfrbpq_1), a standard cell
r30 (r29 through the antenna stage)    none                             -
=====================================  ===============================  ===================================

Each check took about 20 minutes with 3 threads and held up to 3.4 GB.
On r29 no gate inside a memory or pad cell is over the ratio. The flop of
r29 holds six gates of one net that reaches them over about 250 um of
Metal3 and 45 um of Metal4 (ratios 154.2 and 27.2 of the 202.8), and whose
driver is joined only on Metal5; check_antennas and the router's repair
pass it for the reason given in section 2. The antenna stage of the flow
(section 5) mends such gates from the GDS check's own list.

The five pad inputs left without a diode are the data outputs
``rd_data_o[2]``, ``[3]``, ``[13]``, ``[14]`` and ``[15]`` on the east
edge, level with the memory rows that reach the core's edge: the nearest
free sites were 183 to 402 um from their pins. Their nets pass the GDS
check.

4 Results
=========

========================================  ==================  ==================  ==================
Figure                                    Base grade          120 MHz grade       r28, base / 120
========================================  ==================  ==================  ==================
verdict                                   SIGNOFF OPEN        PARTIAL (drc, lvs   OPEN / killed
                                                              and record not
                                                              run)
checks passed                             27                  24                  27 / 24
failed or open                            routing open        slack and routing   routing / slack
                                                              open
setup, slow corner, func and bist (ns)    +1.154              -0.036 (2)          +1.180 / -0.010 (2)
setup, typical and fast corners (ns)      +4.18, +5.52        +3.16, +4.86        +4.19, +5.53
hold, fast corner (ns)                    +0.024              +0.024              +0.024
clock slew at typical (ps)                140.6               140.6               141.4
shift port skew (ns)                      1.016               -                   1.007
power of the workload window (mW)         56.41               61.41               56.40 / 61.39
static drop, VDD and VSS (%)              0.48, 0.44          0.53, 0.49          0.48, 0.44 / 0.53, 0.49
coverage, lines and branches (%)          99.6, 99.4          99.6, 99.2          99.6, 99.4
mutants, all and control                  26 of 30, 16 of 20  26 of 30, 16 of 20  26 of 30, 16 of 20
gatesim, rtl, equiv                       22 of 22, 6, 6      22 of 22, 6, 6      22 of 22, 6, 6
logic cells, utilization (sign-off)       42,904, 53.80%      -                   42,904, 53.53%
hold cells                                89                  -                   91
clk_core spread, mean insertion (ns)      0.668, 2.714        -                   0.679, 2.757
drc, lvs                                  clean, 26 of 26     not run (same GDS)  clean, 26 of 26
========================================  ==================  ==================  ==================

The sign-off of both grades started side by side at 09:36 from ``make
signoff``, while a run of the GDS antenna check on r29 ran beside them; the
check was stopped at 10:00 when free memory fell below 4 GB, and at 10:05
the kernel's out-of-memory killer stopped the base grade's main process
(13 GB) while both grades ran their drc decks. The 120 MHz grade's run was
then stopped, and the base grade was run again alone. Nothing else ran
beside it but the GDS check (up to 3.4 GB), and later the 120 MHz grade's
checks without drc and lvs, which judge the same GDS.

The 120 MHz grade misses setup on the same two endpoints of bank 5 as in
r28, by 0.036 ns (0.064 ns in all): ``u_bank5.w_cell[6]`` from a memory
capture register clocked at 2.896 ns, against 2.529 ns at the ``w_cell``
register, 0.367 ns of skew. The flow's ECO rounds read -0.043 ns on the
routed database and -0.036 ns after each of the three rounds. The
legalization after the diodes went in moved cells by 0.4 um on average.
The row stays pending with this figure.

``make signoff``'s later steps were run one by one after the base grade's
run: grade-timing, grade-hold, hold-pairs (89 hold cells), clock-gating
(123 of 123 gates within plan), cell-area, pads-doc and handoff (16 of
16 views read back) passed; clock-figures and
clock-figures-120 failed on the spread (0.668 ns); check-own failed on
check-header-latency (the listed SG-04 miss) and on check-antenna-gds. The
latter's script at a538668 gave KLayout a relative report path, which
KLayout reads from the layout's folder, so it failed with ``KLayout wrote no
report``; b4e96c6 makes the folder absolute. test-own-checks failed on
test-own-antenna_gds alone, for the same reason; at b4e96c6 that case
fails as it must. The figures of section 3.2 come from runs of the same
check with an absolute build folder, on the same GDS.

5 Antenna stage: run r30
========================

The flow's new antenna stage (between eco and final; commits 0deb787 and
b4e96c6) builds the GDS of the routed database, runs the GDS antenna check
on it, and gives each standard cell that holds a gate over the ratio a
diode beside each of its signal inputs, legalized with every other cell
locked, with only those nets routed again (``flow/gadolinite/antenna_eco.tcl``),
for up to two rounds. Run r30 is r29's routed database through that stage,
from a clean clone of b4e96c6 on a copy of r29's build (every earlier
stage's input hash unchanged). Round 1 read r29's 202.8 on the flop's six
gates and put 5 diodes at its inputs (5 nets routed again); round 2 read no
gate over the ratio. Its sign-off is recorded in ``runs/r30.rst``.

6 Not run or not checked
========================

* The 120 MHz grade's drc and lvs were not run: both judge the one GDS,
  which the base grade's run passed. Its run gives no verdict and no
  ``--record``.
* No release was taken from r29.
* The GDS antenna check finds a gate by its place, not by its pin: the
  antenna stage therefore gives every signal input of the cell a diode.
