..
   ============================================================================
   r13.rst
   make signoff from a clean checkout, and the release run
   ============================================================================

==========================================================
r13: make signoff from a clean checkout, and release 1.0
==========================================================

1 Setup
=======

A fresh clone of commit 0a1753b, not pulled into while it ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r13 FLOW_CORES=8 SIGNOFF_CORES=8

The flow took 100 minutes to the sealed and filled GDS (18:31 to 20:11).
Once the GDS was written, the build was copied to a second folder of the
same commit, and ``signoff run signoff/gadolinite.toml --release -j 4`` ran
there beside the first run's sign-off. Memory ran out with both sign-off
runs and an ECO trial (r14) on the machine: the kernel stopped the first
run's sign-off command (13 GB) during drc and lvs, after timing, power, ir
and routing had been judged. ``make signoff`` then went on with the own
checks, the clock figures, the pad list and the hand-off views. The release
run finished, and it is the sign-off of this layout (section 4). No
``--record`` was written, so ``runs/signoff.csv`` keeps the figures of r8.

2 Flow
======

- Tree: 25 leaf drivers moved to their sinks, 2 buffers in front of far
  clock gates, 166 buffers in front of the 72 clock gates (gated registers
  at 3.395 ns against 3.481 ns), 82 cross-domain delay cells, the scan_en_i
  pad buffered, 9 chained rebuffer cells removed, setup -0.767 and then
  -0.517 ns on placement parasitics, 1,296 hold cells.
- Global routing: overflow 0, slow setup -1.224 ns (TNS -231.4) and
  -1.030 ns (TNS -105.0) after the repair without the buffer move.
- Detailed routing: 0 violations in 2,362 s.
- ECO stage, extraction in sessions of its own::

    routed    slow  setup_wns_ns   -0.442  setup_tns_ns    -7.205  hold_wns_ns    0.145
    routed    fast  setup_wns_ns    5.425  setup_tns_ns     0.000  hold_wns_ns    0.022
    routed    slew_violations 34  antenna_nets 1
    repaired  334 nets rerouted
    repaired  slow  setup_wns_ns   -0.667  setup_tns_ns   -19.367  hold_wns_ns    0.150
    repaired  fast  setup_wns_ns    5.393  setup_tns_ns     0.000  hold_wns_ns    0.021
    repaired  slew_violations 34  antenna_nets 1

The ECO's setup repair resized 5 cells and swapped pins on 62; it read the
new routes 0.225 ns worse than the old ones, as in r10. Its
``remove_fillers`` also took every decap cell out, and only fill cells went
back, so the final layout has no decap. The router's three antenna rounds
left the one net. Both faults are mended in the flow since (commits 7e27e66
and db21c38) and measured in r14.

3 Clock trees
=============

From ``make clock-figures`` on the final database, slow corner (fast corner
in brackets):

=====================  =====  ======  ======  ======  ==========  ======
Sinks                  Count  Mean    Spread  Levels  Path skew   Buffers
=====================  =====  ======  ======  ======  ==========  ======
clk_core registers     8,258  2.650   0.501   9-16    +-0.496     2,129
clk_core memories      11     1.850   0.414   7-8     lead 0.80
clk_video registers    330    1.648   0.218   6-7     +-0.06      61
clk_spi registers      96     1.439   0.792   3-4     +0.72       20
rd_clk_o               1      8.041                               
vid_clk_o              1      4.993                               
=====================  =====  ======  ======  ======  ==========  ======

The spread of the clk_core registers fell from 0.819 ns in r8 to 0.501 ns,
and the path skew between registers from +-0.81 to +-0.50 ns, with the
gated branches brought level. The memories lead the registers by 0.61 to
1.02 ns.

4 Sign-off
==========

