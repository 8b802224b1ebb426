# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 40,709 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist` (`doc/specification.rst`, sections 1 and 2).

<img src="runs/r23_layout.png" width="400" alt="Routed layout, run r23">

The routed layout of r23 (above) and its clk_core tree
(`runs/r23_clock_tree.png`) show four macro rows, two corridors and the south strip.

**Status: not signed off.** Run r23 (`make signoff` from a clean checkout of
`28f8127`) ended SIGNOFF OPEN, with 27 checks passing and only the routing check's `tool:` row open. The clk_core registers load through 123 clock
gates (84.1% of them behind a gate), and the clk_core network and
registers take 18.11 mW, against r22's 37.12 mW. The history of the RTL
freeze, runs r13 to r22 and the releases is in `runs/history.rst`, and r23's
record is `runs/r23.rst`.

## Targets against measured results

Every figure is from run r23 at commit `28f8127` unless its row says
otherwise (runs and commits in `runs/runs.csv`). Clock figures are from `make
clock-figures` on the sign-off's slow-corner parasitics, hold cells from `make
hold-pairs`, and clock gating from `make clock-gating`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r23 | `28f8127` |
| Throughput, bench_accepted_pct | 100 | 100.0 | r23 | `28f8127` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | CI | `ea1e05b` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r23 | `28f8127` |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%, 25 of 30 by the locked bench alone), 16 of 20 (80%) | r23 | `28f8127` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r23 | `28f8127` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r23 | `28f8127` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 40,709 at depth 8 (41,599 in r22) | r23 | `28f8127` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r23 | `28f8127` |
| Utilization | 53% | 52.27% (52.25% in r22) | r23, own check | `28f8127` |
| Setup, func and bist, slow corner | 0 ns or better, and at least +0.3 ns | +0.413 ns (r22: +0.483 ns) | r23 | `28f8127` |
| Setup, func, typical and fast corners | 0 ns or better | +3.87 ns, +5.71 ns | r23 | `28f8127` |
| Recovery and removal | 0 ns or better | met | r23 | `28f8127` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.023 ns at the fast corner | r23 | `28f8127` |
| Shift mode, every corner | met | setup and hold met, port skew 1.045 ns, limit 1.2 ns | r23 | `28f8127` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r23 | `28f8127` |
| Clock slew at typical | 150 ps | 123.9 ps (r22: 123.3 ps) | r23 | `28f8127` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 55.90 mW (r22: 74.88 mW on the same window) | r23 | `28f8127` |
| clk_core network and registers, full-rate window | at most 26.0 mW, 30% below r22's 37.12 mW | 18.11 mW, 51% below | r23, clock gating | `28f8127` |
| clk_core registers behind a gate, clock edges they see | as many as the enables allow | 84.1% behind 123 gates (r22: 36.4%), 23.0% of the edges (r22: 65.5%) | r23, clock gating | `28f8127` |
| Every gate against its planned enable duty | within 3 points plus 10% | 123 of 123 | r23, clock gating | `28f8127` |
| Static IR drop, full-rate window | 1.6% at the workload's power | 0.46% on VDD, 0.43% on VSS | r23 | `28f8127` |
| Supply current density, full-rate window | under 70% of the DC limit at 1.25 times the workload | 30.2% worst (Metal1), every grid segment judged | r23, own check | `28f8127` |
| Interface margins | positive | all positive, video inputs +6.393/+0.802 ns at the slow corner (`doc/interface_margins.rst`) | r23 | `28f8127` |
| DRC | clean | clean, KLayout rules and density, no marker | r23 | `28f8127` |
| LVS | clean | 26 of 26 | r23 | `28f8127` |
| Antennas | none | none | r23 | `28f8127` |
| Routing overflow, detailed-route violations | none | 0, 0 | r23 | `28f8127` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | r23, own check | `28f8127` |
| Decap | at least 5% of row area | 6.01% | r23, own check | `28f8127` |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r23, own check | `28f8127` |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,248 in tree order, shift passes, no delay cell at a chain head (13 in r22) | r23, own checks | `28f8127` |
| Four-state reset, BIST on the netlist, two BISTs after one reset | pass | pass | r23, own checks | `28f8127` |
| clk_core dummy loads | none | 0 | r23, clock figures | `28f8127` |
| clk_core levels from the port | at most 12 | 11 to 12 | r23, clock figures | `28f8127` |
| clk_core insertion spread, slow corner | at most 0.30 ns, and not above r22's 0.515 ns | 0.524 ns (**missed**, best 0.470 ns in t22) | r23, clock figures | `28f8127` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.653 ns | r23, clock figures | `28f8127` |
| clk_core tree buffers and dummy loads | not above r22's 1,454 | 1,556 (**missed**) | r23, clock figures | `28f8127` |
| Hold cells | at most 300 | 71 (121 in r22) | r23, hold pairs | `28f8127` |

## What is closed and what is open

Every sign-off check but the `tool:` row passes in r23. The RTL with its
clock gates, the bench, the flow with its floorplan clock
tree (`flow/lib/clock_tree.tcl`), the constraints, the documents in `doc/`,
the hand-off views and the own checks, each shown failing on a bad input, are
complete. These stay open:

- Routing check, `tool:` row (`signoff/pending`). The check counts the bond
  pads' TopMetal2 pins as signal nets above Metal5. `make check-top-layer`
  stands in and passes (r23). It was tried again with signoff 1.6d on r22's
  layout in this round, with the same result, and it fails releases 1.2 and 1.3.
- clk_core insertion spread, 0.524 ns in r23 against 0.300 ns (`make
  clock-figures` fails), missed after three attempts: clustering (t21a to
  t21e, about 1 ns), the H-tree (r21, 0.675 ns), and the H-tree cut at the
  macro rows (t22, 0.470 ns, the best figure). Spare flip-flops on lightly
  loaded branches arrive first and gated captures last. Boxes, local trees
  and gated branches must be balanced together, by delay (`runs/r22.rst`,
  section 4). r23 also misses r22's 0.515 ns by 9 ps.
- clk_core tree buffers, 1,556 against r22's 1,454. Each of the 168 gates
  and clones drives one buffer beside it, because the kit's only gate cell
  would break the clock slew limit driving its leaves (`runs/r23.rst`,
  section 4). Tried in t24 and r23 only.
- The mutant bar over all modules was met at 26 of 30 in r23 only with an
  extra bench, which a release does not count (25 of 30). Its STATUS.idle
  check is now part of the bench's `bist` run, and the extra bench is removed.
  Of the four survivors, two need a fault inside an SRAM model, which the
  sign-off refuses in a bench, and one changes no output.

Known weaknesses and misses:

- The eleven bench runs take 47 s of CPU (35 s before the gates), which
  slows the gate-level and mutant checks. Gated groups with an asynchronous
  reset also open their gate while the reset is low, for the bench.
- The second of two BISTs after one reset runs with a stuck cell on the
  final netlist only, and on fault-free models in the bench (verification
  plan, section 6).
- Clock slew at typical rose from 88 ps (r20) to 123.9 ps (r23, limit 150),
  and decap is spread evenly, not placed by the drop map.
- The queue depth is 8, not the 4 nearest 32,000 cells, because depth 4
  paused the port (40,709 logic cells in r23).
- The worst merge path spends 1.3 ns in the fanout buffers of select bits
  that serve both source word and cell gather (bank notes, section 1.8).
- The lock check reads N/A outside the development checkout (r8 to r23).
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

Other records in `runs/` are the trials (`t21.rst`, `t22.rst`, `t24.rst`), the
power records (`power_r*.rst`), the clock gating reports and the hold cells.

## Running

CI runs `.ci/run`, which calls `make ci`: the source checks (`signoff run
signoff/gadolinite.toml --only lock,design,bench,coverage,mutants`), the flow
through global placement, the floorplan and scan check and `signoff run
--early`, ending with `ci: N passed, N failed`. The closure is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout, which builds the GDS, runs the
sign-off command, the own checks and reports, reads back the hand-off views
in `build/handoff` and renews `runs/signoff.csv`. Its flow takes 45 minutes
on 8 threads and its sign-off two hours and 13 GB, so the release run goes
after it. `make clock-gate-plan` renews `signoff/clock_gates.csv`, the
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
