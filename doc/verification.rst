.. ============================================================================
.. verification.rst
.. Verification plan: bench, reference model, protocol models, lint
.. ============================================================================

================================
Gadolinite-RSC verification plan
================================

1 Bench
=======

1.1 Structure
-------------

The chip is verified at its pins by one self-checking testbench,
``gadolinite_tb``, written from the Gadolinite-RSC interface specification.
The bench never looks inside the design. It drives the video port like the
front-end FPGA, loads and reads registers through SPI, receives the readout
port, and compares everything it sees with files that the reference model
writes (section 2). Each run is selected by a ``+test=`` plusarg and ends
with ``BENCH PASS`` or ``BENCH FAIL``. The files of the bench are listed in
the following table.

=====================  ===============================================================================
File                   Content
=====================  ===============================================================================
gadolinite_tb.sv       clocks, reset, pin checks, SPI server, case loading, one procedure per run
gad_tb_video.sv        front-end FPGA model with the video stream of the case file, pause and rate
gad_tb_spi.sv          SPI master, mode 0, 48-clock frames at 10 MHz, 200 ns between frames
gad_tb_readout.sv      readout receiver, rd_ready_i patterns, transfer rule and frame scoreboard
=====================  ===============================================================================

``clk_i`` runs at the period given by ``+period_ns`` (9.523 ns in the base
grade, 8.333 ns in the 120 MHz grade) and
``vid_clk_i`` at 20 ns with a phase of 3.217 ns against it, so that the two
clocks drift through every relative phase. ``spi_sclk_i`` runs only inside a
frame. Every run holds ``rst_n_i`` high for 300 ns with the clocks running
and then low for 200 ns. The synchronizers have risen by the time it falls,
so every internal reset sees a falling edge. Simulation applies an
asynchronous reset only on that edge or at a clock edge, and a register
behind a closed clock gate has no clock edge.

Every SPI frame is sent by one server process. A test procedure fills in a
request and waits until it has been served, which keeps each call site small.
Verilator inlines every task at each call, and with about a thousand frames
spread over the runs the earlier bench, which sent frames from a task, took
21 min 17 s to build at ``-j 4``. The present bench builds in about 25 s, and
the sign-off bench check, build and eleven runs, took 40 s at ``-j 4`` next
to the coverage check.

1.2 Video source
----------------

The video source plays a stream of words, idle cycles, hold points, markers
and measurement windows from the case file. It offers one word at every edge
of ``vid_clk_i`` while it sees ``vid_pause_o`` low. When it first sees pause
high it still offers the word of that edge and of the next four edges, the
longest stop latency that the interface specification allows (section 4.1),
so the FIFO threshold is tested at its limit. It resumes at the first edge at
which it sees pause low. The ``violate`` switch makes it ignore pause, to
test the overflow rule.

Inside a measurement window every edge at which the source has a word to
offer counts as an offered word, and the word counts as accepted when it was
sent at that edge. ``accepted_pct`` is accepted words over offered words.

1.3 Readout receiver
--------------------

The receiver takes a transfer at a rising edge of ``rd_clk_o`` when
``rd_valid_o`` is high and ``rd_ready_i`` was high at the previous rising
edge, and checks that the outputs hold while a transfer is not taken (section
8.1). ``rd_ready_i`` changes half a core cycle after a rising edge of
``rd_clk_o``. Its patterns are given in the following table.

==========  =============================================================
Pattern     ``rd_ready_i``
==========  =============================================================
high        high at every edge
toggle      inverted at every rising edge of ``rd_clk_o``
random      high with a probability of 65% at each edge
bursty      held for 1 to 40 edges, then inverted
low         low at every edge
==========  =============================================================

In static mode every transfer during traffic is compared with an expected
frame in which cells that the traffic touches are marked don't-care. A
capture compares the first transfers of a new frame, started by setting
CONTROL.readout_enable again after readout has stopped, with an expected
frame cell by cell, stale flag included.

1.4 Checks in every run
-----------------------

The checks in the following table run from the end of the power-on reset to
the end of every run.

=========  =====================================================================================
Interface  Check
=========  =====================================================================================
6.1, 6.3   SPI turnaround low, marker and ack set, core_in_reset and write_dropped as expected
3.2, 8.1   ``rd_data_o``, ``rd_valid_o``, ``rd_sof_o`` and ``rd_stale_o`` hold across every core
           edge that lowers ``rd_clk_o``, whatever ``rd_valid_o`` shows, also through core soft
           resets
3.2, 8.1   ``rd_clk_o`` toggles at every core cycle, also through core soft resets
3.1, 3.2   ``rd_valid_o`` low, and ``rd_data_o``, ``rd_sof_o`` and ``rd_stale_o`` 0, while the
           core domain is in reset
3.2, 4.1   ``vid_pause_o`` high while either domain is in reset, and during a clear or BIST
2.1        ``vid_clk_o`` follows ``vid_clk_i``, ``scan_out_o`` low, ``spi_miso_o`` known inside
           a frame
