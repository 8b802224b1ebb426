..
   ============================================================================
   r3.rst
   First run to the GDS, queue depth 8
   ============================================================================

==============================================
r3: first run to the GDS
==============================================

1 Setup
=======

Commit dd2d8fc, queue depth 8 (37,410 logic cells), with the readout delay
lines, the scan output gates and the core sized for 1,030,000 um2 of cells.
Global-route repair was skipped, as the r2 record explains. The run was
taken on from the routed stage with the decap and ECO scripts of later
commits, as each of them failed here.

2 Findings
==========

After the tree the cells took 1,053,101 um2 (53.3% with the macros), and
hold was met with 2,704 delay cells. Setup missed only at the readout
outputs, a reading that mixes the corners (section 3 of the r2 record).

Decap: insert_decap stopped with "bad optional access" when asked for 6% of
the rows at once, and near 5.4% it still placed. Run again in steps, its
drop analysis crashed on the second step (signal 11). The flow now fills
every free site with decap and keeps 6% of those cells in row order::

    [INFO FLW-0870] Decap 206767 um2, 6.00% of 3445542 um2 of rows.

Detailed routing ended with no violation and antenna repair took three
rounds (20, 5, 1, then no violation).

The ECO stage found no setup violation after extraction and eight hold
endpoints (worst -0.066 ns, both corners in one session). Its first form
failed three ways in turn: held new cells were left unplaced (no pin access,
DRT-0073), the router read back wires to off-grid macro and pad pins as
non-orthogonal (DRT-1010), and with those nets routed again it did not
converge (over 400,000 violations after two passes). Routing every signal
net again from a fresh global route converged to no violation, with 145,
21 and 2 antenna violations over the repair rounds.

3 Fixes that followed
=====================

- Decap by filling and thinning, as above.
- The ECO holds only unchanged cells, sets the routing layers as global
  routing does, and after a repair routes every signal net again.

4 Not run
=========

The full sign-off run was made on r5, not on this database.
