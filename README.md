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

![Routed layout, run r13](runs/r13_layout.png)

The picture is the routed layout of run r13: four macro rows, two logic
corridors and the south strip inside the pad ring.

**Status: not signed off.** Run r13 is `make signoff` from a clean checkout
of commit `0a1753b`, followed by `signoff run --release` on the same build
(release 1.0, section below). The flow ran from synthesis to the sealed and
filled GDS in 100 minutes. The release run ended SIGNOFF FAIL (not signed off); every
miss stands in `signoff/pending` with its figure. The run record is
`runs/r13.rst`. Faults of that run's ECO stage (its setup repair, the decap
it removed, and reroutes that cost setup) are mended in the flow since
commit `a540af2`, and runs r14 and r15 measured the mended stage on r13's
routed database (section below).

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
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 (bench check 16 of 16 items) | r13 |
| Throughput, bench_accepted_pct | 100 | 100.0 | r13 |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | r13 |
| Mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), 16 of 20 (80%) | r13 |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r13 |
| Final netlist against the RTL | proved | equiv 6 of 6, rtl 6 of 6 (8,585 registers proved) | r13 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 37,533 at depth 8 (34,956 at depth 4) | r13, place_06 |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r13 |
| Utilization | 53% | 52.88% | r13, own check |
| Setup, func and bist, slow corner | 0 ns or better | -0.667 ns, 76 endpoints (r15: -0.442 ns on 39) | r13 |
| Setup, func, typical and fast corners | 0 ns or better | +3.32 ns, +5.39 ns | r13 |
| Recovery and removal | 0 ns or better | met | r13 |
| Hold, every mode, every corner | 0 ns or better | met, +0.021 ns at the fast corner | r13 |
| Shift mode, every corner | met | met | r13 |
| Slew, capacitance, fanout | Liberty's limits | 7 pins over slew (one reset net), 2 over capacitance (300 fF); fanout met; the scan_en_i pad output now passes | r13 |
| Clock slew at typical | 150 ps | 211 ps on 7 pins | r13 |
| Power of the workload | estimated 80 to 100 mW at typical | 79.2 mW | r13 |
| Static IR drop | 1.6% at the workload's power | 0.74% on VDD, 0.77% on VSS | r13 |
| Supply current density | under 70% of the DC limit at 1.25 times the workload | 62.0% worst (Metal1), every grid segment judged | r13, own check |
| DRC | clean | one window under the Metal1 density (M1Fil.h), for the decap that the ECO stage removed; every other rule clean | r13 |
| LVS | clean | 26 of 26 | r13 |
| Antennas | none | 1 net, ratio 307 on Metal2 (limit 200) | r13 |
| Routing overflow, detailed-route violations | none | 0, 0 | r13 |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the tool: row) | r13, own check |
| Decap | at least 5% of row area | 0.00% (removed by the ECO stage; 6.00% in r14 and r15) | r13, own check |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r13, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,171, shift passes | r13, own check |
| Four-state reset, BIST on the netlist | pass | pass | r13, own checks |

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

## After release 1.0: runs r14 and r15

Two faults of r13's ECO stage were mended after the release: its setup
repair, whose rerouted nets cost 0.225 ns (commit `7e27e66`), and
`remove_fillers`, which took every decap cell out (`db21c38`). Run r14
reran the mended stage and the GDS on r13's routed database: the decap
stayed (6.00%), but its reroute of 140 nets for slew and antennas took the
slow corner from -0.442 to -0.714 ns and left the antenna net, so since
commit `a540af2` only a hold miss reopens the routed database. Run r15 is
r13's routed database through that stage (unchanged, hold +0.022 ns) and
the GDS, the best routed database so far, checked with `signoff run --only
slack,electrical,clocks,antenna,drc`: setup -0.442 ns on 39 endpoints (r13 -0.667 ns), hold and capacitance met, and the same clock slew, reset-net slew and antenna misses as r13. Its drc had not ended when this was written; the density deck within it
had, and its report holds no marker (r13: one Metal1 window). Neither run is a full
`make signoff`; `runs/r13.rst` records both.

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
  length, clock tree with the gated branches brought level, repair with
  each corner's wire capacitance as sign-off extracts it, decap, routing,
  antenna repair, an ECO stage that repairs hold, slew and antennas on the
  routed database, seal ring and density fill.
- `make signoff` from a clean checkout (r13) and the release run; `make
  handoff` builds and reads back every view.
- The flow reads the same slack as sign-off on the same layout (r11: -0.611
  ns and -0.004 ns in both), where r8's flow read 0.35 ns better.
- Hold in every mode and corner (r13, +0.021 ns), the scan_en_i pad's slew,
  and every check of r8 that passed.
- The project's own checks (`make check-own`): scan shift through every
  chain, a four-state reset simulation, BIST on the netlist, utilization,
  decap share, spare groups, pad sides, supply current density over every
  segment of the project's grid, and signal routing below Metal5, each shown
  failing on a bad input by `make test-own-checks`. `make clock-figures`
  gives the clock tree figures of each corner, and is shown failing too.

Open, each in `signoff/pending` with its figure (run r13):

- Setup at the slow corner, -0.667 ns on 76 endpoints in func and bist
  (r15: -0.442 ns on 39). Four attempts are recorded (r8, r9, the chain-removal
  probe, r10 and r13); the limit is the depth of the bank merge logic, about
  50 cells, at the slow corner with maximum RC, and the register response
  paths from the core reset synchronizer.
- Clock slew of 211 ps on 7 pins at the typical corner (limit 150).
- Slew on 7 pins at the slow corner, one reset net, and capacitance on 2
  buffers that the ECO stage put in.
- One net over the antenna ratio on Metal2 (307 against 200). Each of the
  router's repair rounds put a diode in and the ratio stayed (r13, r14); a
  Metal2 break at global routing is the next fix.
- Metal1 density in one window, and the decap share (0%), both from the
  decap that r13's ECO stage removed (mended: 6.00% in r14 and r15, and r15's density report has no marker).
- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5. This is a fault of the check, listed as `tool:`;
  `make check-top-layer` stands in for it and passes (r13).

Known weaknesses:

- The ECO stage's router spends a full pass on each antenna round, and its
  rounds did not mend the one antenna net (r13, r14).
- The hold repair after the tree still puts about 1,300 delay cells in,
  mostly on scan inputs at the fast corner; the cause of the rest is not
  traced (probes comparing one and two corners in a session crashed).
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification).
- The netlist testbenches of the own checks (`signoff/checks/*_tb.sv`) each
  repeat the same 60-line instance of the chip instead of sharing one file.
- Sign-off's lock check compares with the locked limits only from the
  development checkout; from a clone elsewhere it reads N/A (r8, r13).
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
threads and the sign-off command about 60 to 100 (r13, r8); the command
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