8.2        ``rd_sof_o`` on transfer 0 of every frame, and only there
=========  =====================================================================================

The checks of ``vid_clk_o``, ``scan_out_o`` and the readout pins are
suspended while the resets run holds ``test_mode_i`` high, because the
interface states them only for functional use. The check of ``rd_clk_o``
and the hold of the readout pins also pause while ``rst_n_i`` is low and for
ten core cycles after it, because ``rst_n_i`` resets the divider.

``rd_data_o``, ``rd_sof_o`` and ``rd_stale_o`` are compared with 0 at the
end of the power-on reset, from one core period after every later fall of
``rst_n_i`` until it rises, and at a core soft reset from 300 ns after clock
48 of the frame that sets RESET_CTRL.core_reset to clock 48 of the frame that
clears it. The core can leave reset before that frame ends, so the check
stops at its clock 48. ``rst_n_i`` clears the readout outputs asynchronously,
and the core reset that it asserts as well can clear them again at a clock
edge within the first core period. All four are therefore also compared
0.1 ns after every later fall of ``rst_n_i``. In the readout_ready run
``rst_n_i`` falls half a core period before a rising edge of ``clk_i``, so an
output register without its asynchronous reset is seen there.

``vid_clk_o`` is compared with ``vid_clk_i`` on every falling edge of
``clk_i`` except those within 0.1 ns of a ``vid_clk_i`` edge, where the two
race. With a core period under 9.8 ns every half period of ``vid_clk_i`` is
compared at least once. Until commit ``1144f83`` the comparison was made
0.5 ns after each ``vid_clk_i`` edge, which cost the simulation two time
steps of its own every video period. A ``vid_clk_o`` planted one core cycle
late in a copy of the RTL fails both forms of the check.

2 Reference model and cases
===========================

``model/gadolinite_model.py`` computes what the pins must show. It holds the
sine and site tables as loaded, frames the video words by header runs,
projects each sample with the exact integer arithmetic of the interface
specification (section 5.3), merges it into a 256 x 256 mosaic in video order
(section 5.4), and keeps one stamp per tile with the epoch, the age rule and
the background scrub (section 5.5). A clear also restarts the tile of an open
sweep, so its next sample that is not dropped stamps. It does not model
timing. Where the outcome depends on timing, the case marks cells don't-care
or writes an order list.

An order list is a sequence of samples on fresh cells in video order. After a
video reset the merged samples must be a prefix of the list, and after a
clear in traffic a suffix, with the stamps of their tiles cut at the same
point. The bench finds the cut and checks every sample and tile against it.

The same script writes the cases of every run from fixed seeds::

    python3 model/gadolinite_model.py --out tests/cases

Each run has a folder under ``tests/cases`` with the files in the following
table. Every file begins with a comment that names the generator and the
command.

============  =====================================================================
File          Content
============  =====================================================================
video.hex     video words in numbered segments, with idle, hold and marker steps
spi.hex       numbered blocks of SPI writes and read checks (tables and sites)
frames.hex    expected readout frames of 32,768 transfers, listed sparsely
lists.hex     order lists
============  =====================================================================

A frames.hex entry is ``{dc_stale, dc_high, dc_low, stale, data[15:0]}`` at
address ``frame * 32768 + transfer``. Transfers that are not listed hold data
0 and a set stale flag, the state after a clear. An order list entry is
``{4'h1, 3'b0, stamp, transfer[14:0], high, value[7:0]}``, where stamp marks a
sample that stamps its tile and high selects ``rd_data_o[15:8]``. The files
are written only by the model and are not edited by hand.

3 Runs
======

3.1 Content and cover
---------------------

The eleven runs are given in the following table with the rules they check
and the review cases of the Gadolinite-RSC design review that they cover.

==============  ===============  ===================  =====================================================================
Run             Interface        Review case          Content
==============  ===============  ===================  =====================================================================
workload        4.2, 5, 8.2      DR-03                560 sweeps of 40 data words from eight sites, back to back, with
                                                      readout at full speed and the mosaic checked during and after the
                                                      traffic. Prints ``FIGURE accepted_pct`` (target 100).
resets          3, 6.1 to 6.3,   DR-04, DR-05         rst_n_i, core soft reset and video soft reset, each in
                9                                     mid-traffic, with accesses while the core is held in reset. SPI
                                                      frames cut at clocks 1, 12, 20, 40 and 47 during traffic. Sine
                                                      table written across a core soft reset and read back entry by
                                                      entry. Test mode with a video soft reset held and rst_n_i
                                                      pulsed.
reset_min       3.1, 3.2         SR-2, DR-04          Resets at their minimum length at random points of random
                                                      traffic. Video soft reset, core soft reset and rst_n_i swept core
                                                      cycle by core cycle from before the capture of one word to after
                                                      its read in the core, and rst_n_i swept over the SPI request of a
                                                      write and of a read.
