# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 41,599 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist`.

![Routed layout, run r22](runs/r22_layout.png)

The picture is the routed layout of run r22: four macro rows, two logic
corridors and the south strip inside the pad ring. `runs/r22_clock_tree.png`
shows the clk_core tree's wires over it, and `runs/r20_clock_tree.png` the
tree of r20 that it replaced.

**Status: not signed off.** Run r22 is `make signoff` from a clean checkout
of commit `3f8fa65` (section "Closure run r22 and release 1.2"). Its
sign-off command ended SIGNOFF OPEN: 27 checks pass, and only the routing
check's `tool:` row is open, for which the own check `make
check-top-layer` stands in and passes. Setup is met at every corner in
every mode (+0.483 ns at the slow corner), hold at +0.022 ns, and power,
drop and current density are judged on the workload's full-rate window
(74.88 mW, 0.62%/0.63%, 43.2%). The clk_core tree built from the floorplan
meets its targets but one: the spread of insertion is 0.515 ns against
0.300 ns, missed after three attempts. The clock network takes 13.58 mW on
the window against r20's 33.04 mW, with 121 hold cells against 994.
Release 1.2 is commit `3f8fa65`, built by r22; its release run reads
SIGNOFF FAIL on the routing check's `tool:` row alone, which `--release`
counts against it (28 checks pass).

## RTL freeze

The RTL is frozen at commit `b336012`. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed with
it: a core of 2,598 um sized for 1,060,000 um2 of cells at 53%, and a die of
3,280 um.

Two RTL changes have been made under the freeze. The reason of the first is the setup
report of run r18, which missed setup at the slow corner by 0.466 ns on 57
bank merge endpoints (worst `u_bank6.m_source[0]` to `u_bank6.w_data[63]`):
the select bit fanned out to the whole word, the cell was gathered across a
bank's 620 um of data pins, the blend subtracted before its product, and
the merged cell was broadcast back to the W registers at the pins. Commit
`248ad79` rebuilt the merge stage (bank notes, sections 1.2 and 1.8): only
the cell crosses to the merge logic, the blend is one multiply-add, and the
merged cell waits beside the merge logic in `w_cell` until W inserts it into
the word. Stages, port timing and the bank protocol are unchanged, so the
protocol models stand as they were. The bench, coverage and mutants were
run again, and an exhaustive check of the merge arithmetic against the
interface specification was added (`make check-merge`, in CI).

The reason of the second is the rtl check of run r19, which failed on the
rebuilt stage: with both products of the blend in M, the sign-off's
comparison of the final netlist with the RTL left the top bit of the sum
(`w_cell[7]` of every bank) undecided and lost the pairing of 825
registers elsewhere, so that 2508 registers stayed unproved. The same
comparison on the synthesized netlist failed in the same way, passed with
r18's blend formula in the new stage, and passed with the terms `v w` and
`256 - w` formed in D and registered. Commit `a6e37f3` does the latter
(bank notes, section 1.2): 136 flip-flops more, the same stages, port
timing and protocol, and the same merge arithmetic, which `make
check-merge` checks unchanged.

## Targets against measured results

Every figure names its run. Runs are listed in `runs/runs.csv`, with a record
of each that decided something.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r22 |
| Throughput, bench_accepted_pct | 100 | 100.0 | r22 |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | CI, `ea1e05b` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r22 |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | r22 |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r22 |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r22 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 41,599 at depth 8 (37,533 before the merge changes, r18) | r22 |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r22 |
| Utilization | 53% | 52.25% (53.61% in r20) | r22, own check |
| Setup, func and bist, slow corner | 0 ns or better, and at least +0.3 ns for the tree (r20: +0.479 ns) | +0.483 ns | r22 |
| Setup, func, typical and fast corners | 0 ns or better | +3.85 ns, +5.63 ns | r22 |
| Recovery and removal | 0 ns or better | met | r22 |
| Hold, every mode, every corner, 50 ps of uncertainty | 0 ns or better | met, +0.022 ns at the fast corner | r22 |
| Shift mode, every corner | met | setup and hold met; port skew 1.022 ns, limit 1.2 ns (r21: 1.243 ns, missed) | r22 |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r22 |
| Clock slew at typical | 150 ps | 123.3 ps (88.0 ps in r20) | r22 |
| Power of the workload, full-rate window | estimated 80 to 100 mW at typical | 74.88 mW (r20: 94.65 mW on the same window, 81.54 mW over the whole run) | r22 |
| Static IR drop, full-rate window | 1.6% at the workload's power | 0.62% on VDD, 0.63% on VSS | r22 |
| Supply current density, full-rate window | under 70% of the DC limit at 1.25 times the workload | 43.2% worst (Metal1), every grid segment judged | r22, own check |
| Interface margins | positive | all positive (`doc/interface_margins.rst`) | r22 |
| DRC | clean | clean: 863 KLayout rules and density, no marker | r22 |
| LVS | clean | 26 of 26 | r22 |
| Antennas | none | none | r22 |
| Routing overflow, detailed-route violations | none | 0, 0 | r22 |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the tool: row) | r22, own check |
| Decap | at least 5% of row area | 6.00% | r22, own check |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r22, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,241 in tree order, shift passes | r22, own check |
| Four-state reset, BIST on the netlist | pass | pass | r22, own checks |
| clk_core dummy loads | none | 0 (558 in r20) | r22, clock figures |
| clk_core levels from the port | at most 12 | 11 to 12 (12 to 18 in r20) | r22, clock figures |
| clk_core insertion spread, slow corner | at most 0.30 ns | 0.515 ns (**missed**; best 0.470 ns in t22; r20: 0.619 ns) | r22, clock figures |
| clk_core mean insertion, slow corner | below r20's 2.818 ns | 2.608 ns | r22, clock figures |
| clk_core tree buffers and dummy loads | at most 1,533 (30% below r20's 2,191) | 1,454 (2,191 and 558 in r20) | r22, clock figures |
| Clock network power, full-rate window | 20% below r20's 33.04 mW | 13.58 mW, 59% below | r22 |
| Hold cells | at most 300 | 121 (994 in r20) | r22, hold pairs |

The figures of r22 come from its `make signoff`; the clock figures are those
of `make clock-figures` on the sign-off's parasitics at the slow corner, and
the hold cells those of `make hold-pairs` after the correction of its count
(section "Closure run r22 and release 1.2").

## Release 1.0

Release 1.0 is commit `0a1753b`, built by run r13: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout, then `signoff run
signoff/gadolinite.toml --release` on the same build. **It is not signed
off.** The release run's verdict was:

    SIGNOFF FAIL gadolinite (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, electrical

The failed checks are the open items below; `--release` counts no pending
row. The first run's own sign-off command was stopped by the kernel for
want of memory during drc and lvs, with the release run and a trial beside
it, so the release run is the sign-off record of r13 and no `--record` was
written (`runs/signoff.csv` keeps r8's figures, which the record check found
within 2%). Every hand-off view was built in `build/handoff` and read back
(14 of 14), and BIST and the scan shift through all four chains pass on the
final netlist of r13. The record is `runs/r13.rst`, with the power record
`runs/power_r13.rst`, the pad list `doc/pads.rst` and the integration notes
`doc/integration.rst`.

## After release 1.0: runs r14 to r18

Two faults of r13's ECO stage were mended after the release: its setup
repair, whose rerouted nets cost 0.225 ns (commit `7e27e66`), and
`remove_fillers`, which took every decap cell out (`db21c38`). Run r14
reran the mended stage on r13's routed database, and its reroute of 140
nets took the slow corner from -0.442 to -0.714 ns; run r15 left r13's
routed database unchanged (setup -0.442 ns on 39 endpoints). `runs/r13.rst`
records both.

Run r16 rebuilt the flow of commit `5a69719` on a new machine and read the
same figures as r13 and r15 at every stage. Its misses were traced to their
causes (`runs/r16.rst`):

- Clock slew: trunk buffers legalized to the far side of the bank 3 and
  age plane row drove leaf buffers up to 1,340 um away, and the bank 0 BIST
  collar flop hung 500 um from a trunk buffer. The tree stage now repeats
  far sinks of inner clock nets and moves leaf drivers whatever dummy load
  the tree builder hung on them (commit `d9d2d99`).
- Slew: the test_mode_i pad drove its loads directly (now buffered), and
  two 1x gates drove 440 and 720 um: one read light on global-route
  parasitics, the other was left over by the global-route setup repair. A
  second slew repair with a 30% margin follows that repair (`1120023`).
- Antenna: the router's diodes for a gate in the south strip were legalized
  outside the strip, 430 um from the gate. Each strip gate on a net from
  over 200 um now gets a diode beside it, in the strip's group, before
  routing (`1120023`).
- ECO stage: in trial r17 a 0.017 ns hold miss opened it, and its design
  repair rebuilt the core reset fanout and cost 0.24 ns of setup. It now
  repairs hold only and reroutes only the changed pins' nets (`de901a5`).

Trial r17 ran these fixes from r16's placement; sign-off on it found every
item met but setup (-0.466 ns on 57 endpoints). Run r18 is the closure run
below.

## Closure run r18

A clean clone of `1120023` ran the flow to detailed routing; it was then
fast-forwarded to `ffc6230` (the ECO stage of `de901a5` and the pending
list, nothing that an earlier stage reads) and ran `make signoff
SIGNOFF_ARGS=--record PADS_DOC_RUN=r18`. Make compares inputs by content,
so the stages to detailed routing stood, and the ECO stage, the GDS and the
whole sign-off ran from that commit. `runs/r18.rst` gives the timeline.

The sign-off command (`-j 8 --record`, 02:38 to about 04:05, most of it the kit's
extra DRC rules) ended:

    SIGNOFF OPEN gadolinite (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open checks are the pending rows: setup at the slow corner in func
and bist, -0.466 ns on 57 bank merge endpoints (six attempts, below), and
the routing check's top-layer item, which counts the 58 bond pads' own
TopMetal2 pins as signal nets (`tool:`; `make check-top-layer` stands in and
passes). Everything else passes: hold in every mode and corner (+0.014 ns
at the fast corner), slew, capacitance and fanout, clock slew (61.2 ps at
typical), antennas, drc (863 rules and density), lvs 26 of 26, ir (0.72% on
VDD, 0.76% on VSS), power (79.55 mW), gatesim 22 of 22, equiv and rtl,
mutants, coverage and the locked die-area goal. The `--record` renewed
`runs/signoff.csv`; the lock check reads N/A from a clone outside the
development folder. The run's other steps passed too (`signoff: 5 passed,
0 failed`): the own checks on r18's files, the clock figures, the pad list
(`doc/pads.rst`, then from r18) and the hand-off views, 14 of 14 read back
(`runs/r18.rst`).

## Closure run r19

Run r19 is `make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r19
FLOW_CORES=8 SIGNOFF_CORES=8` from a clean clone of commit `ecbd11a`, the
first with the rebuilt merge stage. Setup was met (+0.512 ns at the slow
corner), but two checks that passed in r18 reopened:

    SIGNOFF FAIL gadolinite (not signed off): 25 passed; failed: rtl, antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

A release run on its build (then called release 1.1) failed the same way.
`runs/r19.rst` is its record. Both classes were then fixed at their
causes, and the closure run repeated as r20 (`runs/r20.rst`, section 2):

- rtl: with both products of the blend in M, the comparison of the final
  netlist with the RTL left the top bit undecided and 2508 registers
  unproved. It failed the same way on the synthesized netlist, and passed
  there with the blend terms registered in D (`a6e37f3`).
- antenna: one spare flop's scan enable in the south strip's top row came
  down a 421 um Metal2 run, whose strip diode joined on Metal3 only; the
  router's diodes stood outside the strip. The ECO stage now opens the
  routed database for an antenna miss and puts a diode at the pin's side
  of the gate, in its group (`ef7429f`); on a copy of r19's build the miss
  was gone, and sign-off's antenna check passed.

## Closure run r20 and release 1.1

Run r20 is `make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r20
FLOW_CORES=8 SIGNOFF_CORES=8` from a clean clone of commit `ef7429f`, from
15:48; the clone was neither pulled into nor fast-forwarded. The flow
ended at about 17:10 (setup +0.479 ns and hold +0.022 ns on the routed
database; no antenna miss, so the ECO stage left it unchanged). The release
run was started beside the sign-off command at 17:10, and the kernel
stopped the sign-off command for want of memory at about 17:32, after 21
of its checks had passed. The other steps of `make signoff` passed
(check-own, clock-figures, pads-doc, handoff with 14 views read back,
test-own-checks: `signoff: 5 passed, 1 failed`). The sign-off command was
then run again alone on the same build (`make signoff-run
SIGNOFF_ARGS=--record SIGNOFF_CORES=8`, from 18:13), and ended:

    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Release 1.1 is commit `ef7429f`, built by r20. `signoff run
