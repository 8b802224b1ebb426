# Gadolinite-RSC

Gadolinite-RSC is an eight-site radar scan converter and mosaic combiner for
vessel-traffic-service centres. It takes radar video from a front-end FPGA on a
16-bit port at 50 MHz, projects every range sample into a 256 x 256 mosaic of
8-bit cells held in eight raster banks, merges it by maximum or by weighted
blend, stamps the age of each 4 x 4 tile, and streams the mosaic out with a
stale flag per tile. SPI loads the site and sine tables and starts memory
BIST. The chip is IHP SG13G2, about 35,000 logic cells, ten SRAM macros and
76 pads, with a 105 MHz core clock, signed off flat as one level, `gadolinite`,
in the modes `func`, `shift` and `bist`.

![Placed layout, run place_07](runs/place_07_layout.png)

The picture is the detailed placement of run place_07: four macro rows, two
logic corridors and the south strip inside the pad ring.

**Status: not signed off.** The design is at its trial netlist: full-size RTL,
placed at 105 MHz. Clock tree, routing, GDS and the full sign-off run are not
done yet.

## Targets against measured results

The figures come from the runs named. Run place_06 is the RTL and
constraints of commit `ce1f169`, and place_07 adds the core size of commit
`2881346`. Every run is listed in `runs/runs.csv`, and the bench figures come
from the bench of commit `3ce7529` on that RTL.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, placed WNS at the slow corner in func | no worse than -0.48 ns at placement, 0 at sign-off | -0.192 ns (TNS -4.01 ns), ideal clocks | place_07 |
| Readout outputs against rd_clk_o | 9.0 ns output delay | met at placement (+2.19 ns) | place_06 |
| Logic cells (without buffers and ties) | about 32,000, queue depth from 4 to 12 | 34,956 at depth 4 (37,377 at depth 8) | place_06 |
| Utilization | 53% | 53.0% | place_07 |
| Die | square, derived from the core | 3,180 um, core about 2,498 um | place_07 |
| Scan chains | four of equal length | 4 x 1,807 flops, spare flops not yet added | place_07 |
| Floorplan and scan rules (own check) | all pass | 10 of 10 | place_07 |
| Constraints (`signoff --early`) | no failure | lock 2/2, sdc 31/31, constrained 26/26, exceptions 3/3 | place_06 |
| Throughput, bench_accepted_pct | 100 | 95.1 (bench run workload fails) | bench `3ce7529` |
| Bench runs on the RTL | 11 of 11 pass | 1 of 11 (age) | bench `3ce7529` |
| Hold, clock tree, routing, IR drop, DRC, LVS, antennas | clean | not run | none |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review table
  (`doc/`), with both reviews' findings and their fixes.
- Protocol models of the bank pipeline and the ingress port (`make model`,
  outside CI), which pass and show the plan's original rules failing.
- Full-size RTL of every unit (`rtl/`), the constraints of the three modes
  (`flow/gadolinite/*.sdc`) and the sign-off configuration (`signoff/`).
- The flow from RTL through detailed placement (`make place`), with pads,
  macro rows, power grid, scan flops and four stitched chains.

Open (also in `signoff/pending` and `tb/pending`):

- The self-checking bench does not pass on the RTL yet; its misses are listed
  in `tb/pending`.
- Clock tree, routing, spare groups, decap, fill, seal ring, GDS, the full
  sign-off run, the scan shift and four-state simulations and the hand-off
  views.
- Mutants and coverage are not in CI yet, because they start once the bench
  passes.

Known weaknesses:

- The bench takes about 20 minutes to compile, because Verilator inlines its
  SPI and check tasks at every call. Its runs take about 18 seconds together.
- The placer leaves the west strip nearly empty and draws the projection into
  corridor B beside the sine table (place_06, place_07).
- Hold is not repaired before the clock tree: -0.44 ns at the slow corner with
  ideal clocks, mostly at SRAM data pins (place_07).
- The queue depth is set in two places, the bank's and the projection's
  parameter defaults, which must agree.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs, in order:
`signoff run signoff/gadolinite.toml --only lock,design,bench`, the flow
through global placement with its checks (`make flow-ci`), the floorplan and
scan check on the placed database with its failing cases, and
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`.

Other targets: `make place` (flow through detailed placement), `make model`
(protocol models), `make check-floorplan`.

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
| `tests/cases/` | generated bench inputs and expected data, floorplan check cases |
| `formal/` | Murphi protocol models |
| `flow/` | synthesis and physical flow (`lib/` shared, `gadolinite/` per block) and constraints |
| `signoff/` | sign-off configuration, locked limits, pending list, floorplan check |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
