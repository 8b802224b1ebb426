#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import gatesim

CHAINS = 4


def chain_lengths(path):
    counts = Counter()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            raise gatesim.CheckError(f"{path}:{number}: cannot read '{line}'")
        counts[int(fields[0])] += 1
    return [counts[chain] for chain in range(CHAINS)]


def scan_flops(netlist):
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s", re.M)
    return len(pattern.findall(Path(netlist).read_text()))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="gate-level netlist of gadolinite")
    parser.add_argument("--chains", required=True, help="chain list of the flow, one 'CHAIN INSTANCE' a line")
    parser.add_argument("--build", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seconds", type=int, default=600, help="time-out of the simulation")
    args = parser.parse_args()

    started = time.time()
    try:
        if not Path(args.chains).is_file():
            raise gatesim.CheckError(f"missing chain list {args.chains}")
        expected = chain_lengths(args.chains)
        binary = gatesim.build(args.netlist, gatesim.CHECKS / "scan_shift_tb.sv", "scan_shift_tb",
                               args.build, args.threads)
        built = time.time()

        # The pattern is the longest chain plus the margin, and it must
        # leave the longest chain entirely.
        cycles = 2 * max(expected) + args.margin
        output = gatesim.simulate(binary, [f"+cycles={cycles}", f"+margin={args.margin}"],
                                  Path(args.build) / "simulation.log", args.seconds)
    except gatesim.CheckError as error:
        gatesim.fail_and_exit("scan_shift", str(error))

    measured = {}
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) LENGTH (-?\d+)", line.strip())
        if match:
            measured[int(match.group(1))] = int(match.group(2))

    items = []
    flops = scan_flops(args.netlist)
    items.append((flops == sum(expected), "scan_flops",
                  f"{flops} scan flops in the netlist, {sum(expected)} on the chain list"))
    for chain in range(CHAINS):
        length = measured.get(chain)
        if length is None:
            items.append((False, f"chain_{chain}", "no result from the simulation"))
        elif length < 0:
            items.append((False, f"chain_{chain}",
                          f"pattern never seen at scan_out_o[{chain}] in {cycles} cycles, "
                          f"expected after {expected[chain]}"))
        else:
            items.append((length == expected[chain], f"chain_{chain}",
                          f"length {length} shift cycles, expected {expected[chain]} "
                          f"(scan_in_i[{chain}] to scan_out_o[{chain}], {cycles} cycles at 40 ns)"))
    print(f"scan_shift: build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    sys.exit(gatesim.report(items))


if __name__ == "__main__":
    main()
