#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py
# Netlist copy with one planted fault, for failing cases
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def find_instance(netlist, name):
    """Start and end of an instance statement, by its escaped name."""
    for key in (name + " (", name + "("):
        start = netlist.find(key)
        if start >= 0:
            return start, netlist.find(";", start)
    sys.exit(f"instance {name.strip()} not found")


def set_pin(netlist, name, pin, value):
    start, end = find_instance(netlist, name)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", netlist[start:end])
    if count != 1:
        sys.exit(f"instance {name.strip()} has no pin {pin}")
    return netlist[:start] + statement + netlist[end:]


def chain_flop(chains, chain, position):
    members = [line.split()[1] for line in Path(chains).read_text().splitlines()
               if line.split() and int(line.split()[0]) == chain]
    if position >= len(members):
        sys.exit(f"chain {chain} has only {len(members)} flops")
    return "\\" + members[position].replace("\\", "") + " "


def port_register(netlist, port):
    """The flop behind an output pad, through buffers and inverters."""
    pad = re.search(rf"^\s*sg13g2_IOPadOut\w+\s+(\S+)\s+\(\.c2p\(([^)]+)\),\s*\.pad\({re.escape(port)}\)\);",
                    netlist, re.M)
    if not pad:
        sys.exit(f"no output pad drives {port}")
    net = pad.group(2).strip()
    for _ in range(50):
        driver = re.search(rf"^\s*(\w+)\s+(\\\S+ |\S+)\s*\(\.(Q|X|Y)\({re.escape(net)}\s*\)", netlist, re.M)
        if not driver:
            sys.exit(f"no driver of {net} found")
        cell, name = driver.group(1), driver.group(2)
        start, end = find_instance(netlist, name.rstrip() + (" " if name.startswith("\\") else ""))
        statement = netlist[start:end]
        if ".RESET_B(" in statement:
            return name.rstrip() + (" " if name.startswith("\\") else "")
        source = re.search(r"\.A\(([^)]+)\)", statement)
        if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell) or not source:
            sys.exit(f"{port} is driven by {cell} {name.strip()}, not by a flop through buffers")
        net = source.group(1).strip()
    sys.exit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the fault that a case names.")
    parser.add_argument("netlist")
    parser.add_argument("case", help="'chain N position P' (with --chains) or 'unreset PORT'")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list of the flow, one 'CHAIN INSTANCE' a line")
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    case = Path(args.case).read_text()
    cut = re.search(r"^chain (\d+) position (\d+)$", case, re.M)
    unreset = re.search(r"^unreset (\S+)$", case, re.M)
    if cut:
        if not args.chains:
            sys.exit("a chain case needs --chains")
        name = chain_flop(args.chains, int(cut.group(1)), int(cut.group(2)))
        netlist = set_pin(netlist, name, "SCD", "1'b0")
        print(f"{name.strip()}: scan input tied low")
    elif unreset:
        name = port_register(netlist, unreset.group(1))
        netlist = set_pin(netlist, name, "RESET_B", "1'b1")
        print(f"{name.strip()}: reset tied off")
    else:
        sys.exit(f"{args.case}: no fault line")
    Path(args.output).write_text(netlist)


if __name__ == "__main__":
    main()
