..
   ============================================================================
   place_01.rst
   First full-size run through detailed placement
   ============================================================================

===============================================
place_01: first full-size run through placement
===============================================

1 Run
=====

The full RTL went through synthesis, floorplan with pad ring, macro rows, power
grid, scan replacement, global placement with chain stitching and detailed
placement, with ``make place`` on 8 threads. The bank RTL was the draft before
its first commit. The run took 9 min 57 s, of which global placement took
113 s and the placement repair 281 s.

2 Results
=========

The synthesized netlist is counted in the following table (``1_cell_count.txt``).

=================  =======  ==========
Group              Cells    Area (um2)
=================  =======  ==========
flops              8,220    402,688
combinational      36,028   316,583
logic cells        44,248   719,271
buffers            13,690   128,494
=================  =======  ==========

The 44,248 logic cells are 38% above the plan's 32,000. The bank revision
committed as 1cb0dad brought them to 37,377 (place_02), still 17% above.

The floorplan checks passed after the rerun on that revision: utilization
53.3% (0.880 mm2 of cells with 2.516 mm2 of macros on a 6.373 mm2 core), die
3,210 um square with at least 340.98 um from core to die, no cell or row in a
40 um halo, every macro in its planned orientation, all 76 pads on their edges,
and four chains of 2,055 flops.

Timing at the slow corner in func, from ``3_timing.rpt``::

    slow   setup_wns_ns   -5.632  setup_tns_ns  -1569.311  hold_wns_ns   -0.422
    fast   setup_wns_ns   -2.605  setup_tns_ns    -43.520  hold_wns_ns   -0.181

3 Diagnosis
===========

The worst endpoints are the readout outputs against clk_readout::

    rd_data_o[0] (output)                   9.75   15.38   -5.63 (VIOLATED)

The path is 0.37 ns clock to output, two buffers and 4.86 ns through the
output pad into 10 pF. With ideal clocks the timer launches on the core edge
at 9.523 ns, one cycle after the edge that raises rd_clk_o, and counts no
latency of the forwarded clock to its pin. Both follow from the constraints,
which give no multicycle relation between clk_core and clk_readout. Later
runs show the same effect on rd_ready_i, captured at the next core edge with
-1.00 ns (place_04). The flow
check also fails on two unconstrained endpoints, the forwarded clock ports
rd_clk_o and vid_clk_o, which carry no output delay.

Among core registers, the first full-size run showed long nets of the
smallest buffers, because the stock placement step repairs only slew and
capacitance. A setup repair before legalization was added for this run, and a
second one on the legal placement followed (place_04).

4 Not checked
=============

No clock tree, global route or detailed route was run, so hold, congestion
after routing and DRC are open. Congestion was judged from the placer's
estimate only: the corridors show no hot spot in the RUDY map.
