#!/usr/bin/env python3
# ============================================================================
# clock_gate_plan.py
# Planned enable duty of every clock gate on the RTL
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import gatesim

ROOT = gatesim.ROOT
COUNTER = gatesim.CHECKS / "clock_gate_count.sv"
SETTINGS = ROOT / "signoff" / "gadolinite.toml"
CLOCK_PORT = "clk_i"
CELL = "u_cell"

# Three points absorb the few cycles by which the netlist's activity window
# and reset can differ from the RTL run, and 10% a busy enable's drift, while
# a gate tied open (100%) breaks the margin of every plan below 88%.
MARGIN_POINTS = 3.0
MARGIN_SHARE = 0.10

GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)$", re.M)
TOP_LINE = re.compile(r"^TOP (\S+)$", re.M)


def figure(output, name, log):
    found = re.findall(rf"^FIGURE {name} (\S+)$", output, re.M)
    if len(found) != 1:
        raise gatesim.CheckError(f"{len(found)} lines 'FIGURE {name}' in {log}")
    return float(found[0])


def bench_run(binary, plusargs, log, seconds):
    output = gatesim.run([str(binary), *plusargs], log, seconds, cwd=ROOT)
    if not re.search(r"^BENCH PASS$", output, re.M):
        raise gatesim.CheckError(f"the bench did not pass (log {log})")
    return output


def build(design, folder, threads):
    bench = design["bench"]
    sources = [ROOT / name for name in design["files"]] + [ROOT / name for name in bench["files"]]
    wrappers = [gatesim.SRAM_MODELS / name for name in gatesim.SRAM_WRAPPERS]
    cores = [gatesim.SRAM_MODELS / name for name in gatesim.SRAM_CORES]
    models = [gatesim.CHECKS / "sg13g2_slgcp_1.v", gatesim.CHECKS / "sg13g2_io_stubs.v", *wrappers, *cores]
    for path in [*sources, *models, COUNTER]:
        if not path.is_file():
            raise gatesim.CheckError(f"missing {path}")
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]

    folder.mkdir(parents=True, exist_ok=True)
    cells = gatesim.cell_models(folder)
    binary = folder / "obj" / "bench"
    command = [gatesim.tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL", "+define+UNIT_DELAY=",
               f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}", *includes, "--top-module", bench["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, models), str(cells), *map(str, sources), str(COUNTER)]
    gatesim.run(command, folder / "verilator.log", gatesim.BUILD_SECONDS, cwd=ROOT)
    if not binary.is_file():
        raise gatesim.CheckError(f"Verilator left no binary {binary}")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Planned enable duty of every clock gate over the power window.")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--build", default="build/checks/clock_gate_plan", help="build folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=600, help="time-out of each bench run")
    args = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        power = tomllib.loads(SETTINGS.read_text())["power"]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == CLOCK_PORT]
        if len(periods) != 1:
            raise gatesim.CheckError(f"{len(periods)} clocks on {CLOCK_PORT} in design.json")
        folder = Path(args.build).resolve()
        binary = build(design, folder, args.threads)
        plusargs = ["+verilator+seed+1", f"+{power['workload']}", f"+period_ns={periods[0]}"]

        # First run for the window, second run to count in it
        log = folder / "window.log"
        output = bench_run(binary, plusargs, log, args.seconds)
        window = (figure(output, power["from_ns"], log), figure(output, power["to_ns"], log))
        if window[1] <= window[0]:
            raise gatesim.CheckError(f"empty window {window[0]:.0f} to {window[1]:.0f} ns in {log}")
        log = folder / "count.log"
        output = bench_run(binary, [*plusargs, f"+count_from_ns={window[0]}", f"+count_to_ns={window[1]}"],
                           log, args.seconds)
        again = (figure(output, power["from_ns"], log), figure(output, power["to_ns"], log))
        if again != window:
            raise gatesim.CheckError(f"the window moved between runs: {window} then {again}")

        tops = TOP_LINE.findall(output)
        if len(tops) != 1:
            raise gatesim.CheckError(f"{len(tops)} lines naming the design top in {log}")
        prefix = tops[0].rsplit(".", 1)[0] + "."
        rows = []
        for path, enabled, cycles in GATE_LINE.findall(output):
            if not path.startswith(prefix) or not path.endswith(".u_count"):
                raise gatesim.CheckError(f"gate {path} is not below {prefix}")
            if int(cycles) == 0:
                raise gatesim.CheckError(f"gate {path} saw no clock edge in the window")
            name = path[len(prefix):-len(".u_count")] + f".{CELL}"
            planned = 100 * int(enabled) / int(cycles)
            rows.append((name, int(enabled), int(cycles), planned, MARGIN_POINTS + MARGIN_SHARE * planned))
        if not rows:
            raise gatesim.CheckError(f"no clock gate counted in {log}")
    except gatesim.CheckError as error:
        print(f"FAIL  clock_gate_plan  {error}")
        return 1
    except (KeyError, OSError, ValueError) as error:
        print(f"FAIL  clock_gate_plan  {type(error).__name__}: {error}")
        return 1

    lines = [
        "# Generated by signoff/checks/clock_gate_plan.py (make clock-gate-plan) from the RTL and bench of design.json.",
        "# Do not edit by hand.",
        "# ============================================================================",
        "# clock_gates.csv",
        "# Planned enable duty of the clock gates",
        "# ============================================================================",
        f"# Window {window[0]:.0f} to {window[1]:.0f} ns of the bench's +{power['workload']} run, in {CLOCK_PORT} cycles.",
        f"# Margin {MARGIN_POINTS:g} points plus {100 * MARGIN_SHARE:g}% of the plan.",
        "gate,enabled_cycles,window_cycles,planned_pct,margin_pct",
    ]
    lines += [f"{name},{enabled},{cycles},{planned:.3f},{margin:.3f}"
              for name, enabled, cycles, planned, margin in sorted(rows, key=lambda row: gate_order(row[0]))]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    plans = [row[3] for row in rows]
    print(f"PASS  clock_gate_plan  {len(rows)} gates, planned {min(plans):.2f} to {max(plans):.2f}%, {out}")
    return 0


def gate_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
