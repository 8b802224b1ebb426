..
   ============================================================================
   r1.rst
   First run past placement: clock tree and global routing
   ============================================================================

==============================================
r1: first run past placement
==============================================

1 Setup
=======

Commit 321c0f6 at queue depth 4, with the flow extended past placement:
spare groups on the 150 um grid before the chains are stitched, the clock
tree at 200 um root-buffer spacing (cts_01), repair after the tree, tracks
on the cell grid, and decap before detailed routing. 202 spare groups were
placed and the chains came out at 4 x 1,908 flops.

2 Findings
==========

After the tree and its repair, setup closed to -0.617 ns and hold was met
with 2,714 delay cells (+1.3% area)::

    final |  16 |  128 |  248 | 0 | 173 | +0.1% | -0.617 | -3.2 | -12.8 | 41 | u_bank3.w_data\[63\]$_DFF_P_/D
    final |   0 | 2714 |   0 | +1.3% |  0.050 |  0.000 | u_distribution.bank_upd_entry[121]$_DFFE_PP_/SCD

The worst path, a bank merge stage, ran through 44 single-load buf_1
rebuffer cells in a row, 4.5 ns of the 9.5 ns cycle. Without them the path
had about 3.8 ns to spare.

Global routing had no overflow on any layer (Metal2 24.9%, Metal3 20.7%,
Metal4 7.7%, Metal5 6.0% used). Its repair on global-route parasitics read
-1.07 ns and did not gain in over 1,100 passes, so the run was stopped.

The scan enable net had 7,632 loads: case analysis holds it in every mode,
and repair leaves a constant net alone. Two gated clock roots had 32 loads.

Hold at the readout outputs, timed one corner at a time, missed by 2.0 ns at
the slow corner and 1.25 ns at the fast one, with 8.6 ns of setup to spare:
the data and rd_clk_o leave on one core edge, and the output pad falls about
1 ns faster than it rises.

3 Fixes that followed
=====================

- Rebuffer chains are removed after the tree as well as after placement.
- The scan enable gets a buffer tree of fanout 8 by script, and clock nets
  over fanout 8 are split after the tree.
- Each readout output passes six delay cells to its pad.
- The core is sized for the cell area after the tree and repair (920,000 um2
  at depth 4 in this run, from 792,000 placed).

4 Not run
=========

Detailed routing, the GDS and sign-off were not reached.
