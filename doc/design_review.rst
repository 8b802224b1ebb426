.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

============================
Gadolinite-RSC design review
============================

1 Scope
=======

The plan was reviewed twice against the customer's requirements by reviewers
who had no part in it, once before any design work and once after. Each finding
below was shown with a concrete failing case. The table gives the case, its
severity, the fix that the specification now carries, and the test or run that
covers it. Bench runs are named by their ``+test=`` plusarg and described in
the verification plan.

2 Findings
==========

The findings of both reviews are listed in the following table.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Cover
======  ========  ==========================================================  ==========================================================  ==========================================
DR-01   serious   A same-word update one or two cycles behind a read finds    Write exactly three cycles after the read. M takes the      bank pipeline model; bench ``forwarding``
                  no copy at M and merges into stale data.                    youngest older copy from W or a two-word history.
DR-02   serious   A six-cycle credit loop limits depth 4 to 0.67 updates a    One registered hop each way, so the loop is at most four    bank pipeline model (credit invariant);
                  cycle, and rays into far banks pause the port.              cycles and any depth from 4 to 12 holds the rate.           bench ``rate``
DR-03   serious   The header engine cannot run ahead of a sweep, so short     Header latency of at most eight cycles, and a stated        bench ``workload`` (accepted_pct 100),
                  sweeps back up and the FIFO pauses.                         minimum of 40 data words a sweep for full rate.             bench ``framing`` (8-word sweeps)
DR-04   serious   A reset of one domain leaves the FIFO pointers apart and    Both FIFO ends reset when either domain resets, pause       ingress model; bench ``resets``
                  replays or loses words.                                     held until both are out, words discarded to a header.
DR-05   serious   The SPI request toggle, reset by chip select or by the      Toggle, its synchronizer and edge detector reset only by    bench ``resets`` (sine table written
                  core reset alone, makes the core act twice or replay.       rst_n_i.                                                    across a core reset, read back once)
DR-06   serious   Scan shift resets domains through synchronizers and soft    In test mode every reset is rst_n_i, held high in shift.    scan shift simulation on the final
                  reset bits, and spare flops were off the chains.            Spare flops are stitched, and the four chains are equal.    netlist; CI floorplan and scan check
DR-07   serious   An SPI read has half an sclk cycle to cross into the core   48-bit frame with eight turnaround clocks and a reply       bench ``registers`` (status polled as BIST
                  and back, so BIST status can be stale.                      toggle sampled on sclk edges.                               ends); crossings check
DR-08   serious   The cell budget leaves out spares, hold repair and the      The 32,000 counts synthesized logic cells. SRAM clock       first synthesis count in the run records;
                  tree, and SRAM input hold needs 0.7 ns a net.               pins are clocked about 0.7 ns early.                        hold at both corners in the first full pass
DR-09   serious   rd_ready_i has 3.6 ns, not 10.5 ns, to its register.        rd_ready_i registered at the pad; ready gates only local    sign-off timing of rd_ready_i in func;
                                                                              registers.                                                  bench ``readout_ready``
DR-10   serious   A 3.1 mm die cannot hold the core and the pad ring.         The die is derived from the core, about 3.2 mm.             floorplan script's check; CI floorplan check
DR-11   minor     A readout read held behind a same-word run reorders the     Readout announces reads a fixed time ahead, and the bank    bank pipeline model; bench ``readout_ready``
                  return chain.                                               keeps the slot free.
DR-12   minor     Age taken modulo 256 is one too high across the epoch       Add 255 when the epoch is below the stamp.                  bench ``age``
                  wrap.
DR-13   minor     A delayed age-plane read collides again with the next       A read is held while port A writes the same word.           bench ``age``
                  stamp write to the same word.
DR-14   minor     The SRAM read margin and input pad delays were stated too   Budgets corrected; DOUT registers within about 50 um of     placed timing of the DOUT paths
                  kindly.                                                     the pins.
SR-1    serious   A revisit of word A eight cycles later finds A in the       Skip the read only when the same word entered R in the      bank pipeline model; bench ``forwarding``
                  history at R but gone at M, and merges with the D           previous three cycles, which are always in W or the
                  register, which never read A.                               history at M.
SR-2    serious   Soft resets asserted asynchronously into running logic      Soft-reset assertion synchronized in each domain; SRAMs     bench ``reset_min``
                  lose credits, corrupt the sine table and cut a runt on      disabled one cycle before a core reset; the rd_clk_o
                  rd_clk_o.                                                   divider reset only by rst_n_i.
SR-3    serious   After a reset, header word 1 of a sweep whose word 0 was    A sweep starts only on a run of exactly two header words;   ingress model; bench ``framing``
                  lost is taken as word 0, and the sweep is painted with      any other run is discarded and flagged.
                  another site's settings.
