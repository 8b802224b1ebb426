.. ============================================================================
.. r26.rst
.. First run of both speed grades on one build
.. ============================================================================

=========================================
Run r26: both grades on one build, 716b44f
=========================================

1 Run
=====

Run r26 was ``make signoff SIGNOFF_ARGS=--record`` at 8 flow threads from a
clean clone of commit 716b44f, the first build closed against the 120 MHz
constraints, with the merge's lane selects, the header's operand selects and
the age plane's output registers beside their pins (runs/t27.rst). The flow
ran from 23:57 to 01:00, and the two sign-off runs, 7 threads each, started
at 01:00 and 01:01.

2 Results
=========

The base grade ended SIGNOFF FAIL, with 26 checks passing, the routing
check's ``tool:`` row open and the clocks check failed on one pin:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 151.14 ps (at most 150), u_ingress.capture_data[1]$_DFF_P_/CLK; 1 of 9180 pins over

The video tree had hung that input capture register, alone, on a level-3
net 343 um from its buffer. Commit c7d3325 gives such a register a buffer
of its own after the tree.

The 120 MHz grade's sign-off was stopped by the kernel's out-of-memory
killer at about 01:20, after its slack, clocks and power checks, when trial
t31 (section 3) and the next build's flow had started beside the two
sign-off runs, whose main processes hold about 13 GB each on 47 GB. Its
slack check had failed on setup, in func and bist alike:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13449 ns (at least 0), u_bank6.select_older[5]$_DFF_P_/Q to u_bank6.w_cell[4]$_DFF_P_/D; 8 of 20062 endpoints miss, by 0.5079 ns in all

``make grade-timing`` on the sign-off parasitics gives the same figures:
three merge endpoints (-0.134 ns) and five header endpoints (-0.062 ns).
Each path is launched late against its capture, 2.975 against 2.534 ns on
the worst merge path and 2.879 against 2.552 ns on the header, because the
launching and capturing registers hang below different clones of one clock
gate. The clk_core spread is 0.520 ns.

The base grade's other figures were setup +1.056 ns slow, +4.20 ns typical,
+5.55 ns fast, hold +0.022 ns, power 56.08 mW, drop 0.47/0.43%, port skew
0.986 ns, utilization 53.47%, 42,521 logic cells, mutants 26 of 30 and 16 of
20, bench 32.0 s of CPU, gatesim 22 of 22, lvs 26 of 26, rtl and equiv 6 of
6. In ``make signoff`` check-own failed on check-header-latency (listed) and
on check-current-density-120 (no IR run of the killed grade), and the clock
figures on the spread.

3 Trial t31
===========

The ECO rounds of commit c7d3325 mend setup on the extracted routes by
sizing and pin swaps only. On a copy of r26's routed database (trial t31,
4 threads) the worst slack at 120 MHz went from -0.134 to -0.111 ns after
one round and -0.113 ns after two, with TNS from -0.508 to -0.223 ns.
Sizing does not reach the skew of the gate clones.
