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
filled GDS in 100 minutes. The release run ended SIGNOFF_VERDICT; every
miss stands in `signoff/pending` with its figure. The run record is
`runs/r13.rst`. Two faults of that run's ECO stage (its setup repair, and
the decap it removed) are mended in the flow since commit `db21c38`, and run
r14 measured the mended stage on r13's routed database (section below).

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
| Coverage | 90% of lines and branches | COVERAGE | r13 |
| Mutants | 85% over all modules, 70% in control | MUTANTS | r13 |
| Bench on the synthesized and final netlists | every run, four starts | GATESIM | r13 |
| Final netlist against the RTL | proved | equiv 6 of 6, RTL_ITEMS | r13 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 37,533 at depth 8 (34,956 at depth 4) | r13, place_06 |
| Die area (locked goal) | at most 10,758,400 um2 | 10,758,400 um2 (3,280 um square) | r13 |
| Utilization | 53% | 52.88% | r13, own check |
| Setup, func and bist, slow corner | 0 ns or better | -0.667 ns, 76 endpoints (r14: R14_SETUP) | r13 |
| Setup, func, typical and fast corners | 0 ns or better | TYP_FAST_SETUP | r13 |
| Hold, every mode, every corner | 0 ns or better | met, worst HOLD_WNS at the fast corner | r13 |
| Shift mode, every corner | met | met | r13 |
| Slew, capacitance, fanout | Liberty's limits | 7 pins over slew (one reset net), 2 over capacitance (300 fF); fanout met; the scan_en_i pad output now passes | r13 |
| Clock slew at typical | 150 ps | 211 ps on 7 pins | r13 |
| Power of the workload | estimated 80 to 100 mW at typical | POWER | r13 |
| Static IR drop | 1.6% at the workload's power | IR_DROP | r13 |
| Supply current density | under 70% of the DC limit at 1.25 times the workload | 62.0% worst (Metal1), every grid segment judged | r13, own check |
| DRC | clean | DRC_TEXT | r13 |
| LVS | clean | 26 of 26 | r13 |
| Antennas | none | 1 net, ratio 307 on Metal2 (limit 200) | r13 |
| Routing overflow, detailed-route violations | none | 0, 0 | r13 |
| Signal routing on Metal1 to Metal5 | only the bond pads above | met (own check, stand-in for the tool: row) | r13, own check |
| Decap | at least 5% of row area | 0.00% (removed by the ECO stage; r14: R14_DECAP) | r13, own check |
| Spare groups | one per 150 um square with rows | 224 of 224 squares | r13, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,171, shift passes | r13, own check |
| Four-state reset, BIST on the netlist | pass | pass | r13, own checks |

## What is closed and what is open

Closed:

- Specification, interface, integration notes, verification plan and the
  design review table (`doc/`), with both reviews' findings and their fixes.
- Protocol models of the bank pipeline and the ingress port (`make model`,
  outside CI), which pass and show the plan's original rules failing.
- Full-size RTL of every unit, and the self-checking bench, which passes all
  eleven runs on the RTL and on the RTL as Yosys reads it.
- The flow from RTL to GDS (`make final`): pads, macro rows, power grid, scan
  flops, spare groups on the 150 um grid, four stitched chains of equal
  length, clock tree, repair, decap, routing, antenna repair, an ECO stage on
  the routed database, seal ring and density fill.
- `make signoff` from a clean checkout (r8): the flow, the sign-off command
  in every mode and corner, the own checks and the hand-off views in
  `build/handoff`. Its main figures are recorded in `runs/signoff.csv`.
- The project's own checks (`make check-own`): scan shift through every chain,
  a four-state reset simulation, BIST on the netlist, utilization, decap share,
  spare groups, pad sides and supply current density, each shown failing on a
  bad input by `make test-own-checks`.

Open, each in `signoff/pending` with its figure (run r8):

- Setup at the slow corner, -0.611 ns on 112 bank merge endpoints in func
  and bist. The worst path runs through 33 chained rebuffer cells (3.9 ns)
  from the repair on global-route parasitics; the flow removes such chains
  after the tree, but removing buffers with global-route parasitics loaded
  crashed the router (r9 trial), so the chains stay for now.
- Hold of -0.004 ns on two scan-chain SCD pins at the fast corner, in every
  mode.
- Clock slew of 210 ps on 6 pins at the typical corner (limit 150).
- Slew on 4 pins at the slow corner: the scan_en_i pad's core output, which
  drives the long root net of the scan-enable tree, and one reset net.
- One net over the antenna ratio on Metal2 (309 against 200), left by the
  router's five repair rounds.
- The own current density check, which cannot match some segments (cell
  supply pins, pad-cell buses, macro-grid vias) to a wire or via.
- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5 (a fault of the check, listed as tool:; every signal
  wire is on Metal2 to Metal5). Tried again with signoff 1.6d.

Known weaknesses:

- The ECO stage only times the routed database (now through a SPEF file,
  each corner in turn). Its repair form, with a reroute of every signal net,
  worsened setup by 4 ns (run r3), so misses after routing are mended in the
  flow before routing.
- The flow reads setup about 0.35 ns better than sign-off after extraction
  (r8: -0.262 against -0.611 ns), and global-route parasitics read the
  merge paths about 0.4 ns worse than extraction (r6).
- The hold repair after the tree puts about 1,300 delay cells in (r8); why
  so many is not yet explained.
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification).
- The netlist testbenches of the own checks (`signoff/checks/*_tb.sv`) each
  repeat the same 60-line instance of the chip instead of sharing one file.
- Sign-off's lock check compares with the locked limits only from the
  development checkout; from a clone elsewhere it reads N/A (r8). It passed
  from the development checkout at this commit's limits.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (`signoff run signoff/gadolinite.toml --only
lock,design,bench,coverage,mutants`) beside the flow through global placement
with its checks (`make flow-ci`), the floorplan and scan check on the placed
database with its failing cases, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS, runs the
sign-off command and the own checks, and writes the hand-off views (GDS, LEF,
Liberty for the slow and fast corners, netlist, SPEF, SDC) to `build/handoff`.
It takes about three hours on 8 threads (r8: flow 69 minutes, sign-off
command 104 minutes, own checks and views about 15 minutes); with
`SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`, which the sign-off
command's record check compares against. Other targets: `make place`, `make cts`, `make route`,
`make eco`, `make final` (flow stages), `make model` (protocol models),
`make check-floorplan`.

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
