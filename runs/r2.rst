..
   ============================================================================
   r2.rst
   Clock tree with rebuffer chains removed
   ============================================================================

==============================================
r2: clock tree with rebuffer chains removed
==============================================

1 Setup
=======

Commit 41e4f84, queue depth 4: r1 with the scan enable buffer tree (1,170
buffers in four levels), gated clock roots split to fanout 8, and the
rebuffer chains removed after the tree.

2 Findings
==========

After the tree, 170 chained rebuffer cells were removed and setup closed to
-0.149 ns (scan_out_o[3] against its one-cycle budget in func). At global
route the repair started from -4.6 ns and stalled at -1.14 ns on the bank
merge stages, 712 endpoints, and the run was stopped.

The stalled path starts at a history register whose output runs through
three dlygate4sd3 cells (1.95 ns) before it splits to the merge logic and
to the SCD pin of the next flop on its scan chain::

    u_bank4.older_data[48]$_DFF_P_/Q  ->  hold12280, hold12023, hold12281
    hold12281  ->  u_bank4.w_data[61]$_DFF_P_/SCD, _42063_/A2 (merge)

The hold repair fixed the scan path on the shared part of the net, so the
functional path carries the delay too.

3 Fixes that followed
=====================

- Repair on global-route parasitics is skipped. Timing is judged after
  extraction and mended by an ECO stage on the routed database.
- The forwarded-clock ports are left out of flow repair for setup as well
  as hold, since their figures mix the corners in one session.

4 Not run
=========

Detailed routing, the GDS and sign-off were not reached.