signoff/gadolinite.toml --release -j 6` on r20's build (17:10 to 18:12)
ended:

    SIGNOFF FAIL gadolinite (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, rebuilt, levels, faults

`--release` counts pending rows, the `tool:` row among them, against the
release. Its record check compared with r19's figures in
`runs/signoff.csv`, from which the synthesized cells (52,193 against
51,157) and the excepted endpoints (2,288 against 2,264) moved with the
registered blend terms; r20's `--record` has since renewed the file. The
hand-off views (`build/handoff`, 14 of 14 read back), the pad list
`doc/pads.rst`, the interface margins `doc/interface_margins.rst`, the
integration notes' supply and scan figures and the power record
`runs/power_r20.rst` are from r20. BIST and the scan shift through all
four chains (4 x 2,241) pass on r20's final netlist.

## Clock tree and power at full rate: runs r21 and t22

The power check now counts the workload run's full-rate traffic only
(`[power]` `from_ns = "traffic_start_ns"`, `to_ns = "traffic_end_ns"`,
0.515 to 0.986 ms): the video port takes a word every cycle and the readout
streams through the window (`runs/power_r21.rst`, section 2). On r20's
build that window reads 94.65 mW against 81.54 mW over the whole run, with
0.83% and 0.87% of static drop and 61.5% of the current-density limit, so
the grid needed no change.

The clk_core tree is now built by the flow itself (`flow/lib/clock_tree.tcl`;
clocking notes, section 7.3): a trunk of three repeaters from the north
clock pad, an H-tree of four levels over the core, and below each of its
leaf boxes the sinks clustered in levels of at most 8. Gated branches enter
the tree as high as they are deep, each gate drives one buffer beside it,
and no dummy load is used. Clock nets are routed on Metal4 and Metal5. The
scan chains are stitched again after the tree in its order. Trials t21a to
t21f on r20's placement led there (`runs/t21.rst`).

Run r21 is `make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r21
FLOW_CORES=8 SIGNOFF_CORES=8` from a clean clone of `5374b98` (from 23:01;
not pulled into or fast-forwarded; record `runs/r21.rst`). Its sign-off
command ended:

    SIGNOFF FAIL gadolinite (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks check failed one item, the port skew of the shift mode at the
slow corner: the falling-edge SPI flip-flop at the head of chain 1, clocked
in shift through the SPI clock multiplexer and tree, arrived 1.243 ns after
the clk_core mean, over the limit of 1.2 ns. r20 met it (its mean was
0.17 ns later). Of the other `make signoff` steps, the own checks, hold
pairs (219 hold cells), clock gating, pad list, hand-off (14 of 14 read
back) and test-own-checks pass, and clock-figures fails on the spread:
`signoff: 6 passed, 2 failed`.

Against r20, on the full-rate window: clock network 33.04 to 12.73 mW, all
power 94.65 to 74.03 mW, clock tree buffers 2,191 and 558 dummy loads to
1,390 and none, hold cells 994 to 219, levels 12-18 to 11-12, mean
insertion 2.818 to 2.653 ns. The standard-cell area (`make cell-area`) is
given in the following table.

| Cells | r20 | r21 |
|---|---|---|
| clock tree buffers and inverters, every clock | 2,277, 100,153 um2 | 1,469, 28,105 um2 |
| dummy loads | 570, 8,299 um2 | 0 |
| hold cells | 994, 16,232 um2 | 219, 3,576 um2 |
| all cells without decap and fill | 1,152,291 um2 | 1,059,301 um2 |
| utilization (own check) | 53.61% | 52.23% |

The spread of insertion over the clk_core registers is 0.675 ns (target
0.300 ns, r20 0.619 ns). Trial t22 (`runs/t22.rst`) found its cause in r21:
the boxes that joined the south strip with corridor B across the memory
row of banks 5 to 7 arrived 0.4 ns late, because clock nets on Metal4 and
Metal5 can cross a memory only through the gaps between banks. The flow
after r21 cuts the H-tree's boxes at macro rows, moves nodes to the gaps,
enters the clock multiplexers one stage higher (which mends the port
skew) and starts each chain at its end nearer its input pad. T22's spread
is 0.470 ns and t22c's 0.515 ns; both leave the head of chain 0 0.04 to
0.06 ns short of hold after the ECO stage, which repaired it on estimated
parasitics of its new nets.

## Closure run r22 and release 1.2

The ECO stage now works in rounds (trial t22d, `runs/t22.rst`, section 5):
each round repairs hold on the extraction of the round before, and in
front of each endpoint that misses hold on the extracted routes and that
the resizer left alone, it puts one of the kit's delay cells beside the
pin, where setup has room. On t22c's routed database the resizer, which
estimates the parasitics of its new nets, had left all four true misses
alone; one round mended them (hold -0.104 to +0.022 ns) and the second
found nothing to do.

Run r22 is `make signoff SIGNOFF_ARGS=--record PADS_DOC_RUN=r22
FLOW_CORES=8 SIGNOFF_CORES=8` from a clean clone of `3f8fa65` (from 04:13;
not pulled into or fast-forwarded; record `runs/r22.rst`). Its sign-off
command (05:14 to 07:09) ended:

    SIGNOFF OPEN gadolinite (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Only the routing check's `tool:` row is open. The clocks check passes
(shift port skew 1.022 ns, limit 1.2 ns), hold is met in every mode at
every corner (+0.022 ns), and setup at the slow corner is +0.483 ns. The
other `make signoff` steps ended `signoff: 6 passed, 3 failed`:
clock-figures on the spread (0.515 ns, target 0.300 ns), and clock-gating
and test-own-checks on a fault of the clock gating script, which stopped
at a router's antenna diode on a clock net. The script now counts such
diodes, and on r22's sign-off output it passes (`runs/clock_gating_r22.rst`)
and its test case fails as it should. hold-pairs and cell-area counted 117
hold cells, leaving out the ECO rounds' four (named eco1_hold_*); both now
count them, 121, and a faulted copy with 301 such cells fails hold-pairs.
check-own (scan shift through all four chains and BIST on the final
netlist among them), pads-doc and handoff (14 of 14 views read back) pass.

Against r20 on the full-rate window: clock network 33.04 to 13.58 mW, all
power 94.65 to 74.88 mW, clock tree buffers 2,191 and 558 dummy loads to
1,454 and none, hold cells 994 to 121, levels 12-18 to 11-12, mean
insertion 2.818 to 2.608 ns, setup +0.479 to +0.483 ns, clock slew 88.0 to
123.3 ps (limit 150). The power record is `runs/power_r22.rst`, with r20's
average, r20's window, r21's window and r22's window. The standard-cell
area (`make cell-area`, corrected count) is given in the following table.

| Cells | r20 | r21 | r22 |
|---|---|---|---|
| clock tree buffers and inverters, every clock | 2,277, 100,153 um2 | 1,469, 28,105 um2 | 1,533, 30,874 um2 |
| dummy loads | 570, 8,299 um2 | 0 | 0 |
| hold cells | 994, 16,232 um2 | 219, 3,576 um2 | 121, 1,970 um2 |
| all cells without decap and fill | 1,152,291 um2 | 1,059,301 um2 | 1,060,497 um2 |
| utilization (own check) | 53.61% | 52.23% | 52.25% |

The interface margins (`doc/interface_margins.rst`), the pad list
(`doc/pads.rst`), the integration notes' supply, scan and hand-off figures
(`doc/integration.rst`) and the pictures `runs/r22_layout.png` and
`runs/r22_clock_tree.png` are from r22. Every interface margin is
positive; the video inputs keep 6.381 ns of setup and 0.791 ns of hold at
the slow corner against their board budget.

Release 1.2 is commit `3f8fa65`, built by r22. **It is not signed off.**
`signoff run signoff/gadolinite.toml --release -j 8 --out
build/signoff/release` ran on r22's build after `make signoff` had ended
(07:09 to 07:43), and ended:

    SIGNOFF FAIL gadolinite (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

`--release` counts every open row against the release, and the routing
check's `tool:` row is the only failure: the bond pads' TopMetal2 pins,
for which `make check-top-layer` stands in and passes. Its record check
compared r22's figures with the `runs/signoff.csv` that r22's `--record`
wrote and passed 20 of 20. Its drc check noted that the kit's extra rules
are not run in a release of over 10,000 cells; the extra rules ran and
passed in r22's own sign-off command (drc 6,135 s). The release record is
`runs/r22.rst`, section 6.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, pad list, verification plan
  and the design review table (`doc/`), with both reviews' findings and
  their fixes.
- Protocol models of the bank pipeline and the ingress port (`make model`,
  outside CI), which pass and show the plan's original rules failing.
- Full-size RTL of every unit, and the self-checking bench, which passes all
  eleven runs on the RTL, the synthesized and the final netlist.
- The flow from RTL to GDS (`make final`): pads, macro rows, power grid, scan
  flops, spare groups on the 150 um grid, four chains of equal length
  stitched again in clock tree order, a clk_core tree built from the
  floorplan (trunk, H-tree, clusters of at most 8, gated branches level,
  no dummy loads) with its nets on Metal4 and Metal5, repair with each
  corner's wire capacitance as sign-off
  extracts it, slew repair after the global-route setup repair, antenna
  diodes for the south strip, decap, routing, antenna repair, an ECO stage
  that repairs hold on the routed database in rounds on extracted
  parasitics, seal ring and density fill.
- `make signoff` from a clean checkout (r13, r18, r19, r20, r21, r22) and the release runs (r13, r19, r20, r22);
  `make handoff` builds and reads back every view.
- The flow reads the same slack as sign-off on the same layout (r11: -0.611
  ns and -0.004 ns in both; r17 and r18: -0.466 ns in both; r19: +0.512 ns
  in both; r20: +0.479 ns in both; r21: +0.514 ns in both; r22: +0.483 ns
  and hold +0.022 ns in both), and the flow's clock figures on its own
  extraction equal sign-off's (r21).
- Setup at every corner (since r19), hold in every mode and corner, slew,
  capacitance and fanout, clock slew (123.3 ps at typical in r22, 88 ps in
  r20), the shift mode's port skew (1.022 ns in r22), antennas and rtl, and
  the other checks that pass in r22: its sign-off reads SIGNOFF OPEN with
  only the `tool:` row open.
- Power, drop and current density judged on the workload's full-rate
  window (r22: 74.88 mW, 0.62%/0.63%, 43.2%), and the clock gating report
  (`make clock-gating`, `runs/clock_gating_r22.rst`).
- The clk_core tree targets but the spread (r22: no dummy loads, 11 to 12
  levels, mean insertion 2.608 ns, 1,454 buffers, clock network power 59%
  below r20's on the same window, 121 hold cells).
- The project's own checks (`make check-own`): scan shift through every
  chain, a four-state reset simulation, BIST on the netlist, utilization,
  decap share, spare groups, pad sides, supply current density over every
  segment of the project's grid, and signal routing below Metal5, each shown
  failing on a bad input by `make test-own-checks`. `make clock-figures`
  gives the clock tree figures of each corner and, at the slow corner,
  judges the clk_core tree against its targets (no dummy loads, at most 12
  levels, spread at most 0.300 ns, mean arrival below 2.818 ns, at most
  1,533 buffers and dummy loads). `make hold-pairs` reports where the hold
  cells sit and the deepest clock branch (`runs/r22_hold_pairs.txt`), and
  fails above 300 hold cells, counting the ECO rounds' cells too. Both are
  shown failing on faulted copies of the database (hold-pairs twice, with
  the resizer's names and with the ECO rounds'), and `make clock-gating` on
  a missing activity line.

Open, in `signoff/pending` with its figure:

- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5. This is a fault of the check, listed as `tool:`;
  `make check-top-layer` stands in for it and passes (r22). Tried again
  with signoff 1.6d in r16, r18, r21, r22 and on the layouts of r19, r20
  and t22c.

Open, not in `signoff/pending`:

- The spread of insertion over the clk_core registers, 0.515 ns in r22
  (`make clock-figures`, an own check, which fails on it) against 0.300 ns,
  missed by three attempts: bottom-up clustering (t21a to t21e, about 1
  ns), the H-tree (r21, 0.675 ns) and the H-tree cut at the macro rows
  (t22, 0.470 ns, best figure; t22c and r22, 0.515 ns). What limits it:
  leaf boxes of 16 to 1,190 registers under one level of the H-tree, whose
  local trees of lightly loaded single buffers run about 0.2 ns faster than
  full trees of eight (the earliest registers of r22 are spare flip-flops
  at 2.356 ns), and the history registers behind a gate and its buffer,
  the latest by about 0.1 ns (bank 3, 2.871 ns). Read by box on r22
  (`runs/r22.rst`, section 4), the boxes' means differ by about 0.27 ns,
  the large boxes spread inside by about 0.2 ns and the gates add up to
  0.18 ns, so a balance of the boxes alone would not reach 0.30 ns: the
  next attempt needs the box means, the local trees of the large boxes and
  the gated branches balanced together, by delay.
- Release 1.2 (r22) reads SIGNOFF FAIL under `--release` on the `tool:`
  routing row alone, as release 1.1 did; it is not signed off.

Setup at the slow corner, pending through r18 after six flow attempts, is
closed by the rebuilt merge stage (r19: +0.512 ns; r20: +0.479 ns, the
worst path now in the projection's header engine). The antenna and rtl
misses of r19 are closed in r20.

Known weaknesses:

- A routed hold miss reopens the routed database (r22: 4 endpoints, 9
  delay cells, 20 nets rerouted; r21: 108 endpoints, 130 cells, 260 nets;
  r20: unchanged). The resizer in the ECO stage estimates its new nets'
  parasitics and read r22's four true misses as met; the ECO rounds' own
  delay cells mend them, and they are sized from a table of the kit's
  delay cells, not timed before they are placed. A miss that the next
  round still finds gets another cell, for at most three rounds; a miss
  left after the third goes to sign-off as it is.
- The chain heads take their scan input from the pads with no input delay
  in the flow's constraints, which time scan inputs in func, so each head
  gets about four delay cells that only func and bist need.
- Clock slew at typical rose from 88 to 123.3 ps (limit 150 ps) with the
  longer, lighter branches of the H-tree.
- Spare flip-flops are clk_core registers of the tree and the earliest of
  them (r22); they need no balance, but the spread counts them.
- The router's antenna repair put a diode on a clock net in r22
  (`ANTENNA_31`); the clock tree is not kept free of diodes.
- Decap is spread evenly over free sites rather than by the drop map: the
  drop at the full-rate window is under half the limit, and the map calls
  for none at a particular place.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification). The rebuilt
  merge stage added 3,421 logic cells (40,954 in r19) and its registered
  blend terms 645 more (41,599 in r20).
- The select bits of the merge stage serve both the source word and the
  cell gather, so synthesis merged the cell's own copy into them and the
  worst merge path after the tree spends 1.3 ns in their fanout buffers
  (bank notes, section 1.8).
- Three mutant survivors named for a test stay: the BIST fail flag cleared
  at start and the scrubber's cancel on a stamp write need a fault or an
  observation inside an SRAM model, which the sign-off design check refuses
  in a bench (item bench/inside), and the older history entry's valid bit
  changes no output (verification plan, section 6).
- Sign-off's lock check compares with the locked limits only from the
  development checkout; from a clone elsewhere it reads N/A (r8, r13, r18,
  r19, r20, r21, r22).
- The cause inside the rtl check, by which an undecided product also cost
  the pairing of registers far from it, was not traced; the fix avoids the
  two-product cone.
- The ECO stage's pin diode was seen to mend only r19's miss, on a copy of
  its build; r20, r21 and r22 needed no diode there.
- Clock nets are kept on Metal4 and Metal5, which cannot cross a memory
  except through the gaps between macros; the trunk and branches are not
  shielded and have no non-default rule.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`) beside the flow through global placement
