#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py
# Memory BIST through SPI on a netlist, with stuck cells
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import gatesim

# BIST_RESULT bit of each memory
FAIL_BITS = {"u_bank0.u_sram": 0, "u_bank1.u_sram": 1, "u_bank2.u_sram": 2, "u_bank3.u_sram": 3,
             "u_bank4.u_sram": 4, "u_bank5.u_sram": 5, "u_bank6.u_sram": 6, "u_bank7.u_sram": 7,
             "u_age_plane.u_sram": 8, "u_projection.u_sine": 9}

# One stuck cell in each kind of memory: 1024 x 64, two-port 1024 x 32, 1024 x 32
DETECTION_RUNS = ["u_bank3.u_sram:341:17:0", "u_age_plane.u_sram:1000:30:1", "u_projection.u_sine:5:0:1"]

# Two BISTs after one reset, the stuck cell only in the second
TWO_RUNS_STUCK = "u_bank6.u_sram:1023:63:0"


def stuck_plusargs(text):
    fields = text.split(":")
    if len(fields) != 4 or fields[0] not in FAIL_BITS or not all(f.isdigit() for f in fields[1:]):
        raise gatesim.CheckError(f"stuck cell '{text}' is not MEMORY:ADDRESS:BIT:VALUE with MEMORY one of "
                                 + ", ".join(FAIL_BITS))
    memory, address, bit, value = fields
    return memory, [f"+stuck_memory={memory}.u_macro", f"+stuck_address={address}",
                    f"+stuck_bit={bit}", f"+stuck_value={value}"]


def bist_run(binary, plusargs, log, seconds):
    output = gatesim.simulate(binary, plusargs, log, seconds)
    failures = [line for line in output.splitlines() if line.startswith("BIST FAIL")]
    if failures:
        raise gatesim.CheckError(failures[0][len("BIST FAIL "):])
    match = re.search(r"^BIST RESULT ([0-9a-fA-Fxz]+) after ([0-9.]+) us", output, re.M)
    if not match:
        raise gatesim.CheckError(f"no BIST result in {log}")
    if not re.fullmatch(r"[0-9a-fA-F]+", match.group(1)):
        raise gatesim.CheckError(f"BIST_RESULT reads {match.group(1)}")
    stuck = [re.sub(r"\.i_SRAM\w*\S*", "", re.sub(r"^\w+\.dut\.", "", line))
             for line in re.findall(r"^STUCK (.*)$", output, re.M)]
    return int(match.group(1), 16), float(match.group(2)), stuck


