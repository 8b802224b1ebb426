# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 42,904 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist` (`doc/specification.rst`, sections 1 and 2).
The same die is also signed off as a 120 MHz speed grade, `gadolinite_120`
(`signoff/gadolinite_120.toml`), which differs from the base grade only in
the clk_core period of `func` and `bist` (8.333 ns) and the forwarded readout
clock at half of it (`doc/specification.rst`, section 2.1).

<img src="runs/r30_layout.png" width="400" alt="Routed layout, run r30">

The routed layout of r30 (above) and its clk_core tree
(`runs/r30_clock_tree.png`) show four macro rows, two corridors and the
south strip.

**Status: not signed off.** Run r30 is the layout of run r29 through the
flow's new antenna stage. r29 is a new layout of both grades from a clean
checkout whose only change against r28 is in the flow: an antenna diode at
every signal input of a memory or pad cell and beside every gate that such
a cell drives, since the abstracts that the sign-off's antenna check reads
hide the memories' own wire and the layer on which a driver joins a net
(`runs/r29.rst`). The antenna stage judges the GDS of the routed database
with the own check `make check-antenna-gds`, which counts a diode or
driver only from the metal that joins it, and gives diodes to the cells
that hold a gate over the ratio (`runs/r30.rst`). On the GDS, r28's layout
has 2 nets over the limit of 200 (225.1 and 214.9, inside two memories),
r29's one (202.8, at a flop's inputs), and r30's none. r30's flow ran from
commit `b4e96c6` on r29's build, and its base grade's sign-off, alone but
for the 120 MHz grade's run and the own checks, reads SIGNOFF OPEN with 27
checks passing and only the routing check's `tool:` row open. The 120 MHz
grade was judged on the same build by every check but drc and lvs, which
judge the same GDS: all pass but setup (-0.036 ns on 2 endpoints, pending)
and the same `tool:` row. No release was taken from r28, r29 or r30:
release 1.5 (r27) still carries the three pin faults that r28 mended. No
ECO patch or metal change applies to r30 beyond the flow's own stages. The
history of the RTL freeze, runs r13 to r22 and releases 1.0 to 1.2 is in
`runs/history.rst`, and the records of r23 to r30 are `runs/r23.rst` to
`runs/r30.rst`.

## Targets against measured results

