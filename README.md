# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 40,479 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist` (`doc/specification.rst`, sections 1 and 2).
The same die is also signed off as a 120 MHz speed grade, `gadolinite_120`
(`signoff/gadolinite_120.toml`), which differs from the base grade only in
the clk_core period of `func` and `bist` (8.333 ns) and the forwarded readout
clock at half of it (`doc/specification.rst`, section 2.1).

<img src="runs/r24_layout.png" width="400" alt="Routed layout, run r24">

The routed layout of r24 (above) and its clk_core tree
(`runs/r24_clock_tree.png`) show four macro rows, two corridors and the south strip.

**Status: not signed off.** Run r24 (`make signoff` from a clean checkout of
`4801fa6`) ended SIGNOFF OPEN, with 27 checks passing and only the routing
check's `tool:` row open. Release 1.4 was taken from its build and fails on
that row alone. The bench now reaches the cases that the clock gates put at
risk, and its mutant figure stands without an extra bench. The clk_core
insertion spread doubled in r24 to 0.997 ns, for a cause that commit
`8343970` removes in the flow. Run r25 (`make signoff` from a clean checkout
of `559f3fe`, with that fix) also ended SIGNOFF OPEN with only the `tool:`
row open, its own checks all passing and a spread of 0.498 ns
(`runs/r25.rst`). The 120 MHz grade is in progress: r25 timed at 120 MHz
missed by 0.745 ns on 105 endpoints, and the flow is now closed against the
120 MHz constraints with two RTL changes that add no cycle (`runs/t27.rst`).
Run r26, the first of both grades on one build (`716b44f`), missed the
120 MHz grade by 0.134 ns on 8 endpoints and failed the base grade's clock
slew on one pin by 1.14 ps, and its 120 MHz sign-off was stopped by the
out-of-memory killer (`runs/r26.rst`). Run r27 (`make signoff` from a
clean checkout of `c7d3325`, with the clock pin's fix and setup sizing in
the ECO rounds) passes the clock slew in both grades and misses the 120 MHz
grade's setup by 0.114 ns on 5 endpoints (merge and header paths launched
below a later clone of their clock gate than their capture); that setup is
listed as pending after four attempts. Its base grade sign-off was stopped
by the out-of-memory killer while four sign-off processes shared the
machine and was run again alone. Until r27's record is written, every
figure below is the base grade's from r24. The history of
the RTL freeze, runs r13 to r22 and releases 1.0 to 1.2 is in
`runs/history.rst`, and r23's and r24's records are `runs/r23.rst` and
`runs/r24.rst`.

## Targets against measured results