with its checks (`make flow-ci`), the floorplan and scan check on the placed
database with its failing cases, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS, runs the
sign-off command, the own checks, the clock figures, the hold-pair, clock gating and cell area
reports, regenerates the pad
list, and writes the hand-off views (GDS, LEF, Liberty at the slow, typical
and fast corners, netlists with and without physical cells, SPEF, SDC) to
`build/handoff` and reads each back, and ends with `make test-own-checks`. The flow takes about 100 minutes on 8
threads (76 in r16, 82 in r20, 56 with the ECO stage in r21, 61 in r22) and the sign-off command about 60 to 120 (r13, r8, r21); the command
needs about 13 GB of memory and its DRC decks several more, so two of them
do not fit on a 47 GB machine: beside a flow in r13, and beside each other
in r20, where the kernel stopped one. Run the release run after the
sign-off command, not beside it. With `SIGNOFF_ARGS=--record` it renews
`runs/signoff.csv`, which the sign-off command's record check compares
against. Other targets: `make place`, `make cts`, `make route`,
`make eco`, `make final` (flow stages), `make handoff`, `make check-own`,
`make test-own-checks`, `make clock-figures`, `make hold-pairs`, `make clock-gating`,
`make cell-area`, `make clock-image` (the clock tree over the layout), `make pads-doc`, `make model`
(protocol models) and `make check-floorplan`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Debian's `rumur` for the
protocol models.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench inputs and expected data, cases for the own checks |
| `formal/` | Murphi protocol models |
| `flow/` | synthesis and physical flow (`lib/` shared, `gadolinite/` per block) and constraints |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
