.. ============================================================================
.. t27.rst
.. Trials at 120 MHz: run r25 timed, then placed trials
.. ============================================================================

===========================================
Trials t27 to t29: the layout at 120 MHz
===========================================

1 Run r25 at 120 MHz
====================

Before any change, the routed database of run r25 (commit cbf728a, closed
at 105 MHz) was timed against the 120 MHz constraints (func_120.sdc and
bist_120.sdc) with its sign-off parasitics, slow corner, propagated clocks,
5% OCV and 0.3 ns setup uncertainty. The same script reads r25's worst
slack at 105 MHz as +0.445 ns, equal to its sign-off. The tables below are
written by ``make grade-timing`` (flow/lib/grade_timing.tcl and
flow/lib/timing_groups.py) on that database.

Setup at the slow corner, by mode, with the worst slack out of and into the memories.

========  ========  ========  =================  ==============  ================
Mode      WNS (ns)  TNS (ns)  Failing endpoints  SRAM read (ns)  SRAM inputs (ns)
========  ========  ========  =================  ==============  ================
func_120  -0.745    -22.504   105                -0.242          0.017           
bist_120  -0.745    -22.504   105                -0.242          0.017           
========  ========  ========  =================  ==============  ================

Failing endpoints by group, with the worst slack of each group in ns.

==============================  ===========  ===========
Group                           func_120     bist_120   
==============================  ===========  ===========
SRAM read into the D registers  18 (-0.242)  18 (-0.242)
SRAM inputs                     0            0          
BIST collars and sequencer      0            0          
age plane                       8 (-0.143)   8 (-0.143) 
bank merge                      25 (-0.745)  25 (-0.745)
distribution and return hops    2 (-0.311)   2 (-0.311) 
readout port and rd_ready_i     5 (-0.389)   5 (-0.389) 
projection                      32 (-0.542)  32 (-0.542)
register file                   15 (-0.185)  15 (-0.185)
==============================  ===========  ===========

Ten worst setup paths of func_120: launch and capture clock latency, clock to output, data path (logic and wire) and setup, in ns.

==  ===========================================  ==========  ======  ======  =====  =====  =======  ======
#   Endpoint                                     Group       Slack   Launch  Clk-Q  Data   Capture  Setup 
==  ===========================================  ==========  ======  ======  =====  =====  =======  ======
1   u_bank6.w_cell[6]$_DFF_P_                    bank merge  -0.745  2.883   0.435  7.679  2.506    -0.450
2   u_projection.u_header.start_x[32]$_DFFE_PP_  projection  -0.542  2.704   0.435  7.960  2.593    -0.332
3   u_projection.u_header.start_y[34]$_DFFE_PP_  projection  -0.488  2.704   0.435  7.931  2.592    -0.307
4   u_projection.u_header.start_x[28]$_DFFE_PP_  projection  -0.488  2.704   0.435  7.855  2.548    -0.338
5   u_projection.u_header.start_y[28]$_DFFE_PP_  projection  -0.486  2.704   0.435  7.852  2.547    -0.338
6   u_projection.u_header.product[28]$_DFFE_PP_  projection  -0.476  2.704   0.435  7.848  2.546    -0.331
7   u_projection.u_header.start_x[34]$_DFFE_PP_  projection  -0.466  2.704   0.435  7.906  2.592    -0.310
8   u_projection.u_header.start_x[30]$_DFFE_PP_  projection  -0.443  2.704   0.435  7.808  2.548    -0.341
9   u_bank6.w_cell[7]$_DFF_P_                    bank merge  -0.432  2.810   0.412  7.637  2.571    -0.340
10  u_projection.u_header.start_y[30]$_DFFE_PP_  projection  -0.430  2.704   0.435  7.798  2.548    -0.338
==  ===========================================  ==========  ======  ======  =====  =====  =======  ======

Startpoints of these paths: 1 u_bank6.m_source[3]$_SDFF_PP0_, 2 u_projection.u_header.stage[3]$_DFF_PN0_, 3 u_projection.u_header.stage[3]$_DFF_PN0_, 4 u_projection.u_header.stage[3]$_DFF_PN0_, 5 u_projection.u_header.stage[3]$_DFF_PN0_, 6 u_projection.u_header.stage[3]$_DFF_PN0_, 7 u_projection.u_header.stage[3]$_DFF_PN0_, 8 u_projection.u_header.stage[3]$_DFF_PN0_, 9 u_bank6.m_source[2]$_SDFF_PP0_, 10 u_projection.u_header.stage[3]$_DFF_PN0_.

Ten worst setup paths of bist_120: launch and capture clock latency, clock to output, data path (logic and wire) and setup, in ns.

