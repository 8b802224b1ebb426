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

![Routed layout, run r5](runs/r5_layout.png)

The picture is the routed layout of run r5: four macro rows, two logic
corridors and the south strip inside the pad ring.

**Status: not signed off.** The full flow runs from the RTL to a GDS with seal
ring and density fill, and the full sign-off run has been made on it (run r5).
Every miss stands in `signoff/pending` with its figure, and the flow changes
that answer most of them are committed but have not yet been through a
sign-off run.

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
| Equivalence, final netlist against the RTL | proved | pass (equiv, rtl) | r5 |
| Logic cells (without buffers and ties) | about 32,000, queue depth 4 to 12 | 37,533 at depth 8 (34,956 at depth 4) | r5, place_06 |
| Utilization | 53% | 52.96% | r5 |
| Setup, slow corner, func | 0 ns or better | -6.26 ns, 309 endpoints on the BIST sequencer | r5 |
| Hold, func, every corner | 0 ns or better | met | r5 |
| Shift mode | met | -0.67 ns output, -0.95 ns removal, -2.30 ns hold | r5 |
| Slew, capacitance, fanout | Liberty's limits | 205 pins over slew, 46 over capacitance | r5 |
| Clock slew at typical | 150 ps | 367 ps on 17 SPI-domain pins | r5 |
| Static IR drop | 1.6% at the workload's power | not measured (unconnected spare supplies) | r5 |
| DRC | clean | one rule: global Metal2 density 35.0% (M2.j) | r5 |
| LVS | clean | 26 of 26 | r5 |
| Antennas | none | none | r5 |
| Decap | at least 5% of row area | 6.00% | r5, own check |
| Spare groups | one per 150 um square with rows | 176 of 224 squares | r5, own check |
| Scan chains | four of equal length, shifted on the netlist | 4 x 2,171, shift passes | r5, own check |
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

Open, each in `signoff/pending` with its figure (run r5):

- Long nets left at placement sizes: slew and capacitance misses, and the
  BIST sequencer's -6.26 ns in func and bist.
- Shift mode timing at the tester's pins and the reset synchronizers.
- Clock slew on the SPI-domain flops behind the cloned clock inverter.
- Spare and delay cells without supply connections, which also stop the IR
  drop and current density checks.
- Spare groups displaced from 48 squares, and Metal2 density at its floor.
- The bond pads' TopMetal2 ports, which the routing check counts as signal
  nets above Metal5 (a fault of the check; every signal wire is on Metal2 to
  Metal5).

The flow changes committed after r5 answer all but the clock slew and the
bond-pad ports. Run r6, with them, had not finished its sign-off when these
figures were written.

Known weaknesses:

- The ECO stage only times the routed database. Its repair form, with a
  reroute of every signal net, worsened setup by 4 ns (run r3), so misses
  after routing are mended in the flow before routing.
- Decap is spread evenly over free sites rather than by the drop map,
  because the kit's insert_decap stopped or crashed at this size.
- The queue depth is 8, above the depth nearest the 32,000-cell target,
  because depth 4 paused the port (see the specification).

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
