..
   ============================================================================
   r25.rst
   make signoff from a clean checkout, cloned gate placement
   ============================================================================

==================================================
r25: make signoff from a clean checkout of 559f3fe
==================================================

1 Setup
=======

A fresh clone of commit 559f3fe into an empty folder ran::

    make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r25 FLOW_CORES=8 SIGNOFF_CORES=10

from 19:56. The clone was neither pulled into nor fast-forwarded. Against
r24 (``runs/r24.rst``) the flow moves a cloned clock gate among the
registers it keeps (commit 8343970), and the own netlist benches are built
with Verilator's gate optimization off (commit 5771bb1). RTL, bench and
constraints are r24's. The flow took 40 minutes to the GDS, the sign-off
command ran from 20:36 to 22:18, and the other steps of ``make signoff``
to 22:29. No release run was made from this build; release 1.4 stays
r24's.

2 Results
=========

The sign-off command ended::

    OPEN  routing      5 of 6 items passed, 871 s
    PASS  drc          3 of 3 items passed, 5721 s
    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of the routing check. The other
steps of ``make signoff`` ended ``signoff: 8 passed, 1 failed``, the miss
being the spread in ``make clock-figures``. The own checks passed inside
the run, the BIST netlist check and its failing cases among them. The main
figures against r24 are given in the following table.

==================================  ===============  ===============
Figure                              r24              r25
==================================  ===============  ===============
setup, slow, func and bist          +0.460 ns        +0.445 ns
setup, typical and fast             +3.86, +5.72 ns  +3.89, +5.71 ns
hold, every mode                    +0.024 ns        +0.027 ns
shift port skew (limit 1.2)         1.065 ns         1.072 ns
clock slew, typical                 133.3 ps         137.7 ps
power, full-rate window             56.06 mW         55.92 mW
clk_core network and registers      18.33 mW         18.18 mW
static drop, VDD                    0.47%            0.45%
current density, worst (Metal1)     25.7%            28.7%
hold cells                          80               79
mutants, all and control            86.7%, 80%       86.7%, 80%
bench runs, CPU time in all         31.3 s           28.3 s
arrival spread, slow                0.997 ns         0.498 ns
mean arrival, slow                  2.684 ns         2.648 ns
tree buffers (a figure)             1,577            1,570
==================================  ===============  ===============

The clk_core registers arrive from 2.337 ns (spare flip-flops, as before)
to 2.836 ns (``u_readout.u_gather.b_data``). The spread of 0.498 ns is below
r22's 0.515 ns and r23's 0.524 ns, and still misses the target of 0.300 ns.

3 Not done
==========

- No release run and no renewed hand-off records (pad list, interface
  margins, integration notes, pictures, ``runs/signoff.csv``) were taken
  from this build. The README's targets and release 1.4 stay those of r24.
- The spread target of 0.300 ns stays missed.
