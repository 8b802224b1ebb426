..
   ============================================================================
   r16.rst
   The flow rebuilt on a new machine, and the trial of the closure fixes
   ============================================================================

===================================================================
r16 and r17: the flow rebuilt, and the trial of the closure fixes
===================================================================

1 Setup
=======

=====  =======================  ===================================================
Run    Commit                   What ran
=====  =======================  ===================================================
r16    5a69719                  ``make final FLOW_CORES=8`` in an empty build
                                folder (the earlier builds were gone with the
                                machine), then ``signoff run --only
                                electrical,clocks,antenna,slack`` and ``--only
                                routing`` on its layout
r17    d9d2d99, 1120023,        trial from r16's placement in a build folder of
       de901a5                  its own: tree, global routing, detailed routing
                                and the ECO stage with the flow files of
                                1120023, then the ECO stage and the GDS again
                                with the ECO stage of de901a5; ``signoff run
                                --only electrical,clocks,antenna,slack``
=====  =======================  ===================================================

The flow took 76 minutes in r16 (22:46 to 00:02, the GDS included). It read
the same figures as r13 at every stage (global route -1.224 and -1.030 ns,
routed -0.442 ns slow setup, +0.022 ns fast hold), and sign-off read the
same misses as on r15: setup -0.442 ns on 39 endpoints, clock slew 210.75
ps on 7 pins, slew on 7 pins at the slow corner, and the antenna net
``_06203_`` at a ratio of 306.76. The routing check's top-layer item
failed as before on the bond pads' TopMetal2 pins (tried again with signoff
1.6d). The flow repeats exactly at a fixed thread count: r17's tree
database from the refactored clock procedures (commit d9d2d99) at four
threads was identical, cell for cell and net for net, to the trial's at
eight.

2 Slew: what r16 showed
=======================

The seven slew pins that sign-off found on r16 (slow corner)::

    wire12551/A                          2.642 ns (limit 2.507)
    u_clock_reset.fifo_wr_run/RESET_B    2.640
    _57079_/Y                            2.640
    _71898_/A1                           2.556
    ANTENNA_162/A                        2.556
    _71897_/Y                            2.547
    u_pad_test_mode_i.u_cell/p2c         1.219 (limit 1.2)

``_57079_`` is an o21ai_1 in the south strip that drives the video reset
``rst_video_n`` through the channel beside bank 5 to a buffer 440 um away;
global-route parasitics read its output at 1.98 ns. ``_71897_`` is a
nand2_1 of a BIST collar that drives 720 um; after the global-route setup
repair (which removes buffers) its output read 2.65 ns there, over the
limit, and nothing repaired it afterwards. The test_mode_i pad drives its
loads directly; its net is constant in the flow's constraints.

3 Antenna: what r16 showed
==========================

Net ``_06203_`` runs from an inverter at (1212, 939) to an o21ai_1 in the
south strip at (1210, 493). The router's five repair rounds put five
diodes in, all at (1211 to 1217, 924), next to the driver, 430 um from the
gate that needed them: a cell of no group cannot be legalized in the
strip's region. The gate's Metal2 island kept its ratio of 306.76.

4 Clock tree: what r16 showed
=============================

Stage delays of the clock buffers after the tree, slow corner, placement
parasitics (own probe):

=====================================  =======  =======
Stage delay, buffer input to its last  r16      r17
sink
=====================================  =======  =======
over 0.25 ns                           81       34
over 0.30 ns                           44       16
over 0.40 ns                           12       4
=====================================  =======  =======

The trunk buffers ``clkbuf_7_72`` to ``7_75`` stood at y = 2,141 um, above
the bank 3 and age plane row, and drove leaf buffers 700 to 1,340 um away
below bank 4; those leaves took 0.36 to 0.41 ns where most take 0.15. The
bank 0 BIST collar flop hung on ``clkbuf_7_66`` 500 um away: this is the
clock-slew miss of r8, r13 and r16. 28 leaf drivers far from their sinks
were not moved, because the tree builder's dummy loads made their nets
count as inner ones.

5 r17: the fixes and their figures
==================================

Tree stage (commit d9d2d99): 53 leaf drivers moved to their sinks (r16:
25), 48 repeaters for far sinks of inner clock nets, 8 far-sink buffers,
the test_mode_i pad buffered.

Global-route stage (commit 1120023): slew repaired again after the setup
repair with a 30% margin (49 slew misses, 22 buffers in 48 nets), and 119
antenna diodes beside the south strip's gates on nets from over 200 um.

ECO stage: r17's routed database missed hold by 0.017 ns at the fast
corner, which opens the stage. With the ECO stage of 1120023 its design
repair put 20 buffers on 11 fanout misses that sign-off does not see and
rebuilt the core reset fanout with buf_1 cells; 417 nets were rerouted and
the slow corner went from -0.466 to -0.704 ns on the path from the reset
synchronizer to ``u_registers.rsp_data[22]``. The ECO stage of de901a5
repairs hold alone and reroutes only the changed pins' nets: 43 hold
buffers, 84 nets rerouted, setup unchanged.

==============================================  ==========  ==========
Figure                                          r16         r17
==============================================  ==========  ==========
slow setup after the tree (placement, own       -0.517 ns   -0.490 ns
probe, each corner's capacitance)
hold cells after the tree                       1,296       1,042
slow setup at global route, after repair        -1.030 ns   -1.028 ns
fast hold at global route                       -0.288 ns   -0.091 ns
routed, extracted: slow setup                   -0.442 ns   -0.466 ns
routed, extracted: fast hold                    +0.022 ns   -0.017 ns
after the ECO stage: slow setup, fast hold      unchanged   -0.466 ns,
                                                            +0.014 ns
sign-off: setup, slow, func and bist            -0.442 ns   -0.466 ns
                                                (39)        (57)
sign-off: hold, every mode                      met         met, +0.014
                                                            ns fast
sign-off: slew, capacitance, fanout             7 slew      met
                                                pins
sign-off: clock slew at typical                 210.75 ps   61.2 ps
                                                (7 pins)
sign-off: antenna                               _06203_     none
==============================================  ==========  ==========

The worst setup path of r17 runs from ``u_bank6.m_source[0]`` to
``u_bank6.w_data[63]``; the misses are bank merge paths of banks 6 and 4.
After the tree the worst path of bank 4 spent 0.7 ns in the fanout of
``m_source``, 0.71 ns in a nand3_1 driving 279 um across the bank's data
pins, about 5 ns in the subtract, multiply and add, and 0.6 ns in the
broadcast back to the lanes. The merge logic alone, synthesized and timed
with no wire, takes 6.9 ns at the slow corner (6.7 ns with Booth
multipliers).

A probe ran the flow of r17 with ``SYNTH_ARGS = -booth`` (Booth-encoded
multipliers) to the tree at four threads: 0.2% less cell area after
synthesis, 1,046 hold cells, and slow setup after the tree -0.822 ns (TNS
-63.0 ns, worst ``u_bank3.w_data[14]``) against -0.490 ns (TNS -11.3 ns)
without it, read by the same own probe. It was stopped there and not taken.

6 Not checked
=============

Neither run ran drc, lvs, ir, power or the own checks; r18 does.
