# ============================================================================
# layout_figures.py
# Utilization, decap, spare groups and pad sides
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python layout_figures.py DATABASE --pads PADS

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_BAND_PCT = 1.0
DECAP_MIN_PCT = 5.0
SPARE_SQUARE_UM = 150.0
SPARE_GROUP = {"nand2": 2, "nor2": 2, "inv": 2, "mux2": 1, "scan_flop": 2}

FILL = re.compile(r"sg13g2_fill_")
DECAP = re.compile(r"sg13g2_decap_")
SPARE = re.compile(r"spare_")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
SPARE_KIND = [(re.compile(r"sg13g2_nand2_\d"), "nand2"), (re.compile(r"sg13g2_nor2_\d"), "nor2"),
              (re.compile(r"sg13g2_inv_\d"), "inv"), (re.compile(r"sg13g2_mux2_\d"), "mux2"),
              (re.compile(r"sg13g2_sdf\w+"), "scan_flop")]

items = []


def verdict(passed, name, figure, notes=()):
    items.append((passed, name, figure, list(notes)))


def area_um2(block, width, height):
    unit = block.getDbUnitsPerMicron()
    return width / unit * height / unit


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


# ============================================================================
# Utilization
# ============================================================================

def utilization(block):
    core = block.getCoreArea()
    core_area = area_um2(block, core.dx(), core.dy())
    cells = macros = 0.0
    left_out = defaultdict(float)
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(block, master.getWidth(), master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isCore():
            continue
        elif FILL.match(master.getName()):
            left_out["fill"] += area
        elif DECAP.match(master.getName()):
            left_out["decap"] += area
        elif is_tap(master):
            left_out["taps"] += area
        elif SPARE.match(inst.getName()):
            left_out["spare"] += area
        else:
            cells += area
    measured = 100.0 * (cells + macros) / core_area
    passed = abs(measured - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT
    # The core was sized once for 53% of the netlist's cell area. Buffers,
    # resizing and the clock tree grow that area afterwards inside a fixed
    # outline, so one point (about 2% of the cell area) is allowed each way.
    verdict(passed, "utilization",
            f"{measured:.2f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core {core_area:.0f} um2; "
            f"without fill {left_out['fill']:.0f}, decap {left_out['decap']:.0f}, taps {left_out['taps']:.0f}, "
            f"spares {left_out['spare']:.0f} um2), target {UTILIZATION_PCT:g} +/- {UTILIZATION_BAND_PCT:g}: "
            "the core is sized once for the target, and the band allows for the cell area that "
            "repair and the clock tree add afterwards")


# ============================================================================
# Decap
# ============================================================================

def row_area(block):
    total = 0.0
    for row in block.getRows():
        box = row.getBBox()
        total += area_um2(block, box.dx(), box.dy())
    return total


def decap(block):
    rows = row_area(block)
    count = 0
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if DECAP.match(master.getName()):
            count += 1
            area += area_um2(block, master.getWidth(), master.getHeight())
    share = 100.0 * area / rows if rows else 0.0
    verdict(rows > 0 and share >= DECAP_MIN_PCT, "decap",
            f"{share:.2f}% of row area ({count} cells, {area:.0f} of {rows:.0f} um2), at least {DECAP_MIN_PCT:g}%")


# ============================================================================
# Spare groups
# ============================================================================

def spare_kind(master_name):
    for pattern, kind in SPARE_KIND:
        if pattern.fullmatch(master_name):
            return kind
    return None


def tied_off(inst):
    """Every input of a spare gate is driven by a tie cell."""
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None:
            return False
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not all(TIE.match(d.getInst().getMaster().getName()) for d in drivers):
            return False
    return True


def spare_group_name(name):
    """The name up to its first field that is not a number: spare_03_05_nand2_0 gives spare_03_05."""
    fields = name.split("_")
    group = [fields[0]]
    for field in fields[1:]:
        if not field.isdigit():
            break
        group.append(field)
    return "_".join(group)


def spares(block):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    pitch = int(round(SPARE_SQUARE_UM * unit))
    columns = math.ceil(core.dx() / pitch)
    lines = math.ceil(core.dy() / pitch)

    # Squares that hold rows
    holds_rows = set()
    for row in block.getRows():
        box = row.getBBox()
        for column in range(max(0, (box.xMin() - core.xMin()) // pitch),
                            min(columns, (box.xMax() - core.xMin() - 1) // pitch + 1)):
            for line in range(max(0, (box.yMin() - core.yMin()) // pitch),
                              min(lines, (box.yMax() - core.yMin() - 1) // pitch + 1)):
                holds_rows.add((column, line))

    # Groups by name, placed by the mean of their cells' centres
    groups = defaultdict(lambda: {"kinds": defaultdict(int), "x": [], "y": []})
    for inst in block.getInsts():
        if not SPARE.match(inst.getName()):
            continue
        kind = spare_kind(inst.getMaster().getName())
        if kind is None or (kind != "scan_flop" and not tied_off(inst)):
            continue
        group = groups[spare_group_name(inst.getName())]
        group["kinds"][kind] += 1
        box = inst.getBBox()
        group["x"].append((box.xMin() + box.xMax()) / 2)
        group["y"].append((box.yMin() + box.yMax()) / 2)

    covered = set()
    incomplete = []
    for name, group in sorted(groups.items()):
        missing = [f"{count - group['kinds'][kind]} {kind}" for kind, count in SPARE_GROUP.items()
                   if group["kinds"][kind] < count]
        if missing:
            incomplete.append(f"{name} lacks {', '.join(missing)}")
            continue
        x = sum(group["x"]) / len(group["x"])
        y = sum(group["y"]) / len(group["y"])
        covered.add((int((x - core.xMin()) // pitch), int((y - core.yMin()) // pitch)))

    empty = sorted(holds_rows - covered, key=lambda square: (square[1], square[0]))
    figure = (f"{len(holds_rows) - len(empty)} of {len(holds_rows)} squares of {SPARE_SQUARE_UM:g} um with rows "
              f"hold a complete tied-off group ({len(groups)} groups named spare_*, {len(incomplete)} incomplete)")
    notes = [f"square {column},{line} at ({(core.xMin() + column * pitch) / unit:.1f}, "
             f"{(core.yMin() + line * pitch) / unit:.1f}) um has no complete group" for column, line in empty]
    verdict(not empty and not incomplete, "spare_groups", figure, notes + incomplete)


# ============================================================================
# Pad sides
# ============================================================================

def read_pads(path, override):
    def rows(name):
        with open(name) as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
        return list(csv.DictReader(lines))

    pads = {row["pad"]: row for row in rows(path)}
    if override:
        for row in rows(override):
            pads[row["pad"]] = row
    return pads


def pad_instance(block, pad, kind):
    if kind in ("in", "out"):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pad)
        if bus:
            return block.findInst(f"g_{bus.group(1)}\\[{bus.group(2)}\\].u_pad.u_cell") or \
                block.findInst(f"g_{bus.group(1)}[{bus.group(2)}].u_pad.u_cell")
        return block.findInst(f"u_pad_{pad}.u_cell")
    for inst in block.getInsts():
        if inst.getName().startswith(f"u_pad_{pad}.") and inst.getMaster().getName().startswith("sg13g2_IOPad"):
            return inst
    return None


def side_of(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distance = {"west": x - die.xMin(), "east": die.xMax() - x,
                "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get)


def pad_sides(block, pads):
    wrong = []
    for pad, row in pads.items():
        inst = pad_instance(block, pad, row["kind"])
        if inst is None or not inst.isPlaced():
            wrong.append(f"{pad}: no placed pad cell")
            continue
        side = side_of(block, inst)
        if side != row["edge"]:
            wrong.append(f"{pad}: listed {row['edge']}, placed {side} ({inst.getName()})")
    verdict(bool(pads) and not wrong, "pad_sides",
            f"{len(pads) - len(wrong)} of {len(pads)} pads of the list on their side", wrong)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layout figures of gadolinite against the checklist.")
    parser.add_argument("database")
    parser.add_argument("--pads", required=True, help="pad list, edge,pad,kind")
    parser.add_argument("--pads-override", help="rows that replace those of the same pad")
    args = parser.parse_args(sys.argv[1:])

    for path in [args.database, args.pads] + ([args.pads_override] if args.pads_override else []):
        if not Path(path).is_file():
            print(f"FAIL  layout_figures  missing {path}")
            sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), args.database)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        print(f"FAIL  layout_figures  no block in {args.database}")
        sys.exit(1)

    utilization(block)
    decap(block)
    spares(block)
    pad_sides(block, read_pads(args.pads, args.pads_override))

    failed = 0
    for passed, name, figure, notes in items:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {figure}")
        for note in notes[:12]:
            print(f"      {note}")
        if len(notes) > 12:
            print(f"      and {len(notes) - 12} more")
        failed += not passed
    sys.exit(1 if failed else 0)


try:
    main()
except Exception as error:
    print(f"FAIL  layout_figures  {type(error).__name__}: {error}")
    sys.exit(1)
