#!/usr/bin/env python3
# ============================================================================
# header_latency.py
# Rate runs against a ninth header cycle
# ============================================================================

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

import gatesim

ROOT = gatesim.ROOT
RTL = ROOT / "rtl"
CLOCK_PORT = "clk_i"
RUNS = {"workload": 1, "rate": 8}

RATE_LINE = re.compile(r"^(workload|rate group \d+): accepted_pct (\d+\.\d+) \((\d+) of (\d+) offered words",
                       re.M)
END_LINE = re.compile(r"^BENCH (PASS|FAIL \d+ errors in run \S+)$", re.M)
FAIL_LINE = re.compile(r"^BENCH FAIL \d+\.\d+ ns .*$", re.M)


# ============================================================================
# Plant
# ============================================================================

# Each 'replace' line names one whole line of the file, which must occur
# exactly once, and the 'with' lines below it take its place.
def plant(case, target):
    name = None
    edits = []
    for number, line in enumerate(Path(case).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, text = line.partition(" ")
        text = text.strip()
        if key == "file" and name is None:
            name = text
        elif key == "replace" and text:
            edits.append((text, []))
        elif key == "with" and text and edits:
            edits[-1][1].append(text)
        else:
            raise gatesim.CheckError(f"cannot read line {number} of {case}: {line}")
    if name is None or not edits or not all(lines for _, lines in edits):
        raise gatesim.CheckError(f"{case} needs a 'file' line and 'replace' lines, each with 'with' lines")

    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(RTL, target)
    victim = target / name
    if not victim.is_file():
        raise gatesim.CheckError(f"{name} is not in {RTL}")
    lines = victim.read_text().splitlines()
    for old, new in edits:
        found = [index for index, line in enumerate(lines) if line.strip() == old]
        if len(found) != 1:
            raise gatesim.CheckError(f"'{old}' occurs {len(found)} times in {name}")
        indent = lines[found[0]][:len(lines[found[0]]) - len(lines[found[0]].lstrip())]
        lines[found[0]:found[0] + 1] = [indent + line for line in new]
    victim.write_text("\n".join(lines) + "\n")
    return f"{len(edits)} lines replaced in {name} ({Path(case).name})"


# ============================================================================
# Runs
# ============================================================================

def bench_run(binary, test, period, log, seconds):
    output = gatesim.run([str(binary), "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"],
                         log, seconds, cwd=ROOT)
    ends = END_LINE.findall(output)
    if len(ends) != 1:
        raise gatesim.CheckError(f"{len(ends)} closing BENCH lines (log {log})")
    rates = [float(value) for _, value, _, _ in RATE_LINE.findall(output)]
    failures = FAIL_LINE.findall(output)
    return ends[0] == "PASS", rates, failures


def describe(test, passed, rates):
    if not rates:
        return f"BENCH {'PASS' if passed else 'FAIL'}, no accepted_pct"
    lowest = min(rates)
    figure = f"accepted_pct {lowest:.3f}"
    if test == "rate":
        below = sum(rate < 100.0 for rate in rates)
        figure += f" in the lowest of {len(rates)} groups, {below} below 100"
    return f"BENCH {'PASS' if passed else 'FAIL'}, {figure}"


def main():
    parser = argparse.ArgumentParser(description="Workload and rate runs must fail with one more header cycle.")
    parser.add_argument("--plant", required=True, help="edit that adds the cycle to a copy of rtl/")
    parser.add_argument("--build", default="build/checks/header_latency", help="build folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--period-ns", type=float, help="clk_i period, by default that of design.json")
    parser.add_argument("--seconds", type=int, default=300, help="time-out of each bench run")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    items = []
    started = time.time()
    built = None
    try:
        design = json.loads((ROOT / "design.json").read_text())
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == CLOCK_PORT]
        if len(periods) != 1:
            raise gatesim.CheckError(f"{len(periods)} clocks on {CLOCK_PORT} in design.json")
        period = args.period_ns or periods[0]

        planted_rtl = build / "planted" / "rtl"
        items.append((True, "plant", plant(Path(args.plant).resolve(), planted_rtl)))
        binaries = {"control": gatesim.rtl_bench(design, build / "control", args.threads)}
        binaries["planted"] = gatesim.rtl_bench(design, build / "planted", args.threads, rtl=planted_rtl)
        built = time.time()

        # A planted run must end by itself and print its figures, so that a
        # crash or a missing measurement never reads as the expected failure.
        for variant, binary in binaries.items():
            for test, groups in RUNS.items():
                name = f"{test}_{variant}"
                log = build / variant / f"{test}.log"
                try:
                    passed, rates, failures = bench_run(binary, test, period, log, args.seconds)
                except gatesim.CheckError as error:
                    items.append((False, name, str(error)))
                    continue
                figure = describe(test, passed, rates)
                if len(rates) != groups:
                    items.append((False, name, f"{figure}, {len(rates)} of {groups} figures (log {log})"))
                elif variant == "control":
                    items.append((passed and min(rates) == 100.0, name, figure))
                else:
                    shown = (not passed) or min(rates) < 100.0
                    if failures:
                        figure += f", first: {failures[0]}"
                    items.append((shown, name, figure if shown else f"{figure}, the plant was not seen"))
    except (gatesim.CheckError, KeyError, OSError, ValueError) as error:
        items.append((False, "header_latency", str(error)))

    lines = [f"{'PASS' if passed else 'FAIL'}  {name}  {figure}" for passed, name, figure in items]
    (build / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if built:
        print(f"header_latency: builds {built - started:.0f} s, runs {time.time() - built:.0f} s, "
              f"clk_i {period} ns")
    return 0 if all(passed for passed, _, _ in items) else 1


if __name__ == "__main__":
    sys.exit(main())
