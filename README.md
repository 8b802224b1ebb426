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

![Routed layout, run r6](runs/r6_layout.png)

The picture is the routed layout of run r6: four macro rows, two logic
corridors and the south strip inside the pad ring.

**Status: not signed off.** The full flow runs from the RTL to a GDS with seal
ring and density fill, and the full sign-off run has been made on it (run
r5). Run r6, from the flow of commit `ac9828e`, mended most of r5's misses.
It went through the sign-off command without the source checks and the
decks, whose r5 figures stand. Every miss stands in `signoff/pending` with
its figure.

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
| Bench runs on the RTL | 11 of 11 pass | 11 of 11 | r5 sign-off, sources of `528a959` |
| Throughput, bench_accepted_pct | 100 | 100.0 (23,520 of 23,520 words) | same |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.4% | same |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 16 of 20 | same |
| Bench on the synthesized and final netlists | every run, four starts | 22 of 22 | r5 |
| Final netlist against the RTL | proved | pass (equiv, rtl) | r5; equiv also r6 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 37,533 at depth 8 (34,956 at depth 4) | r5, place_06 |
| Utilization | 53% | 52.94% | r6, own check |
| Setup, func and bist, slow corner | 0 ns or better | -7.06 ns, 187 endpoints on the BIST sequencer | r6 |
| Setup, func, typical and fast corners | 0 ns or better | +0.13 ns, +3.97 ns | r6 |
| Hold, func, every corner | 0 ns or better | -0.005 ns at the fast corner, 2 endpoints | r6 |
| Shift mode, every corner | met | setup met; hold -0.07 ns, 8 endpoints | r6 |
| Slew, capacitance, fanout | Liberty's limits | 52 pins over slew, 31 over capacitance | r6 |
| Clock slew at typical | 150 ps | 430 ps on 40 pins | r6 |
| Power of the workload | estimated 80 to 100 mW at typical | 77.8 mW | r6 |
| Static IR drop | 1.6% at the workload's power | 0.82% | r6 |
| Supply current density | under 70% of the DC limit at 1.25 times the workload | worst judged 46.9% (Metal1); some segments unjudged | r6, own check |
| DRC, main and extra rules | clean | one rule: global Metal2 density 35.0% (M2.j); fill changed since | r5 |
| LVS | clean | 26 of 26 | r5 |
| Antennas | none | none | r6 |
| Decap | at least 5% of row area | 6.00% | r6, own check |
| Spare groups | one per 150 um square with rows | 215 of 224 squares | r6, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,171, shift passes | r6, own check |
| Four-state reset, BIST on the netlist | pass | pass | r5, own checks |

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
- The project's own checks (`make check-own`): scan shift through every chain,
  a four-state reset simulation, BIST on the netlist, utilization, decap share,
  spare groups, pad sides and supply current density, each shown failing on a
  bad input by `make test-own-checks`.

Open, each in `signoff/pending` with its figure:

- The BIST sequencer's nets, long and still sized from placement estimates:
  slew and capacitance misses, -7.06 ns of setup at the slow corner in func
  and bist, and -0.34 ns of recovery at its reset pins (r6).
- Hold misses of a few picoseconds on scan-chain SCD pins at the fast corner
  (r6).
- Clock slew on the falling-edge SPI flops and on flops moved after the tree
  (r6).
- Spare groups missing from 9 squares, and Metal2 density at its floor in
  the last drc run (r5).
- The own current density check, which cannot match some segments to a wire.
- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5 (a fault of the check; every signal wire is on Metal2 to
  Metal5).
- `make signoff` from a clean checkout has not yet been run in one go, and
  the hand-off views have not been written.

Known weaknesses:

- The ECO stage only times the routed database. Its repair form, with a
  reroute of every signal net, worsened setup by 4 ns (run r3), so misses
  after routing are mended in the flow before routing.
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification).
- The netlist testbenches of the own checks (`signoff/checks/*_tb.sv`) each
  repeat the same 60-line instance of the chip instead of sharing one file.
- The own check of supply current density fails on segments of the sign-off
  command's current files that it cannot match to a wire, although every
  segment it can judge is under the limit.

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
It takes about two hours. Other targets: `make place`, `make cts`, `make route`,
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