SR-4    serious   With ready falling, the output register has already         Ready sampled at one rd_clk_o edge permits the transfer     bench ``readout_ready``
                  advanced, and announced reads overrun a two-entry buffer.   at the next; reads are announced only against reserved
                                                                              output FIFO space.
SR-5    serious   A clear leaves old words in the forwarding history, races   Clear holds the projection and readout, drains queues,      bank pipeline model; bench ``clear``
                  updates in flight, and cannot share the port with           pipelines and announced reads, invalidates the history,
                  readout.                                                    then clears and resumes.
SR-6    minor     The scrubber zeroes a stamp that the projection renewed     A pending scrub write is cancelled when the projection      bench ``age``
                  between the scrub read and its write.                       writes that stamp in between.
======  ========  ==========================================================  ==========================================================  ==========================================

3 Review of the clock gating plan
=================================

The plan to gate the idle clk_core register groups was read once against the
specification, the bank, control and clocking notes and the RTL. Its findings
are listed in the following table, with the check or run that covers each.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Cover
======  ========  ==========================================================  ==========================================================  ==========================================
CG-01   serious   A capture register gated on an update in flight keeps a     Each memory capture is gated by a registered copy of its    bench ``readout_ready``, ``workload``,
                  stale word for the readout, the SPI read-back and the       memory's read from every source (functional, readout,       ``registers``, ``age``, ``bist`` on the
                  BIST compare.                                               SPI, BIST); the return data by the valid that it passes.    RTL and both netlists; make
                                                                                                                                          check-bist-netlist (a stuck cell in one
                                                                                                                                          memory of each kind)
CG-02   serious   An enable of BIST running misses the done pulse and the     Each enable covers every cycle in which its group takes a   make check-bist-netlist, item
                  collar's delayed enable, so a second BIST reports the       new value: start, busy or done in the BIST controller; the  bist_two_runs (two BISTs after one reset,
                  first result and the block hangs the clear.                 bank collars stay on the free clock.                        stuck cell in the second only); bench
                                                                                                                                          ``bist`` (two BISTs after one reset)
CG-03   serious   A gate left open or an enable widened passes every          The clock gating report judges each gate's passed share     make clock-gating; make test-own-checks
                  function check and shows only in the total power.           against its planned enable duty (make clock-gate-plan)      (case with one enable tied high)
                                                                              within 3 points plus 10% of the plan.
CG-04   minor     A spare flip-flop behind a gate tied low has no clock for   The spare flip-flops stay ungated on the tree.              make clock-gating (spare flops row of the
                  a metal ECO.                                                                                                            ungated registers)
CG-05   minor     Copies between registers under different gates cost hold    Adjacent stages share a gate (bank D, M and W; projection   make hold-pairs on the placed trial and
                  cells.                                                      header; register file); the tree clones a gate of more      the closure run (at most 300 hold cells)
                                                                              than 64 registers beside its loads.
======  ========  ==========================================================  ==========================================================  ==========================================

4 Review of the clock-gated RTL
===============================

The 123 clock gates of release 1.3 were read against their registers'
next-state logic, the SRAM models' read behaviour and the clocking notes,
section 8, in ordinary operation and at mode changes. No gate was found to
miss a load. The SPI, ingress, scrubber, epoch, stale, divider, merge,
credits and stepper modules were not read. The two findings are listed in
the following table.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Cover
======  ========  ==========================================================  ==========================================================  ==========================================
CR-01   minor     ``rd_address`` and ``age_word`` of ``gad_readout_address``  The reset assignments leave the first process, so the       make lint (fails on the file as it stood,
                  are reset in one ``always_ff`` process and written by the   gated process is the only writer.                           MULTIDRIVEN); rtl and equiv checks of
                  gated one. Another tool may keep the other writer.                                                                      the final netlist
CR-02   serious   Readout with the video input disabled, two BISTs after one  The three cases are checks of the bench's ``bist`` run,     bench ``bist``, each check seen failing
                  reset and STATUS.idle during a streaming sweep are not      and the extra bench is removed, so the mutant check at a    on its planted fault (verification plan,
                  runs of the main bench, and the last is caught only by an   release counts them.                                        section 6); mutant check at release with
                  extra bench, which a release does not count.                                                                            the bench alone; coverage
======  ========  ==========================================================  ==========================================================  ==========================================

5 Review of release 1.4
=======================

