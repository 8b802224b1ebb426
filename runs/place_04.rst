..
   ============================================================================
   place_04.rst
   Setup repair on the legal placement
   ============================================================================

=========================================
place_04: setup repair after legalization
=========================================

1 Cause
=======

With one setup repair before legalization (place_02), clk_core register paths
ended at -3.08 ns. The worst ran from the age plane's BIST collar through
single-drive cells on long wires::

    _75214_/Y (sg13g2_o21ai_1)   cap 0.16 pF   slew 2.32 ns   delay 1.76 ns

The repair had worked from global placement, and it spent its passes on the
readout outputs, which no sizing can mend (place_01). It ended with 475 of 893
endpoints still failing.

2 Fix
=====

A second setup repair now runs on the legal placement, after which every
rebuffer cell whose only load is another rebuffer is removed, and the cells are
legalized again (``place_detail.tcl``). The removal took out 81 cells. Its
first trial found four single-load rebuffers in a row on a bank merge path,
0.4 ns of pure delay.

3 Results
=========

The three runs on the same RTL (1cb0dad, 37,377 logic cells) compare as
follows, at the slow corner in func.

============================  ========  ========  ========
Figure                        place_02  place_03  place_04
============================  ========  ========  ========
second repair                 no        yes       yes
rebuffer chains removed       no        no        yes
WNS, all groups (ns)          -5.572    -5.589    -5.589
TNS (ns)                      -551.1    -170.3    -161.9
clk_core register WNS (ns)    -3.08     -0.88     -0.85
crossing max_delay WNS (ns)   -0.11     +1.69     +1.69
cell area (um2)               880,307             882,421
run time (s)                  566       621       642
============================  ========  ========  ========

The remaining worst register path is the bank merge stage::

    u_bank2.w_data[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.84    9.69   -0.85 (VIOLATED)

It holds about 7.5 ns of gates after the fan-out buffers of the merge select,
against the 6.0 ns that synthesis alone gives. The target for the placed
design is -0.48 ns, so 0.37 ns is still missing on the banks. The readout
outputs (-5.59 ns) and rd_ready_i (-1.00 ns) are constraint questions
(place_01) and are not counted in that figure.

4 Not checked
=============

Hold (-0.17 ns at the fast corner) is computed with ideal clocks and means
nothing before the clock tree. No routing was run.
