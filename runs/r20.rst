..
   ============================================================================
   r20.rst
   make signoff from a clean checkout with the blend terms registered in D
   ============================================================================

============================================================================
r20: make signoff from a clean checkout with the blend terms registered in D
============================================================================

1 Setup
=======

A fresh clone of commit ef7429f into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r20 FLOW_CORES=8 SIGNOFF_CORES=8

from 15:48. The clone was neither pulled into nor fast-forwarded. The run
repeats the closure run r19 after the two checks that reopened there, rtl
and antenna, were fixed at their causes (section 2). The release run ``signoff run
signoff/gadolinite.toml --release -j 6 --out build/signoff/release`` ran
on the same build from 17:10 to 18:12.

2 Causes and fixes
==================

2.1 rtl
-------

In r19 the rtl check (the final netlist against the RTL) left 2508 of 8744
registers unproved: the top bit of the blend's multiply-add (``w_cell[7]``
of each bank) undecided, 3 registers that differ and 825 without a partner,
among them registers far from the banks (the ingress FIFO's pointer
synchronizer, the credit counters, the clear and BIST address counters). The
same check, run alone with ``--only rtl`` on r19's build, failed the same way
in 148 s, and with a patience of 4 the same way again, so neither load nor
a time-out caused it. Run on the synthesized netlist of r19 (a scratch
configuration whose ``files.odb`` is ``1_synth.odb``) it failed the same way
too, while r18's synthesized netlist passed. Two variants of the RTL were
then synthesized and checked the same way:

==================================================  ============================
Merge stage RTL                                     rtl check, synthesized netlist
==================================================  ============================
r19: c (256 - w) + v w + row, both products in M     fail, 2508 registers
r18's formula c + trunc((v - c) w / 256) in r19's    pass, 6 of 6
stage
v w and 256 - w formed in D and registered           pass, 6 of 6
==================================================  ============================

The cause is thus the cone of two 8 x 9 products in one stage, which the
check could not decide; with it the check also lost the pairing of 825
registers elsewhere. How the one leads to the other inside the check was
not traced. Commit a6e37f3 takes the third form: the terms
depend only on the queue entry, so D forms them and M holds them in 25
registers a bank; M keeps one product, ``c (256 - w)``, and one add. The
merge arithmetic is unchanged, and ``make check-merge`` (33,554,432 cases)
passes on it. Synthesis gives 41,599 logic cells and 8,513 flip-flops
(r19: 40,954 and 8,377).

2.2 antenna
-----------

In r19 one net broke the antenna rule: ``scan_enable_buffer_0_230_net`` on
Metal2 at ``spare_05_01_flop_1/SCE`` (ratio 207.22 against 200). The spare
flop sits in the top row of the south strip, and its scan enable came down
a 421 um Metal2 run from a buffer north of the bank row. The diode that
``strip_antenna.tcl`` had put 18 um east of the gate was joined only on
Metal3, and the router's eight diodes stood 420 um north, outside the
strip's region, where the legalizer had put them. The flow's own check saw
the net at every stage after detailed routing, and the ECO stage did not
open the database for it. Commit ef7429f lets an antenna miss open the
routed database, reads the violating pins from ``check_antennas``'s report
and puts a diode at each pin's side of its cell, in the cell's group
(``flow/lib/pin_antenna.tcl``), then reroutes as before. On a copy of r19's
build the stage left no antenna miss (the diode went 19 um south of the
pin, inside the strip, and the net reached it on Metal2), with setup and
hold as in r19 (+0.512 ns, +0.022 ns). On that build's final
database the sign-off command's antenna check (``--only antenna``) found no
net over the ratio.

3 Flow
======

