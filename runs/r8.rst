..
   ============================================================================
   r8.rst
   make signoff from a clean checkout
   ============================================================================

============================================
r8: make signoff from a clean checkout
============================================

1 Setup
=======

A fresh clone of the repository, ``make signoff SIGNOFF_ARGS=--record
FLOW_CORES=8``: synthesis to the GDS, then the sign-off command in full, the
own checks and the hand-off views. The clone was made at commit 1d7341e and
pulled twice while the flow ran, each time before the stage that reads the
changed file: 0e729b6 and d1996f8 before the tree was built (the delay cells
free of dont_touch, the hold margin back at 0.05 ns; the tree's log shows
``-hold_margin 0.05``), and 5a5f759 (the current density check only) before
any check ran. The flow files of d1996f8 are those of every later commit of
this record.

Make had hashed the stage inputs at the start, so after the GDS it took the
pulled files for changes and began the tree again. That second pass was
stopped before it wrote a result, the stamps were rewritten from the
unchanged content, and ``make signoff`` was started again on the finished
flow. The flow took 69 minutes (4,131 s over its stages; detailed routing
2,208 s, global routing with its repair 898 s).

2 Flow
======

- Placement: 193 cells that placement had put in the south strip joined its
  group; 11 spare groups legalized in fences and held FIRM.
- Tree: 25 leaf clock drivers moved to their sinks, 82 cross-domain delay
  cells, 1,310 hold cells at a 0.05 ns margin.
- Global routing: overflow 0. Slow setup -1.46 ns (TNS -178.4) on
  global-route parasitics, -0.52 ns (TNS -31.3) after the hook's repair.
- Detailed routing: 0 violations. One net (_06203_) kept an antenna ratio
  of 309 on Metal2 (limit 200) after five repair rounds.
- Extraction in the ECO stage, each corner in turn::

    extracted  slow  setup_wns_ns   -0.262  setup_tns_ns    -1.856  hold_wns_ns    0.045
    extracted  fast  setup_wns_ns    5.416  setup_tns_ns     0.000  hold_wns_ns    0.006

3 Sign-off
==========

The sign-off command ran in full (104 minutes; drc took 6,217 s of it). 22
checks passed: design, size, structure, bench, placement, crossings, equiv,
grid, parasitics, corners, constrained, exceptions, sdc, coverage, macros,
power (77.77 mW), ir (0.73% on VDD, 0.77% on VSS), lvs (26 of 26), gatesim
(22 of 22), mutants (26 of 30, 16 of 20), rtl, goals, and drc on every rule
but the pending row of r6's Metal2 density, which now passes. The verdict
was SIGNOFF FAIL: the pending list still held r6's rows for recovery,
Metal2 density and the record, which had passed, and lacked the antenna
miss. With the list renewed, the timing, clock, electrical and antenna
checks on the r8 layout read every miss as pending (partial run from the
development checkout). ``--record`` wrote ``runs/signoff.csv``.

The own checks passed but for current density: four chains of 2,171 flops
shifted, no unknown control output after reset, BIST on the netlist with its
stuck-at cases, utilization 52.96%, decap 6.00%, spare groups in 224 of 224
squares, 76 pads on their sides. The hand-off views were written.

=================================  =========================================
Figure                             r8
=================================  =========================================
setup, func and bist, slow         -0.611 ns, 112 endpoints (bank merge)
setup, typical / fast              +3.319 ns / +5.428 ns
hold, every mode, fast             -0.004 ns, 2 scan (SCD) endpoints
shift, every corner                setup met; hold as above
recovery / removal                 +3.005 ns / +0.252 ns
clock slew, typical                210 ps on 6 pins (limit 150)
antenna                            1 net, ratio 309 on Metal2 (limit 200)
=================================  =========================================

The slow-corner setup misses run through a chain of 33 rebuffer cells
(3.9 ns) that the global-route repair strung on a bank merge path. The flow
removes such chains after the tree, but removing buffers while global-route
parasitics are live crashed the router (GlobalRouter::removeNet, signal 11),
also inside incremental global routing: a trial (r9) and a probe on the r8
routes. The chains stay open.
