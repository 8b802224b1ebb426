..
   ============================================================================
   r24.rst
   make signoff from a clean checkout, bench and lint round
   ============================================================================

=========================================================
r24: make signoff from a clean checkout, and release 1.4
=========================================================

1 Setup
=======

A fresh clone of commit 4801fa6 into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r24 FLOW_CORES=8 SIGNOFF_CORES=10

from 16:36. The clone was neither pulled into nor fast-forwarded. Against
r23 (``runs/r23.rst``) the RTL has the fix of CR-01 (design review,
section 4), and three clock gate enables lost their reset term (clocking
notes, section 8.1). The bench holds ``rst_n_i`` high for 300 ns before the
power-on reset, compares ``vid_clk_o`` on falling core edges, and its bist
run holds the three checks that the extra bench and the own netlist checks
had made alone (verification plan, section 6). The extra bench is removed.
The flow is r23's. The flow took 53 minutes to the GDS (detailed routing
19 minutes), the sign-off command ran from 17:29 to 19:05, and the other
steps of ``make signoff`` to 19:16. Trial t25 ran the flow of commit
7492b82, with the same RTL, and read the same figures at every stage.

2 Flow
======

The flow's slack at each stage is given in the following table, in ns at
the slow corner for setup and at the fast corner for hold, from the flow's
logs and ``5_eco.rpt``.

==========================  ===================  ===================
Stage                       r23                  r24
==========================  ===================  ===================
global route, after repair  -0.310, hold +0.038  -0.418, hold +0.053
routed, extracted           +0.413, hold +0.023  +0.460, hold -0.013
after the ECO stage         +0.413, hold +0.023  +0.460, hold +0.024
==========================  ===================  ===================

The hold repair after the tree added 53 delay cells (r23: 45) and the
cross-domain step 26. The routed database missed hold by 13 ps at the fast
corner, and the first ECO round repaired it by rerouting two nets. Global
routing had no overflow and detailed routing ended with no violation.

3 Sign-off
==========

The sign-off command (``signoff run signoff/gadolinite.toml -j 10 --out
build/signoff/gadolinite --record``, drc 5,773 s) ended::

    OPEN  routing      5 of 6 items passed, 856 s
    PASS  drc          3 of 3 items passed, 5773 s
    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of the routing check
(``signoff/pending``). Its main figures against r23 are given in the
following table.

==============================  ==================  ==================
Figure                          r23                 r24
==============================  ==================  ==================
setup, slow, func and bist      +0.413 ns           +0.460 ns
setup, typical and fast         +3.87, +5.71 ns     +3.86, +5.72 ns
hold, every mode                +0.023 ns           +0.024 ns
shift port skew (limit 1.2)     1.045 ns            1.065 ns
clock slew, typical             123.9 ps            133.3 ps
power, full-rate window         55.90 mW            56.06 mW
clock network (sign-off group)  9.14 mW             9.33 mW
sequential                      10.27 mW            10.27 mW
static drop, VDD and VSS        0.46%, 0.43%        0.47%, 0.43%
logic cells                     40,709              40,479
utilization (own check)         52.27%              52.26%
exceptions                      28                  28
mutants, all and control        86.7%, 80%          86.7%, 80%
coverage, lines and branches    99.6%, 99.4%        99.6%, 99.4%
bench runs, CPU time in all     46.7 s              31.3 s
rtl, equiv, gatesim             6, 6, 22 of each    6, 6, 22 of each
drc, lvs                        clean, 26 of 26     clean, 26 of 26
==============================  ==================  ==================

The rtl and equiv checks proved the final netlist against the changed RTL.
The mutant figures are now those of the bench alone (r23 needed the extra
bench for 86.7%). The interface margins stay positive, the video inputs at
+6.192 ns and +0.905 ns at the slow corner (``doc/interface_margins.rst``).
The current density check read 25.7% at worst, on Metal1 (r23 30.2%).

The other steps of ``make signoff`` ended ``signoff: 6 passed, 3
failed``. ``make clock-figures`` failed on the spread (section 4). ``make
check-own`` and ``make test-own-checks`` failed because the BIST netlist
check did not build its bench: Verilator 5.046 stopped with an internal
error of its gate optimizer (``V3Gate.cpp:968``) in the stuck-cell SRAM
model, on this netlist only. Commit 5771bb1 turns that optimization off for
the own netlist benches. From that commit, ``make check-bist-netlist
test-own-bist_netlist test-own-bist_netlist_runs`` on r24's build passed::

    PASS  bist_result  BIST_RESULT 0x000 after 141.4 us
    PASS  bist_stuck_u_bank3.u_sram  BIST_RESULT 0x008, expected 0x008 (address 341 bit 17 held at 0)
    PASS  bist_stuck_u_age_plane.u_sram  BIST_RESULT 0x100, expected 0x100 (address 1000 bit 30 held at 1)
    PASS  bist_stuck_u_projection.u_sine  BIST_RESULT 0x200, expected 0x200 (address 5 bit 0 held at 1)
    PASS  bist_two_runs  BIST_RESULT 0x000 then 0x040, expected 0x000 then 0x040 (u_bank6.u_sram address 1023 bit 63 held at 0 in run 2)

