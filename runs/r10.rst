..
   ============================================================================
   r10.rst
   Trials on the r8 placement and routes
   ============================================================================

==================================================
r10 to r12: trials on the r8 placement and routes
==================================================

1 Setup
=======

Three trials started from the databases of run r8 in copies of its build
folder, each with the flow files of the commit named. None was a full
``make signoff``.

=====  ========  ==============================================================
Run    Commit    What ran
=====  ========  ==============================================================
r10    3ae8049   tree, global routing, detailed routing and the ECO stage from
                 r8's placement, without the clock-gate balancing (its CTS
                 hook was the one of the first trial)
r11    3ae8049   the ECO stage alone on r8's routed database
r12    3ae8049   the tree stage alone from r8's placement, with the balancing
=====  ========  ==============================================================

2 Flow against sign-off
=======================

On r8's routed database the flow read -0.262 ns of slow setup after
extraction and sign-off -0.611 ns. The same timer with the same constraints
gave -0.262 ns with the flow's SPEF and -0.611 ns with sign-off's, so the
whole gap lies in the parasitics. Sign-off's SPEF files carry a capacitance
unit of 1.12 pF at the slow corner and 0.88 pF at the fast corner (maximum
and minimum RC) and 1 pF at typical, and every net's capacitance on the
worst path read 8 to 12% higher there::

    flow SPEF      _50200_/Y  0.0636 pF  0.341 ns    slack -0.2624
    sign-off SPEF  _50200_/Y  0.0706 pF  0.373 ns    slack -0.6107

The flow now sets the platform's wire models again for each corner with the
capacitance scaled (``flow/lib/corner_rc.tcl``), and the ECO stage reads its
SPEF into each corner with that corner's unit. r11 read r8's routed database
at -0.611 ns slow setup and -0.004 ns fast hold, sign-off's figures.

3 Setup
=======

The worst r8 path ran through 33 single-load rebuffer cells that lie within
40 um of each other. The repair's buffer move strings them: at the tree it
added 45 buffers over 50 passes while the worst slack stayed at -0.495 ns.
r10 kept the buffer move only in the first pass after the tree (whose chains
are removed before the second) and left it out of the second pass and of the
repair on global-route parasitics.

===============================================  ===========  ===========
Slow setup                                        r8           r10
===============================================  ===========  ===========
after the tree, placement parasitics             not kept     -0.52 ns
global route, before repair                      -1.46 ns     -1.50 ns
global route, after repair                       -0.52 ns     -0.98 ns
extracted, nominal RC (r8) or per corner (r10)   -0.26 ns     -0.375 ns
sign-off                                         -0.611 ns    not run
===============================================  ===========  ===========

The r10 figures are read with the per-corner capacitance, the r8 ones
nominal. A probe on r8's global-route database, in a fresh session without
live routes, removed its 140 chained rebuffer cells without a crash, routed
globally again and read the slow corner with the per-corner capacitance::

    chains kept      slow setup -0.961 ns  TNS -153.6 ns
    chains removed   slow setup -0.962 ns  TNS -140.3 ns
    then repaired    slow setup -0.788 ns  TNS  -60.3 ns   (no buffer move)

So the chains cost total slack but not the worst path at global route; the
r8 chain path became the worst only after extraction. The worst r10 path is a real one: 50 cells of the merge logic from
``u_bank6.m_lane[0]`` to ``u_bank6.w_data[62]``, with one nand4_1 driving
77 fF at a slew of 1.39 ns (1.16 ns).

4 ECO stage
===========

The ECO stage now repairs. In r11 the router stopped on its own routed
database with DRT-1010 (non-orthogonal wires on 31 nets) when extraction
had run in the same session. On the unchanged database a route after
extraction alone showed it too, and a route without extraction passed. Extraction now runs in sessions of its own before and after the
repair.

In r10 the repair found 27 slew violations (on pads whose limits the board
load sets), 6 fanout violations, setup -0.375 ns and fast hold -0.037 ns. It
resized 8 cells, swapped pins on 74, put in 12 buffers and 46 hold cells,
and rerouted 644 nets. Detailed routing converged to 0 violations and no
antenna violation remained::

    routed    slow  setup_wns_ns   -0.375  setup_tns_ns    -5.854  hold_wns_ns   -0.006
    routed    fast  setup_wns_ns    5.410  setup_tns_ns     0.000  hold_wns_ns   -0.037
    repaired  slow  setup_wns_ns   -0.530  setup_tns_ns   -14.096  hold_wns_ns    0.104
    repaired  fast  setup_wns_ns    5.425  setup_tns_ns     0.000  hold_wns_ns    0.013

Hold was mended, but the setup repair read +0.003 ns on the old routes and
-0.530 ns on the new ones, so the rerouted nets cost 0.53 ns. The first
ECO of r10 had left the nets of pin-swapped cells on their old wires; it
was stopped and rerun with them rerouted (commit 0a1753b).

5 Hold
======

Hold endpoints under the 0.05 ns margin before the hold repair after the
tree, by class (``4_hold_classes.rpt``):

=========================================  =========  =========
Class                                       r10        r12
=========================================  =========  =========
scan inputs, clk_core, fast                 901        706
other inputs, clk_core, fast                402        393
memory inputs, fast                         109        109
scan inputs, clk_core, slow                 491         96
hold cells inserted                         1,778      1,296
=========================================  =========  =========

The tree builder hangs the 72 clock gates on the shallow branch that feeds
the memories. Their 3,104 registers arrived 0.27 ns ahead of the ungated
registers on average (r8, clock figures), so every path from a gated
register into an ungated one needed hold repair. r12 put 166 buffers in
front of the gates, which took the gated registers' mean arrival to 3.395
ns against 3.481 ns for the ungated ones (placement parasitics, slow
corner), and cut the hold cells by 482. The remaining 706 scan endpoints at
the fast corner were not traced to a cause: two probes that compared a
fast-only session with a two-corner one crashed (signal 11).

6 Not checked
=============

No sign-off ran on these trials. In r10 and r12 the far-sink clock buffers
went in front of four clock gates on the memory branch, 200 um and more from
their leaf buffer, and none in front of a register. Whether the spare flops
of the south strip still break the clock slew limit, as in r8, is read only
at sign-off.
