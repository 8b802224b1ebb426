# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 41,599 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist` (`doc/specification.rst`, sections 1 and 2).

<img src="runs/r22_layout.png" width="400" alt="Routed layout, run r22">

The routed layout of r22, the latest closure run, has four macro rows, two
logic corridors and the south strip inside the pad ring. Its clk_core tree is
shown in `runs/r22_clock_tree.png`, and r20's in `runs/r20_clock_tree.png`.

**Status: not signed off.** Run r22 (`make signoff` from a clean checkout of
`3f8fa65`) ended SIGNOFF OPEN, with 27 checks passing and only the routing
check's `tool:` row open. The history of the RTL freeze, runs r13 to r22 and
the releases is in `runs/history.rst`.

## Targets against measured results

Every figure is from run r22 at commit `3f8fa65` unless its row says
otherwise (runs and commits in `runs/runs.csv`). Clock figures are from `make
clock-figures` on the sign-off's slow-corner parasitics, and hold cells from
the corrected `make hold-pairs` count (`runs/history.rst`, section 8).

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r22 | `3f8fa65` |
| Throughput, bench_accepted_pct | 100 | 100.0 | r22 | `3f8fa65` |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | CI | `ea1e05b` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r22 | `3f8fa65` |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | r22 | `3f8fa65` |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r22 | `3f8fa65` |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r22 | `3f8fa65` |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 41,599 at depth 8 (37,533 before the merge changes, r18) | r22 | `3f8fa65` |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r22 | `3f8fa65` |
| Utilization | 53% | 52.25% (53.61% in r20) | r22, own check | `3f8fa65` |
| Setup, func and bist, slow corner | 0 ns or better, and at least +0.3 ns for the tree (r20: +0.479 ns) | +0.483 ns | r22 | `3f8fa65` |
| Setup, func, typical and fast corners | 0 ns or better | +3.85 ns, +5.63 ns | r22 | `3f8fa65` |
| Recovery and removal | 0 ns or better | met | r22 | `3f8fa65` |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.022 ns at the fast corner | r22 | `3f8fa65` |
| Shift mode, every corner | met | setup and hold met, port skew 1.022 ns, limit 1.2 ns (r21: 1.243 ns, missed) | r22 | `3f8fa65` |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r22 | `3f8fa65` |
| Clock slew at typical | 150 ps | 123.3 ps (88.0 ps in r20) | r22 | `3f8fa65` |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 74.88 mW (r20: 94.65 mW on the same window, 81.54 mW over the whole run) | r22 | `3f8fa65` |
| Static IR drop, full-rate window | 1.6% at the workload's power | 0.62% on VDD, 0.63% on VSS | r22 | `3f8fa65` |
| Supply current density, full-rate window | under 70% of the DC limit at 1.25 times the workload | 43.2% worst (Metal1), every grid segment judged | r22, own check | `3f8fa65` |
| Interface margins | positive | all positive (`doc/interface_margins.rst`) | r22 | `3f8fa65` |
| DRC | clean | clean, 863 KLayout rules and density, no marker | r22 | `3f8fa65` |
| LVS | clean | 26 of 26 | r22 | `3f8fa65` |
| Antennas | none | none | r22 | `3f8fa65` |
| Routing overflow, detailed-route violations | none | 0, 0 | r22 | `3f8fa65` |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the `tool:` row) | r22, own check | `3f8fa65` |
| Decap | at least 5% of row area | 6.00% | r22, own check | `3f8fa65` |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r22, own check | `3f8fa65` |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,241 in tree order, shift passes | r22, own check | `3f8fa65` |
| Four-state reset, BIST on the netlist | pass | pass | r22, own checks | `3f8fa65` |
| clk_core dummy loads | none | 0 (558 in r20) | r22, clock figures | `3f8fa65` |
| clk_core levels from the port | at most 12 | 11 to 12 (12 to 18 in r20) | r22, clock figures | `3f8fa65` |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.515 ns (**missed**, best 0.470 ns in t22, r20: 0.619 ns) | r22, clock figures | `3f8fa65` |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.608 ns | r22, clock figures | `3f8fa65` |
| clk_core tree buffers and dummy loads | at most 1,533 (30% below r20's 2,191) | 1,454 (2,191 and 558 in r20) | r22, clock figures | `3f8fa65` |
| Clock network power, full-rate window | 20% below r20's 33.04 mW | 13.58 mW, 59% below | r22 | `3f8fa65` |
| Hold cells | at most 300 | 121 (994 in r20) | r22, hold pairs | `3f8fa65` |

## What is closed and what is open

Every sign-off check but the `tool:` row passes in r22, setup since r19
(rebuilt merge stage) and antennas and rtl since r20. The documents in `doc/`
(`doc/pads.rst`, `doc/integration.rst`), the RTL and bench, the flow with its
floorplan clock tree (`flow/lib/clock_tree.tcl`), the hand-off views and the
own checks, each shown failing on a bad input, are complete. Two stay open:

- Routing check, `tool:` row (`signoff/pending`). The check counts the bond
  pads' TopMetal2 pins as signal nets above Metal5. `make check-top-layer`
  stands in and passes (r22). It was tried again with signoff 1.6d in r16,
  r18, r21 and r22, and it alone fails release 1.2 under `--release`.
- clk_core insertion spread, 0.515 ns in r22 against 0.300 ns (`make
  clock-figures` fails), missed after three attempts: clustering (t21a to
  t21e, about 1 ns), the H-tree (r21, 0.675 ns), and the H-tree cut at the
  macro rows (t22, 0.470 ns, the best figure). Leaf boxes of 16 to 1,190
  registers put lightly loaded local trees about 0.2 ns early and gated
  history registers about 0.1 ns late. On r22 the box means differ by about
  0.27 ns and the gates add up to 0.18 ns (`runs/r22.rst`, section 4), so
  boxes, local trees and gated branches must be balanced together, by delay.

Known weaknesses and misses:

- A routed hold miss reopens the routed database (r22: 4 endpoints, 9 delay
  cells, 20 nets), and the ECO delay cells are not timed before placement.
- The chain heads' scan inputs have no input delay in func, so each head
  gets about four delay cells that only func and bist need.
- Clock slew at typical rose from 88 ps (r20) to 123.3 ps (r22, limit 150).
- Spare flip-flops, the earliest clk_core registers, count in the spread (r22).
- The router's antenna repair put a diode on a clock net (r22, `ANTENNA_31`).
- Decap is spread evenly over free sites, not placed by the drop map.
- The queue depth is 8, not the 4 nearest 32,000 cells, because depth 4
  paused the port. The merge changes added 3,421 and 645 cells (41,599, r20).
- The worst merge path spends 1.3 ns in the fanout buffers of select bits
  that serve both source word and cell gather (bank notes, section 1.8).
- Three mutant survivors stay (verification plan, section 6), two needing a
  fault inside an SRAM model (refused by bench/inside), one changing no output.
- The lock check reads N/A outside the development checkout (r8, r13, r18-r22).
- The cause of r19's rtl miss is untraced. The fix avoids the two-product cone.
- The ECO stage's pin diode was seen to mend only r19's miss, on a copy.
- Clock nets on Metal4 and Metal5 cross memories only through the macro
  gaps, and are unshielded, with no non-default rule.

## Releases

No release is signed off, as the verdicts of `--release` in this table show.

| Release | Commit | Run | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `0a1753b` | r13 | SIGNOFF FAIL, 23 passed, failed routing, antenna, drc, slack, clocks, electrical | `runs/r13.rst` |
| 1.1 | `ef7429f` | r20 | SIGNOFF FAIL, 27 passed, failed routing, record | `runs/r20.rst` |
| 1.2 | `3f8fa65` | r22 | SIGNOFF FAIL, 28 passed, failed routing (`tool:` row only) | `runs/r22.rst` |

Other records are `runs/r16.rst`, `runs/r18.rst`, `runs/r19.rst`,
`runs/r21.rst`, `runs/t21.rst`, `runs/t22.rst`, `runs/clock_gating_r22.rst`,
`runs/r22_hold_pairs.txt`, `runs/power_r13.rst`, `runs/power_r20.rst`,
`runs/power_r21.rst` and `runs/power_r22.rst`.

## Running

CI runs `.ci/run`, which calls `make ci`: the source checks (`signoff run
signoff/gadolinite.toml --only lock,design,bench,coverage,mutants`), the flow
through global placement, the floorplan and scan check and `signoff run
--early`, ending with `ci: N passed, N failed`. The closure is `make signoff`
from a clean checkout, which builds the GDS, runs the sign-off command, own
checks and reports, reads back the hand-off views in `build/handoff` and, with
`SIGNOFF_ARGS=--record`, renews `runs/signoff.csv`. Its flow takes about 100
minutes on 8 threads and its sign-off about 13 GB of memory, so run the
release run after it, not beside it.

## Tools

The sign-off is the machine's `signoff` command, version 1.6d, and only
SIGNOFF PASS is signed off. The project also needs Yosys with `read_slang`,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog
(`iverilog`), KLayout, make, python3, the IHP SG13G2 PDK in `$PDK_ROOT`, and
Debian's `rumur` for the protocol models. The repository holds RTL (`rtl/`),
bench (`tb/`), reference model (`model/`), cases (`tests/cases/`), protocol
models (`formal/`), flow (`flow/`), sign-off setup (`signoff/`), notes
(`doc/`) and run records (`runs/`).
