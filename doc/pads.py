# ============================================================================
# pads.py
# Pad list document from the final database
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python doc/pads.py DATABASE --pads PADS --out doc/pads.rst

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

import odb

SIDES = ("north", "east", "south", "west")

KIND_MASTER = {
    "in":    "sg13g2_IOPadIn",
    "out":   "sg13g2_IOPadOut16mA",
    "vdd":   "sg13g2_IOPadVdd",
    "vss":   "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}
KIND_SIGNAL = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
KIND_DIRECTION = {"in": "INPUT", "out": "OUTPUT"}
KIND_DOMAIN = {"in": "I/O", "out": "I/O", "vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}

# Supply pads by side, from the interface specification (Supply pins)
SPECIFIED = {
    "north": {"vdd": 2, "vss": 2, "io_pairs": 1},
    "east":  {"vdd": 1, "vss": 1, "io_pairs": 1},
    "south": {"vdd": 1, "vss": 1, "io_pairs": 1},
    "west":  {"vdd": 1, "vss": 1, "io_pairs": 1},
}
SPECIFIED_SIGNAL_PADS = 58

PAD_CELL = re.compile(r"sg13g2_IOPad\w+")
SUPPLY_INSTANCE = re.compile(r"u_pad_([a-z]+_[nesw]\d+)[./]")


class PadError(Exception):
    pass


# ============================================================================
# Pad list
# ============================================================================

def read_pad_list(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    pads = list(csv.DictReader(lines))
    if not pads:
        raise PadError(f"{path} lists no pads")
    for row in pads:
        if row.get("edge") not in SIDES or row.get("kind") not in KIND_MASTER or not row.get("pad"):
            raise PadError(f"{path}: row not understood: {row}")
    twice = sorted(name for name, count in Counter(row["pad"] for row in pads).items() if count > 1)
    if twice:
        raise PadError(f"{path} lists {', '.join(twice)} more than once")
    return pads


# ============================================================================
# Database
# ============================================================================

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def side_of(block, inst):
    die = block.getDieArea()
    x, y = centre(inst.getBBox())
    distance = {"west": x - die.xMin(), "east": die.xMax() - x,
                "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get)


def pad_cell_of_port(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    cells = [iterm.getInst() for iterm in bterm.getNet().getITerms()
             if PAD_CELL.fullmatch(iterm.getInst().getMaster().getName())]
    return cells[0] if len(cells) == 1 else None


def supply_pad_cells(block):
    cells = {}
    for inst in block.getInsts():
        match = SUPPLY_INSTANCE.match(inst.getName())
        if match and PAD_CELL.fullmatch(inst.getMaster().getName()):
            cells[match.group(1)] = inst
    return cells


def bond_pad_signal(bond_pad):
    nets = {iterm.getNet() for iterm in bond_pad.getITerms() if iterm.getNet() is not None}
    if len(nets) != 1:
        return None, None
    net = nets.pop()
    bterms = list(net.getBTerms())
    return (bterms[0] if len(bterms) == 1 else None), net


def read_pads(block, pad_list):
    supply_cells = supply_pad_cells(block)
    faults = []
    pads = []

    for row in pad_list:
        name, kind, listed_side = row["pad"], row["kind"], row["edge"]
        if kind in KIND_DIRECTION:
            inst = pad_cell_of_port(block, name)
        else:
            inst = supply_cells.get(name)
        if inst is None or not inst.isPlaced():
            faults.append(f"{name}: no placed pad cell in the database")
            continue

        master = inst.getMaster().getName()
        if master != KIND_MASTER[kind]:
            faults.append(f"{name}: {inst.getName()} is {master}, the pad list says {kind} ({KIND_MASTER[kind]})")
        side = side_of(block, inst)
        if side != listed_side:
            faults.append(f"{name}: placed on the {side} side, the pad list says {listed_side}")

        bond_pad = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond_pad is None:
            faults.append(f"{name}: no bond pad IO_BOND_{inst.getName()}")
            continue
        bterm, net = bond_pad_signal(bond_pad)
        if bterm is None:
            faults.append(f"{name}: the bond pad's net has no single port")
            continue
        expected = KIND_SIGNAL.get(kind, name)
        if bterm.getName() != expected:
            faults.append(f"{name}: the bond pad is on port {bterm.getName()}, expected {expected}")
        if kind in KIND_DIRECTION:
            direction = bterm.getIoType()
            if direction != KIND_DIRECTION[kind]:
                faults.append(f"{name}: port direction {direction}, the pad list says {kind}")
            direction = kind
        else:
            direction = "power" if net.getSigType() == "POWER" else "ground"

        x, y = centre(bond_pad.getBBox())
        pads.append({"name": name, "kind": kind, "side": side, "listed_side": listed_side,
                     "instance": inst.getName(), "master": master, "signal": bterm.getName(),
                     "direction": direction, "domain": KIND_DOMAIN[kind],
                     "bond_pad": bond_pad.getMaster(), "x": microns(block, x), "y": microns(block, y)})

    listed = {pad["instance"] for pad in pads}
    for inst in block.getInsts():
        if PAD_CELL.fullmatch(inst.getMaster().getName()) and inst.getName() not in listed:
            faults.append(f"{inst.getName()} ({inst.getMaster().getName()}) is missing from the pad list")

    # The list runs west to east on north and south, south to north on east and west
    for side in SIDES:
        on_side = [pad for pad in pads if pad["listed_side"] == side]
        along = "x" if side in ("north", "south") else "y"
        placed = sorted(on_side, key=lambda pad: pad[along])
        if [pad["name"] for pad in placed] != [pad["name"] for pad in on_side]:
            faults.append(f"{side}: placed order differs from the pad list "
                          f"({', '.join(pad['name'] for pad in placed)})")

    if faults:
        raise PadError("the database and the pad list disagree:\n  " + "\n  ".join(faults))
    return pads


# ============================================================================
# Supply count
# ============================================================================

def supply_count(pads):
    counted = {side: Counter(pad["kind"] for pad in pads if pad["side"] == side) for side in SIDES}
    rows = []
    faults = []
    for label, key in (("VDD pads", "vdd"), ("VSS pads", "vss"), ("I/O pairs (IOVDD, IOVSS)", "io_pairs")):
        found = []
        for side in SIDES:
            if key == "io_pairs":
                if counted[side]["iovdd"] != counted[side]["iovss"]:
                    faults.append(f"{side}: {counted[side]['iovdd']} IOVDD and {counted[side]['iovss']} IOVSS pads")
                found.append(min(counted[side]["iovdd"], counted[side]["iovss"]))
            else:
                found.append(counted[side][key])
        specified = [SPECIFIED[side][key] for side in SIDES]
        for side, have, want in zip(SIDES, found, specified):
            if have != want:
                faults.append(f"{side}: {have} {label}, the specification gives {want}")
        rows.append([label] + [str(value) for value in found] + [str(sum(found)), str(sum(specified))])

    signal = [sum(1 for pad in pads if pad["side"] == side and pad["kind"] in KIND_DIRECTION) for side in SIDES]
    if sum(signal) != SPECIFIED_SIGNAL_PADS:
        faults.append(f"{sum(signal)} signal pads, the specification gives {SPECIFIED_SIGNAL_PADS}")
    rows.append(["Signal pads"] + [str(value) for value in signal] + [str(sum(signal)), str(SPECIFIED_SIGNAL_PADS)])

    if faults:
        raise PadError("the pads differ from the specification:\n  " + "\n  ".join(faults))
    return rows


# ============================================================================
# Document
# ============================================================================

def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def document(block, pads, supply_rows, source):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    bond_pad = pads[0]["bond_pad"]
    signal_count = sum(1 for pad in pads if pad["kind"] in KIND_DIRECTION)

    pad_rows = []
    for side in SIDES:
        for position, pad in enumerate((pad for pad in pads if pad["side"] == side), start=1):
            pad_rows.append([side, str(position), pad["name"], pad["master"], pad["signal"],
                             pad["direction"], pad["domain"], f"{pad['x']:.3f}", f"{pad['y']:.3f}"])

    title = "Gadolinite-RSC pad list"
    lines = [
        f".. Generated by doc/pads.py from the pad list and {source}. Do not edit by hand.",
        ".. ============================================================================",
        ".. pads.rst",
        ".. Pads, bond pad centres and supply pads",
        ".. ============================================================================",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Pad ring",
        "==========",
        "",
        f"Gadolinite-RSC has {len(pads)} pads in one ring around a die of {width:g} x {height:g} um,",
        f"{signal_count} for signals and {len(pads) - signal_count} for supplies. Each pad cell of the "
        "IHP SG13G2 I/O",
        f"library carries a bond pad of {microns(block, bond_pad.getWidth()):g} x "
        f"{microns(block, bond_pad.getHeight()):g} um ({bond_pad.getName()}) on its outer",
        "edge. The four ring supplies (VDD, VSS, IOVDD and IOVSS) pass through every pad",
        "cell by abutment. VDD and VSS form the core domain, and IOVDD and IOVSS the I/O",
        "domain. Signal pads drive and receive in the I/O domain and connect to the core",
        "domain inside the pad cell.",
        "",
        f"This document is generated by doc/pads.py from the pad list and {source}.",
        "It must not be edited by hand. The generator stops without writing if the",
        "database and the pad list disagree on any pad, its cell, its side or its order.",
        "",
        "2 Pads",
        "======",
        "",
        "Every pad is listed in the following table. Positions are counted from the",
        "west end of the north and south sides and from the south end of the east and",
        "west sides. Coordinates give the centre of the bond pad in um from the lower",
        "left corner of the die. The signal of a supply pad is its ring supply.",
        "",
    ]
    lines += table(["Side", "No.", "Pad", "Cell", "Signal", "Direction", "Domain", "X (um)", "Y (um)"], pad_rows)
    lines += [
        "",
        "3 Supply pads",
        "=============",
        "",
        "The pads are counted by side in the following table, against the numbers given",
        "in the Gadolinite-RSC interface specification, sections 2.1 and 2.2. An I/O pair",
        "is one IOVDD and one IOVSS pad on the same side. The generator stops if a count",
        "differs from the specification on any side.",
        "",
    ]
    lines += table(["Pads", "North", "East", "South", "West", "Total", "Specified"], supply_rows)
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad list document of gadolinite.")
    parser.add_argument("database")
    parser.add_argument("--pads", required=True, help="pad list, edge,pad,kind")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="run name for the document, such as r8")
    args = parser.parse_args(sys.argv[1:])

    for path in (args.database, args.pads):
        if not Path(path).is_file():
            raise PadError(f"missing {path}")
    database = odb.read_db(odb.dbDatabase.create(), args.database)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        raise PadError(f"no block in {args.database}")

    pads = read_pads(block, read_pad_list(args.pads))
    supply_rows = supply_count(pads)
    source = f"the final database of run {args.run}" if args.run else "the final database"

    # Write beside the target and rename, so a failed run leaves the old file
    out = Path(args.out)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(document(block, pads, supply_rows, source))
    partial.replace(out)
    print(f"{out}: {len(pads)} pads from {args.database}")


try:
    main()
except Exception as error:
    print(f"pads.py: {type(error).__name__}: {error}")
    sys.exit(1)
