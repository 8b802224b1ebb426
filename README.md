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

<img src="runs/r28_layout.png" width="400" alt="Routed layout, run r28">

The routed layout of r28 (above) and its clk_core tree
(`runs/r28_clock_tree.png`) show four macro rows, two corridors and the
south strip.

**Status: not signed off.** Run r28 is a new layout of both grades from a
clean checkout, with three mends at the pins: an open sweep stamps its tile
again after a clear or BIST, an SPI frame cut before clock 48 has no effect,
and the readout pins change only after a rising edge of `rd_clk_o`, also at
a core soft reset (`runs/r28.rst`). Its flow ran from commit `2fc1c22` and its
`make signoff` from commit `6cdc8eb`, which changes only the bench, the
reference model, the cases and documents, on that flow's build. The base
grade reads SIGNOFF OPEN with 27 checks passing and only the routing
check's `tool:` row open. The 120 MHz grade's sign-off was stopped by the
out-of-memory killer after 19 checks, all passing but setup (-0.010 ns on 2
endpoints, listed as pending) and the same `tool:` row. Its remaining
checks were run again alone and passed (macros, power, ir, rtl, gatesim,
mutants and goals), but for drc and lvs, which judge the same GDS as the
base grade's and were not run again. No release was taken from r28:
release 1.5 (r27) still carries the three pin faults. No ECO patch or metal
change applies to r28. The history of the RTL freeze, runs r13 to r22 and
releases 1.0 to 1.2 is in `runs/history.rst`, and the records of r23 to r27
are `runs/r23.rst` to `runs/r27.rst`.

## Targets against measured results

Every figure is from run r28 (flow at commit `2fc1c22`, sign-off at
`6cdc8eb`) unless its row says otherwise (runs and commits in
`runs/runs.csv`). The 120 MHz column gives the figures that the grade
changes; a dash means the figure is the same build's and does not depend on
the grade. Clock figures are from `make clock-figures` on the sign-off's
slow-corner parasitics, hold cells from `make hold-pairs`, and clock gating
from `make clock-gating`.

| Target | Required | Base grade (105 MHz) | 120 MHz grade | Run | Commit |
|---|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 | 11 of 11 | r28 | `6cdc8eb` |
| Bench time | all runs under 40 s | 35.4 s in the sign-off, beside the other checks (30.0 s of CPU alone, verification plan, section 3.2) | pass | r28 | `6cdc8eb` |
| Throughput, bench_accepted_pct | 100 | 100.0 | 100.0 | r28 | `6cdc8eb` |
| Pin rules of the interface specification (sections 3.2, 5.5, 6.1, 8.1) | the bench's checks fail on the RTL before the mends and pass after | met (`runs/r28.rst`, section 3) | met | r28 | `6cdc8eb` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | - | CI | `89335c0` |
| RTL lint | no fault warning, every other warning listed | pass, 154 warnings as listed (`make lint`) | - | CI | `89335c0` |
| Constraints of the two grades | differ only in the clk_core period | pass (`make check-grades`, crossing bounds 8.0 ns) | - | CI | `89335c0` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | pass | r28 | `6cdc8eb` |
| Mutants, the bench alone | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | 26 of 30, 16 of 20 | r28 | `6cdc8eb` |
| Header latency covered by the bench | a ninth cycle fails workload or rate | **missed**: both pass with a ninth cycle (`make check-header-latency`) | - | r28 | `6cdc8eb` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | 22 of 22 | r28 | `6cdc8eb` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 | r28 | `6cdc8eb` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 42,904 at depth 8 (42,521 in r27) | - | r28 | `2fc1c22` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | - | r28 | `2fc1c22` |
| Utilization | 53% | 53.53% (53.47% in r27) | - | r28 | `2fc1c22` |
| Setup, func and bist, slow corner | 0 ns or better (base also at least +0.3 ns) | +1.180 ns (r27: +1.076 ns) | -0.010 ns, 2 endpoints (**missed**, pending; r27: -0.114 ns) | r28 | `2fc1c22` |
| Setup, func, typical and fast corners | 0 ns or better | +4.19 ns, +5.53 ns | met | r28 | `2fc1c22` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.024 ns (r27: +0.022 ns) | met, +0.024 ns (`make grade-hold`) | r28 | `2fc1c22` |
| Shift mode, every corner | met | setup and hold met, port skew 1.007 ns, limit 1.2 ns | - | r28 | `2fc1c22` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | met | r28 | `2fc1c22` |
| Clock slew at typical | 150 ps | 141.4 ps (r27: 143.4 ps) | met | r28 | `2fc1c22` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 56.40 mW (r27: 56.08 mW) | 61.39 mW (r27: 61.03 mW) | r28 | `2fc1c22` |
| clk_core network and registers, full-rate window | at most 26.0 mW (base grade) | 18.55 mW (r27: 18.22 mW) | - | r28, clock gating | `2fc1c22` |
| Every gate against its planned enable duty | within 3 points plus 10% | 123 of 123 | - | r28, clock gating | `2fc1c22` |
| Static IR drop, full-rate window | 1.6% at the grade's workload | 0.48% on VDD, 0.44% on VSS | 0.53% on VDD, 0.49% on VSS | r28 | `2fc1c22` |
| Supply current density | under 70% of the DC limit at 1.25 times the grade's workload | 21.9% worst (Metal1; r27: 30.2%) | 24.3% worst (Metal1; r27: 33.3%) | r28, own check | `2fc1c22` |
| Interface margins | positive | all positive, video inputs +6.167/+0.813 ns, readout outputs +4.715 ns, `rd_ready_i` +3.192 ns slow (`doc/interface_margins.rst`) | all positive, readout outputs +2.335 ns, `rd_ready_i` +0.812 ns slow (`doc/interface_margins_120.rst`) | r28 | `2fc1c22` |
| DRC | clean | clean, KLayout rules and density | the same GDS | r28 | `2fc1c22` |
| LVS | clean | 26 of 26 | the same GDS | r28 | `2fc1c22` |
| Antennas | none | none | none | r28 | `2fc1c22` |
| Routing overflow, detailed-route violations | none | 0, 0 | - | r28 | `2fc1c22` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | - | r28, own check | `2fc1c22` |
| Decap, spare groups, scan chains | 5% of rows, one group per 150 um square, four equal chains shifted on the netlist | met (own checks: decap 6.00%, 224 of 224 groups) | - | r28, own checks | `2fc1c22` |
| Four-state reset, BIST on the netlist, two BISTs after one reset | pass | pass (own checks) | - | r28, own checks | `2fc1c22` |
| clk_core dummy loads, levels | none, at most 12 | 0, 12 at most | - | r28, clock figures | `2fc1c22` |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.679 ns (**missed**; r27: 0.559 ns; best 0.470 ns in t22) | 0.679 ns | r28, clock figures | `2fc1c22` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.757 ns | 2.757 ns | r28, clock figures | `2fc1c22` |
| clk_core tree buffers (a figure, not a target) | - | 1,597 | - | r28, clock figures | `2fc1c22` |
| Hold cells | at most 300 | 91 | - | r28, hold pairs | `2fc1c22` |

