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

![Routed layout, run r20](runs/r20_layout.png)

The picture is the routed layout of run r20: four macro rows, two logic
corridors and the south strip inside the pad ring.

**Status: not signed off.** Run r20 is `make signoff` from a clean
checkout of commit `ef7429f`, which fixed at their causes the two checks
that reopened in r19, rtl and antenna (sections "RTL freeze" and "Closure
run r20 and release 1.1" below). Its sign-off command, repeated alone on
the same build after the kernel had stopped the first for want of memory,
ended SIGNOFF OPEN: 27 checks pass, setup is met at every corner in every
mode (+0.479 ns at the slow corner), rtl and antenna among them. Only the
routing check is open, on its `tool:` row: the check counts the bond pads'
own TopMetal2 pins as signal nets, and `make check-top-layer` stands in for
it and passes. The run record is `runs/r20.rst`. Release 1.1 was taken from
r20's build and is not signed off, since `--release` counts the `tool:` row.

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
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r20 |
| Throughput, bench_accepted_pct | 100 | 100.0 | r20 |
| Merge arithmetic against the interface specification | every case | 33,554,432 of 33,554,432 (`make check-merge`) | CI, `ea1e05b` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r20 |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | r20 |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r20 |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r20 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 41,599 at depth 8 (37,533 before the merge changes, r18) | r20 |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r20 |
| Utilization | 53% | 53.61% | r20, own check |
| Setup, func and bist, slow corner | 0 ns or better | +0.479 ns | r20 |
| Setup, func, typical and fast corners | 0 ns or better | +3.84 ns, +5.62 ns | r20 |
| Recovery and removal | 0 ns or better | met | r20 |
| Hold, every mode, every corner | 0 ns or better | met, +0.022 ns at the fast corner | r20 |
| Shift mode, every corner | met | met | r20 |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r20 |
| Clock slew at typical | 150 ps | 88.0 ps | r20 |
| Power of the workload | estimated 80 to 100 mW at typical | 81.54 mW | r20 |
| Static IR drop | 1.6% at the workload's power | 0.71% on VDD, 0.75% on VSS | r20 |
| Supply current density | under 70% of the DC limit at 1.25 times the workload | 62.1% worst (Metal1), every grid segment judged | r20, own check |
| DRC | clean | clean: 863 KLayout rules and density, no marker | r20 |
| LVS | clean | 26 of 26 | r20 |
| Antennas | none | none | r20 |
| Routing overflow, detailed-route violations | none | 0, 0 | r20 |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the tool: row) | r20, own check |
| Decap | at least 5% of row area | 6.00% | r20, own check |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r20, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,241, shift passes | r20, own check |
| Four-state reset, BIST on the netlist | pass | pass | r20, own checks |

The figures of r20 come from the repeat of its sign-off command on its
build (section "Closure run r20 and release 1.1"); the release run on the
same build read the same.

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
  flops, spare groups on the 150 um grid, four stitched chains of equal
  length, clock tree with the gated branches brought level and far trunk
  sinks repeated, repair with each corner's wire capacitance as sign-off
  extracts it, slew repair after the global-route setup repair, antenna
  diodes for the south strip, decap, routing, antenna repair, an ECO stage
  that repairs hold on the routed database, seal ring and density fill.
- `make signoff` from a clean checkout (r13, r18, r19, r20) and the release runs (r13, r19, r20);
  `make handoff` builds and reads back every view.
- The flow reads the same slack as sign-off on the same layout (r11: -0.611
  ns and -0.004 ns in both; r17 and r18: -0.466 ns in both; r19: +0.512 ns
  in both; r20: +0.479 ns in both).
- Setup at every corner (since r19), hold in every mode and corner, slew,
  capacitance and fanout, clock slew (88 ps at typical in r20, 211 ps in
  r13), antennas and rtl (again since r20), and the other checks that pass
  in r20 (sections above).
- The project's own checks (`make check-own`): scan shift through every
  chain, a four-state reset simulation, BIST on the netlist, utilization,
  decap share, spare groups, pad sides, supply current density over every
  segment of the project's grid, and signal routing below Metal5, each shown
  failing on a bad input by `make test-own-checks`. `make clock-figures`
  gives the clock tree figures of each corner and, at the slow corner,
  judges the clk_core tree against its targets (no dummy loads, at most 12
  levels, spread at most 0.300 ns, mean arrival below 2.818 ns, at most
  1,533 buffers and dummy loads). `make hold-pairs` reports where the hold
  cells sit and the deepest clock branch (`runs/r20_hold_pairs.txt`), and
  fails above 300 hold cells. Both are shown failing too; r20's build misses
  all of these targets except the mean arrival.

Open, in `signoff/pending` with its figure (run r20):

- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5. This is a fault of the check, listed as `tool:`;
  `make check-top-layer` stands in for it and passes (r20). Tried again
  with signoff 1.6d in r16, r18 and on r19's and r20's layouts.

Setup at the slow corner, pending through r18 after six flow attempts, is
closed by the rebuilt merge stage (r19: +0.512 ns; r20: +0.479 ns, the
worst path now in the projection's header engine). The antenna and rtl
misses of r19 are closed in r20.

Known weaknesses:

- The hold repair after the tree still puts about 900 delay cells in (994
  hold cells in all in r20). `make hold-pairs` traced them: 625 sit on scan
  inputs and 235 on data inputs, between registers that copy one another
  with little logic (W into the history, the distribution hop into the
  bank queues, the queue into D, and the scan hops between them), whose
  capture clock comes 0.08 to 0.21 ns late in banks 4, 6 and 7
  (`runs/r20.rst`, section 5). The tree is not redesigned.
- A routed hold miss of a few ps, or an antenna miss, reopens the routed
  database (r19: 12 nets rerouted; r20: unchanged). Each antenna round
  there costs a full detailed-route pass.
- The bank 4 registers below the macro stack arrive later than most, since
  their clock comes round the row; the repeaters mend the slew only.
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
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
  r19, r20).
- The cause inside the rtl check, by which an undecided product also cost
  the pairing of registers far from it, was not traced; the fix avoids the
  two-product cone.
- The ECO stage's pin diode was seen to mend only r19's miss, on a copy of
  its build; r20 needed no diode there.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`) beside the flow through global placement
with its checks (`make flow-ci`), the floorplan and scan check on the placed
database with its failing cases, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS, runs the
sign-off command, the own checks, the clock figures and the hold-pair report, regenerates the pad
list, and writes the hand-off views (GDS, LEF, Liberty at the slow, typical
and fast corners, netlists with and without physical cells, SPEF, SDC) to
`build/handoff` and reads each back, and ends with `make test-own-checks`. The flow takes about 100 minutes on 8
threads (76 in r16, 82 in r20) and the sign-off command about 60 to 100 (r13, r8); the command
needs about 13 GB of memory and its DRC decks several more, so two of them
do not fit on a 47 GB machine: beside a flow in r13, and beside each other
in r20, where the kernel stopped one. Run the release run after the
sign-off command, not beside it. With `SIGNOFF_ARGS=--record` it renews
`runs/signoff.csv`, which the sign-off command's record check compares
against. Other targets: `make place`, `make cts`, `make route`,
`make eco`, `make final` (flow stages), `make handoff`, `make check-own`,
`make test-own-checks`, `make clock-figures`, `make hold-pairs`, `make pads-doc`, `make model`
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