and both failing cases failed as they must (a stuck cell in bank 5 read
``BIST_RESULT 0x020``, and a stuck cell in the first of two runs read
``0x040 then 0x000``).

The other own checks passed: four chains of 2,248 flip-flops shift through,
the four-state reset, layout figures, current density, the top-layer
stand-in and the scan ports.

4 Clock tree and gating
=======================

The figures of the clk_core tree and of the clock gating are given in the
following table, from ``make clock-figures`` at the slow corner, ``make
hold-pairs``, ``make cell-area`` and ``make clock-gating``
(``runs/clock_gating_r24.rst``, ``runs/r24_hold_pairs.txt``).

===================================  ===============  ===============  ==============
Figure                               r23              r24              Target
===================================  ===============  ===============  ==============
clk_core network and registers       18.11 mW         18.33 mW         at most 26.0
registers behind gates               7,200 (84.1%)    7,200 (84.1%)
clock edges the registers see        23.0%            23.0%
gates within their planned duty      123 of 123       123 of 123
hold cells                           71               80               at most 300
dummy loads                          0                0                0
levels from the port                 11 to 12         11 to 12         at most 12
arrival spread, slow                 0.524 ns         0.997 ns         at most 0.300
mean arrival, slow                   2.653 ns         2.684 ns         below 2.818
tree buffers (a figure)              1,556            1,577
buffers of every clock tree, um2     1,634, 33,309    1,651, 33,690
hold cell area                       1,159 um2        1,306 um2
all cells but decap and fill         1,062,148 um2    1,061,168 um2
===================================  ===============  ===============  ==============

The spread doubled. The earliest registers are spare flip-flops, as in r23
(2.349 ns), but the latest are 64 registers of the projection header
(``sweep_weight`` among them) at 3.346 ns, 0.5 ns after every other
register. Their clock gate, ``u_projection.u_header.u_header_gate``, keeps
the first of its four groups of registers when the tree clones it, and its
clones move to the middle of their groups, but the gate itself stayed where
the placer had put it among all 230 registers, 463 um from its group. It
drives its branch buffer over that distance with 118 fF and a slew of
0.746 ns at the slow corner::

    u_projection.u_header.u_header_gate.u_cell/CLK (sg13g2_slgcp_1)   2.471
    u_projection.u_header.u_header_gate.u_cell/GCLK   0.118 pF  0.746  3.137
    clock_tree_gate49178_driver/X (sg13g2_buf_8)       0.064 pF  0.094  3.533
    u_projection.u_header.sweep_weight[4]$_DFFE_PP_/CLK                3.539

The placement moved with the RTL change, and in r23 that gate happened to
lie near its group. Commit 8343970 moves a cloned gate to the middle of the
registers it keeps, as its clones are. Trial t26 (section 6) built the tree
with that change.

5 Release 1.4
=============

``signoff run signoff/gadolinite.toml --release -j 10 --out
build/signoff/release`` ran on r24's build after ``make signoff`` had
ended, from 19:17 to 19:50, and ended::

    FAIL  routing      5 of 6 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 1836 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gadolinite (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

``--release`` counts the pending ``tool:`` row of the routing check as a
failure, and it is the only one. The mutant check, which at a release counts
the bench alone, caught 26 of 30 over all modules and 16 of 20 in control,
where release 1.3 had failed with 25 of 30. The record check found r24's
figures as its ``--record`` had written them. The drc check of the release
left out the kit's extra rules, which the sign-off command of section 3 ran
clean. Release 1.4 is commit 4801fa6, built by r24, and is not signed off.

6 Trial t26
===========

Trial t26 ran ``make cts FLOW_CORES=8`` from a clean clone of commit
8343970, whose flow differs from r24's only in the placement of a cloned
gate. The arrivals of the clk_core registers after the tree, with the
placement's parasitic estimate, are given in the following table from
``4_clock_arrival.rpt`` (ns, slow corner).

=====  =====  =====  =====  ======
Run    Min    Mean   Max    Spread
=====  =====  =====  =====  ======
r23    2.549  2.841  3.000  0.451
r24    2.561  2.851  3.325  0.764
t26    2.561  2.836  2.997  0.436
=====  =====  =====  =====  ======

The late projection header registers are gone, and the spread after the
tree is back at r23's. In r23 the spread grew from 0.451 ns there to 0.524
ns at the sign-off's extraction. Trial t26 stopped after the tree, whose
hold repair added 53 cells, as in r24. It was not routed or signed off.

7 Not done
==========

- The spread target of 0.300 ns stays missed, now at 0.997 ns for the
  cause of section 4, which commit 8343970 removes. No closure run has
  been made with it.
- The ``tool:`` routing row stays open and fails the release run.
- The own BIST netlist check was not shown passing inside ``make
  signoff`` of this run, but on its build from commit 5771bb1.
