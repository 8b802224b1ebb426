..
   ============================================================================
   r22.rst
   make signoff from a clean checkout, closure of the floorplan clock tree
   ============================================================================

=====================================================================
r22: make signoff from a clean checkout, and release 1.2
=====================================================================

1 Setup
=======

A fresh clone of commit 3f8fa65 into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r22 FLOW_CORES=8 SIGNOFF_CORES=8

from 04:13. The clone was neither pulled into nor fast-forwarded. The RTL
is r20's. Against r21 (``runs/r21.rst``) the flow has the clock tree
changes of trial t22 (H-tree boxes cut at the macro rows, nodes in the row
gaps, clock multiplexers one stage higher, chains starting nearer their
input pads; ``runs/t22.rst``) and the ECO stage in rounds of trial t22d
(``runs/t22.rst``, section 5). Three clones of earlier commits (549ba9c,
d41ab77, f6ce13f) were started from about 03:30 and stopped by their process
ids before their ECO stage, when t22d showed a fault of that stage in
each; none of them reached sign-off. The flow took 61 minutes to the GDS
(detailed routing 21 minutes), and the sign-off command ran from 05:14 to
07:09.

2 Flow
======

The flow's slack at each stage is given in the following table, in ns at
the slow corner for setup and at the fast corner for hold, from the flow's
logs and ``5_eco.rpt``.

=============================  ===================  ===================
Stage                          r21                  r22
=============================  ===================  ===================
global route, after repair     -0.338               -0.414
routed, extracted              +0.522, hold -0.111  +0.483, hold -0.104
after the ECO stage            +0.514, hold +0.017  +0.483, hold +0.022
=============================  ===================  ===================

The hold repair after the tree added 85 delay cells and the cross-domain
step 26. On the routed database the fast corner read -0.104 ns of hold on
four endpoints (the scan inputs of ``u_bank7.recent_data[24]`` and of the
head of chain 0, ``u_projection.u_sites.table_north[29]``, and two data
pins of bank 6's memory). The resizer inserted 5 cells on endpoints of its
margin and left those four, so the first ECO round put a delay cell beside
each pin, rerouted 20 nets and read +0.022 ns; the second round found
nothing to mend. Detailed routing ended with no violation, and global
routing had no overflow. Each stage's figures equal those of trials t22c
and t22d, which ran the same flow on the same placement.

3 Sign-off
==========

The sign-off command (``signoff run signoff/gadolinite.toml -j 8 --out
build/signoff/gadolinite --record``, drc 6,135 s) ended::

    OPEN  routing      5 of 6 items passed, 1058 s
            fail top_layer: 58 nets above Metal5: clk_i on TopMetal2 at 1156.000 3175.000 um, ... [open: tool: ...]
    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Only the ``tool:`` row of ``signoff/pending`` is open: the bond pads'
TopMetal2 pins, counted as signal nets above Metal5, for which ``make
check-top-layer`` stands in and passes. The clocks check passes (port
skew 1.022 ns in shift, limit 1.2; r21 failed at 1.243), and hold is met in
every mode at every corner. The figures are given in the following table.

==============================  ==================  ==================
Figure                          r21                 r22
==============================  ==================  ==================
verdict                         FAIL (clocks)       OPEN (tool: row)
setup, slow corner              +0.514 ns           +0.483 ns
setup, typical and fast         +3.89, +5.64 ns     +3.85, +5.63 ns
setup, shift at slow            +5.35 ns            +5.07 ns
hold, fast corner               +0.017 ns           +0.022 ns
port skew, shift                1.243 ns            1.022 ns
clock slew at typical           119.9 ps            123.3 ps
power, full-rate window         74.03 mW            74.88 mW
clock network, same window      12.73 mW            13.58 mW
static drop VDD, VSS (window)   0.61%, 0.63%        0.62%, 0.63%
utilization (own check)         52.23%              52.25%
scan chains                     4 x 2,241           4 x 2,241
drc, lvs                        clean, 26 of 26     clean, 26 of 26
rtl, equiv, gatesim             6, 6, 22            6, 6, 22
coverage, lines and branches    99.6%, 99.4%        99.6%, 99.4%
mutants, all and control        86.7%, 80%          86.7%, 80%
==============================  ==================  ==================

The other steps of ``make signoff`` ended ``signoff: 6 passed, 3 failed``:

- check-own passed: scan shift through the four chains on the final
  netlist, four-state reset, BIST on the netlist with three stuck-cell
  cases, utilization, decap 6.00%, spare groups 224 of 224, pad sides 76
  of 76, current density 43.2% on Metal1, top layer.
- clock-figures failed on the spread (section 4), as expected.
- hold-pairs passed with 117 hold cells, cell-area and pads-doc passed,
  and handoff built every view and read back 14 of 14 (one Liberty view a
  corner, each in a session of its own: clock-to-output fast < typical <
  slow on 23 of 23 outputs).
- clock-gating failed: its trace met a router's antenna diode
  (``ANTENNA_31``, ``sg13g2_antennanp``) on a clock net, a cell it did not
  know, and test-own-checks failed on the same fault in its clock-gating
  case (the faulted activity file then stopped at the diode too). The
  script now counts antenna diodes on clock nets; run again on r22's
  sign-off output after the sign-off, clock-gating passes
  (``runs/clock_gating_r22.rst``) and its test-own case fails as it
  should on the missing activity line.
- hold-pairs and cell-area counted only the names hold* and cross_hold*,
  so the ECO rounds' four delay cells (eco1_hold_*) were left out: 117
  instead of 121. Both now count them, and a faulted copy with 301 such
  cells (``tests/cases/check_hold_pairs_eco.txt``) fails the hold-pairs
  target, where the old count passed it. The figures of section 5 are
  those of the corrected scripts on r22's database.

4 Clock tree
============

``make clock-figures`` on the sign-off's parasitics gave the following
figures for the clk_core registers, in ns.

========  ========  =====  =====  =====  ======  ======  ==================
Run       Corner    Min    Mean   Max    Spread  Levels  Buffers, dummies
========  ========  =====  =====  =====  ======  ======  ==================
r20       slow      2.600  2.818  3.219  0.619   12-18   2,191, 558
r21       slow      2.454  2.653  3.129  0.675   11-12   1,390, 0
r22       slow      2.356  2.608  2.871  0.515   11-12   1,454, 0
========  ========  =====  =====  =====  ======  ======  ==================

Its targets read::

    dummies    PASS  0 dummy loads on the clk_core tree, target at most 0
    buffers    PASS  1454 clk_core tree buffers and dummy loads (1454 and 0), target at most 1533
    levels     PASS  0 of 8538 clk_core registers deeper than 12 levels, up to 12 at u_registers.u_req_sync.sync_out$_DFF_PN0_/CLK
    spread     FAIL  clk_core registers arrive 2.356 to 2.871 ns, spread 0.515 ns, target at most 0.300 ns
    insertion  PASS  mean arrival of the clk_core registers 2.6079 ns, target below 2.818 ns

The earliest clk_core registers are spare flip-flops (``spare_08_00`` and
``spare_08_01`` at about (1609, 416 to 495) um, 2.356 ns) and the latest
the history registers of bank 3 (``older_data`` and ``recent_data``, 2.871
ns, 11 levels, behind their clock gate). The
memory clock pins lead the register mean by 0.31 to 0.52 ns. The picture
``runs/r22_clock_tree.png`` shows the tree's wires over the layout.

A probe script outside the repository read the late rising arrivals at the
slow corner on the same parasitics, by the leaf box of the H-tree above
each register and by the kind of branch:

- the six boxes of 12 to 122 registers arrive at a mean of 2.550 to 2.659
  ns, the ten of 221 to 1,190 registers at 2.597 to 2.815 ns;
- inside a large box the registers spread over up to 0.21 ns (2.624 to
  2.833 ns in the box of 768 registers);
- the ungated registers arrive at 2.501 to 2.858 ns, the queue entries
  behind their gates at 2.678 to 2.910 ns and the history registers at
  2.736 to 3.042 ns.

So the spread is made of the boxes' means (about 0.27 ns), the spread
inside the large boxes (about 0.2 ns) and the clock gates' delay (up to
0.18 ns at the latest), and a balance of the boxes alone would not reach
0.30 ns.

