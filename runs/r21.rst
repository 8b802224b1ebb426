..
   ============================================================================
   r21.rst
   make signoff from a clean checkout with the floorplan clock tree
   ============================================================================

==================================================================
r21: make signoff from a clean checkout with the floorplan clock tree
==================================================================

1 Setup
=======

A fresh clone of commit 5374b98 into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r21 FLOW_CORES=8 SIGNOFF_CORES=8

from 23:01. The clone was neither pulled into nor fast-forwarded. The RTL
is r20's. The run is the first with the clk_core tree that the flow builds
itself (clocking notes, section 7.3; trials in ``runs/t21.rst``), clock
nets on Metal4 and Metal5, scan chains stitched again in tree order, and
the power check over the workload's traffic window. The flow took 46
minutes to the GDS (detailed routing 18 minutes, against 43 in r20), and
the sign-off command ran from 00:03.

2 Flow
======

The flow's slack at each stage is given in the following table, in ns at
the slow corner for setup and at the fast corner for hold. The stages up to
global routing equal those of trial t21f, which ran on the same placement.

=============================  ==================  ==================
Stage                          r20                 r21
=============================  ==================  ==================
after the tree (margin 0.3)    +0.301              +0.432
global route, after repair     -0.350              -0.338
routed, extracted              +0.479, hold +0.022 +0.522, hold -0.111
after the ECO stage            unchanged           +0.514, hold +0.017
=============================  ==================  ==================

The hold repair after the tree added 63 delay cells and the cross-domain
step 26 (r20: 902 and 92). On the routed database the fast corner read
-0.111 ns of hold on 108 endpoints, so the ECO stage repaired them with
130 delay cells and rerouted 260 nets. Detailed routing ended with no
violation after seven passes, and the antenna rounds left 16 and then no
violation. Global routing had no overflow.

3 Sign-off
==========

The sign-off command (``signoff run signoff/gadolinite.toml -j 8 --out
build/signoff/gadolinite --record``, from 00:03 to 02:04, drc 7,180 s)
ended::

    FAIL  clocks       26 of 27 items passed, 475 s
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2431 ns (at most 1.2), u_spi.spi_miso$_DFF_NN0_/CLK at 3.923, mean 2.68; 1 of 53 port registers over
    OPEN  routing      5 of 6 items passed, 1103 s
    SIGNOFF FAIL gadolinite (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The falling-edge SPI flip-flop heads chain 1, so it is a port register of
the shift mode, where the SPI domain takes ``clk_i`` through its clock
multiplexer. The multiplexer's test input entered the tree three stages
above the registers, level with the memories, and the multiplexer, the SPI
tree and the inverter of the falling edge came below it. r20 met the limit,
whose reference is the clk_core mean, 0.17 ns later there. The routing row
is the ``tool:`` row of ``signoff/pending``, tried again with signoff 1.6d
on this layout with the same result. Every other check passed; the
figures are given in the following table.

==============================  ==================  ==================
Figure                          r20                 r21
==============================  ==================  ==================
setup, slow corner              +0.479 ns           +0.514 ns
setup, typical and fast         +3.84, +5.62 ns     +3.89, +5.64 ns
hold, fast corner               +0.022 ns           +0.017 ns
clock slew at typical           88.0 ps             119.9 ps
power, full-rate window         94.65 mW            74.03 mW
clock network, same window      33.04 mW            12.73 mW
static drop VDD, VSS (window)   0.83%, 0.87%        0.61%, 0.63%
utilization (own check)         53.61%              52.23%
scan chains                     4 x 2,241           4 x 2,241
drc, lvs                        clean, 26 of 26     clean, 26 of 26
rtl, equiv, gatesim             6, 6, 22            6, 6, 22
coverage, lines and branches    99.6%, 99.4%        99.6%, 99.4%
mutants, all and control        86.7%, 80%          86.7%, 80%
==============================  ==================  ==================

The power column of r20 is its build read again over the window. The other
``make signoff`` steps ended ``signoff: 6 passed, 2 failed`` (signoff-run
and clock-figures): check-own passed (scan shift through the four chains
on the final netlist, four-state reset, BIST on the netlist, utilization,
decap 6.00%, spare groups 224 of 224, current density 41.7% on Metal1, top
layer), as did hold-pairs, clock-gating, pads-doc, handoff (14 of 14 views
read back) and test-own-checks.

4 Clock tree
============

``make clock-figures`` on the sign-off's parasitics gave the following
figures for the clk_core registers, in ns.

========  ========  =====  =====  =====  ======  ======  ==================
Run       Corner    Min    Mean   Max    Spread  Levels  Buffers, dummies
========  ========  =====  =====  =====  ======  ======  ==================
r20       slow      2.600  2.818  3.219  0.619   12-18   2,191, 558
r21       slow      2.454  2.653  3.129  0.675   11-12   1,390, 0
r21       fast      1.100  1.188  1.501  0.401   11-12   1,390, 0
========  ========  =====  =====  =====  ======  ======  ==================

Its targets read::

    dummies    PASS  0 dummy loads on the clk_core tree, target at most 0
    buffers    PASS  1390 clk_core tree buffers and dummy loads (1390 and 0), target at most 1533
    levels     PASS  0 of 8538 clk_core registers deeper than 12 levels, up to 12 at u_registers.u_req_sync.sync_out$_DFF_PN0_/CLK
    spread     FAIL  clk_core registers arrive 2.454 to 3.129 ns, spread 0.675 ns, target at most 0.300 ns
    insertion  PASS  mean arrival of the clk_core registers 2.6527 ns, target below 2.818 ns

The memory clock pins lead the register mean by 0.16 to 0.55 ns. The same
script on the flow's own extraction of the repaired database read the same
figures. The cause of the spread, two boxes of the H-tree that join the
south strip with corridor B across the memory row, is given in
``runs/t22.rst``, and the picture ``runs/r21_clock_tree.png`` shows their
nets running round the row.

5 Hold cells and area
=====================

``make hold-pairs`` (report ``runs/r21_hold_pairs.txt``) finds 219 hold
cells in 209 chains (r20: 994): 63 of the repair after the tree, 26
cross-domain delay cells and 130 of the ECO stage. Their worst paths end on
data pins of the memories and registers, 64 on register data inputs and 14
on scan inputs (r20: 235 and 625). The largest group copies the history
into ``w_base`` in banks 5 and 7, whose capture clock comes 0.23 to 0.25 ns
late: those registers lie in the late boxes beside the memory row of
section 4. The
clk_core registers sit 11 (gated) and 12 (ungated) levels from the port.
``make cell-area`` on the final database gave 1,469 clock tree buffers and
inverters of every clock (28,105 um2; r20 2,277 and 100,153 um2), no dummy
load (r20 570, 8,299 um2), 219 hold cells (3,576 um2; r20 16,232 um2) and
1,059,301 um2 of cells without decap and fill (r20 1,152,291 um2).

6 Not done
==========

- Release 1.2 was not taken, since the run did not read SIGNOFF OPEN.
- The spread target is missed after three attempts (``runs/t21.rst`` and
  ``runs/t22.rst``).
- The fixes of trial t22 have not been through a full sign-off.
