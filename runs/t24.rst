.. ============================================================================
.. t24.rst
.. Placed trials of the clock gated RTL
.. ============================================================================

======================================
Trials t23 and t24: clock gates placed
======================================

1 Purpose
=========

The clock gates of the clocking notes, section 8, were placed and their tree
built before the RTL was final, to read the tree figures and the hold repair
against run r22. Both trials ran the flow of the repository from synthesis to
global routing at 8 threads, each in a clone of its own.

2 Trial t23
===========

Trial t23 placed the first gated RTL, with 202 gates: five more a bank, the
ingress FIFO entries on clk_video, the SPI request register on clk_spi, and
the site table, projection header, stepper and register file in many small
groups. The tree builder stopped twice:

- With three bank gates of more than 64 registers (two levels below the
  gate's buffer), a leaf box got 14 local roots, over the fanout of 8
  (FLW-0907). The tree now clones such a gate, one clone a group of at most
  64 registers, on the same enable.
- With the clones, one box still had 10 local roots, because each small gate
  enters as a branch of its own. The tree now hangs the local roots of such a
  box under several buffers side by side at the box's centre, all children
  of its parent node, so their depth does not change.

The tree then built, with 1,700 buffers and 43 clones, and the hold repair
after it added 165 cells (r22: 85). Synthesis gave 556 more flip-flops than
r22. The announce addresses (70 to 440) and the BIST collar bus registers
(150 more) had been one copy for all eight banks, which per-bank gates split.
Both went back to the free clock. The clk_video and clk_spi gates were
removed, the small groups were merged onto shared gates, and the stepper
(93.1% and 88.9% enable duty) went back to the free clock, which left 123
gates.

3 Trial t24
===========

Trial t24 ran commit ``bc34169``, the RTL of the closure run. The figures
against r22's flow are given in the following table.

=========================================  ==============  ==============
Figure                                     r22             t24
=========================================  ==============  ==============
flip-flops after synthesis                 8,515           8,544
clock gates (clones)                       72 (0)          123 (45)
registers behind gates                     3,104           7,200
clk_core tree buffers after the tree       1,454           1,556
arrivals after the tree, slow (ns)         2.577 to 3.008  2.549 to 3.000
mean arrival after the tree, slow (ns)     2.805           2.841
hold cells after the tree                  85              45
global route, slow setup after repair      -0.414 ns       -0.310 ns
global route, fast hold                    -0.004 ns       +0.038 ns
global route overflow                      0               0
=========================================  ==============  ==============

The tree buffers rise by 102, because each of the 168 gates and clones
drives one buffer beside it, against 72 in r22. The spread after the tree
grows from 0.431 to 0.451 ns. Setup and hold at global routing are better
than r22's. One leaf box (``clock_tree_h0011``, the projection and control
corner) hangs its local roots under seven buffers. The trial was stopped in
detailed routing once the closure run r23 had started on the same flow.
