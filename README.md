# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 42,521 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist` (`doc/specification.rst`, sections 1 and 2).
The same die is also signed off as a 120 MHz speed grade, `gadolinite_120`
(`signoff/gadolinite_120.toml`), which differs from the base grade only in
the clk_core period of `func` and `bist` (8.333 ns) and the forwarded readout
clock at half of it (`doc/specification.rst`, section 2.1).

<img src="runs/r27_layout.png" width="400" alt="Routed layout, run r27">

The routed layout of r27 (above) and its clk_core tree
(`runs/r27_clock_tree.png`) show four macro rows, two corridors and the south strip.

**Status: not signed off.** Run r27 (`make signoff` from a clean checkout
of `c7d3325`) built one GDS and signed it off as both grades. The base grade
reads SIGNOFF OPEN with 27 checks passing and only the routing check's
`tool:` row open; its sign-off was run again alone after the out-of-memory
killer had stopped it twice. The 120 MHz grade reads SIGNOFF FAIL with 26
checks passing, failed only on setup (-0.114 ns on 5 merge endpoints, listed
as pending after four attempts) and open on the same `tool:` row. Release
1.5 was taken from r27's build: the base grade's `--release` fails on the
`tool:` row alone, the 120 MHz grade's on that row and on setup. The 120 MHz grade was brought
from -0.745 ns (r25) to -0.114 ns by closing the flow against its
constraints, registering the merge's lane selects and the header's operand
selects a stage earlier (no cycle added), placing the age plane's output
registers beside their pins and sizing in the ECO rounds (`runs/t27.rst`,
`runs/r26.rst`, `runs/r27.rst`). What is left are paths launched below a
later clone of their clock gate than their capture, the same cause that
keeps the clk_core spread at 0.559 ns. The history of the RTL freeze, runs
r13 to r22 and releases 1.0 to 1.2 is in `runs/history.rst`, and the
records of r23 to r25 are `runs/r23.rst` to `runs/r25.rst`.

## Targets against measured results

