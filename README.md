# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, 37,533 logic cells, ten SRAM macros and 76 pads,
with a 105 MHz core clock, signed off flat as one level, `gadolinite`, in the
modes `func`, `shift` and `bist`.

![Routed layout, run r18](runs/r18_layout.png)

The picture is the routed layout of run r18: four macro rows, two logic
corridors and the south strip inside the pad ring.

**Status: not signed off.** Run r18 is `make signoff` from a clean checkout
(commit `ffc6230`, section "Closure run r18" below). Its sign-off command
ended SIGNOFF OPEN (not signed off): 26 checks pass, among them drc (863
rules and density, no marker), lvs, ir, power, gatesim, equiv, rtl,
mutants and coverage; the two open checks stand in `signoff/pending`. Every
item passes but setup at the slow corner, which
misses by 0.466 ns on 57 bank merge endpoints in func and bist and stands in
`signoff/pending` with six attempts and its cause, and the bond pads' ports
of the routing check, a fault of the check (`tool:`) for which an own check
stands in and passes. The run record is `runs/r18.rst`; the trials that led
to it are in `runs/r16.rst`. Release 1.0 (run r13, commit `0a1753b`) is
described below; it is not signed off either.

## RTL freeze

The RTL is frozen at commit `b336012`. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed with
it: a core of 2,598 um sized for 1,060,000 um2 of cells at 53%, and a die of
3,280 um.

## Targets against measured results

Every figure names its run. Runs are listed in `runs/runs.csv`, with a record
of each that decided something.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r18 |
| Throughput, bench_accepted_pct | 100 | 100.0 | r18 |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r18 |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | r18 |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r18 |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 | r18 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 37,533 at depth 8 (34,956 at depth 4) | r13, place_06 |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r18 |
| Utilization | 53% | 52.87% | r18, own check |
| Setup, func and bist, slow corner | 0 ns or better | -0.466 ns, 57 endpoints (pending, six attempts) | r18 |
| Setup, func, typical and fast corners | 0 ns or better | +3.33 ns, +5.36 ns | r18 |
| Recovery and removal | 0 ns or better | met | r18 |
| Hold, every mode, every corner | 0 ns or better | met, +0.014 ns at the fast corner | r18 |
| Shift mode, every corner | met | met | r18 |
| Slew, capacitance, fanout | Liberty's limits | met (the 27 board-facing pad pins are not judged) | r18 |
| Clock slew at typical | 150 ps | 61.2 ps | r18 |
| Power of the workload | estimated 80 to 100 mW at typical | 79.55 mW | r18 |
| Static IR drop | 1.6% at the workload's power | 0.72% on VDD, 0.76% on VSS | r18 |
| Supply current density | under 70% of the DC limit at 1.25 times the workload | 52.7% worst (Metal1), every grid segment judged | r18, own check |
| DRC | clean | clean: 863 rules and density, no marker | r18 |
| LVS | clean | 26 of 26 | r18 |
| Antennas | none | none | r18 |
| Routing overflow, detailed-route violations | none | 0, 0 | r18 |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the tool: row) | r18, own check |
| Decap | at least 5% of row area | 6.00% | r18, own check |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r18, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,171, shift passes | r18, own check |
| Four-state reset, BIST on the netlist | pass | pass | r18, own checks |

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
(`doc/pads.rst`, now from r18) and the hand-off views, 14 of 14 read back
(`runs/r18.rst`).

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
- `make signoff` from a clean checkout (r13, r18) and the release run (r13);
  `make handoff` builds and reads back every view.
- The flow reads the same slack as sign-off on the same layout (r11: -0.611
  ns and -0.004 ns in both; r17 and r18: -0.466 ns in both).
- Hold in every mode and corner, slew, capacitance and fanout, clock slew
  (61 ps at typical where r13 read 211 ps), antennas, and the other checks
  that pass in r18 (section above).
- The project's own checks (`make check-own`): scan shift through every
  chain, a four-state reset simulation, BIST on the netlist, utilization,
  decap share, spare groups, pad sides, supply current density over every
  segment of the project's grid, and signal routing below Metal5, each shown
  failing on a bad input by `make test-own-checks`. `make clock-figures`
  gives the clock tree figures of each corner, and is shown failing too.

Open, each in `signoff/pending` with its figure (run r18):

- Setup at the slow corner, -0.466 ns on 57 bank merge endpoints in func
  and bist (banks 6 and 4). Six attempts are recorded (`signoff/pending`,
  `runs/r10.rst`, `runs/r16.rst`): repair with the buffer move (r8), chain
  removal live and in a fresh session (r9 and a probe), repair without the
  buffer move with each corner's capacitance (r10, r13, r16), the tree's far
  trunk sinks repeated (r17), and Booth multipliers at synthesis (a probe:
  -0.822 ns after the tree against -0.490 ns, not taken). The limit is the
  merge logic itself: about 7 ns of the 9.5 ns period with no wire at the
  slow corner, plus the gather and broadcast across the 620 um of a bank's
  data pins. Closing it needs the merge split over two stages, an RTL change
  that the freeze allows only with the bench, both protocol models and
  equivalence run again.
- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5. This is a fault of the check, listed as `tool:`;
  `make check-top-layer` stands in for it and passes (r18). Tried
  again with signoff 1.6d in r16 and r18.

Known weaknesses:

- The hold repair after the tree still puts about 1,040 delay cells in
  (1,300 before r17), mostly on scan inputs at the fast corner; the cause of
  the rest is not traced (probes comparing one and two corners in a session
  crashed).
- A routed hold miss of a few ps reopens the routed database: in r18 43
  hold cells and 84 rerouted nets, with setup unchanged. Each antenna round
  there costs a full detailed-route pass.
- The bank 4 registers below the macro stack arrive later than most, since
  their clock comes round the row; the repeaters mend the slew only.
- Run r18's clone was fast-forwarded once, between detailed routing and the
  ECO stage (section above), so its flow to detailed routing ran from
  commit `1120023` and the rest from `ffc6230`.
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification).
- The netlist testbenches of the own checks (`signoff/checks/*_tb.sv`) each
  repeat the same 60-line instance of the chip instead of sharing one file.
- The new clock buffer procedure repeats the buffer-at-centre lines of
  `gad_buffer_tree` in `flow/lib/util.tcl` (the duplicates tool's one pair
  for this change), left so that the tree of r18 stays as run.
- Sign-off's lock check compares with the locked limits only from the
  development checkout; from a clone elsewhere it reads N/A (r8, r13, r18).
- `make test-handoff-read` shows the hand-off readback failing on faulty
  views, but `make test-own-checks` does not run it.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`) beside the flow through global placement
with its checks (`make flow-ci`), the floorplan and scan check on the placed
database with its failing cases, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS, runs the
sign-off command, the own checks and the clock figures, regenerates the pad
list, and writes the hand-off views (GDS, LEF, Liberty at the slow, typical
and fast corners, netlists with and without physical cells, SPEF, SDC) to
`build/handoff` and reads each back. The flow takes about 100 minutes on 8
threads (76 in r16) and the sign-off command about 60 to 100 (r13, r8); the command
needs about 13 GB of memory, so two of them do not fit beside a flow on a
47 GB machine (r13). With `SIGNOFF_ARGS=--record` it renews
`runs/signoff.csv`, which the sign-off command's record check compares
against. Other targets: `make place`, `make cts`, `make route`,
`make eco`, `make final` (flow stages), `make handoff`, `make check-own`,
`make test-own-checks`, `make clock-figures`, `make pads-doc`, `make model`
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