The release run (``signoff run --release``, 62 minutes at four threads)
ended::

    SIGNOFF FAIL gadolinite (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, so the pending rows do not count.
The 23 checks that passed are design, size, structure, crossings, bench
(16 of 16), placement, parasitics, corners, grid, equiv (6 of 6),
constrained, exceptions, sdc, coverage (lines 99.6%, branches 99.4%), power
(79.23 mW), ir (0.74% on VDD, 0.77% on VSS), lvs (26 of 26), macros, gatesim
(22 of 22), rtl (8,585 registers proved), mutants (26 of 30, 16 of 20),
goals (die area 10,758,400 um2, at most the locked 10,758,400) and record
(20 of 20 figures within 2% of r8). The lock check reads N/A from a clone
outside the development folder. The misses:

=============================  ===============================================  ===========================
Check                          r13                                              r8
=============================  ===============================================  ===========================
setup, func and bist, slow     -0.667 ns, 76 endpoints                          -0.611 ns, 112 endpoints
hold, every mode               met, +0.021 ns at the fast corner                -0.004 ns, 2 endpoints
clock slew at typical          211 ps, 7 pins                                   210 ps, 6 pins
slew, slow corner              7 pins, one reset net (2.64 ns, limit 2.51)     4 pins, scan_en_i pad 2.10 ns
capacitance, slow corner       2 pins, 313 fF (limit 300)                       met
antenna                        _06203_, ratio 307 on Metal2                     the same net, ratio 309
drc                            M1Fil.h in one window (no decap)                 clean
routing, top layer             the bond pads' ports (tool: row)                 the same
=============================  ===============================================  ===========================

The worst setup path runs from the core reset synchronizer's output to
``u_registers.rsp_data[22]``, and the five worst paths of the report all
end on ``u_registers.rsp_data`` bits (-0.667 to -0.509 ns). After the tree
the worst was the bank merge endpoint ``u_bank4.w_data[63]``.
The hold misses of r8 are gone with the clock gates brought level. The
scan_en_i pad output, 2.10 ns in r8, passes behind its new buffer. The two
capacitance misses are on buffers that the ECO stage put in (they are not
in the routed database before it).
``signoff/pending`` holds every miss with its figure.

5 Own checks
============

On the final database and netlist of this run:

- Scan shift: 8,684 scan flops, four chains of 2,171, each shifted through
  on the final netlist.
- Four-state reset: no control output unknown in 1,549 samples, on the RTL
  and the final netlist.
- BIST on the final netlist: BIST_RESULT 0x000 after 141.4 us, and each of
  the three stuck-at cases gives its expected result.
- Utilization 52.88%, spare groups 224 of 224, pads 76 of 76 on their side.
- Decap 0.00% of the row area: FAIL (section 2).
- Supply current density at 1.25 times the workload: every segment of the
  project's grid judged, none unjudged, worst 62.0% of the limit on a
  Metal1 cell supply pin; pad-cell and memory shapes listed as not judged.
- Top layer: 349,528 segments and 386,522 vias of 57,583 signal nets on
  Metal1 to Metal5, and above Metal5 only the bond pads' and pad cells'
  own pins (116).

6 Hand-off views
================

``make handoff`` wrote every view to ``build/handoff`` and read each back:
14 of 14 readbacks passed (the netlist linked with 59,435 instances and no
warning, the LEF, the physical netlist with 0 open supply pins, the GDS
with seal ring and fill on 9 layers, Liberty at the slow, typical and fast
corners with clock-to-output ordered fast < typical < slow on all 23
outputs, SPEF of each corner with no unannotated wired net, and the SDC of
each mode with no warning).

7 After the release: r14 and r15
=================================

Both started from r13's routed database in copies of its build, with the
flow files of the commit named, and ran the ECO stage and the GDS again.

r14 (commit db21c38) ran the ECO stage without its setup repair and with
only the fill cells removed. Its repair design put 14 buffers on 9 nets
for 2 slew and 7 fanout misses and found no hold miss; three antenna rounds
each put one diode in and left the net. 140 nets were rerouted::

    routed    slow  setup_wns_ns   -0.442  setup_tns_ns    -7.205  hold_wns_ns    0.145
    repaired  slow  setup_wns_ns   -0.714  setup_tns_ns   -19.045  hold_wns_ns    0.150
    repaired  fast  setup_wns_ns    5.425  setup_tns_ns     0.000  hold_wns_ns    0.022

The decap stayed (own check: 6.00% of the row area, 16,911 cells), but
the reroute alone cost 0.27 ns of setup, and the slew count that opened the
database holds the 27 pad pins that face the board, which sign-off does not
judge. Since commit a540af2 only a hold miss opens the routed database.

r15 (commit a540af2) left r13's routed database unchanged through the ECO
stage (hold +0.022 ns at the fast corner, no hold miss) and wrote the GDS.
Its decap is that of r13 before the ECO stage (6.00%, 16,911 cells).
``signoff run --only slack,electrical,clocks,antenna,drc`` read it as
follows:

==========================  ======================================  ======================================
Check                       r15                                     r13
==========================  ======================================  ======================================
setup, slow, func and bist  -0.442 ns, 39 endpoints, TNS -7.2 ns     -0.667 ns, 76 endpoints, TNS -19.4 ns
worst setup path            u_bank6.m_source[0] to w_data[62]       core reset sync to rsp_data[22]
hold, every mode            met                                     met
slew, slow                  7 pins, the same reset net              7 pins
capacitance                 met                                     2 pins, ECO buffers
clock slew, typical         211 ps, 7 pins                          211 ps, 7 pins
antenna                     _06203_, ratio 307                      the same
drc                         density: no marker; rest not ended      M1Fil.h in one window
==========================  ======================================  ======================================

So the flow without the ECO's reroutes gives the best routed database so
far. The drc check of r15 had not ended when this record was written: run
without ``--release`` it also runs the kit's extra rules, which took 104
minutes in r8. Its density deck had ended, and its report
(``drc/density.lyrdb``) holds no marker, where r13's held the one M1Fil.h
window (Metal1 at 36.96% over the die, minimum 35%). The main and extra
decks of r15 are unchecked. Nothing else of
sign-off was run on r15.
