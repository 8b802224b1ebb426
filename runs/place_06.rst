..
   ============================================================================
   place_06.rst
   Queue depth 4 and the readout port's two-cycle paths
   ============================================================================

=======================================================
place_06: queue depth 4 and the readout two-cycle paths
=======================================================

1 Cause
=======

The first synthesis at queue depth 8 (place_02) counted 37,377 logic cells,
17% over the plan's 32,000. The plan lets the depth be set from 4 to 12 to come
nearest that figure, and every depth in that range holds the rate because the
credit loop is at most four cycles. Depth 4 is the nearest.

place_05 also left the readout port at -5.58 ns (rd_data_o) and -1.02 ns
(rd_ready_i). The output and ready registers load only on the core edge that
raises rd_clk_o, but the constraints timed them over one core cycle.

2 Fix
=====

QUEUE_DEPTH is 4 in the bank and the projection. The constraints give the
readout outputs a two-cycle setup from clk_core and rd_ready_i a two-cycle
setup to clk_core, each with its hold restored. The bench holds the outputs to
the rising edge of rd_clk_o. The flow check no longer counts the ports of the
forwarded clocks rd_clk_o and vid_clk_o as unconstrained endpoints, since they
carry a clock, and the sign-off constraint check agrees.

3 Results
=========

Both runs are at the slow corner in func, with ideal clocks.

============================  ===========  ===========
Figure                        place_05     place_06
============================  ===========  ===========
logic cells                   37,377       34,956
flip-flops                    8,220        7,228
WNS, all groups (ns)          -5.580       -0.217
TNS (ns)                      -100.7       -3.43
clk_core register WNS (ns)    -0.09        -0.22
readout outputs (ns)          -5.58        +2.19
utilization                   53.3%        51.9%
flow check                    2 failures   pass
============================  ===========  ===========

The worst paths are the merge stage of bank 4, which sits beside the sine
table in row 3::

    u_bank4.w_data[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.85    9.06   -0.22 (VIOLATED)
    u_bank3.w_data[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)     8.85    8.94   -0.09 (VIOLATED)

Placed WNS meets the trial target of -0.48 ns. The smaller cell count left
utilization at 51.9%, below the 53% target, so the core is sized again from
the measured cell area in place_07.

4 Not checked
=============

Hold (-0.44 ns at the slow corner, -0.19 ns at the fast one, mostly SRAM data
pins) is computed with ideal clocks before the clock tree. No routing was run.
The west strip holds little logic: the placer drew the projection into
corridor B beside the sine table.