readout_ready   3.2, 8.1, 8.2    DR-09, DR-11, SR-4   ``rd_ready_i`` toggling, random and bursty, and same-word runs of
                                                      32 samples into every bank with readout running. Core soft
                                                      resets with transfers streaming, their frame moved over one
                                                      period of ``rd_clk_o`` in eight steps of a quarter core cycle.
                                                      A core soft reset and an rst_n_i pulse, each while transfer 0
                                                      of a frame on a cleared mosaic is held with ``rd_ready_i``
                                                      low, so that ``rd_sof_o`` and ``rd_stale_o`` are 1.
registers       3.1, 4.1, 4.2,   DR-07                Reset values, read-write fields, read-only and unlisted addresses,
                6.1, 6.3, 6.4,                        frames of 50 and 52 clocks, W1C flags, refused table accesses,
                6.5                                   sine table contents and address increment, every sine address bit
                                                      walked, a loaded sine entry in use, words against the pause
                                                      dropped, a header run of three, core registers after a core soft
                                                      reset and the sine table kept through it. SINE_DATA reads cut at
                                                      ten clocks from 8 to 47, after which SINE_ADDR is unchanged,
                                                      refused table reads cut at clocks 9, 16 and 47, which set no
                                                      table_error, and in core reset reads cut at clocks 9 to 15,
                                                      after which the next full frame still reports write_dropped.
bist            5.5, 6.4, 7.1,   DR-07, CG-01, CG-02  BIST with input enabled and STATUS polled as it ends, pause held
                7.2, 8.2                              while STATUS shows BIST or clear and released after it, COMMAND
                                                      ignored during BIST and during a clear, sine table loaded again.
                                                      STATUS.idle read during a sweep of dropped samples. A second BIST
                                                      after the same reset on a written raster, and the traffic after
                                                      it read out with input disabled and ``rd_ready_i`` in bursts. A
                                                      sweep of one cell open across BIST, whose tile must read fresh.
                                                      bist_done cleared by a core reset.
forwarding      5.4              DR-01, SR-1          Same-word pairs at distances of 1 to 5 samples in both merge
                                                      modes, isolated and back to back. Words X, A, B, C, D of one bank
                                                      followed by another site's sweep from A, B, C or D. 400 short
                                                      sweeps around one point.
rate            4.2              DR-02                Eight groups of sweeps of 40 data words at scales 1/8 and 1/2
                                                      along x, y, the diagonal, north and west into far banks, each
                                                      required at accepted_pct 100.
framing         4.1, 4.2         DR-03, SR-3          Sweeps of 8 data words, paused but without loss, and sweeps of one
                                                      data word with ``clk_i`` slowed to 20 ns. Header runs of 1, 3, 4
                                                      and 5, and header word 1 first after a video soft reset, a core
                                                      soft reset and rst_n_i.
age             5.5              DR-12, DR-13, SR-6   Rays that enter a new tile every sample with readout running,
                                                      tiles restamped while the scrubber clears them, and stamps written
                                                      at epochs 248 to 252 and read at epoch 4 with STALE_LIMIT 8, 9 and
                                                      10. A sweep that starts outside the mosaic stamps the tile it
                                                      enters first. The epoch holds with AGE_TICK at its maximum.
clear           5.5, 7.1         SR-5                 A clear while the forwarding history holds the words just merged,
                                                      and two clears in traffic, on rays along x and on rays along y that
                                                      change word inside one bank every two samples, with the merged
                                                      samples a suffix of the order list. A sweep of one cell open
                                                      across a clear, whose tile must read fresh.
==============  ===============  ===================  =====================================================================

DR-06, DR-08, DR-10 and DR-14 concern scan, cell count, floorplan and timing,
and are covered by the flow and by sign-off, not by the bench.

3.2 Run time
------------

The core cycles and CPU times of the runs are given in the following table,
for the benches of commits ``408ab98`` and ``1cb41a5``, both on the RTL of
commit ``a950797`` at ``+period_ns=9.523``. Each run was repeated nine times,
in three sets with the two benches alternating, one run at a time on one CPU
of a shared machine, and the least CPU time of each is given. The CPU times
were taken from Verilator 5.046's report at the end of each run, with the
sign-off's build command for each bench. The present bench runs the same
core cycles as ``1cb41a5`` and adds one time step 0.1 ns after each fall of
``rst_n_i``.

==============  =============  =============  =============  =============
Run             Core cycles    Core cycles    CPU time       CPU time
                ``408ab98``    ``1cb41a5``    ``408ab98``    ``1cb41a5``
==============  =============  =============  =============  =============
workload        172,744        172,744        1.57 s         1.42 s
resets          293,292        293,292        2.34 s         2.37 s
reset_min       543,720        543,720        4.65 s         4.67 s
readout_ready   316,685        321,988        2.92 s         2.56 s
registers       451,658        451,658        3.64 s         3.69 s
bist            216,038        216,038        1.72 s         1.71 s
forwarding      136,712        136,712        1.03 s         1.03 s
rate            100,812        100,812        0.78 s         0.78 s
framing         174,345        174,345        1.38 s         1.40 s
age             1,204,812      1,204,812      8.99 s         9.00 s
clear           164,346        164,346        1.28 s         1.37 s
total           3,775,164      3,780,467      30.30 s        30.00 s
==============  =============  =============  =============  =============

