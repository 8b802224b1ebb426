..
   ============================================================================
   r7.rst
   Repair on global-route parasitics, clock drivers and test-mode hold
   ============================================================================

====================================================================
r7: repair on global-route parasitics, clock drivers, test-mode hold
====================================================================

1 Why
=====

Sign-off of r6 read -7.06 ns of setup at the slow corner where the flow's
own check after extraction had read +0.98 ns. Three causes were found on the
r6 databases, each by a probe in a session of its own:

- The ECO stage annotated extraction straight into a session with the slow
  and fast corners loaded, which left the slow corner without parasitics.
  The same extraction through a SPEF file read -5.63 ns on the r6 routed
  database. The ECO stage now writes and reads the SPEF and reports each
  corner.
- The misses sit on BIST sequencer nets that global routing takes around
  bank 6. A nand2_1 in the sequencer drove 87 fF by the placement estimate,
  254 fF by global-route parasitics and 343 fF after extraction (108 fF to
  ground, 236 fF of coupling). Over all signal nets the placement estimate
  agrees with extraction within 4% on average; 93 nets read more than 1.8
  times their estimate, all on paths across a memory.
- Clock leaf buffers of flops in the south strip stood above bank 6,
  440 to 535 um from their sinks, and so did the inverter that the tree
  builder clones for the falling-edge SPI flop: clock slews of up to 430 ps.

A trial repair on the r6 tree with global-route parasitics (repair_design,
then repair_timing -setup) took the slow corner from -5.37 to -0.25 ns
(TNS -274 to -3.5) in 9 minutes.

2 Setup
=======

Worktree at commit 232bb15, with r6's synthesis (the same netlist) and a
fresh placement. New in the flow: setup repaired to a 0.3 ns margin after
the tree, a hold margin of 0.12 ns, leaf clock drivers moved back to the
centre of their sinks, a delay cell on each of the 82 inputs whose driver
has another functional clock (shift times them as same-clock paths), and a
hook after global routing that repairs slew, capacitance and setup on
global-route parasitics.

3 Results
=========

The run was stopped at global routing, twice, and each stop gave a fix:

- After the tree, setup repair ended at +0.05 ns, and the hold repair at the
  0.12 ns margin then put 1,048 delay cells on 2,901 endpoints, many on the
  data pins of the bank merge registers, and setup fell to -1.17 ns (flow
  timing of 4_cts.odb). The hold margin went back to 0.05 ns, but the next
  run (commit d1996f8) still put 1,310 delay cells there, so the margin was
  not the cause; the count rose with the moved clock drivers and the strip's
  new members, and is not yet explained.
- The moved clock drivers were put back above bank 6 by the legalizer: it
  keeps every cell outside the south strip's group out of the strip, so the
  tree's, the repair's and the moved buffers all ended above the memories.
  Cells placed in the strip now join its group before each legalization.
- Global routing read -11.48 ns at the slow corner (the sequencer, split
  across bank 6 as in r6). The hook then stopped at its first repair with
  EST-0104, because the flow's antenna repair had run before it; a probe on
  the same tree reproduced that. Antennas are now repaired in the hook,
  after the resizer.
- With that mended, the resizer stopped with RSZ-3006 on a synchronizer net
  whose load was a dont_touch delay cell. The delay cells are free now.

4 Figures
=========

==========================  ==========================================
Figure                      r7
==========================  ==========================================
setup, slow, after the tree -1.17 ns (placement parasitics, after hold)
hold cells after the tree   1,048 at a 0.12 ns margin
setup, slow, global route   -11.48 ns, TNS -394.7 ns
hold, fast, global route    -0.17 ns
clock drivers moved         26 before repair, 23 after
cross-domain delay cells    82
==========================  ==========================================