def two_runs(binary, text, stuck_run, log, seconds):
    memory, plusargs = stuck_plusargs(text)
    expected = [0, 1 << FAIL_BITS[memory]]
    output = gatesim.simulate(binary, plusargs + ["+runs=2", f"+stuck_run={stuck_run}"], log, seconds)
    failures = [line for line in output.splitlines() if line.startswith("BIST FAIL")]
    if failures:
        raise gatesim.CheckError(failures[0][len("BIST FAIL "):])
    if not re.search(r"^BIST RUNS DONE$", output, re.M):
        raise gatesim.CheckError(f"the runs did not reach their end (log {log})")

    armed = re.search(r"^STUCK ARMED ([0-9a-fA-Fxz]+)$", output, re.M)
    if not armed or armed.group(1).lower() != f"{expected[1]:03x}":
        raise gatesim.CheckError(f"the stuck cell was armed in {armed.group(1) if armed else 'no'} memory mask, "
                                 f"expected 0x{expected[1]:03x} (log {log})")

    runs = re.findall(r"^BIST RUN (\d+) RESULT ([0-9a-fA-Fxz]+) after ([0-9.]+) us$", output, re.M)
    released = re.findall(r"^BIST RELEASED (run \d+|clear) after ([0-9.]+) us$", output, re.M)
    if [int(run) for run, _, _ in runs] != [1, 2] or [name for name, _ in released] != ["run 1", "run 2", "clear"]:
        raise gatesim.CheckError(f"expected two BIST results and three ends of sequence in {log}")
    for run, result, _ in runs:
        if not re.fullmatch(r"[0-9a-fA-F]+", result):
            raise gatesim.CheckError(f"BIST_RESULT of run {run} reads {result}")

    results = [int(result, 16) for _, result, _ in runs]
    address, bit, value = text.split(":")[1:]
    figure = (f"BIST_RESULT 0x{results[0]:03x} then 0x{results[1]:03x}, expected 0x{expected[0]:03x} then "
              f"0x{expected[1]:03x} ({memory} address {address} bit {bit} held at {value} in run {stuck_run}), "
              f"pause released {released[0][1]}, {released[1][1]} and {released[2][1]} us after the "
              f"start of each BIST and the clear, sine table read and written after each BIST")
    return results == expected, figure


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through SPI on a gate-level netlist.")
    parser.add_argument("netlist", help="gate-level netlist of gadolinite")
    parser.add_argument("--build", default="build/checks/bist_netlist", help="build folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=900, help="time-out of each simulation")
    parser.add_argument("--stuck", help="stuck cell MEMORY:ADDRESS:BIT:VALUE in the run that must pass")
    parser.add_argument("--two-runs-stuck", default=TWO_RUNS_STUCK,
                        help="stuck cell of the two-run case, expected to fail the second BIST only")
    parser.add_argument("--two-runs-stuck-in", type=int, choices=[1, 2], default=2,
                        help="BIST run that holds the stuck cell of the two-run case")
    args = parser.parse_args()

    started = time.time()
    items = []
    try:
        binary = gatesim.build(args.netlist, gatesim.CHECKS / "bist_tb.sv", "bist_tb", args.build,
                               args.threads, extra_sources=[gatesim.ROOT / "tb" / "gad_tb_spi.sv"])
        built = time.time()

        plusargs = []
        if args.stuck:
            plusargs = stuck_plusargs(args.stuck)[1]
        result, duration, stuck = bist_run(binary, plusargs, Path(args.build) / "clean.log", args.seconds)
        items.append((result == 0, "bist_result",
                      f"BIST_RESULT 0x{result:03x} after {duration:.1f} us"
                      + (f", stuck cell in {stuck[0]}" if stuck else "")))

        # Each detection run must report its own memory's bit and no other.
        for text in DETECTION_RUNS:
            memory, plusargs = stuck_plusargs(text)
            log = Path(args.build) / f"stuck_{memory.replace('.', '_')}.log"
            result, duration, stuck = bist_run(binary, plusargs, log, args.seconds)
            expected = 1 << FAIL_BITS[memory]
            if not stuck:
                items.append((False, f"bist_stuck_{memory}", "the stuck cell matched no memory instance"))
                continue
            address, bit, value = text.split(":")[1:]
            items.append((result == expected, f"bist_stuck_{memory}",
                          f"BIST_RESULT 0x{result:03x}, expected 0x{expected:03x} "
                          f"(address {address} bit {bit} held at {value})"))

        # Clock gates on the BIST and collar registers must not lose the
        # cycle after bist_done, nor the collars' clearing of their flags.
        simulated = time.time()
        try:
            passed, figure = two_runs(binary, args.two_runs_stuck, args.two_runs_stuck_in,
                                      Path(args.build) / "two_runs.log", args.seconds)
            items.append((passed, "bist_two_runs", figure))
        except gatesim.CheckError as error:
            items.append((False, "bist_two_runs", str(error)))
        two_run_seconds = time.time() - simulated
    except gatesim.CheckError as error:
        items.append((False, "bist_netlist", str(error)))
        gatesim.report(items)
        sys.exit(1)

    print(f"bist_netlist: build {built - started:.0f} s, simulations {time.time() - built:.0f} s "
          f"(two runs {two_run_seconds:.1f} s)")
    sys.exit(gatesim.report(items))


if __name__ == "__main__":
    main()