The age run is the longest because the epoch must pass its wrap with
AGE_TICK at its minimum of 4096 core cycles. Each gated clock adds a clock
domain to the simulation, and most of the CPU time goes to evaluating the
clock triggers at every time step, whatever happens in it. The bench
therefore makes no time step of its own where a check can sample at an
existing one (the ``vid_clk_o`` check, section 1.4), which saved 18% against
the bench of commit ``5993e4d`` (release 1.3), with no run shortened and no
check dropped. Every event control of the bench adds a trigger as well. One
on ``rd_clk_o``, tried for the core soft resets of the readout_ready run,
cost every run about 11%, so those resets are placed from a falling edge of
``clk_i`` instead.

The two core resets at transfer 0 of a frame add 5,303 core cycles, 0.14% of
the total. That is far below the spread of the shared machine, on which the
least times of the two benches differ by 10% in the workload run, whose
cycles are the same. At ``+period_ns=8.333`` the eleven runs took 30.78 s
with the bench of ``408ab98`` and 30.88 s with that of ``1cb41a5``, as the
least of six.

The sweeps open across a clear and across BIST, the frames cut short and the
core soft resets with transfers streaming added 92,303 core cycles and 1.1 s
to the bench of commit ``f3e6ef0`` (27.30 s before and 28.39 s after, as the
least of five). The cell of each open sweep lies in the first tile row, so 512
transfers are read after it instead of a whole frame, which saves about 65,000
core cycles each. The sign-off command's own figure (``rtl_simulation_s``) is
the sum over a check that runs beside others, so it reads higher on a loaded
machine.

4 Results on the RTL
====================

All eleven runs pass on the present RTL (queue depth 8). The throughput
figures are given in the following table.

===========================  ==============  =================================
Figure                       Run             Value
===========================  ==============  =================================
accepted_pct                 workload        100.000 (23,520 of 23,520 words)
accepted_pct, every group    rate            100.000
accepted_pct, 8-word sweeps  framing         95.770 (43 pauses, no word lost)
order list cut, 16 steps     reset_min       word lost in 9 steps, merged in 7
===========================  ==============  =================================

The bench found three faults of the RTL, which were corrected. They are
given in the following table with the figures seen before the correction.

==============  ==========================================  ===============================================================
Runs failed     accepted_pct or flag before                 Fault
==============  ==========================================  ===============================================================
nine runs       STATUS.overflow after 8-word sweeps         The ingress dropped the word offered at the first edge after
                (framing), 513 words dropped (workload)     ``vid_pause_o`` fell and set STATUS.overflow, because its count
                                                            of late edges was still saturated in that cycle.
rate, workload  89.5 (rate, x at 1/8), 95.2 (workload)      The credit loop took five cycles, so a bank took at most four
                                                            updates in five cycles at queue depth 4.
rate, workload  93.9 (rate, y at 1/8), 84.6 (rate,          At depth 4 a bank could not ride out the three cycles it waits
                diagonal at 1/2), 99.4 (workload)           for a pending write before it reads another word, nor a
                                                            reserved readout slot.
==============  ==========================================  ===============================================================

The checks of the interface rules of sections 3.2, 5.5, 6.1 and 8.1 were
each seen to fail on the RTL before its correction or on a planted fault, as
the record of run r28 gives.

Two errors of the bench were corrected on the way. A forked check of the
pause could be set again after a video soft reset had ended, in the same
time step as its release, and in registers the first words against the pause
were offered before the pause could have risen after input was disabled.

``make check-header-latency``, one of the own checks of ``make check-own``,
must show that the workload and rate runs hold the header latency of eight
cycles from word 0 to the first sample (Gadolinite-RSC ingress, projection and
distribution, section 2.2). It builds the bench on ``rtl/`` and on a copy in
which a seventh stage register of ``gad_projection_header`` sits between stage
6 and ``ready``, which delays the first sample of every sweep by one cycle,
and runs workload and rate at ``+period_ns=9.523`` on both. It passes only
when both runs pass on ``rtl/`` and both fail on the copy. On the RTL of
commit ``1020d8e`` it fails, because the planted runs pass as well, as given
in the following table of accepted_pct. By the derivation of that document
(section 2.3), back-to-back sweeps of 40 data words leave room for a latency
of up to 10 cycles, so neither run can see a ninth. The failing case
(``make test-own-header_latency``) adds the same register but keeps ``ready``
on stage 6.

==========  ===========================  ===========================
Run         ``rtl/``                     Ninth cycle planted
==========  ===========================  ===========================
workload    BENCH PASS, 100.000          BENCH PASS, 100.000
rate        BENCH PASS, 100.000 in each  BENCH PASS, 100.000 in each
            of the 8 groups              of the 8 groups
==========  ===========================  ===========================

5 Protocol models
=================