The layout and the RTL of release 1.4 were read, and no flow was run. The
three findings are listed in the following table.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Cover
======  ========  ==========================================================  ==========================================================  ==========================================
RR-01   minor     No worst path of a final run is committed, so a slack in a  Short excerpts of each grade's sign-off: the ten worst      run record of the closure run
                  run record cannot be traced to its path, its clock          setup paths at the slow corner in func and bist, and the
                  latencies or its endpoint group.                            five worst hold paths at the fast corner, each with launch
                                                                              and capture clock latency and endpoint group named.
RR-02   minor     The enables of the register file, the site table and the    Not taken. With the terms removed, random starts of the     bench on the RTL from 3,000 random starts
                  BIST sequencer keep a reset term, against the clocking      RTL in which the core reset has no falling edge leave the   (clocking notes, section 8.1)
                  notes, section 8.1, so the three gates stay open while a    three groups at their start values, and seeds 65, 82,
                  reset is held.                                              144, 1006 and 2253 failed bench runs. The terms stay.
RR-03   minor     ``gad_ingress`` uses ``pause`` before its declaration,      ``pause`` is declared ahead of its first use.               make lint, which reads the RTL without the
                  which ``read_slang`` accepts only in its compatibility                                                                  compatibility mode
                  mode.
======  ========  ==========================================================  ==========================================================  ==========================================

From a random start the core reset can already be low when ``rst_n_i``
falls, and it then has no falling edge in simulation. Without their reset
terms the gated groups of RR-02 would keep their start values, which the
sign-off's gate-level runs from random states could meet (clocking notes,
section 8.1).

6 Review of the speed grade plan
================================

The plan for signing the released die off at 120 MHz was read against the
requirements, the locked limits, the constraints, the design notes and runs
r19 to r25. Its five findings are listed in the following table, with the
check or run that covers each.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Cover
======  ========  ==========================================================  ==========================================================  ==========================================
SG-01   serious   The merge budget counted the arithmetic alone. The merge    No stage inside the loop. A new stage could go only         placed timing of the merge at 120 MHz
                  is a one-cycle loop through ``w_cell``, so a stage inside   between the cell gather and the arithmetic, with the        (trial and closure run records); bench
                  it halves the merge rate, and a ray along y then pauses     ``w_cell`` bypass after it.                                 ``rate`` and ``forwarding`` at 105 MHz
                  the port at 105 MHz.
SG-02   serious   A fourth cycle from read to write collides with the         If a fourth cycle is added, the readout announces a cycle   bank pipeline protocol model (make model);
                  reserved readout read. Pops are blocked from a + 1 + p      earlier or the bank reads at a + 5 + p, the read-skip       bench ``readout_ready``, ``forwarding``
                  (integration notes, section 3.3) because a pop at t         window and the history widen, and the bank protocol model   and ``rate`` at both grades
                  writes at t + 3, so with a fourth cycle an unblocked pop    is run again.
                  writes into the reserved slot.
SG-03   serious   Paths into the SRAM pins were left out of the budget, and   A budget row for them. Where one fails, the pin is driven   failing endpoints of the trial by group
                  the early SRAM clock costs them 0.6 to 1.3 ns.              from a register beside the macro, decided a cycle ahead.    (make grade-timing); placed timing of the
                                                                                                                                          SRAM input paths
SG-04   serious   An extra header cycle breaks sweeps of 40 data words at     The header keeps eight cycles, and logic is moved between   make check-header-latency, which fails:
                  105 MHz.                                                    its stages (the multiplier's operand selects are            with a ninth header cycle planted,
                                                                              registered a stage earlier).                                ``workload`` and ``rate`` still pass at
                                                                                                                                          105 MHz with accepted_pct 100, so the
                                                                                                                                          eight-cycle bound has no cover (listed)
SG-05   serious   The crossing bounds of 9.5 ns exceed the 8.333 ns period,   One bound of 8.0 ns in both grades, below the shorter core  make check-grades and its failing cases
                  so the bits of a Gray pointer can skew by more than a core  period.                                                     (test-own-grades, test-own-grades_bound);
                  period.                                                                                                                 sign-off crossings and exceptions checks
                                                                                                                                          of both grades
======  ========  ==========================================================  ==========================================================  ==========================================

The cover of SG-04 is missing. A word waiting in the ingress FIFO lets the
header of the next sweep start while the stepper still runs the previous
one, so sweeps of 40 data words keep full rate up to ten header cycles at
105 MHz (front-end notes, section 2.3). With a ninth cycle planted, the
workload and rate runs pass. With a tenth, the rate run fails at
accepted_pct 99.408 in its lowest group, and with an eleventh the workload
run fails at 99.106. The framing run's sweeps of 8 data words fall from
95.846 to 91.603 with a ninth cycle, but that run has no bar on them.
Back-to-back sweeps of 18 to 27 data words would catch a ninth cycle, and
no run of the bench has them. The same holds for DR-03, whose cover
names the workload run.
