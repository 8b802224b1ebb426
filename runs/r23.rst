..
   ============================================================================
   r23.rst
   make signoff from a clean checkout, closure of the clock gated RTL
   ============================================================================

=========================================================
r23: make signoff from a clean checkout, and release 1.3
=========================================================

1 Setup
=======

A fresh clone of commit 28f8127 into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r23 FLOW_CORES=8 SIGNOFF_CORES=8

from 10:49. The clone was neither pulled into nor fast-forwarded. Against
r22 (``runs/r22.rst``) the RTL has the clock gates of the clocking notes,
section 8, whose reason is the breakdown of the ungated registers in the
clock gating report of r22. The flow clones a gate of more than 64
registers and splits a crowded leaf box of the tree (trials t23 and t24,
``runs/t24.rst``), and the scan inputs are cut from clk_core in func and
bist (clocking notes, section 5). The flow took 45 minutes to the GDS
(detailed routing 12 minutes), the sign-off command ran from 11:35 to 13:49,
and the other steps of ``make signoff`` to 14:00.

2 Flow
======

The flow's slack at each stage is given in the following table, in ns at
the slow corner for setup and at the fast corner for hold, from the flow's
logs and ``5_eco.rpt``.

==========================  ===================  ===================
Stage                       r22                  r23
==========================  ===================  ===================
global route, after repair  -0.414, hold -0.004  -0.310, hold +0.038
routed, extracted           +0.483, hold -0.104  +0.413, hold +0.023
after the ECO stage         +0.483, hold +0.022  +0.413, hold +0.023
==========================  ===================  ===================

The hold repair after the tree added 45 delay cells (r22: 85) and the
cross-domain step 26. The routed database met hold at both corners, so the
first ECO round changed nothing (``round 1 unchanged``). Detailed routing
ended with no violation, and global routing had no overflow. Every stage
read the figures of trial t24, which ran the same flow on the same RTL.

3 Sign-off
==========

The sign-off command (``signoff run signoff/gadolinite.toml -j 8 --out
build/signoff/gadolinite --record``, drc 7,721 s) ended::

    OPEN  routing      5 of 6 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 7721 s
    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of the routing check
(``signoff/pending``). Its main figures against r22 are given in the
following table.

==============================  ==================  ==================
Figure                          r22                 r23
==============================  ==================  ==================
setup, slow, func and bist      +0.483 ns           +0.413 ns
setup, typical and fast         +3.85, +5.63 ns     +3.87, +5.71 ns
hold, every mode                +0.022 ns           +0.023 ns
shift port skew (limit 1.2)     1.022 ns            1.045 ns
clock slew, typical             123.3 ps            123.9 ps
power, full-rate window         74.88 mW            55.90 mW
clock network (sign-off group)  13.58 mW            9.14 mW
sequential                      24.85 mW            10.27 mW
static drop, VDD and VSS        0.62%, 0.63%        0.46%, 0.43%
logic cells                     41,599              40,709
registers                       8,513               8,542
exceptions                      27                  28
mutants, all and control        86.7%, 80%          86.7%, 80%
bench runs, CPU time in all     34.9 s              46.7 s
drc, lvs                        clean, 26 of 26     clean, 26 of 26
==============================  ==================  ==================

The new exception is the false path from the scan inputs to clk_core in
func and bist, proved by ``make check-scan-ports``. The mutant bar over
all modules is met at 26 of 30 with the extra bench ``gad_idle_tb``; the
locked bench alone catches 25 (verification plan, section 8). The other
steps of ``make signoff`` ended ``signoff: 8 passed, 1 failed``, the miss
being ``make clock-figures`` (section 4). The own checks passed, the
two-BIST case among them::

    PASS  bist_two_runs  BIST_RESULT 0x000 then 0x040, expected 0x000 then 0x040 (u_bank6.u_sram address 1023 bit 63 held at 0 in run 2), pause released 146.4, 146.4 and 15.2 us after the start of each BIST and the clear, sine table read and written after each BIST

The chain heads carry no delay cell, against 13 in r22 (``make
check-scan-ports``: ``delay cells at heads 0, at tails 0``), and the four
chains of 2,248 flip-flops shift through on the final netlist. The
hand-off views were built and read back (``make handoff``,
``test-handoff-read``).

4 Clock tree and gating
=======================

The figures of the clk_core tree and of the clock gating are given in the
following table, from ``make clock-figures`` at the slow corner, ``make
hold-pairs``, ``make cell-area`` and ``make clock-gating``
(``runs/clock_gating_r23.rst``).

===================================  ===============  ===============  ==============
Figure                               r22              r23              Target
===================================  ===============  ===============  ==============
clk_core network and registers       37.12 mW         18.11 mW         at most 26.0
registers behind gates               3,104 (36.4%)    7,200 (84.1%)
clock edges the registers see        65.5%            23.0%
gates within their planned duty      72 of 72         123 of 123
hold cells                           121              71               at most 300
dummy loads                          0                0                0
levels from the port                 11 to 12         11 to 12         at most 12
arrival spread, slow                 0.515 ns         0.524 ns         at most 0.515
mean arrival, slow                   2.608 ns         2.653 ns
tree buffers                         1,454            1,556            at most 1,454
buffers of every clock tree, um2     1,533, 30,874    1,634, 33,309
hold cell area                       1,970 um2        1,159 um2
all cells but decap and fill         1,060,497 um2    1,062,148 um2
===================================  ===============  ===============  ==============

The clk_core network and registers take 51% less than in r22, and the
whole chip 25% less. The hold cells fell to 71, because the chain heads no
longer need any and the gated stages of a bank share one gate.

Two tree targets are missed. The tree has 102 more buffers, since each of
the 168 gates and clones drives one buffer beside it (72 in r22), and a
gated register still needs a leaf buffer of its own branch. A gate cannot
drive its leaf buffers itself, because ``sg13g2_slgcp_1`` reaches 167 ps of
slew at 39 fF, over the 150 ps limit of the clock slew. The spread grew by
9 ps, to 0.524 ns: the earliest registers are spare flip-flops (2.315 ns),
which stay ungated on lightly loaded branches, and the latest the capture
registers of bank 4 behind their gate (2.839 ns).

5 Release 1.3
=============

``signoff run signoff/gadolinite.toml --release -j 8 --out
build/signoff/release`` ran on r23's build after ``make signoff`` had
ended, from 14:00 to 14:47, and ended::

    FAIL  routing      5 of 6 items passed, 901 s
    PASS  drc          3 of 3 items passed, 1882 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 2522 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gadolinite (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults

``--release`` counts the pending ``tool:`` row of the routing check as a
failure, and counts the locked bench alone for the mutant bar, which then
reads 25 of 30: the projection idle mutant that the draw took with the
clock gates is caught only by the extra bench. Every other check passed,
and the record check found r23's figures as its ``--record`` had written
them. The drc check of the release left out the kit's extra rules, which
the sign-off command of section 3 ran clean. Release 1.3 is commit
28f8127, built by r23, and is not signed off.

6 Not done
==========

- The spread target of 0.300 ns stays missed after three attempts
  (``runs/t21.rst``, ``runs/t22.rst``), and r23 also misses r22's 0.515 ns
  by 9 ps.
- The tree buffers exceed r22's 1,454 by 102, for the reason of section 4.
  Only this run and trial t24, on the same flow, were tried.
- The ``tool:`` routing row stays open and fails the release run.
- The mutant bar over all modules is met only with the extra bench, which a
  release does not count.