``make model`` runs the Murphi models of the bank pipeline and of the
ingress with rumur, outside CI, each within five minutes. The models, their
checks and results are given in the Gadolinite-RSC raster bank document
(section 2) and in Gadolinite-RSC ingress, projection and distribution
(section 4). What the models
leave out, and where the bench covers it, is given in the following table.

==============  ==========================  ==============================================================
Model           Bench run                   Left out
==============  ==========================  ==============================================================
bank pipeline   forwarding, readout_ready,  Words of more than two cells and values above 3, six or more
                clear, rate, workload       updates to one bank, a clear with two readout reads, readout
                                            read addresses, and throughput, since credits are checked only
                                            for conservation.
ingress         framing, resets, reset_min  A FIFO of more than four words, a stop latency above one cycle,
                                            sweeps of more than two data words and more than two resets.
                                            Its FPGA resumes one edge late after pause falls, so the dropped
                                            first word after a pause was outside its reach.
none            registers, resets, age,     SPI request and reply toggles, register file, age plane and
                readout_ready, bist         scrubber, readout return chains and BIST sequencing.
==============  ==========================  ==============================================================

6 Mutants and coverage
======================

The sign-off command draws mutants from the RTL as Yosys reads it, and counts
the ones that make a run fail or hang. It first runs every run on that form
without a mutant. The lane insert of the bank merge, a part-select with a
variable index on the left side, became a part-select with a negative start
in the netlist that Yosys writes, which reads as 0 in Verilator, so every
merge into lanes 1 to 7 stored 0 and every run failed in that form. Written
over constant part-selects, the merge passes all eleven runs there.

The mutant runs are summarized in the following table. The first was taken
before the tests of this section were added, the second on commit 577cbf7
with the same draw, and the third on that commit with another draw. The last
two were taken on commit 48231b8 in both draws, with no extra bench, so their
figures are those that a release counts. The fixed draw was taken again by
the sign-off of run r24 (commit 4801fa6, beside the other checks), and the
draw of seed 2 on commit d33cecd, whose RTL and bench are those of 4801fa6.
The fixed draw was last taken on commit 6cdc8eb with ``--only
bench,mutants``, and by the sign-off of run r28 on the same commit in both
grades, with the same result. They were run with the
following commands, the draws of seed 2 with the second::

    signoff run signoff/gadolinite.toml -j 4 --only mutants
    signoff run signoff/gadolinite.toml -j 4 --only mutants --seed 2

=================  =======  ======  ========  ==========  ========  ===========  ====
Draw               Commit   Caught  Survived  Equivalent  Bar       Time         Met
=================  =======  ======  ========  ==========  ========  ===========  ====
all modules        88006e7  22      8         1           26 of 30  9 min 49 s   no
control            88006e7  16      4         2           14 of 20               yes
all modules        577cbf7  26      4         1           26 of 30  7 min 57 s   yes
control            577cbf7  16      4         2           14 of 20               yes
all, seed 2        577cbf7  28      2         0           26 of 30  6 min 18 s   yes
control, seed 2    577cbf7  17      3         4           14 of 20               yes
all modules        48231b8  26      4         1           26 of 30  11 min 51 s  yes
control            48231b8  16      4         4           14 of 20               yes
all, seed 2        48231b8  27      3         0           26 of 30  7 min 34 s   yes
control, seed 2    48231b8  17      3         3           14 of 20               yes
all modules        4801fa6  26      4         1           26 of 30  32 min 31 s  yes
control            4801fa6  16      4         3           14 of 20               yes
all, seed 2        d33cecd  27      3         0           26 of 30  6 min 58 s   yes
control, seed 2    d33cecd  17      3         3           14 of 20               yes
all modules        6cdc8eb  26      4         1           26 of 30  10 min 52 s  yes
control            6cdc8eb  16      4         2           14 of 20               yes
=================  =======  ======  ========  ==========  ========  ===========  ====

The bar over all modules is met with no margin in the fixed draw. Most of the
time goes to the survivors, which run every run and a proof.

Four survivors of the first run are now caught. They are given in the
following table with the test that catches each.

==========================================  =========  ==============================================================
Survivor                                    Run        Test
==========================================  =========  ==============================================================
write of another register clears            registers  bits 8 to 10 written to AGE_TICK while framing_error is set
STATUS.framing_error
sine table address bit 7 stuck at 0 on      registers  every address bit walked from entry 0 and from entry 1023, each
an SPI access                                          entry written with its own value and read back
pause threshold constant 14 instead of 10   framing    sweeps of one data word with ``clk_i`` at 20 ns, so that the
                                                       core drains fewer words than the FPGA may still send after the
                                                       pause
test-mode reset select of the core          resets     test mode entered with ``scan_en_i`` low and a video soft reset
                                                       held, ``vid_pause_o`` low, then ``rst_n_i`` pulsed, after which
                                                       ``rd_valid_o`` must stay low and CONTROL read 0
==========================================  =========  ==============================================================

