..
   ============================================================================
   r6.rst
   Sign-off misses of r5 mended in the flow
   ============================================================================

==============================================
r6: sign-off misses of r5 mended in the flow
==============================================

1 Setup
=======

Commit ac9828e, with the density fill of commit f16936b: spare groups on a
stretch nearest the middle of their square and in the south strip's region,
supplies connected before cells are marked dont_touch, slew and capacitance
repaired with a 40% margin after the tree, the shift tester timing and the
shift reset case analysis. The flow took about 65 minutes on 8 threads.

The sign-off command ran on it without the checks that read only the
sources (lock, design, bench, coverage, mutants, rtl, gatesim) and without
drc and lvs, which r5 had passed or nearly passed and which take over an
hour between them. Those figures stand from r5.

2 Results
=========

The flow's reading after extraction, both corners in one session::

    extracted  setup_wns_ns    0.984  setup_tns_ns     0.000  hold_wns_ns   -0.072

The following table compares the two runs.

=======================  ===========================  ===========================
Figure                   r5                           r6
=======================  ===========================  ===========================
supply pins on no net    4,708                        none (grid passes)
static IR drop           not measured                 0.82% (limit 1.6%)
power, workload          not measured                 77.8 mW
slew misses              205 pins, worst 3.48 ns      52 pins, worst 3.66 ns
capacitance misses       46 pins                      31 pins
setup, slow, func        -6.26 ns, 309 endpoints      -7.06 ns, 187 endpoints
setup, typical, func     not read                     +0.13 ns
hold, fast, func         met                          -0.005 ns, 2 endpoints
shift timing             -2.30 ns hold, -0.95 ns      -0.07 ns hold, 8 endpoints
                         removal, -0.67 ns output
clock slew, typical      367 ps, 17 pins              430 ps, 40 pins
spare groups in place    176 of 224 squares           215 of 224 squares
utilization (own check)  52.96%                       52.94%
=======================  ===========================  ===========================

The setup misses are on the BIST sequencer, whose nets still carry
400 to 470 fF on flops and small gates: the BIST bus runs from the south
strip to all ten macros. Setup at the typical and fast corners is met.

3 Not mended
============

The BIST nets need sizing on routed parasitics, which the flow does not do
yet: repair on global-route parasitics was skipped (r2) and the ECO repair
form failed (r3). The clock slew grew where legalization after the tree's
repair moved flops away from their leaf buffers. Supply current density is
under 70% of the limit on every judged segment, but the own check cannot
match some segments to a wire and so fails.