Every figure is from run r30 (flow and sign-off at commit `b4e96c6`, the
flow on r29's build) unless its row says otherwise (runs and commits in `runs/runs.csv`). The
120 MHz column gives the figures that the grade changes; a dash means the
figure is the same build's and does not depend on the grade. Clock figures
are from `make clock-figures` on the sign-off's slow-corner parasitics,
hold cells from `make hold-pairs`, and clock gating from `make
clock-gating`.

| Target | Required | Base grade (105 MHz) | 120 MHz grade | Run | Commit |
|---|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 | 11 of 11 | r30 | `b4e96c6` |
| Bench time | all runs under 40 s | 27.9 s of simulation in the sign-off (its bench check took 108 s beside the 120 MHz run and the own checks; 45 s in r29; verification plan, section 3.2) | pass | r30 | `b4e96c6` |
| Throughput, bench_accepted_pct | 100 | 100.0 | 100.0 | r30 | `b4e96c6` |
| Pin rules of the interface specification (sections 3.2, 5.5, 6.1, 8.1) | the bench's checks fail on the RTL before the mends and pass after | met (`runs/r28.rst`, section 3) | met | r28 | `6cdc8eb` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | - | CI | `89335c0` |
| Constraints of the two grades | differ only in the clk_core period | pass (`make check-grades`, crossing bounds 8.0 ns) | - | CI | `89335c0` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | lines 99.6%, branches 99.2% | r30 | `b4e96c6` |
| Mutants, the bench alone | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | 26 of 30, 16 of 20 | r30 | `b4e96c6` |
| Header latency covered by the bench | a ninth cycle fails workload or rate | **missed**: both pass with a ninth cycle (`make check-header-latency`) | - | r30 | `b4e96c6` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | 22 of 22 | r30 | `b4e96c6` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 | r30 | `b4e96c6` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 42,904 at depth 8 | - | r30 | `b4e96c6` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | - | r30 | `b4e96c6` |
| Utilization | 53% | 53.80% with 3,668 antenna diodes (53.53% in r28) | - | r30 | `b4e96c6` |
| Setup, func and bist, slow corner | 0 ns or better (base also at least +0.3 ns) | +1.154 ns (r28: +1.180 ns) | -0.036 ns, 2 endpoints (**missed**, pending; r28: -0.010 ns) | r30 | `b4e96c6` |
| Setup, func, typical and fast corners | 0 ns or better | +4.18 ns, +5.52 ns | +3.16 ns, +4.86 ns | r30 | `b4e96c6` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.024 ns | met, +0.024 ns | r30 | `b4e96c6` |
| Shift mode, every corner | met | setup and hold met, port skew 1.016 ns, limit 1.2 ns | - | r30 | `b4e96c6` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | met | r30 | `b4e96c6` |
| Clock slew at typical | 150 ps | 140.6 ps (r28: 141.4 ps) | 140.6 ps | r30 | `b4e96c6` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 56.41 mW (r28: 56.40 mW) | 61.41 mW (r28: 61.39 mW) | r30 | `b4e96c6` |
| clk_core network and registers, full-rate window | at most 26.0 mW (base grade) | 18.55 mW | - | r30, clock gating | `b4e96c6` |
| Every gate against its planned enable duty | within 3 points plus 10% | 123 of 123 | - | r30, clock gating | `b4e96c6` |
| Static IR drop, full-rate window | 1.6% at the grade's workload | 0.48% on VDD, 0.44% on VSS | 0.53% on VDD, 0.49% on VSS | r30 | `b4e96c6` |
| Supply current density | under 70% of the DC limit at 1.25 times the grade's workload | 21.6% worst (Metal1; r28: 21.9%) | 24.3% worst (Metal1) | r30, own check | `b4e96c6` |
| Interface margins | positive | all positive, video inputs +6.148/+0.831 ns, readout outputs +4.747 ns, `rd_ready_i` +3.142 ns slow (`doc/interface_margins.rst`) | all positive, readout outputs +2.367 ns, `rd_ready_i` +0.762 ns slow (`doc/interface_margins_120.rst`) | r30 | `b4e96c6` |
| DRC | clean | clean, KLayout rules and density | the same GDS (not run again) | r30 | `b4e96c6` |
| LVS | clean | 26 of 26 | the same GDS (not run again) | r30 | `b4e96c6` |
| Antennas, sign-off check (abstracts, check_antennas) | none | none | none | r30 | `b4e96c6` |
| Antennas on the GDS, a diode or driver counted from the metal that joins it | none over the technology LEF's 200 (metal) and 20 (via) | none (`make check-antenna-gds`; r29: 6 gates of one net at 202.8 on Metal4; r28's layout: 225.1 and 214.9 on Metal3, inside two memories) | the same GDS | r30, own check | `b4e96c6` |
| Routing overflow, detailed-route violations | none | 0, 0 | - | r30 | `b4e96c6` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | - | r30, own check | `b4e96c6` |
| Decap, spare groups, scan chains | 5% of rows, one group per 150 um square, four equal chains shifted on the netlist | met (own checks: decap 5.99%, 224 of 224 groups) | - | r30, own checks | `b4e96c6` |
| Four-state reset, BIST on the netlist, two BISTs after one reset | pass | pass (own checks) | - | r30, own checks | `b4e96c6` |
| clk_core dummy loads, levels | none, at most 12 | 0, 12 at most | - | r30, clock figures | `b4e96c6` |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.668 ns (**missed**; r28: 0.679 ns; best 0.470 ns in t22) | 0.668 ns | r30, clock figures | `b4e96c6` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.714 ns | 2.714 ns | r30, clock figures | `b4e96c6` |
| clk_core tree buffers (a figure, not a target) | - | 1,597 | - | r30, clock figures | `b4e96c6` |
| Hold cells | at most 300 | 89 | - | r30, hold pairs | `b4e96c6` |

## What is closed and what is open

Both grades are judged on one build, each against its own locked limits.
Every sign-off check of the base grade but the `tool:` row passes. The 120
MHz grade fails only its setup, which is pending, and the same row. The
three pin mends of r28 are closed, each with bench checks that fail on the
RTL before it (`runs/r28.rst`). The antenna diodes at the memories and pad
cells of r29 and the antenna stage of r30 leave no gate over the ratio on
the GDS, and the GDS antenna check, shown failing on a bad input, is part
of the flow and of `make check-own`. The RTL with its clock gates, the bench, the
RTL lint, the flow with its floorplan and clock tree, the constraints of
both grades from one source, the documents in `doc/`, the hand-off views
and the other own checks, each shown failing on a bad input, are complete.
These stay open:

