# ============================================================================
# database_fault.py
# Database copy with planted cells, for failing cases
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import odb

CLOCK_PORT = "clk_i"
CLOCK_PAD  = re.compile(r"sg13g2_IOPadIn\w*")
TREE_CELL  = re.compile(r"sg13g2_(buf|inv|slgcp)_\d+")
REGISTER   = re.compile(r"sg13g2_sdf\w+")
BUFFER     = "sg13g2_buf_1"
DELAY      = "sg13g2_dlygate4sd3_1"
FAULTS     = ("dummies", "chain", "root", "hold", "eco_hold")


class FaultError(Exception):
    pass


# ============================================================================
# clk_core tree
# ============================================================================

def clock_tree(block):
    bterm = block.findBTerm(CLOCK_PORT)
    if bterm is None or bterm.getNet() is None:
        raise FaultError(f"no port {CLOCK_PORT}")
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
            if CLOCK_PAD.fullmatch(iterm.getInst().getMaster().getName())]
    if len(pads) != 1:
        raise FaultError(f"{CLOCK_PORT} has {len(pads)} input pads, one expected")
    roots = [iterm.getNet() for iterm in pads[0].getITerms() if iterm.isOutputSignal() and iterm.getNet()
             and iterm.getNet() != bterm.getNet()]
    if len(roots) != 1:
        raise FaultError(f"pad {pads[0].getName()} drives {len(roots)} nets, one expected")

    # The walk stops at the test clock multiplexers: in func mode they pass
    # the pad clocks of the other trees, and clk_core only in test mode.
    nets = []
    seen = set()
    waiting = [roots[0]]
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and TREE_CELL.fullmatch(iterm.getInst().getMaster().getName()):
                waiting.extend(output.getNet() for output in iterm.getInst().getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
    return roots[0], nets


def register_clocks(net):
    return sorted((iterm for iterm in net.getITerms()
                   if REGISTER.fullmatch(iterm.getInst().getMaster().getName())
                   and iterm.getMTerm().getName() == "CLK"),
                  key=lambda iterm: iterm.getInst().getName())


def leaf_nets(nets):
    leaves = sorted((net for net in nets if register_clocks(net)), key=lambda net: net.getName())
    if not leaves:
        raise FaultError("no clk_core register found behind the clock pad")
    return leaves


# ============================================================================
# Planted cells
# ============================================================================

def find_master(database, name):
    master = database.findMaster(name)
    if master is None:
        raise FaultError(f"no master {name} in the libraries")
    return master


def add_cell(block, master, name, near):
    if block.findInst(name) is not None:
        raise FaultError(f"{name} is in the database already")
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(*near.getLocation())
    inst.setPlacementStatus("PLACED")
    return inst


def insert_chain(block, master, prefix, count, loads, near):
    """Cells in series between a net and some of its loads, nearest the net first."""
    net = loads[0].getNet()
    for iterm in loads:
        iterm.disconnect()
    for index in range(count):
        cell = add_cell(block, master, f"{prefix}_{index}", near)
        cell.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{prefix}_{index}_net")
        cell.findITerm("X").connect(net)
    for iterm in loads:
        iterm.connect(net)


def plant(database, block, faults):
    buffer = find_master(database, BUFFER)
    delay = find_master(database, DELAY)
    root, nets = clock_tree(block)
    leaves = leaf_nets(nets)
    register = register_clocks(leaves[0])[0].getInst()
    notes = []

    if "dummies" in faults:
        for index in range(faults["dummies"]):
            net = leaves[index % len(leaves)]
            driver = net.getFirstOutput()
            cell = add_cell(block, buffer, f"case_dummy_{index}", driver.getInst() if driver else register)
            cell.findITerm("A").connect(net)
        notes.append(f"{faults['dummies']} dummy loads ({BUFFER}, output open) on "
                     f"{min(faults['dummies'], len(leaves))} of {len(leaves)} clk_core leaf nets")

    if "chain" in faults:
        insert_chain(block, buffer, "case_chain", faults["chain"], [register.findITerm("CLK")], register)
        notes.append(f"{faults['chain']} buffers ({BUFFER}) ahead of {register.getName()}/CLK")

    if "root" in faults:
        loads = [iterm for iterm in root.getITerms() if iterm.isInputSignal()]
        insert_chain(block, delay, "case_root", faults["root"], loads, loads[0].getInst())
        notes.append(f"{faults['root']} delay cells ({DELAY}) after the {CLOCK_PORT} pad, "
                     f"ahead of every load of {root.getName()}")

    # Named as the hold repair and the ECO stage's rounds name their cells,
    # so that they count as hold cells.
    for fault, prefix, kind in (("hold", "hold_case", "hold"), ("eco_hold", "eco9_hold_case", "ECO-named")):
        if fault not in faults:
            continue
        data = register.findITerm("D")
        if data is None or data.getNet() is None:
            raise FaultError(f"{register.getName()}/D is not connected")
        insert_chain(block, delay, prefix, faults[fault], [data], register)
        notes.append(f"{faults[fault]} {kind} delay cells ({DELAY}) ahead of {register.getName()}/D")
    return notes


def read_case(path):
    faults = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in FAULTS or not words[1].isdigit() or int(words[1]) < 1:
            raise FaultError(f"{path}:{number}: not a fault line: {line}")
        faults[words[0]] = int(words[1])
    if not faults:
        raise FaultError(f"{path}: no fault line")
    return faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write a database copy with the cells that a case plants.")
    parser.add_argument("database")
    parser.add_argument("case", help="lines 'dummies N', 'chain N', 'root N', 'hold N' or 'eco_hold N'")
    parser.add_argument("output")
    args = parser.parse_args(sys.argv[1:])

    faults = read_case(args.case)
    if not Path(args.database).is_file():
        raise FaultError(f"missing {args.database}")
    database = odb.read_db(odb.dbDatabase.create(), args.database)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        raise FaultError(f"no block in {args.database}")

    notes = plant(database, block, faults)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, args.output)
    for note in notes:
        print(f"{args.output}: {note}")


try:
    main()
except FaultError as error:
    print(f"database_fault: {error}")
    sys.exit(1)
