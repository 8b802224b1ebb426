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

The verdicts and main figures of both grades are given in the following
table, with run r27's for comparison. The 120 MHz grade's timing is against
8.333 ns, the rest of its figures at its own workload.

========================================  ==================  ==================  ==================
Figure                                    Base grade          120 MHz grade       r27, base / 120
========================================  ==================  ==================  ==================
verdict                                   SIGNOFF OPEN        no verdict (killed) OPEN / FAIL
checks passed                             27                  24, with drc and    27 / 26
                                                              lvs not run
failed or open                            routing open        slack and routing   routing / slack
                                                              open
setup, slow corner, func and bist (ns)    +1.180              -0.010 (2)          +1.076 / -0.114 (5)
setup, typical and fast corners (ns)      +4.19, +5.53        met                 +4.16, +5.55
hold, fast corner (ns)                    +0.024              +0.024              +0.022
clock slew at typical (ps)                141.4               met                 143.4
shift port skew (ns)                      1.007               -                   0.974
power of the workload window (mW)         56.40               61.39               56.08 / 61.03
static drop, VDD and VSS (%)              0.48, 0.44          0.53, 0.49          0.48, 0.44 / 0.52, 0.48
current density, worst (%)                21.9 (Metal1)       24.3 (Metal1)       30.2 / 33.3
bench in the sign-off (s)                 35.4                pass                29.0 / 28.1
coverage, lines and branches (%)          99.6, 99.4          pass                99.6, 99.4
mutants, all and control                  26 of 30, 16 of 20  26 of 30, 16 of 20  26 of 30, 16 of 20
gatesim, rtl, equiv                       22 of 22, 6, 6      22 of 22, 6, 6      22 of 22, 6, 6
logic cells, utilization                  42,904, 53.53%      -                   42,521, 53.47%
hold cells                                91                  -                   81
clk_core spread, mean insertion (ns)      0.679, 2.757        -                   0.559, 2.746
clk_core network and registers (mW)       18.55               -                   18.22
========================================  ==================  ==================  ==================

The base grade's sign-off (7 threads) ended at 18:04, its drc check having
taken 8,345 s. The 120 MHz grade's was stopped by the kernel's
out-of-memory killer at 16:14 (its main process held 13 GB) while bench
timing runs of the testbench ran beside the two sign-offs. By then it had
passed design, size, structure, bench, antenna, equiv, placement,
crossings, parasitics, electrical, corners, coverage, constrained, clocks,
exceptions, sdc and grid, and read slack and routing open on their pending
rows. Its remaining checks but drc and lvs were run again alone on the same
build, ``signoff run signoff/gadolinite_120.toml --only
macros,power,ir,rtl,gatesim,mutants`` from 18:08 to 18:44, which
read ``SIGNOFF PARTIAL gadolinite_120 (not signed off): 6 passed``. The
goals check, which needs the bench and placement figures, passed in a run
of ``--only bench,placement,goals`` at 18:47 (die area and accepted_pct
100). drc and lvs judge the GDS,
which is the base grade's and passed there. That run gives no verdict of its
own and no ``--record``, so ``runs/signoff.csv`` holds r28's rows for the
base grade and r27's for the 120 MHz grade.

The 120 MHz grade misses setup on two endpoints of bank 5 by 0.010 ns,
0.013 ns in all, against 0.114 ns on five in r27. The worst path runs from
the memory capture register ``u_bank5.capture[43]`` through the merge to
``u_bank5.w_cell[6]``, 7.59 ns of data. The capture register hangs below the
bank's capture gate and is clocked at 2.935 ns, 0.37 ns after the
``w_cell`` register below the pipeline gate (2.562 ns). The path therefore
has 7.58 ns for its 7.59 ns of data: 8.333 ns less 0.37 ns of skew, 0.30 ns
of uncertainty and 0.35 ns of setup, with 0.27 ns of common-path pessimism
given back. The
ECO rounds read -0.026 ns on the routed database and -0.010, -0.015 and
-0.010 ns after rounds 1 to 3. The row stays in ``signoff/pending`` with
this figure.

The worst timing paths of both grades by endpoint group (``make
grade-timing`` and ``make grade-hold``) read the same slack as the sign-off:
the base grade +1.180 ns, the 120 MHz grade -0.010 ns on 2 bank merge
endpoints, hold +0.024 ns in all four modes. The clk_core spread grew from
0.559 to 0.679 ns: its earliest registers arrive at 2.379 ns and its latest
at 3.058 ns, a placement of the new layout that the tree did not even out.
The spread target stays missed.

``make signoff`` ended at 18:40 with ``signoff: 8 passed, 4 failed``:
signoff-run (the stopped grade), check-own (check-current-density-120 for
want of that grade's IR results, and check-header-latency, the listed SG-04
miss), clock-figures and clock-figures-120 (the spread). check-current-density-120
was run again on the rerun's IR results (``make check-current-density-120
CHECK_SIGNOFF_120=build/signoff/gadolinite_120_rest``) and passed, 24.3% at
worst on Metal1.

5 Not run or not checked
========================

* The 120 MHz grade's drc and lvs were not run in r28: both judge the one
  GDS, which the base grade's run passed.
* No release was taken from r28.
* The interface margins of the 120 MHz grade come from a run of its slack
  check alone (``--only slack``, same figures as the stopped run: -0.010 ns
  setup, +0.024 ns hold), since the stopped run wrote no report.