5 Hold cells and area
=====================

``make hold-pairs`` (report ``runs/r22_hold_pairs.txt``, corrected script)
finds 121 hold cells in 110 chains (r20: 994, r21: 219): on the database,
91 named hold* (the resizer's, 85 of them from the repair after the tree
and 5 from the ECO stage by their logs), 26 cross-domain cells
(cross_hold*) and the 4 that the ECO stage's first round put beside their
pins (eco1_hold_*). Most of their worst paths end on data and address pins of the
memories, whose clocks lead the registers'. ``make cell-area`` on the
final database gave 1,533 clock tree buffers and inverters of every clock
(30,874 um2; r20 2,277 and 100,153 um2; r21 1,469 and 28,105 um2), no dummy
load (r20 570, 8,299 um2), 121 hold cells (1,970 um2; r20 16,232, r21
3,576 um2) and 1,060,497 um2 of cells without decap and fill (r20
1,152,291, r21 1,059,301 um2).

6 Release 1.2
=============

``signoff run signoff/gadolinite.toml --release -j 8 --out
build/signoff/release`` ran on r22's build after ``make signoff`` had
ended, from 07:09 to 07:43, and ended::

    FAIL  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed, 1887 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gadolinite (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

``--release`` counts the pending ``tool:`` row of the routing check as a
failure; every other check passed, and the record check found r22's
figures as its ``--record`` had written them to ``runs/signoff.csv``. The
drc check of the release left out the kit's extra rules, which the
sign-off command of section 3 ran (drc 6,135 s, clean). Release 1.2 is
commit 3f8fa65, built by r22, and is not signed off.

7 Not done
==========

- The spread target is missed after three attempts (``runs/t21.rst`` and
  ``runs/t22.rst``); r22 reads 0.515 ns.
- The ``tool:`` routing row stays open; it was tried again with signoff
  1.6d on this layout and on t22c's, with the same result, and fails the
  release run.