- Routing check, `tool:` row of both grades (`signoff/pending`). The check
  counts the bond pads' TopMetal2 pins as signal nets above Metal5. It was
  tried again on the layouts of r29 and r30 with the same result. `make
  check-top-layer` stands in and passes (r30).
- Setup of the 120 MHz grade in func and bist, -0.036 ns on 2 endpoints in
  r29 and r30 (r28: -0.010 ns; r27: -0.114 ns on 5), pending after four attempts
  (the 120 MHz constraints in the flow, t27; the merge's and header's
  selects registered, t28 and t29; the age plane's output registers beside
  their pins, r26; sizing in the ECO rounds, r27). A memory capture
  register of bank 5 is launched 0.37 ns after the merge register that
  captures it, below another clock gate of the bank, which sizing does not
  reach (`runs/r29.rst`, section 4).
- clk_core insertion spread, 0.668 ns in r29 and r30 against 0.300 ns (`make
  clock-figures` fails), missed after three attempts (t21, r21, t22 with
  0.470 ns, the best figure). The spread is also what limits the 120 MHz
  grade.
- The header's eight cycles have no cover: with a ninth cycle planted, the
  workload and rate runs still pass at 105 MHz, because 40-word sweeps keep
  full rate up to ten header cycles (`make check-header-latency` fails;
  design review, SG-04). It is part of `make check-own`, which therefore
  fails.

Known weaknesses and misses:

- The two sign-off runs side by side hold about 46 GB at their peak on a
  47 GB machine. In r26 to r29 the out-of-memory killer stopped a sign-off
  run. In r29 it stopped the base grade's main process at 10:05 while both
  grades ran their drc decks, five minutes after a GDS antenna check that
  ran beside them had been stopped for want of memory; the base grade was
  run again alone, and the 120 MHz grade without drc and lvs, which judge
  the same GDS. Nothing may run beside `make signoff`, and its two grades
  together come close to the machine's memory even alone. r29's and r30's
  sign-offs were therefore not run as one `make signoff`: the base grade
  ran alone, the 120 MHz grade without drc and lvs, and the later steps one
  by one (`runs/r30.rst`, section 3).
- The GDS antenna check names a gate by its place, not its pin or net, so
  the antenna stage gives every signal input of the cell that holds it a
  diode. The check takes about 20 minutes, and the antenna stage runs it up
  to twice, which adds 25 to 65 minutes to the flow.
- Five readout data pads (`rd_data_o[2]`, `[3]`, `[13]`, `[14]`, `[15]`) on
  the east edge, level with the memory rows that reach the core's edge,
  have no diode at their inputs: the nearest free sites were 183 to 402 um
  from the pins, so the diodes were removed. Their nets pass the GDS check.
- The antenna stage's routing step repeats eco.tcl's (detailed route,
  antenna repair, fill), to keep eco.tcl and r29's layout unchanged. It gave
  the clock net of the mended flop a diode too (r30: 5 diodes, one on a
  clk_core leaf net).
- The fixed mutant draw meets the bar over all modules with no margin (26
  of 30). Of the four survivors, three need a fault inside an SRAM model. A
  survivor of the draw of seed 2 stops the clock of the age plane collar's
  bus gate, so that the age plane gets no BIST access and still reports a
  pass (verification plan, section 6).
- Every reset in the bench meets `rd_data_o` at 0, so an output data
  register that kept its value through a reset would pass (verification
  plan, section 9). The order lists of the clear run accept a tile left
  unstamped after a clear; the open sweeps across a clear and BIST cover the
  stamp instead.
- The enables of the register file, the site table and the BIST sequencer
  keep a reset term: without it, 46 of 3,000 random starts of the RTL gave
  the core reset no falling edge in simulation and five seeds failed bench
  runs (clocking notes, section 8.1; design review, RR-02).
- The last ECO round can undo part of an earlier one (r28: -0.010 ns after
  round 1, -0.015 ns after round 2 and -0.010 ns after round 3 in the flow's
  120 MHz timing; r29: -0.036 ns after each), and the flow keeps the last
  round.