Synthesis gave 41,599 logic cells and 8,513 flip-flops (r19: 40,954 and
8,377); the chains are 4 x 2,241. After the tree the flow read +0.301 ns
of setup at the slow corner once its repair had run to its margin of
0.3 ns, and the hold repair added 902 cells (r19: 985). The worst merge
path after the tree reads +0.493 ns (``flow/lib/merge_path.tcl``; r19:
+0.500 ns). After global routing the slow corner read -0.350 ns on
global-route parasitics (r19: -0.102 ns), worst at
``u_bank4.w_cell[6]``. Detailed routing left no violation, and its
antenna rounds took the nets over the ratio from 18 to 0 (18, 4, 1, 1, 0).
The ECO stage read::

    routed    slow  setup_wns_ns    0.479  setup_tns_ns     0.000  hold_wns_ns    0.172
    routed    fast  setup_wns_ns    5.751  setup_tns_ns     0.000  hold_wns_ns    0.022
    routed    slew_violations 27  antenna_nets 0

and left the database unchanged, since hold met its target of 0.02 ns and
no net was over the antenna ratio. The flow took 4,400 s of stage time
(5_2_route 2,580 s), from 15:48 to about 17:10 with the GDS.

4 Sign-off
==========

The sign-off command of ``make signoff`` (``-j 8 --record``, from about 17:08)
was stopped by the kernel for want of memory at about 17:32, after 21 of
its checks had passed and routing had read open on the ``tool:`` row: the
release run had been started beside it, and two sign-off commands with
their DRC decks took more than the machine's 47 GB, as the README warned
after r13 (now ``runs/history.rst``, section 11). ``make signoff`` went on
with its other steps, which passed
(``signoff: 5 passed, 1 failed``, the failed step being the stopped
command): check-own (chains 4 x 2,241 shifted on the final netlist,
four-state reset, BIST on the netlist with three planted faults,
utilization 53.61%, decap 6.00%, spare groups 224 of 224, pad sides,
current density 62.1% worst on Metal1, signal routing below Metal5),
clock-figures, pads-doc, handoff (14 of 14 views read back) and
test-own-checks. The sign-off command was then run again alone on the same
build, ``make signoff-run SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, from
18:13, and ended::

    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

It ran from 18:13 to 20:08 (drc 6,842 s), renewed ``runs/signoff.csv``
with ``--record``, and read the same figures as the release run below.
The only open check is routing, on its pending ``tool:`` row, which ``make
check-top-layer`` stands in for and which passed in ``make check-own``.

