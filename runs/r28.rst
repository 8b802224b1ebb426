.. ============================================================================
.. r28.rst
.. New layout with the pin mends of both grades
.. ============================================================================

=============================================
Run r28: new layout with the three pin mends
=============================================

1 Run
=====

Run r28 is a new layout of both speed grades. It carries three RTL mends at
the pins and one flow setting, each given with its rule below, and the bench
checks that were added for them. The flow (``make final``, 8 threads) ran
from a clean clone of commit 2fc1c22 from 13:30 to 14:54. The sign-off
(``make signoff SIGNOFF_ARGS=--record``) ran from a clean clone of commit
6cdc8eb, whose flow inputs are those of 2fc1c22, with the flow's build
folder: every stage's input hash was unchanged, so make reran no flow stage.
It started at 15:44 with nothing else on the machine. No ECO patch or metal
change applies to this layout, and none of an earlier layout is kept.

2 Changes
=========

The changes against run r27 are given in the following table.

===============================  ==========================================================================
Change                           Rule and effect
===============================  ==========================================================================
stepper tile tracking            interface specification, section 5.5: the first sample that is not
                                 dropped after a clear or BIST stamps its tile. The tracking restarts
                                 while ``hold`` is 1, so an open sweep stamps again after the clear.
SPI fetch and commit             section 6.1: a frame with fewer than 48 clocks has no effect. The request
                                 at clock 8 only fetches. A commit at clock 48 steps SINE_ADDR after a
                                 SINE_DATA read, sets table_error after a refused read and clears the
                                 reported write_dropped flag.
readout output stage             section 8.1: the outputs change only after a rising edge of rd_clk_o.
                                 The stage is reset by the chip reset and cleared synchronously by the
                                 core reset on the launch edge.
SETUP_SLACK_MARGIN               one value, 0.3 ns, for every repair_timing call. The 0.0 ns line in
                                 config.mk never took effect, so the repairs run as in r27.
===============================  ==========================================================================

3 Checks seen failing
=====================

The RTL of commit ``44931e2`` breaks three rules that commit ``a950797``
meets, and the checks of each fail on it at both clock periods. They are
given in the following table with the lines seen at ``+period_ns=9.523``.

=====================  ==============  ====================================================================
Rule                   Runs failed     Seen on ``44931e2``
=====================  ==============  ====================================================================
5.5, the first         clear, bist     Frame 3, transfer 306 (x 100, y 2), where data 00ff and stale 0 are
sample after a clear                   expected: ``seen data 00ff stale 1``. Stale 1 also on the other
or BIST stamps                         seven transfers of the tile, and the same in frame 4 of bist.
6.1, a frame cut       registers       SINE_ADDR after a SINE_DATA read cut at clock 8:
short has no effect                    ``reads 000003e9, expected 000003e8``, and one too high after each
                                       of the ten cut reads. STATUS 00000108 after each refused read cut
                                       short. ``SPI write_dropped is 0`` in the full frame after each of
                                       the reads cut at clocks 9 to 15.
8.1, the readout       readout_ready,  ``readout pins changed on a falling edge of rd_clk_o`` (00005 to
pins change only       resets,         00000) at 4 of the 8 offsets in readout_ready, and at core soft
after a rising edge    reset_min,      resets of the other three runs.
of ``rd_clk_o``        bist
=====================  ==============  ====================================================================

The registers run stops at its tenth failure on that RTL, before the check
of write_dropped, which was therefore seen to fail in a copy of the bench
with a higher limit. On ``a950797`` the core soft reset lowers
``rd_valid_o`` at a rising edge of ``rd_clk_o`` 34 to 55 ns after clock 48
of its frame, at every offset and at both clock periods.

The compare of the readout outputs with 0 in reset was seen to fail on
copies of the RTL of ``a950797`` in which one register of
``gad_readout_output`` is kept through both the chip reset and the core
reset, and on the sign-off's mutant of ``rd_sof``, which drops only the
asynchronous reset in the netlist form that Yosys reads. The bench of
``408ab98`` passes all three in every run. The faults are given in the
following table with the first failing line of each at ``+period_ns=9.523``.

=================  ===================  ==========================================================================================
Fault              Runs failed          First failing line
=================  ===================  ==========================================================================================
``rd_sof`` kept    readout_ready        ``rd_data_o 0000, rd_sof_o 1, rd_stale_o 0 while the core domain is in reset``, at the core
                                        soft reset of transfer 0
``rd_stale`` kept  resets, reset_min,   ``rd_data_o 0000, rd_valid_o 0, rd_sof_o 0, rd_stale_o 1 just after rst_n_i fell``, at
                   readout_ready,       ``rst_n_i`` in mid-traffic of resets
                   registers, bist,
                   framing
``rd_sof`` mutant  readout_ready        ``rd_data_o 0000, rd_valid_o 0, rd_sof_o 1, rd_stale_o 0 just after rst_n_i fell``, at
                                        the ``rst_n_i`` pulse of transfer 0
=================  ===================  ==========================================================================================

The first two fail the same runs at ``+period_ns=8.333``. In the mutant the
core reset still clears ``rd_sof`` at a clock edge less than one core period
after ``rst_n_i`` falls, so the compare from one core period on passes it.

On the RTL of a950797 the fixed draw holds a mutant in which ``rd_sof`` of
``gad_readout_output`` is never reset. It survived the bench of 408ab98,
which read no readout output but ``rd_valid_o`` in reset. In the netlist
form the mutant loses only the asynchronous reset and keeps the synchronous
clear by the core reset, which clears the register less than one core period
after ``rst_n_i`` falls. The bench of 1cb41a5, whose compare of the outputs
began one core period after the fall, therefore still passed it. It is
caught in readout_ready by the compare 0.1 ns after the fall at transfer 0
(section 1.4).

4 Results
=========