Every figure is from run r27 at commit `c7d3325` unless its row says
otherwise (runs and commits in `runs/runs.csv`). The 120 MHz column gives
the figures that the grade changes; a dash means the figure is the same
build's and does not depend on the grade. Clock figures are from `make
clock-figures` on the sign-off's slow-corner parasitics, hold cells from
`make hold-pairs`, and clock gating from `make clock-gating`.

| Target | Required | Base grade (105 MHz) | 120 MHz grade | Run | Commit |
|---|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 | 11 of 11 | r27 | `c7d3325` |
| Bench time | all runs under 40 s of CPU | 29.0 s in the sign-off | 28.1 s | r27 | `c7d3325` |
| Throughput, bench_accepted_pct | 100 | 100.0 | 100.0 | r27 | `c7d3325` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | - | CI | `ea1e05b` |
| RTL lint | no fault warning, every other warning listed | pass, 154 warnings as listed, read without the front end's compatibility mode (`make lint`) | - | CI | `af76e64` |
| Constraints of the two grades | differ only in the clk_core period | pass (`make check-grades`, crossing bounds 8.0 ns) | - | CI | `cde6785` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | 99.6%, 99.2% | r27 | `c7d3325` |
| Mutants, the bench alone | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%); draw of seed 2 on `d33cecd`: 27 of 30, 17 of 20 | 26 of 30, 16 of 20 | r27 | `c7d3325` |
| Header latency covered by the bench | a ninth cycle fails workload or rate | **missed**: both pass with a ninth cycle (`make check-header-latency`) | - | r27 | `c7d3325` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | 22 of 22 | r27 | `c7d3325` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 | r27 | `c7d3325` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 42,521 at depth 8 (40,479 in r24 at 105 MHz) | - | r27 | `c7d3325` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | - | r27 | `c7d3325` |
| Utilization | 53% | 53.47% (52.26% in r24) | - | r27 | `c7d3325` |
| Setup, func and bist, slow corner | 0 ns or better (base also at least +0.3 ns) | +1.076 ns (r24: +0.460 ns) | -0.114 ns, 5 endpoints (**missed**, pending) | r27 | `c7d3325` |
| Setup, func, typical and fast corners | 0 ns or better | +4.16 ns, +5.55 ns | +3.08 ns, +4.81 ns | r27 | `c7d3325` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.022 ns (r24: +0.024 ns) | met, +0.022 ns | r27 | `c7d3325` |
| Shift mode, every corner | met | setup and hold met, port skew 0.974 ns, limit 1.2 ns | port skew 0.974 ns | r27 | `c7d3325` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | met | r27 | `c7d3325` |
| Clock slew at typical | 150 ps | 143.4 ps (r24: 133.3 ps; r26: 151.14 ps) | 143.4 ps | r27 | `c7d3325` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 56.08 mW (r24: 56.06 mW) | 61.03 mW | r27 | `c7d3325` |
| clk_core network and registers, full-rate window | at most 26.0 mW (base grade) | 18.22 mW (r24: 18.33 mW) | - | r27, clock gating | `c7d3325` |
| Every gate against its planned enable duty | within 3 points plus 10% | 123 of 123 | - | r27, clock gating | `c7d3325` |
| Static IR drop, full-rate window | 1.6% at the grade's workload | 0.48% on VDD, 0.44% on VSS | 0.52% on VDD, 0.48% on VSS | r27 | `c7d3325` |
| Supply current density | under 70% of the DC limit at 1.25 times the grade's workload | 30.2% worst (Metal1) | 33.3% worst (Metal1) | r27, own check | `c7d3325` |
| Interface margins | positive | all positive, video inputs +6.280/+0.745 ns, `rd_ready_i` +3.102 ns slow (`doc/interface_margins.rst`) | all positive, `rd_ready_i` +0.722 ns, readout outputs +2.554 ns slow (`doc/interface_margins_120.rst`) | r27 | `c7d3325` |
| DRC | clean | clean, KLayout rules and density | clean | r27 | `c7d3325` |
| LVS | clean | 26 of 26 | 26 of 26 | r27 | `c7d3325` |
| Antennas | none | none | none | r27 | `c7d3325` |
| Routing overflow, detailed-route violations | none | 0, 0 | - | r27 | `c7d3325` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | - | r27, own check | `c7d3325` |
| Decap, spare groups, scan chains | 5% of rows, one group per 150 um square, four equal chains shifted on the netlist | met (own checks) | - | r27, own checks | `c7d3325` |
| Four-state reset, BIST on the netlist, two BISTs after one reset | pass | pass (own checks) | - | r27, own checks | `c7d3325` |
| clk_core dummy loads, levels | none, at most 12 | 0, 12 at most | - | r27, clock figures | `c7d3325` |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.559 ns (**missed**; best 0.470 ns in t22) | 0.559 ns | r27, clock figures | `c7d3325` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.746 ns | 2.746 ns | r27, clock figures | `c7d3325` |
| clk_core tree buffers (a figure, not a target) | - | 1,574 | - | r27, clock figures | `c7d3325` |
| Hold cells | at most 300 | 81 | - | r27, hold pairs | `c7d3325` |

## What is closed and what is open

Both grades are judged on one build by `make signoff`, each against its own
locked limits. Every sign-off check of the base grade but the `tool:` row
passes; the 120 MHz grade fails only its setup, which is pending, and the same row. The RTL with its clock gates and the two stages moved for
120 MHz, the bench, the RTL lint, the flow with its floorplan clock tree,
the constraints of both grades from one source, the documents in `doc/`,
the hand-off views and the own checks, each shown failing on a bad input,
are complete. These stay open:

- Routing check, `tool:` row of both grades (`signoff/pending`). The check
  counts the bond pads' TopMetal2 pins as signal nets above Metal5. `make
  check-top-layer` stands in and passes (r27).
- Setup of the 120 MHz grade in func and bist, -0.114 ns on 5 merge
  endpoints in r27 (pending after four attempts: the 120 MHz constraints in
  the flow, t27; the merge's and header's selects registered, t28 and t29;
  the age plane's output registers beside their pins, r26; sizing in the
  ECO rounds, r27). Each path is launched below a later clone of the
  pipeline's clock gate than its capture, 0.33 to 0.44 ns later, which
  sizing does not reach (`runs/r27.rst`).
- clk_core insertion spread, 0.559 ns in r27 against 0.300 ns (`make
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
  47 GB machine. In r26 and r27 the out-of-memory killer stopped a sign-off
  run three times when other work ran beside them, and r27's base grade ran
  again alone; nothing else may run beside `make signoff`.
- The fixed mutant draw meets the bar over all modules with no margin (26
  of 30). Of the four survivors, three need a fault inside an SRAM model. A
  survivor of the draw of seed 2 stops the clock of the age plane collar's
  bus gate, so that the age plane gets no BIST access and still reports a
  pass (verification plan, section 6).
- The enables of the register file, the site table and the BIST sequencer
  keep a reset term: without it, 46 of 3,000 random starts of the RTL gave
  the core reset no falling edge in simulation and five seeds failed bench
  runs (clocking notes, section 8.1; design review, RR-02).
- The last ECO round can undo part of an earlier one (r27: -0.088 ns after
  round 2, -0.114 ns after round 3), and the flow keeps the last round.
- Clock slew at typical is 143.4 ps against 150 ps, and one video
  register needed a buffer of its own (r26: 151.14 ps). Decap is spread
  evenly, not placed by the drop map.
- The queue depth is 8, not the 4 nearest 32,000 cells, because depth 4
  paused the port; the 120 MHz repairs took the logic to 42,521 cells and
  utilization to 53.47%.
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

Other records in `runs/` are the trials (`t21.rst`, `t22.rst`, `t24.rst`, `t27.rst`), run r26 (`r26.rst`), the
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
in `build/handoff` and renews `runs/signoff.csv`. Its flow takes 45 to 55
minutes on 8 threads and its sign-off one and a half to two hours and 13 GB,
so the release run goes after it. `make clock-gate-plan` renews `signoff/clock_gates.csv`, the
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
