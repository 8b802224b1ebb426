..
   ============================================================================
   r19.rst
   make signoff from a clean checkout with the rebuilt merge stage
   ============================================================================

==================================================================
r19: make signoff from a clean checkout with the rebuilt merge stage
==================================================================

1 Setup
=======

A fresh clone of commit ecbd11a into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r19 FLOW_CORES=8 SIGNOFF_CORES=8

from 10:52. The clone was neither pulled into nor fast-forwarded. A first
start from 248ad79 was stopped by its process ids in the tree stage,
because that commit still listed the setup rows in ``signoff/pending``, and
sign-off fails a row under which nothing fails (shown by a probe row on the
design check). The release run ``signoff run signoff/gadolinite.toml
--release -j 6 --out build/signoff/release`` ran on the same build from
12:46 to 13:28, beside the sign-off command.

2 Cause and fix
===============

Run r18 missed setup by 0.466 ns on 57 bank merge endpoints. The merge
stage selected the whole source word with one register bit a source,
gathered the cell across the bank's data pins, subtracted before the
product and broadcast the merged cell back to the 64 W registers at the
pins. Commit 248ad79 gathers only the cell, by a lane one-hot registered in
D, forms the blend as one multiply-add and keeps the merged cell in
``w_cell`` until W inserts it (bank notes, sections 1.2 and 1.8). The
trials that chose it are given in the following table (slow corner, after
the tree, the same script on each database).

=====  ===================================================  ===========  ===========
Run    Merge stage                                          Merge slack  Utilization
=====  ===================================================  ===========  ===========
r18    before the change                                    -0.220 ns    52.8%
t1     32 registered cell selects, v w formed in D          +0.45 ns     54.1%
t2     lane one-hot and source bits, both products in M     +0.49 ns     53.3%
t3     t2 with one bit for the write source of another lane +0.50 ns     53.3%
r19    t3's commit                                          +0.500 ns    53.3%
=====  ===================================================  ===========  ===========

t1 was routed and read +0.236 ns of setup after extraction, but its cells
put utilization over the band of 53 +/- 1% (54.2% final), so it was not
taken.

3 Flow
======

The ECO stage read::

    routed    slow  setup_wns_ns    0.520  setup_tns_ns     0.000  hold_wns_ns    0.193
    routed    fast  setup_wns_ns    5.821  setup_tns_ns     0.000  hold_wns_ns    0.009
    repaired  slow  setup_wns_ns    0.512  setup_tns_ns     0.000  hold_wns_ns    0.211
    repaired  fast  setup_wns_ns    5.821  setup_tns_ns     0.000  hold_wns_ns    0.022

and rerouted 12 nets. Synthesis gave 40,954 logic cells and 8,377 flops
(r18: 37,533 and 8,233).

4 Sign-off
==========

The sign-off command ended::

    SIGNOFF FAIL gadolinite (not signed off): 25 passed; failed: rtl, antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its main figures against r18 are given in the following table.

=============================  ==================  ==================
Figure                         r18                 r19
=============================  ==================  ==================
setup, slow corner             -0.466 ns           +0.512 ns
hold, fast corner              +0.014 ns           +0.022 ns
clock slew at typical          61.2 ps             75.4 ps
power of the workload          79.55 mW            80.18 mW
static drop VDD, VSS           0.72%, 0.76%        0.75%, 0.74%
utilization (own check)        52.87%              53.39%
scan chains                    4 x 2,171           4 x 2,207
antenna                        none                1 net, 207.22
rtl                            6 of 6              4 of 6
=============================  ==================  ==================

The worst setup path is now ``u_bank6.u_queue.head[0]`` to the bank 6
SRAM's memory enable. The new misses are::

    fail nets: 1 nets break an antenna rule: scan_enable_buffer_0_230_net on Metal2 at spare_05_01_flop_1/SCE (ratio 207.22, at most 200.00)
    fail registers: 2508 of 8744 registers' next states differ from the RTL: u_bank7.u_bist_collar.check, bank_upd_valid, ...
    fail macros: 753 of 2762 macro inputs differ from the RTL: u_projection.u_sine.u_macro/A_BIST_ADDR[0], ...

The rtl check's list of points holds 8 registers undecided (``w_cell[7]``
of each bank, the top bit of the multiply-add), 3 that differ, 825 without
a partner (announce and clear address registers, the credit counters) and
2505 not matched in consequence. r18's list was empty. equiv (6 of 6) and
gatesim (22 of 22 on the synthesized and final netlists) pass. The cause of
the lost pairing was not traced, and neither miss was fixed in this run.

The release run ended ``SIGNOFF FAIL ... failed: rtl, routing, antenna,
record``; its record check compared with r18's figures, which this run's
``--record`` has since replaced.

The other steps passed: check-own (chains 4 x 2,207, utilization 53.39%,
decap 6.00%, spare groups 224 of 224, current density 41.0% worst on
Metal1), clock-figures, pads-doc, handoff (14 of 14 views read back) and
test-own-checks, which now also fails the hand-off readback on faulty views.