- Clock slew at typical is 140.6 ps against 150 ps. Decap is spread evenly,
  not placed by the drop map.
- The queue depth is 8, not the 4 nearest 32,000 cells, because depth 4
  paused the port; the 120 MHz repairs took the logic to about 42,900 cells
  and utilization to 53.5%.
- The lock check reads N/A outside the development checkout.
- r19's rtl miss is untraced, and the ECO stage's delay cells are not timed
  before placement.
- Clock nets on Metal4 and Metal5 cross memories only through the macro
  gaps, and are unshielded, with no non-default rule.

## Releases

No release is signed off, as the verdicts of `--release` in this table show.

| Release | Commit | Run | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `0a1753b` | r13 | SIGNOFF FAIL, 23 passed, failed routing, antenna, drc, slack, clocks, electrical | `runs/r13.rst` |
| 1.1 | `ef7429f` | r20 | SIGNOFF FAIL, 27 passed, failed routing, record | `runs/r20.rst` |
| 1.2 | `3f8fa65` | r22 | SIGNOFF FAIL, 28 passed, failed routing (`tool:` row only) | `runs/r22.rst` |
| 1.3 | `28f8127` | r23 | SIGNOFF FAIL, 27 passed, failed routing (`tool:` row) and mutants (25 of 30 by the locked bench alone) | `runs/r23.rst` |
| 1.4 | `4801fa6` | r24 | SIGNOFF FAIL, 28 passed, failed routing (`tool:` row only); mutants 26 of 30 by the bench alone | `runs/r24.rst` |
| 1.5, 120 MHz grade | `c7d3325` | r27 | SIGNOFF FAIL, 27 passed, failed routing (`tool:` row) and slack (setup -0.114 ns, pending) | `runs/r27.rst` |
| 1.5, base grade | `c7d3325` | r27 | SIGNOFF FAIL, 28 passed, failed routing (`tool:` row only) | `runs/r27.rst` |

Release 1.5 and the earlier ones were taken before the pin mends of r28
and the antenna diodes of r29 and r30. Other records in `runs/` are runs
r28 to r30 (`r28.rst`, `r29.rst`, `r30.rst`), the trials (`t21.rst`, `t22.rst`, `t24.rst`, `t27.rst`), run r26 (`r26.rst`), the
power records (`power_r*.rst`), the clock gating reports and the hold cells.

## Running

CI runs `.ci/run`, which calls `make ci`: the RTL lint (`make lint`) and
its failing cases, `make check-grades` (the two grades' constraints differ
only in the clk_core period) and its failing cases, the failing case of the
GDS antenna check (`make test-own-antenna_gds`), the source checks
(`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`, and `--only lock,design,bench` of
`signoff/gadolinite_120.toml`), the flow
through global placement, the floorplan and scan check and `signoff run
--early`, ending with `ci: N passed, N failed`. The closure is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout, which builds the GDS, runs the
sign-off command of both grades side by side (about 46 GB at their peak, so
nothing else may run beside them), the own checks and reports, reads back the hand-off views
in `build/handoff` and renews `runs/signoff.csv`. The flow's antenna stage,
between the ECO rounds and the final GDS, runs the GDS antenna check once or
twice (about 25 minutes a round), and `make check-own` runs it again on the
final GDS. The flow took about 75 minutes on 8 threads in r29 without that
stage, and the antenna stage 60 minutes in r30. The base grade's sign-off
alone took one hour and 40 minutes in r29, most of it in the drc check,
with 13 GB for each grade's main process, so the release run goes after
it. `make clock-gate-plan` renews `signoff/clock_gates.csv`, the
planned duty of each clock gate, after a change of the gates or the bench.

## Tools

The sign-off is the machine's `signoff` command, version 1.6d, and only
SIGNOFF PASS is signed off. The project also needs Yosys with `read_slang`,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog
(`iverilog`), KLayout, make, python3, the IHP SG13G2 PDK in `$PDK_ROOT`, and
Debian's `rumur` for the protocol models. The repository holds RTL (`rtl/`),
bench (`tb/`), cases (`tests/`), reference model (`model/`),
protocol models (`formal/`), flow (`flow/`), sign-off setup (`signoff/`),
notes (`doc/`) and run records (`runs/`).