The release run on the same build ended::

    SIGNOFF FAIL gadolinite (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, rebuilt, levels, faults

``--release`` counts the pending ``tool:`` row of the routing check against
the release, and its record check compared with r19's figures in
``runs/signoff.csv``: the synthesized cells (52,193 against 51,157) and the
excepted endpoints (2,288 against 2,264) moved with the registered blend
terms by more than the record allows. Every other check passed, rtl (6 of 6)
and antenna among them. The main figures against r19 are given in the
following table (release run of r20).

=============================  ==================  ==================
Figure                         r19                 r20
=============================  ==================  ==================
setup, slow corner             +0.512 ns           +0.479 ns
hold, fast corner              +0.022 ns           +0.022 ns
clock slew at typical          75.4 ps             88.0 ps
power of the workload          80.18 mW            81.54 mW
static drop VDD, VSS           0.75%, 0.74%        0.71%, 0.75%
utilization (own check)        53.39%              53.61%
scan chains                    4 x 2,207           4 x 2,241
antenna                        1 net, 207.22       none
rtl                            4 of 6              6 of 6
coverage, lines and branches   99.6%, 99.4%        99.6%, 99.4%
mutants, all and control       86.7%, 80%          86.7%, 80%
gatesim                        22 of 22            22 of 22
drc, lvs                       clean, 26 of 26     clean, 26 of 26
=============================  ==================  ==================

The worst setup path at the slow corner is now in the projection's header
engine (``u_projection.u_header.stage[3]`` to ``start_x[31]``, +0.479 ns),
and the worst hold path a scan hop in bank 6 (``u_bank6.recent_data[0]`` to
``u_bank6.ret_out_data[7]/SCD``, +0.022 ns). The clock figures (slow corner)
give the clk_core registers 2.600 to 3.219 ns of insertion, a spread of
0.619 ns and 12 to 18 levels, with 2,191 tree buffers and 558 dummy loads.

5 Hold cells and clock tree depth
=================================

``make hold-pairs`` (``flow/lib/hold_pairs.tcl``, a step of ``make signoff``
from commit 4170df4 on, run here by hand on r20's final database and the
sign-off's fast-corner parasitics) traces every chain of hold delay cells,
takes the worst hold path through it in the func mode, and counts the
clk_core registers by tree levels. Its report is ``runs/r20_hold_pairs.txt``.

The final database holds 994 hold cells in 891 chains: 902 from the hold
repair after the tree (``hold*``) and 92 cross-domain delay cells
(``cross_hold*``). The endpoint pins of their worst paths are given in the
following table.

==============================  ======  ================================================
Endpoint pin                    Cells   Where
==============================  ======  ================================================
SCD (scan input)                625     scan hops between neighbouring registers
D (data input)                  235     copies from one register to the next
SRAM data, address, BIST pins   42      W and BIST registers to the macro pins
RESET_B                         1
none timed in func              91      the cross_hold cells, timed only in shift
==============================  ======  ================================================

The register pairs with the most hold cells are copies with little or no
logic between launch and capture: the W stage into the history registers
(``u_bank4.w_base`` to ``u_bank4.recent_data``, 40 cells on D), the
distribution hop into the bank queues (``bank_upd_entry`` to
``u_bank7.u_queue.entries``, 32), the queue entries into the D registers
(``u_bank6.u_queue.entries`` to ``d_sample`` and ``d_weight``, 49), and
the scan hops between the same registers, which the stitch joins by place
(``u_bank6.u_queue.entries`` to ``bank_upd_entry``, 36 on SCD). The capture
clock of these pairs arrives 0.08 to 0.21 ns after the launch clock (mean
skew of each pair in the report), mostly in banks 4, 6 and 7. That comes
on top of the flip-flop's hold time and 0.05 ns of hold uncertainty, and
such a hop has little more than the launch flip-flop's clock to output to
cover them. The pairs of banks 0 to 3 have skews of -0.02 to 0.07 ns.

The clk_core registers sit 12 to 18 levels from the port (30 at 12, 802
at 13, 1,886 at 14, 238 at 15, 169 at 16, 4,899 at 17, 514 at 18; clock
gates not counted). The deepest branch, to ``spare_11_17_flop_2`` near the
north edge, is given in the following table.

=====  ====================================  ===================================================
Level  Cells                                 Why
=====  ====================================  ===================================================
1-3    repair buffer ``wire12720``,          the clock pad sits on the north edge, 1.3 mm from
       ``clock_repeat_4594_1``,              the tree's root at the core's centre
       ``clkbuf_regs_0``
4-5    ``clkbuf_0``, ``clkbuf_1_1_0``        root and first level of the tree
6-7    ``clkbuf_1_1_1``, ``clkbuf_1_1_2``    the tree builder's buffers along the 490 um
                                             branch to the upper corridor
8-10   ``clkbuf_2_3_0`` to ``clkbuf_2_3_2``  level 2 and its buffers, 640 um east and north
11-12  ``clkbuf_3_7_0``, ``clkbuf_3_7_1``    level 3 and a buffer along its branch
13-16  ``clkbuf_4`` to ``clkbuf_7``          levels 4 to 7
17     ``clock_repeat_8451_9``               the flow's repeater for far sinks
                                             (clocking notes, section 7.4), 370 um
                                             north of its level-7 driver
18     ``clkbuf_leaf_408``                   leaf buffer
=====  ====================================  ===================================================

The tree has eight levels of its own and one leaf level. The other levels
of the deepest branch are repeaters: three between the pad and the root,
which every register shares, and six more along branches of 300 to 500 um
and to a far sink at the die's north edge. The clock figures of section 4
give the insertion and spread.
