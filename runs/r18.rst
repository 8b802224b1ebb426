..
   ============================================================================
   r18.rst
   make signoff from a clean checkout, with the closure fixes
   ============================================================================

=============================================================
r18: make signoff from a clean checkout, with the closure fixes
=============================================================

1 Setup
=======

A fresh clone of commit 1120023 into an empty folder ran ``make final
FLOW_CORES=8`` from synthesis to detailed routing (00:30 to 01:28), beside
trial r17. Trial r17 then showed that the ECO stage of 1120023 costs 0.24 ns
of setup (its design repair rebuilt the core reset fanout), so the clone's
make was stopped by its process ids during the ECO stage's first
extraction; the rerun below wrote every file of that stage again. The
clone was fast-forwarded to commit ffc6230, which changes the ECO stage
(de901a5) and the pending list and nothing that an earlier stage reads,
and then ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r18 FLOW_CORES=8 SIGNOFF_CORES=8

Make compares stage inputs by content, so synthesis to detailed routing
stood, and the ECO stage, the GDS and every sign-off step ran with the
files of ffc6230 (01:59 onwards). The clone was not touched after that.
The ECO stage read and repaired exactly as in r17, and the flow's stages
before it gave r17's figures at every step (tree: 48 repeaters, 1,042 hold
cells; global route -1.028 ns after repair; 14 antenna violations after the
first detailed route).

2 Flow
======

- Tree: 53 leaf drivers moved to their sinks, 48 repeaters for far sinks of
  inner clock nets, 8 far-sink buffers, the scan_en_i and test_mode_i pads
  buffered, 147 buffers in front of the 72 clock gates, 1,042 hold cells.
- Global routing: overflow 0; slow setup -1.402 ns before repair, -1.028 ns
  after the setup repair; the second slew repair put 22 buffers on 48 nets;
  119 antenna diodes beside the south strip's gates; antenna check clean.
- Detailed routing: 0 violations; two antenna rounds (14 nets, then 1).
- ECO stage::

    routed    slow  setup_wns_ns   -0.466  setup_tns_ns   -12.012  hold_wns_ns    0.099
    routed    fast  setup_wns_ns    5.358  setup_tns_ns     0.000  hold_wns_ns   -0.017
    routed    slew_violations 27  antenna_nets 0
    repaired  84 nets rerouted
    repaired  slow  setup_wns_ns   -0.466  setup_tns_ns   -12.010  hold_wns_ns    0.102
    repaired  fast  setup_wns_ns    5.359  setup_tns_ns     0.000  hold_wns_ns    0.014
    repaired  slew_violations 27  antenna_nets 0

  The 27 slew counts are the pad pins that face the board, which sign-off
  does not judge. 43 hold cells went in.

3 Sign-off
==========

The sign-off command (``signoff run signoff/gadolinite.toml -j 8 --record``)
started at 02:38 and ended at about 04:05, most of the time in the kit's
extra DRC rules::

    SIGNOFF OPEN gadolinite (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The 26 checks that passed are design, size, structure, bench (16 of 16),
placement, antenna, crossings, equiv (6 of 6), grid, parasitics, coverage
(lines 99.6%, branches 99.4%), electrical (28 of 28), corners, constrained,
clocks (27 of 27), sdc, exceptions, macros, power (79.55 mW at typical),
ir (0.72% on VDD, 0.76% on VSS), gatesim (22 of 22), mutants (26 of 30 and
16 of 20), rtl (6 of 6), lvs (26 of 26), drc (863 rules and density, no
marker; 0 shapes of the database missing from the GDS) and goals (the
locked die area of 10,758,400 um2, and the bench's throughput). The open
ones are the two pending rows: slack (setup, below) and routing (the bond
pads' ports, ``tool:``). The lock check reads N/A from a clone outside the
development folder; ``--record`` wrote 18 figures to ``runs/signoff.csv``.

The setup miss, at the slow corner in func and bist::

    setup/func/slow_1p08V_125C: -0.46612 ns, u_bank6.m_source[0] to
    u_bank6.w_data[63]; 57 of 18967 endpoints miss, by 12.01 ns in all

Hold is met in every mode and corner (worst +0.014 ns at the fast corner,
a scan input of a bank 1 queue entry), clock slew at the typical corner is
61.2 ps at worst (limit 150; r13 211 ps), and no slew, capacitance, fanout
or antenna item fails. The routing check's top-layer item fails on the 58
bond pads' TopMetal2 pins as in every run since r6 (``tool:`` row).

4 Clock trees
=============

From ``make clock-figures`` on the final database and sign-off's SPEF,
slow corner:

===================  =====  =====  ======  ======  ========  =================
Sinks                Count  Mean   Spread  Levels  Path      Buffers
                                                   skew
===================  =====  =====  ======  ======  ========  =================
clk_core registers   8,258  2.793  0.650   12-19   -0.506,   2,157 (552 dummy
                                                   +0.501    loads, 72 gates)
clk_core memories    11     2.044  0.614   8-11    lead
                                                   0.44-1.06
clk_video registers  330    1.753  0.308   8-9     +-0.11    65
clk_spi registers    96     1.322  0.830   2-4     -0.18,    21
                                                   +0.73
rd_clk_o             1      8.185          17
vid_clk_o            1      5.113          3
===================  =====  =====  ======  ======  ========  =================

The worst register-to-register setup path sees -0.004 ns of skew, so skew
does not cause the setup miss. The clk_core register spread grew from
0.501 ns (r13) to 0.650 ns: the repeaters on the far trunk sinks add a
stage to the branches below bank 4, which most likely accounts for it.

5 Own checks
============

``make check-own``, a step of the run, passed on r18's final database and
netlist:

- Scan shift: 8,684 scan flops, four chains of 2,171, each shifted through
  on the final netlist.
- Four-state reset: no control output unknown in 1,549 samples, on the RTL
  and the final netlist.
- BIST on the final netlist: BIST_RESULT 0x000 after 141.4 us, and each of
  the three stuck-at cases gives its expected result.
- Utilization 52.87%, decap 6.00% of the row area (16,916 cells), spare
  groups 224 of 224, pads 76 of 76 on their side.
- Supply current density at 1.25 times the workload: every segment of the
  project's grid judged, worst 52.7% of the limit on a Metal1 cell supply
  pin (r13: 62.0%).
- Top layer: signal wires on Metal2 to Metal5 only, and above Metal5 only
  the bond pads' and pad cells' own pins (58, 31 and 27).

6 Hand-off views
================

``make clock-figures`` and ``make pads-doc`` (``doc/pads.rst``, now from
r18's database) passed. ``make handoff`` wrote every view to
``build/handoff`` and read each back: 14 of 14 passed (the netlist linked
with 59,341 instances and no warning, the LEF, the physical netlist, the
GDS with seal ring and fill, Liberty at the slow, typical and fast corners
with clock-to-output ordered fast < typical < slow on all 23 outputs, SPEF
of each corner with no unannotated wired net, and the SDC of each mode).
The run ended ``signoff: 5 passed, 0 failed`` (signoff-run, check-own,
clock-figures, pads-doc, handoff) at 04:15.