## What is closed and what is open

Both grades are judged on one build by `make signoff`, each against its own
locked limits. Every sign-off check of the base grade but the `tool:` row
passes. The 120 MHz grade fails only its setup, which is pending, and the
same row. The three pin mends of r28 are closed, each with bench checks that
fail on the RTL before it (`runs/r28.rst`), and the flow sets one setup and
one hold margin for all its repairs. The RTL with its clock gates, the bench,
the RTL lint, the flow with its floorplan and clock tree, the constraints of
both grades from one source, the documents in `doc/`, the hand-off views and
the own checks, each shown failing on a bad input, are complete. These stay
open:

- Routing check, `tool:` row of both grades (`signoff/pending`). The check
  counts the bond pads' TopMetal2 pins as signal nets above Metal5. It was
  tried again on r28's layout with the same result. `make check-top-layer`
  stands in and passes (r28).
- Setup of the 120 MHz grade in func and bist, -0.010 ns on 2 endpoints in
  r28 (r27: -0.114 ns on 5), pending after four attempts (the 120 MHz
  constraints in the flow, t27; the merge's and header's selects registered,
  t28 and t29; the age plane's output registers beside their pins, r26;
  sizing in the ECO rounds, r27). A memory capture register of bank 5 is
  launched 0.37 ns after the merge register that captures it, below another
  clock gate of the bank, which sizing does not reach (`runs/r28.rst`).
- clk_core insertion spread, 0.679 ns in r28 against 0.300 ns (`make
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
  47 GB machine. In r26, r27 and r28 the out-of-memory killer stopped a
  sign-off run when other work ran beside them. In r28 it stopped the 120
  MHz grade's run at 16:14, when bench timing runs of the testbench ran
  beside it, and its remaining checks were run again alone; nothing else
  may run beside `make signoff`.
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
  120 MHz timing), and the flow keeps the last round.
- Clock slew at typical is 141.4 ps against 150 ps. Decap is spread evenly,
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

Release 1.5 and the earlier ones were taken before the pin mends of r28.
Other records in `runs/` are run r28 (`r28.rst`), the trials (`t21.rst`, `t22.rst`, `t24.rst`, `t27.rst`), run r26 (`r26.rst`), the
power records (`power_r*.rst`), the clock gating reports and the hold cells.

## Running

CI runs `.ci/run`, which calls `make ci`: the RTL lint (`make lint`) and
its failing cases, `make check-grades` (the two grades' constraints differ
only in the clk_core period) and its failing cases, the source checks
(`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`, and `--only lock,design,bench` of
`signoff/gadolinite_120.toml`), the flow
through global placement, the floorplan and scan check and `signoff run
--early`, ending with `ci: N passed, N failed`. The closure is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout, which builds the GDS, runs the
sign-off command of both grades side by side (about 46 GB at their peak, so
nothing else may run beside them), the own checks and reports, reads back the hand-off views
in `build/handoff` and renews `runs/signoff.csv`. Its flow took 84 minutes
on 8 threads in r28 and its sign-off two hours and 20 minutes, most of it in
the drc check, with 13 GB for each grade's main process, so the release run
goes after it. `make clock-gate-plan` renews `signoff/clock_gates.csv`, the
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
