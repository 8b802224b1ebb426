.. ============================================================================
.. r30.rst
.. Run r29's routed database through the antenna stage
.. ============================================================================

========================================================
Run r30: r29's routed database through the antenna stage
========================================================

1 Run
=====

Run r30 is the layout of run r29 after the flow's new antenna stage
(``make antenna``, between the ECO rounds and the final GDS). The flow ran
from a clean clone of commit b4e96c6 on a copy of r29's build folder: the
input hashes of every stage to the ECO rounds were unchanged, so only the
antenna stage and the final stage ran. The stage starts from
``5_eco.odb``, which the eco stage of b4e96c6 writes beside
``5_route.odb`` and that of r29's commit did not; it was copied outside the flow
from r29's ``5_route.odb``, the eco stage's result. The two stages ran
from 11:21 to 12:19 and from 12:29 to 12:36. A first run of the stage at
commit 0deb787 had stopped in its first round, because the GDS check gave
KLayout a relative report path and KLayout wrote no report; b4e96c6 mends
the check. A second make that started in the same build folder at 12:27,
while the first was still writing the final GDS, was stopped a minute in,
and the final stage was then run again alone from its start. The base
grade's sign-off (``make signoff-run-base SIGNOFF_ARGS=--record``) ran from
the same clone from 12:37, and the 120 MHz grade's checks but drc and lvs
(``--only``, as in r29) from 13:21.

2 Antenna stage
===============

Each round builds the GDS of the routed database (the flow's final report
and GDS steps), runs the GDS antenna check on it (``make
check-antenna-gds``; ``runs/r29.rst``, section 3.1) and, where a gate is
over the ratio, runs ``flow/gadolinite/antenna_eco.tcl``: each standard
cell that holds such a gate gets one diode beside each of its signal
inputs, the fill cells are removed, the diodes are legalized with every
other cell locked, only their nets are routed again, the router's antenna
repair runs, and the fill cells go back.

=====  ==========================================================  =====================================
Round  GDS antenna check                                           ECO
=====  ==========================================================  =====================================
1      6 gates of one net at 202.8 on Metal4, all in               5 diodes at the flop's inputs D, SCD,
       ``u_bank1.ret_out_valid$_DFF_PN0_`` (sg13g2_sdfrbpq_1)      SCE, RESET_B and CLK; 5 nets routed
                                                                   again
2      no gate over the ratio                                      none; the stage ends
=====  ==========================================================  =====================================

The check of round 2 read the GDS of the routed database before the seal
ring and density fill. The final GDS (``gadolinite.gds``, with both) was
judged again by the same check from 12:38 to 13:02, 3 threads: every
category passes, no gate over the ratio.

3 Results
=========

The figures of r30 are those of r29 to the precision given here, but for
the GDS antenna check. The 120 MHz grade's run gives no verdict and no
``--record``.

========================================  ==================  ==================
Figure                                    Base grade          120 MHz grade
========================================  ==================  ==================
verdict                                   SIGNOFF OPEN        PARTIAL (drc, lvs
                                                              and record not run)
checks passed                             27                  24
failed or open                            routing open        slack and routing
                                                              open
setup, slow corner, func and bist (ns)    +1.154              -0.036 (2)
setup, typical and fast corners (ns)      +4.18, +5.52        +3.16, +4.86
hold, fast corner (ns)                    +0.024              +0.024
clock slew at typical (ps)                140.6               140.6
shift port skew (ns)                      1.016               -
power of the workload window (mW)         56.41               61.41
static drop, VDD and VSS (%)              0.48, 0.44          0.53, 0.49
current density, worst (%)                21.6 (Metal1)       24.3 (Metal1)
coverage, lines and branches (%)          99.6, 99.4          99.6, 99.2
mutants, all and control                  26 of 30, 16 of 20  26 of 30, 16 of 20
gatesim, rtl, equiv                       22 of 22, 6, 6      22 of 22, 6, 6
logic cells, utilization (sign-off)       42,904, 53.80%      -
hold cells                                89                  -
clk_core spread, mean insertion (ns)      0.668, 2.714        -
clk_core network and registers (mW)       18.55               -
drc, lvs                                  clean, 26 of 26     not run (same GDS)
GDS antenna check                         no gate over        the same GDS
========================================  ==================  ==================

The base grade's sign-off ended at 14:28, its drc check having taken
6,316 s; its bench check took 108 s beside the other work (27.9 s of
simulation). The 120 MHz grade misses setup on the same two endpoints as
r29, by 0.036 ns (``u_bank5.capture[43]`` to ``u_bank5.w_cell[6]``); the
row stays pending.

``make signoff``'s later steps were run one by one on this build from
13:36, beside the two sign-off runs, with the kernel told to stop them
first if memory ran short: the own checks of ``make check-own`` passed but
check-header-latency (the listed SG-04 miss); check-antenna-gds is the run
of section 2 on the final GDS. grade-timing, grade-hold, hold-pairs (89
hold cells), clock-gating (123 of 123 gates within plan), cell-area,
pads-doc, handoff (16 of 16 views read back) and test-own-checks (every
check failed on its bad input) passed; clock-figures and clock-figures-120
failed on the spread (0.668 ns, 2.342 to 3.010 ns).

4 Not run or not checked
========================

* The 120 MHz grade's drc and lvs were not run: both judge the one GDS,
  which the base grade's run passed.
* ``make signoff`` was not run as one command: its sign-off step runs both
  grades side by side, which the machine's memory did not hold in r29, and
  its later steps were run one by one as given above.
* No release was taken from r30.