==  ===========================================  ==========  ======  ======  =====  =====  =======  ======
#   Endpoint                                     Group       Slack   Launch  Clk-Q  Data   Capture  Setup 
==  ===========================================  ==========  ======  ======  =====  =====  =======  ======
1   u_bank6.w_cell[6]$_DFF_P_                    bank merge  -0.745  2.883   0.435  7.679  2.506    -0.450
2   u_projection.u_header.start_x[32]$_DFFE_PP_  projection  -0.542  2.704   0.435  7.960  2.593    -0.332
3   u_projection.u_header.start_y[34]$_DFFE_PP_  projection  -0.488  2.704   0.435  7.931  2.592    -0.307
4   u_projection.u_header.start_x[28]$_DFFE_PP_  projection  -0.488  2.704   0.435  7.855  2.548    -0.338
5   u_projection.u_header.start_y[28]$_DFFE_PP_  projection  -0.486  2.704   0.435  7.852  2.547    -0.338
6   u_projection.u_header.product[28]$_DFFE_PP_  projection  -0.476  2.704   0.435  7.848  2.546    -0.331
7   u_projection.u_header.start_x[34]$_DFFE_PP_  projection  -0.466  2.704   0.435  7.906  2.592    -0.310
8   u_projection.u_header.start_x[30]$_DFFE_PP_  projection  -0.443  2.704   0.435  7.808  2.548    -0.341
9   u_bank6.w_cell[7]$_DFF_P_                    bank merge  -0.432  2.810   0.412  7.637  2.571    -0.340
10  u_projection.u_header.start_y[30]$_DFFE_PP_  projection  -0.430  2.704   0.435  7.798  2.548    -0.338
==  ===========================================  ==========  ======  ======  =====  =====  =======  ======

Startpoints of these paths: 1 u_bank6.m_source[3]$_SDFF_PP0_, 2 u_projection.u_header.stage[3]$_DFF_PN0_, 3 u_projection.u_header.stage[3]$_DFF_PN0_, 4 u_projection.u_header.stage[3]$_DFF_PN0_, 5 u_projection.u_header.stage[3]$_DFF_PN0_, 6 u_projection.u_header.stage[3]$_DFF_PN0_, 7 u_projection.u_header.stage[3]$_DFF_PN0_, 8 u_projection.u_header.stage[3]$_DFF_PN0_, 9 u_bank6.m_source[2]$_SDFF_PP0_, 10 u_projection.u_header.stage[3]$_DFF_PN0_.

The two modes fail on the same endpoints, because no path into or out of a
memory's BIST pins is among them. The merge's loop through ``w_cell`` is not
the limit: from ``w_cell`` back to ``w_cell`` every bank had +0.15 to
+0.56 ns. The failing merge paths start at ``m_source``, the registered
source bit, which fanned out to 72 loads through four buffers ahead of the
gather. Their launch also came 0.38 ns after their capture (bank 6), because
``m_source`` and ``w_cell`` hang below different clones of the pipeline's
clock gate. The header paths start at ``stage[3]``, whose decode fanned out
through seven buffers to some fifty multiplier operand mux inputs (1.28 ns
from the register to the mux). The memory read group is the age plane's
port B into ``age_stamps`` (-0.242 ns) and one bank capture, and the paths
into the memories keep +0.017 ns. The rest are single endpoints of the
readout FIFO's stale flags, a bank queue count, the epoch counter and the
register file's reset-state reads.

2 Decision
==========

The flow is closed against the 120 MHz constraints: ABC maps for 8,333 ps,
and placement, the tree's repair and the global-route repair all target
8.333 ns. The two paths that were long by structure are shortened in the
RTL without a new cycle, so SG-01, SG-02 and SG-04 stay out of play. The
bank merge registers a one-hot lane select for each source in D in place
of the source bit and the lane one-hot (bank notes, section 1.9), and the projection
header registers its multiplier's operand selects from the stages' next
state, so its eight cycles stay (front-end notes, section 2.2). No path into
a memory pin fails, so no pin is moved to a register beside its macro
(SG-03); the memory read paths are left to the tree's early memory clock
and the repair.

3 Placed trials
===============

Three trials ran the flow of the repository from synthesis to the clock
tree at 120 MHz, each in a clean clone of its commit: t27 on cde6785 (the
120 MHz constraints alone), t28 on 39c0a26 (with the merge's lane selects)
and t29 on 1088aa5 (with the header's operand selects as well). The
figures after the tree come from ``make grade-timing`` on each 4_cts.odb
with wires estimated from the placement (slow corner, propagated clocks,
func_120). They are given in the following table.

==========================================  ===========  ===========  ===========
Figure                                      t27          t28          t29
==========================================  ===========  ===========  ===========
placed WNS, ideal clocks (ns)               -0.430       -0.418       -0.424
placed TNS (ns)                             -1.7         -1.3         0.0
WNS after the tree (ns)                     -0.375       -0.360       -0.160
TNS after the tree (ns)                     -7.065       -5.920       -1.277
failing endpoints after the tree            40           41           20
memory reads (count, worst ns)              21, -0.174   19, -0.151   20, -0.160
bank merge (count, worst ns)                0            0            0
projection header (count, worst ns)         19, -0.375   22, -0.360   0
worst merge slack into ``w_cell`` (ns)      +0.059       +0.167       n/a
tree buffers, cloned gates                  1,565, 45    1,588, 52    1,574, 52
==========================================  ===========  ===========  ===========

Closed against 120 MHz, the flow alone mended the merge, which kept
+0.059 ns after the tree in t27; the registered lane selects raised that
to +0.167 ns, and they stay for the margin that global routing takes
back. The flow did not mend the header (-0.375 ns in t27), and its
registered operand selects did (t29). The placed worst slack is read with
ideal clocks, where every memory read lacks its early clock, so it stays
near -0.42 ns in all three.

What is left in t29 are the age plane's reads: port B into ``age_stamps``
and port A into the BIST collar's captures. Their registers lay up to
500 um from their pins behind two wire buffers, while the paths out of
them had 1.6 ns to spare. The flow now places them across from their pins
after global placement (``flow/gadolinite/captures.tcl``, commit de1e4b8).