Every figure is from run r24 at commit `4801fa6` unless its row says
otherwise (runs and commits in `runs/runs.csv`). Clock figures are from `make
clock-figures` on the sign-off's slow-corner parasitics, hold cells from `make
hold-pairs`, and clock gating from `make clock-gating`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r24 | `4801fa6` |
| Bench time | all runs under 40 s of CPU | 31.3 s in the sign-off (28.7 s alone, 35.0 s for release 1.3's bench) | r24, verification plan 3.2 | `4801fa6` |
| Throughput, bench_accepted_pct | 100 | 100.0 | r24 | `4801fa6` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | CI | `ea1e05b` |
| RTL lint | no fault warning, every other warning listed | pass, 154 warnings as listed, no variable with two drivers (`make lint`) | CI | `c3c0af3` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r24 | `4801fa6` |
| Mutants, the bench alone | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%); draw of seed 2: 27 of 30, 17 of 20 | r24; seed 2 on `d33cecd` | `4801fa6` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r24 | `4801fa6` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r24 | `4801fa6` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 40,479 at depth 8 (40,709 in r23) | r24 | `4801fa6` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r24 | `4801fa6` |
| Utilization | 53% | 52.26% (52.27% in r23) | r24, own check | `4801fa6` |
| Setup, func and bist, slow corner | 0 ns or better, and at least +0.3 ns | +0.460 ns (r23: +0.413 ns) | r24 | `4801fa6` |
| Setup, func, typical and fast corners | 0 ns or better | +3.86 ns, +5.72 ns | r24 | `4801fa6` |
| Recovery and removal | 0 ns or better | met | r24 | `4801fa6` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.024 ns at the fast corner (r23: +0.023 ns) | r24 | `4801fa6` |
| Shift mode, every corner | met | setup and hold met, port skew 1.065 ns, limit 1.2 ns | r24 | `4801fa6` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r24 | `4801fa6` |
| Clock slew at typical | 150 ps | 133.3 ps (r23: 123.9 ps) | r24 | `4801fa6` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 56.06 mW (r23: 55.90 mW) | r24 | `4801fa6` |
| clk_core network and registers, full-rate window | at most 26.0 mW, 30% below r22's 37.12 mW | 18.33 mW (r23: 18.11 mW) | r24, clock gating | `4801fa6` |
| clk_core registers behind a gate, clock edges they see | as many as the enables allow | 84.1% behind 123 gates, 23.0% of the edges | r24, clock gating | `4801fa6` |
| Every gate against its planned enable duty | within 3 points plus 10% | 123 of 123 | r24, clock gating | `4801fa6` |
| Static IR drop, full-rate window | 1.6% at the workload's power | 0.47% on VDD, 0.43% on VSS (r23: 0.46%, 0.43%) | r24 | `4801fa6` |
| Supply current density, full-rate window | under 70% of the DC limit at 1.25 times the workload | 25.7% worst (Metal1; r23: 30.2%), every grid segment judged | r24, own check | `4801fa6` |
| Interface margins | positive | all positive, video inputs +6.192/+0.905 ns at the slow corner (`doc/interface_margins.rst`) | r24 | `4801fa6` |
| DRC | clean | clean, KLayout rules and density, no marker | r24 | `4801fa6` |
| LVS | clean | 26 of 26 | r24 | `4801fa6` |
| Antennas | none | none | r24 | `4801fa6` |
| Routing overflow, detailed-route violations | none | 0, 0 | r24 | `4801fa6` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | r24, own check | `4801fa6` |
| Decap | at least 5% of row area | 6.00% | r24, own check | `4801fa6` |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r24, own check | `4801fa6` |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,248 in tree order, shift passes, no delay cell at a chain head | r24, own checks | `4801fa6` |
| Four-state reset, BIST on the netlist, two BISTs after one reset | pass | four-state pass; BIST checks pass on r24's netlist from `5771bb1` (inside `make signoff` Verilator stopped with an internal error) | r24, own checks | `5771bb1` |
| clk_core dummy loads | none | 0 | r24, clock figures | `4801fa6` |
| clk_core levels from the port | at most 12 | 11 to 12 | r24, clock figures | `4801fa6` |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.997 ns (**missed**); 0.498 ns in r25 at `559f3fe`, best 0.470 ns in t22 | r24, clock figures | `4801fa6` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.684 ns | r24, clock figures | `4801fa6` |
| clk_core tree buffers (a figure, not a target) | - | 1,577: each of the 168 gates and clones drives one buffer, since the kit's gate cell breaks the clock slew limit on its leaves | r24, clock figures | `4801fa6` |
| Hold cells | at most 300 | 80 (71 in r23) | r24, hold pairs | `4801fa6` |

## What is closed and what is open

Every sign-off check but the `tool:` row passes in r24. The RTL with its
clock gates, the bench with the cases that the gates put at risk, the RTL
lint, the flow with its floorplan clock tree (`flow/lib/clock_tree.tcl`),
the constraints, the documents in `doc/`, the hand-off views and the own
checks, each shown failing on a bad input, are complete. These stay open:

- Routing check, `tool:` row (`signoff/pending`). The check counts the bond
  pads' TopMetal2 pins as signal nets above Metal5. `make check-top-layer`
  stands in and passes (r24). It fails releases 1.2, 1.3 and 1.4.
- clk_core insertion spread, 0.997 ns in r24 against 0.300 ns (`make
  clock-figures` fails), missed after three attempts: clustering (t21a to
  t21e, about 1 ns), the H-tree (r21, 0.675 ns), and the H-tree cut at the
  macro rows (t22, 0.470 ns, the best figure). In r24 the projection
  header's clock gate stayed 463 um from the registers it kept after
  cloning, so 64 of them arrived 0.5 ns after all others (`runs/r24.rst`,
  section 4). Commit `8343970` moves such a gate to its registers, and r25,
  built with it, reads 0.498 ns, below r22's 0.515 ns and r23's 0.524 ns.

Known weaknesses and misses:

- The fixed mutant draw meets the bar over all modules with no margin (26
  of 30). Of the four survivors, three need a fault inside an SRAM model,
  which the sign-off refuses in a bench. A survivor of the draw of seed 2
  stops the clock of the age plane collar's bus gate, so that the age plane
  gets no BIST access and still reports a pass (verification plan,
  section 6).
- The own BIST netlist check did not build inside r24's `make signoff`
  (Verilator 5.046 internal error), and was passed on r24's build from
  commit `5771bb1`, which turns that optimization off. Inside r25's `make
  signoff` it passed.
- The enables of the register file, the site table and the BIST sequencer
  keep a reset term: without it, 46 of 3,000 random starts of the RTL gave
  the core reset no falling edge in simulation and five seeds failed bench
  runs (clocking notes, section 8.1; design review, RR-02).
- The header's eight cycles have no cover: `make check-header-latency`
  fails, because the workload and rate runs still pass at 105 MHz with a
  ninth header cycle planted (design review, SG-04). It is part of `make
  check-own`, which therefore fails.
- Clock slew at typical rose from 88 ps (r20) to 133.3 ps (r24, limit 150),
  and decap is spread evenly, not placed by the drop map.
- The queue depth is 8, not the 4 nearest 32,000 cells, because depth 4
  paused the port (40,479 logic cells in r24).
- The lock check reads N/A outside the development checkout (r8 to r24).
- r19's rtl miss is untraced (the fix avoids the two-product cone), and the
  ECO stage's delay cells are not timed before placement.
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

Other records in `runs/` are the trials (`t21.rst`, `t22.rst`, `t24.rst`), the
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
sign-off command of both grades side by side, the own checks and reports, reads back the hand-off views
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
