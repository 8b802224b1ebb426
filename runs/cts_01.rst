..
   ============================================================================
   cts_01.rst
   Clock tree trials on the place_07 database
   ============================================================================

===========================================
cts_01: clock tree trials on place_07
===========================================

1 Cause
=======

The first clock tree on the place_07 database (commit 2881346) was built with
leaf clusters of 8 sinks, a cluster diameter of 60 um and root buffers every
100 um. The core register tree came out 16 to 17 levels deep, with 760 leaf
buffers and 486 dummy loads. Its registers were clocked between 3.49 and
4.69 ns, so setup lost up to 2.6 ns of skew::

    Clock clk_core
       4.68 source latency u_bank3.w_data[21]$_DFF_P_/CLK ^
      -2.25 target latency u_bank3.u_sram.u_macro/A_CLK ^
       0.30 clock uncertainty
      -0.14 CRPR
    --------------
       2.59 setup skew

2 Trials
========

Four trees were built from the same placed database, each without timing
repair, and timed with placement parasitics at both corners. The spread is
that of the core registers outside the clock gates (clk_core_regs).

======================================  =======  ==========  ========  ========
Tree options                            depth    mean (ns)   spread    WNS (ns)
======================================  =======  ==========  ========  ========
8 sinks, 60 um, buffers every 100 um    16-17    3.57        1.20      -1.55
8 sinks, 100 um, buffers every 200 um   12-13    3.17        0.85      -0.95
8 sinks, buffers every 150 um, levels   16-17    3.51        n/a       -1.38
  balanced
8 sinks, 80 um, 150 um, two levels,     14-16    3.50        n/a       -1.38
  buf_8 and buf_16
======================================  =======  ==========  ========  ========

3 Decision
==========

The flow takes 200 um between root buffers and a leaf cluster diameter of
100 um. Fewer levels give less insertion delay, and less of it to spread.
The memory clock pins came out 2.33 to 2.82 ns late in that tree, about
0.4 to 0.9 ns ahead of the bank registers, which is near the 0.7 ns lead
that the specification asks for. No pin was moved.

4 Not checked
=============

Hold and the gated clock branches were not judged separately. The trial
trees were not routed.
