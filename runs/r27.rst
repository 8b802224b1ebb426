.. ============================================================================
.. r27.rst
.. Both speed grades on one build, and release 1.5
.. ============================================================================

==============================================
Run r27: both grades on one build, and release
==============================================

1 Run
=====

Run r27 was ``make signoff SIGNOFF_ARGS=--record`` at 8 flow threads from a
clean clone of commit c7d3325, neither pulled into nor fast-forwarded. It
differs from r26 (runs/r26.rst) in two flow changes: a lone register on a
clock net of buffers far from its driver gets a buffer of its own after the
tree, and the ECO rounds mend setup on the extracted routes by sizing and
pin swaps. The flow ran from 01:22 to 02:35 beside r26's sign-off, and the
two sign-off runs started at 02:36 and 02:37, 7 threads each.

The base grade's sign-off was stopped by the kernel's out-of-memory killer
at 02:46, after its sdc check, when r26's last steps still ran beside the
two new runs (the main process of each sign-off run holds about 13 GB, and
the decks of its drc run add up to 10 GB). Started again at 03:08 with
``make signoff-run-base SIGNOFF_ARGS=--record``, it was stopped at 03:32 by
the same cause while its decks ran beside the 120 MHz grade's, and it ran
a third time from 03:35 at 4 threads. The steps of ``make signoff`` that
read the base grade's sign-off (check-current-density, clock-gating) failed inside
``make signoff`` for want of its results and were run again after it.

2 Results
=========

The verdicts and main figures of both grades are given in the following
table. The 120 MHz grade's timing is against 8.333 ns, the rest of its
figures at its own workload.

========================================  ==================  ==================
Figure                                    Base grade          120 MHz grade
========================================  ==================  ==================
verdict                                   SIGNOFF OPEN        SIGNOFF FAIL
checks passed                             27         26
failed or open                            routing open           slack; routing open
setup, slow corner, func and bist (ns)    +1.076          -0.114 (5 endpoints)
setup, typical and fast corners (ns)      +4.16, +5.55       +3.08, +4.81
hold, fast corner (ns)                    +0.022           +0.022
clock slew at typical (ps)                143.4           143.4
shift port skew (ns)                      0.974           0.974
power of the workload window (mW)         56.08          61.03
static drop, VDD and VSS (%)              0.48, 0.44           0.52, 0.48
bench on the RTL, CPU (s)                 29.0          28.1
accepted_pct                              100                 100
coverage, lines and branches (%)          99.6, 99.4       99.6, 99.2
mutants, all and control                  26 of 30, 16 of 20        26 of 30, 16 of 20
gatesim, rtl, equiv                       22 of 22, 6, 6          22 of 22, 6, 6
========================================  ==================  ==================

The 120 MHz grade misses setup on five merge endpoints of banks 6 and 7, by
0.114 ns at most and 0.250 ns in all. Each is launched by a lane select
register below a later clone of the pipeline's clock gate than the
``w_cell`` register that captures it, 0.33 to 0.44 ns later on the worst
paths, which the sizing of the ECO rounds does not reach. The ECO rounds
went from -0.146 ns on the routed database to -0.106, -0.088 and -0.114 ns,
the third round's new routes taking back what the second had gained, and
the flow keeps the last round. The header's paths, which missed in r26,
are met. The item is listed in ``signoff/pending`` after four attempts (the
120 MHz constraints in the flow, the registered selects of the merge and
header, the age plane's output registers beside their pins, and the ECO
sizing).

The worst setup and hold paths of both grades, with launch and capture
clock latency and endpoint groups, are in runs/r27_paths.rst. The interface
margins of the 120 MHz grade are all positive (``rd_ready_i`` +0.722 ns and
the readout outputs +2.554 ns at the slow corner, doc/interface_margins_120.rst).

The clock tree reads, at the slow corner on the sign-off parasitics, a mean
insertion of 2.746 ns, 12 levels at most, no dummy load, 1,574 buffers and a
spread of 0.559 ns, the same with either grade's constraints; the spread
still misses 0.300 ns. The hold cells number 81.

In ``make signoff``, check-own failed on check-header-latency (listed, the
bench's runs pass with a ninth header cycle) and, for want of the base
grade's results, on check-current-density; the clock figures failed on the
spread in both grades. ``make signoff`` ended 6 passed, 6 failed. Run again
once the base grade's sign-off had ended (05:34), check-current-density
passed (30.2% worst, Metal1), clock-gating passed (clk_core network and
registers 18.22 mW, 123 gates within plan) and both failing cases of the
current density check failed as they must. The rest of ``make signoff``'s
steps (grade-timing, grade-hold, hold-pairs, cell-area, pads-doc, the
hand-off with its readback) passed, and test-own-checks failed only on the
two current density cases that lacked the base grade's results.

3 Release 1.5
=============

Release 1.5 was taken from r27's build, each grade's ``--release`` run after
its sign-off had ended. The 120 MHz grade's (04:28 to 05:24, beside the base
grade's sign-off) reads SIGNOFF FAIL with 27 checks passing, failed on
routing (the ``tool:`` row, which a release does not accept as open) and on
slack (setup -0.114 ns, the same five endpoints); its record check passed
20 of 20 and its mutant check passed with the bench alone. The base grade's
(05:34 to 06:07, alone on the machine) reads SIGNOFF FAIL with 28 checks
passing and only routing failed, on the ``tool:`` row.