The pause threshold could not be reached at the nominal clock. Sweeps of one
data word give the slowest drain that the port allows, three words in eight
core cycles, and with the threshold at 14 the FIFO still peaked at 15 words,
one short of an overflow. The pause rule of the interface specification
(section 4.1) does not depend on the core rate, so the framing run slows
``clk_i`` to the video period for this segment. The RTL then holds at most 12
words, and the mutant drops 36.

The clock gates brought three cases that the eleven runs did not reach. Each
is now a check of the bist run, written from the interface specification.

The idle check streams one sweep of 4000 data words that starts at range
1024, east of the mosaic, and reads STATUS between two markers of the
segment, 100 words after its start and 300 before its end. Every sample is
dropped, so no update is queued and every credit is home, but the projection
holds a word in every cycle. STATUS.idle must therefore read 0 in each of the
15 reads, and 1 once the sweep has drained. This was until then the only
check of an extra bench, ``gad_idle_tb``, which the sign-off command counted
for mutants but not at a release. On commit ``5993e4d`` the coverage figures
and the draw of seed 2 read the same with and without it, so that bench is
removed.

The second BIST is started after the same reset on a written raster. STATUS
must show bist_busy at once, keep bist_done of the first BIST and never show
clear_busy together with bist_busy. BIST_RESULT must read 0, and
``vid_pause_o`` must fall within 2 us after the clear, as after the first
BIST. The sine table is then loaded again and new traffic written, and 4096
transfers are read with CONTROL at 0x2 (input disabled, readout on) and
``rd_ready_i`` bursty, while ``vid_pause_o`` is checked high. The frame is the
model's, so it also shows that the clear after the second BIST removed the
traffic written before it.

Each check was seen to fail on a fault planted in a copy of the RTL, on which
every run of the previous bench (commit ``5993e4d``) passes. The faults are
given in the following table with the first failing line of each.

===============  ====================================================  ==================================================
Check            Fault                                                 First failing line
===============  ====================================================  ==================================================
idle             projection idle on its credits alone (mutant          ``STATUS reads 0000000c with idle set while a
                 ``'!stepper_busy'`` stuck at 1)                       sweep of dropped samples streams``, in 7 of the
                                                                       15 reads
second BIST      ``bist_done`` left out of the enable of the BIST      ``STATUS during the second BIST reads 0000000f,
                 sequencer's gate, so done stays high after the first  clear running before BIST ended``
input disabled   data gate of readout return chain A enabled only      ``frame 3, transfer 40 (x 80, y 0): expected data
                 while input is enabled                                d9a1 stale 0 (don't care 000), seen data 0000
                                                                       stale 0``
===============  ====================================================  ==================================================

The survivors left are given in the following table with the reason no
present test reaches them.

===========================================  ==================================================================
Survivor                                     Reason
===========================================  ==================================================================
BIST compare of the age plane enabled        It differs only while the SRAMs are disabled during BIST, which
while the SRAMs are disabled                 happens in the two cycles before a core soft reset. The age plane
                                             is cleared after that reset.
BIST port B selected in the write phase      A collar uses port B only for reads, so no SRAM access changes.
of March elements 2 and 4
BIST fail flag of bank 0 not cleared at      Only a faulty memory sets the flag, and the SRAM models of the
start                                        bench have no faults. A fault forced on a model's output would
                                             reach inside the design, which the sign-off design check refuses
                                             in a bench (item bench/inside).
scrubber non-zero test without stamp bit     A stamp of exactly 128 kept instead of being scrubbed reads
7 (lane 1)                                   stale, like 0, until the epoch returns to 128, 255 epochs after
                                             the stamp. The age run would need about 127 more epochs (520,000
                                             core cycles, 4.5 s of CPU time).
scrubber cancel on a stamp write (control)   The stamp of an expired tile must land between the scrub read and
                                             the scrub write of its word, a window of two to four cycles whose
                                             place is not visible at the pins. Readout reads delay the scrubber
                                             by a number of cycles that the bench cannot know, so only a core
                                             reset fixes its place, and a stamp then needs 129 epochs (528,000
                                             core cycles) to expire. Timing the stamp by the scrub writes on
                                             the age plane SRAM would reach inside the design.
bank history valid of the older word         Equivalent at the pins while the SRAMs have no faults, as
(control)                                    explained below.
bank port enable on idle cycles (control)    It adds reads whose data no stage takes, because the read
                                             register is loaded in the cycle after every read.
bank clear counter advanced on blocked       A clear never meets a blocked cycle, because updates and readout
cycles (control)                             reads are held off for its whole length.
===========================================  ==================================================================

The history mutant changes no output. An update skips its read only when an
update to the same word entered R in one of the three cycles before, and in D
it then finds that word in M, in W or as the recent word, or as the older word
in a cycle in which W writes, which ``recent_valid`` decides. ``older_valid``
decides only for an update in D while W is empty. Such an update has read the
SRAM after the write that the older entry holds, so the D registers return the
same word. The proof of the sign-off command cannot show this, because it cuts
the SRAM out. A probe of the forwarding, rate, workload, readout_ready, clear
and resets runs saw the older word chosen in this way 144 times, always for an
update that had read, and always equal to the D registers. The same change in
all eight banks passes every run.

In the draw of seed 2 the survivors are two BIST collar mutants, which again
need a faulty memory, the collision test of the age plane readout queue, the
request address of the SPI port, and the SRAM disable of bank 7, whose words
the clear after a core reset sets to 0. On commit 48231b8 the draw of seed 2
leaves two BIST collar mutants, the clock of the age plane collar's bus gate
stuck at 0, the collision test of the age plane readout queue, the request
address of the SPI port and the SRAM disable of bank 7. With the bus gate
stuck, the age plane takes no BIST access at all and still reports a pass,
which only a faulty memory would show.

``mutants`` can join the CI bench check (``--only lock,design,bench,mutants``)
now that both bars are met. It takes about 8 minutes at ``-j 4``. The bench
needs no configuration of its own, because the RTL has no delays and the SRAM
and pad models come from the command. A surviving mutant is answered with a
better test, never with a change of the design.

The sign-off coverage check, which CI adds at RTL freeze, passes. Its figures
over all runs on commit 48231b8 are given in the following table.

==========  =======================  ====
Measure     Covered                  Bar
==========  =======================  ====
lines       1,065 of 1,069 (99.6%)   90%
branches    482 of 485 (99.4%)       90%
==========  =======================  ====

The branches left are the fail compare of the two BIST collars, which the
fault-free SRAM models never reach, and a drain that is still busy 63 cycles
after a clear or BIST command.

7 Merge arithmetic check
========================

The bank merge arithmetic is checked exhaustively against the merge rule of
the interface specification (section 5.4). The two modules of the merge,
``gad_bank_merge_terms`` and ``gad_bank_merge``, are connected directly and
simulated with Verilator for every cell value, sample value, weight and both
modes (33,554,432 cases), and each result is compared with a reference written
from the rule. The check fails on any mismatch and on an incomplete count of
cases, and it takes about 6 s with its build. It is a CI step
(``make check-merge test-check-merge``). The failing case removes the rounding
row from a copy of the RTL, which gives 8,224,768 mismatches.

8 RTL lint
==========

Verilator's lint (``verilator --lint-only -Wall``) reads every file in
``rtl/`` with ``gadolinite`` as top, together with the kit's Verilog models of
the standard cells, pad cells and SRAM macros, which are read in place under
``$PDK_ROOT``. Modules without a timescale get 1 ns / 1 ps. The kit's pad
models declare the pad pin inout, which Verilator refuses as an error
(ASSIGNIN) on the input port of ``gad_pad_in``, so ASSIGNIN is lowered to a
warning and counted with the others. The lint takes about 2 s and is a CI step
(``make lint test-own-rtl_lint test-own-rtl_lint_same_clock``).

The warnings in the following table mark a fault. Each of them fails the
target wherever it falls outside the kit's models.

============  ==============================================================
Warning       Fault
============  ==============================================================
MULTIDRIVEN   variable written by more than one process
LATCH         latch inferred in an ``always_comb`` block
NOLATCH       ``always_latch`` block without a latch
COMBDLY       non-blocking assignment in combinational logic
BLKSEQ        blocking assignment in a clocked block
WIDTHTRUNC    assignment or port connection that drops upper bits
UNDRIVEN      signal with no driver
IMPLICIT      net declared implicitly by a misspelled name
SELRANGE      select outside the declared range
UNOPTFLAT     combinational loop
============  ==============================================================

Verilator reports MULTIDRIVEN for a whole array when one statement in a
generate loop writes a different element in each iteration, each through its
own clock gate. When both driving blocks it names are that one statement, the
warning is counted like the others instead. Note that Verilator does not
report two ``always_ff`` blocks on the same clock that write one variable.
The target therefore also reads the RTL into Yosys with the flow's front
end (``read_slang``, the kit's cells as black boxes from their typical
Liberty), runs ``proc`` and ``check -assert``, and fails on every problem
that the check reports, a variable with two drivers among them (DRIVERS).
The RTL has none. The read leaves out the compatibility mode
(``--compat=vcs``) that the flow's synthesis sets, so a name used before its
declaration fails the target. On the ``gad_ingress.sv`` of release 1.4 it
failed on ``pause`` in this way. The case ``test-own-rtl_lint_same_clock``
plants a second writer of the divider's phase register on the same clock,
which Verilator passes and the check fails. Yosys does not see the two
writers of ``gad_readout_address`` as they stood in release 1.3, because
its front end kept one of them, so the two tools are both needed.

Every other warning is counted by kind and file, and the target fails when a
count differs from the following tables, when a warning falls outside them,
and on any line of Verilator's output that it cannot read. The warnings of the
RTL are listed in the following table.

============  ========================  =====  ===============================================
Warning       File                      Count  Reason
============  ========================  =====  ===============================================
MULTIDRIVEN   gad_bank_queue.sv         1      ``entries``, one gated clock for each entry
MULTIDRIVEN   gad_distribution.sv       1      ``bank_upd_entry``, one gated clock for each
                                               bank
ASSIGNIN      gad_pad_in.sv             1      input port on the inout pad pin of the kit's
                                               input pad cell
PINMISSING    gad_pad_in.sv             4      supply pins of the pad cell, joined by the pad
                                               ring
PINMISSING    gad_pad_out.sv            4      supply pins of the pad cell, joined by the pad
                                               ring
PINMISSING    gad_pad_supply.sv         16     supply pins of the pad cells, joined by the pad
                                               ring
SYNCASYNCNET  gadolinite.sv             1      ``rst_core_n`` is also sampled by the register
                                               file, to answer SPI requests during a core
                                               reset
UNUSEDSIGNAL  gadolinite.sv             1      ``scan_in``, connected when the flow stitches
                                               the scan chains
UNUSEDSIGNAL  gad_bank_merge.sv         1      ``total[7:0]``, the fraction below the rounded
                                               blend
UNUSEDSIGNAL  gad_bist_collar.sv        1      ``bus[16]``, the port B select of the two-port
                                               collar
UNUSEDSIGNAL  gad_projection_sites.sv   1      ``cfg_data[31:24]``, above every field of the
                                               site tables
============  ========================  =====  ===============================================

The warnings of the kit's models are listed in the following table. The
models are read as they are, so their warnings are counted and never fail as
faults.

============  ================================================  =====  ===============================
Warning       File                                              Count  Reason
============  ================================================  =====  ===============================
SPECIFYIGN    sg13g2_stdcell.v                                  74     specify blocks, not modelled
SPECIFYIGN    sg13g2_io.v                                       11     specify blocks, not modelled
SPECIFYIGN    RM_IHPSG13_1P_1024x32_c2_bm_bist.v                1      specify blocks, not modelled
SPECIFYIGN    RM_IHPSG13_1P_1024x64_c2_bm_bist.v                1      specify blocks, not modelled
SPECIFYIGN    RM_IHPSG13_2P_1024x32_c2_bm_bist.v                1      specify blocks, not modelled
UNDRIVEN      sg13g2_stdcell.v                                  1      timing check notifier
BLKSEQ        sg13g2_udp.v                                      1      user-defined primitive
BLKSEQ        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v     2      behavioural memory array
EOFNEWLINE    RM_IHPSG13_1P_1024x32_c2_bm_bist.v                1      file format of the kit
EOFNEWLINE    RM_IHPSG13_2P_1024x32_c2_bm_bist.v                1      file format of the kit
UNUSEDSIGNAL  RM_IHPSG13_1P_1024x32_c2_bm_bist.v                5      timing check notifier and flags
UNUSEDSIGNAL  RM_IHPSG13_1P_1024x64_c2_bm_bist.v                5      timing check notifier and flags
UNUSEDSIGNAL  RM_IHPSG13_2P_1024x32_c2_bm_bist.v                9      timing check notifier and flags
UNUSEDSIGNAL  RM_IHPSG13_1P_core_behavioral_bm_bist.v           1      delayed address, not modelled
UNUSEDSIGNAL  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v     4      delayed addresses and times
UNUSEDPARAM   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v     3      fault injection parameters
WIDTHTRUNC    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v     1      zero default of a parameter
============  ================================================  =====  ===============================

The counts were taken with Verilator 5.046 on the RTL of commit 5993e4d. On
that RTL the target fails on ``rd_address`` and ``age_word`` in
``gad_readout_address``, which the reset branch of its announcement registers
writes as well as its gated address registers. The failing case plants a
second writer of the phase register in a copy of ``gad_readout_divider``
(``make test-own-rtl_lint``).

9 Not verified yet
==================

The following are not verified by the bench at present.

* The mutant bar over all modules is met with no margin, and eight mutants of
  the fixed draw survive (section 6). Two of them need a fault forced inside
  an SRAM model, which the sign-off design check refuses in a bench, and one
  changes no output.
* ``rd_data_o`` is compared with 0 in reset, but every reset of the runs
  meets data 0 on the pins. A copy of the RTL whose ``rd_data`` register
  keeps its value through both resets passes all eleven runs.
* The bench enters test mode only with ``scan_en_i`` low. Scan shift is
  verified only by the own scan simulation.
* The bench samples ``spi_miso_o`` 1 ns before each rising edge of
  ``spi_sclk_i`` and the readout pins half a core cycle before each rising
  edge of ``rd_clk_o``. Pin timing is left to the timing sign-off.
* No run holds the header latency to eight cycles. A ninth cycle passes the
  workload and rate runs at accepted_pct 100, so ``make check-header-latency``
  fails (section 4).
* The order lists of the clear run accept a tile whose samples after the
  clear stamped nothing. The stamp after a clear is checked by the sweeps of
  one cell open across a clear and across BIST.
* BIST is run only on fault-free SRAM models, also the second of two BISTs
  after one reset. Fail bits, and a stuck cell in the second BIST only, are
  covered by the own netlist checks with stuck SRAM cells.
