# ============================================================================
# check_floorplan.py
# Floorplan and scan targets on the placed design
# ============================================================================

"""Run as: openroad -no_init -exit -python check_floorplan.py --odb DB
--config CONFIG --pads PADS [--override FILE]

Every check prints one PASS or FAIL line. The exit status is 1 when any
check fails or cannot run.
"""

import argparse
import csv
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
HALO_UM = 40.0
CORE_TO_DIE_UM = 336.5
SCAN_CHAINS = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"TopMetal1", "TopMetal2"}

ORIENTATION = {
    "u_bank0.u_sram.u_macro": "R0",
    "u_bank1.u_sram.u_macro": "R0",
    "u_bank2.u_sram.u_macro": "R0",
    "u_bank3.u_sram.u_macro": "MX",
    "u_age_plane.u_sram.u_macro": "MX",
    "u_projection.u_sine.u_macro": "R0",
    "u_bank4.u_sram.u_macro": "R0",
    "u_bank5.u_sram.u_macro": "MX",
    "u_bank6.u_sram.u_macro": "MX",
    "u_bank7.u_sram.u_macro": "MX",
}

PORT_EDGE = [
    (r"clk_i$", "north"),
    (r"vid_", "west"),
    (r"rd_", "east"),
    (r"(spi_|scan_|test_|rst_)", "south"),
]

SUPPLY_PADS = {"vdd": 5, "vss": 5, "iovdd": 4, "iovss": 4}

SOUTH_STRIP_UNITS = r"(u_spi|u_bist|u_clock_reset)\."

PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_|bondpad_|sg13g2_(Corner|Filler)")
SPARE = re.compile(r"^spare_")

failures = 0


def verdict(name, passed, detail, notes=()):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    for note in list(notes)[:12]:
        print(f"      {note}")
    if not passed:
        failures += 1


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$",
                                 line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def nearest_edge(block, rect):
    die = block.getDieArea()
    x = (rect.xMin() + rect.xMax()) / 2
    y = (rect.yMin() + rect.yMax()) / 2
    distance = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distance, key=distance.get)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(),
               die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    smallest = microns(block, min(margins))
    required = float(settings.get("GAD_CORE_TO_DIE_UM", CORE_TO_DIE_UM))
    square = die.dx() == die.dy()
    verdict("die_outline", square and smallest >= CORE_TO_DIE_UM and required >= CORE_TO_DIE_UM,
            f"die {microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, "
            f"core to die at least {smallest:.2f} um (target {CORE_TO_DIE_UM})")


def check_utilization(block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getType() == "BLOCK":
            macros += area
        elif master.isCore() and not PHYSICAL_ONLY.match(master.getName()) \
                and not SPARE.match(inst.getName()):
            cells += area
    measured = 100.0 * (cells + macros) / core_area
    setting = float(settings.get("GAD_UTILIZATION", "nan"))
    sized_cells = float(settings.get("GAD_CELL_AREA_UM2", "nan"))
    sized = 100.0 * (sized_cells + macros) / core_area
    # The core is sized for the cell area after the clock tree and repair.
    # Before the tree the placed cells fall short of it, so a placed
    # database is held to the sizing and may only stay under the band.
    has_tree = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    in_band = abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    if not has_tree:
        in_band = abs(sized - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT and \
            measured <= UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    passed = in_band and setting == UTILIZATION_PCT
    verdict("utilization", passed,
            f"{measured:.1f}% measured, {sized:.1f}% from the sizing area, {setting:g}% set, "
            f"target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}%"
            + ("" if has_tree else " (no clock tree yet: the sizing is held to the band)"),
            [f"cells {cells:.0f} um2, sized for {sized_cells:.0f} um2, macros {macros:.0f} um2, "
             f"core {core_area:.0f} um2"])


def check_keepouts(block, settings):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    halo_dbu = int(HALO_UM * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            x1, y1, x2, y2 = box(inst.getBBox())
            zones.append((inst.getName(), (x1 - halo_dbu, y1 - halo_dbu,
                                           x2 + halo_dbu, y2 + halo_dbu)))
    intruders = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or PHYSICAL_ONLY.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cell = box(inst.getBBox())
        for name, zone in zones:
            if overlaps(cell, zone):
                intruders.append(f"{inst.getName()} within {HALO_UM:g} um of {name}")
                break
    rows = []
    for row in block.getRows():
        extent = box(row.getBBox())
        for name, zone in zones:
            if overlaps(extent, zone):
                rows.append(f"row {row.getName()} within the halo of {name}")
                break
    passed = not intruders and not rows and not unplaced and min(halo) >= HALO_UM
    verdict("macro_keepouts", passed,
            f"halo setting {' '.join(f'{h:g}' for h in halo)} um, {len(intruders)} cells "
            f"and {len(rows)} rows inside a {HALO_UM:g} um halo, {unplaced} cells unplaced",
            intruders + rows)


def check_orientation(block):
    problems = []
    for name, expected in ORIENTATION.items():
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"{name} is missing")
        elif inst.getOrient() != expected:
            problems.append(f"{name} is {inst.getOrient()}, the plan says {expected}")
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK" and inst.getName() not in ORIENTATION]
    problems += [f"{name} is not in the plan" for name in others]
    verdict("macro_orientation", not problems,
            f"{len(ORIENTATION)} macros, {len(problems)} differ from the plan", problems)


def check_south_strip(block):
    row4 = [block.findInst(f"u_bank{index}.u_sram.u_macro") for index in (5, 6, 7)]
    if None in row4:
        verdict("south_strip", False, "row 4 banks are missing")
        return
    top = min(inst.getBBox().yMin() for inst in row4)
    units = re.compile(SOUTH_STRIP_UNITS)
    outside = []
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().isSequential() and units.match(inst.getName()):
            count += 1
            if inst.getBBox().yMax() > top:
                outside.append(f"{inst.getName()} lies above row 4")
    verdict("south_strip", count > 0 and not outside,
            f"{count} storage cells of SPI, BIST, clocks and resets, "
            f"{len(outside)} above row 4", outside)


def expected_edge(pad, kind):
    if kind in SUPPLY_PADS:
        return {"n": "north", "e": "east", "s": "south", "w": "west"}[pad.split("_")[-1][0]]
    for pattern, edge in PORT_EDGE:
        if re.match(pattern, pad):
            return edge
    return None


def pad_instance(block, pad, kind):
    if kind in ("in", "out"):
        bterm = block.findBTerm(pad)
        if bterm is None:
            return None
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                return iterm.getInst()
        return None
    for inst in block.getInsts():
        if inst.getName().startswith(f"u_pad_{pad}.") and \
                inst.getMaster().getName().startswith("sg13g2_IOPad"):
            return inst
    return None


def check_pads(block, pads_file):
    problems = []
    counts = {}
    sides = {}
    listed = set()
    with open(pads_file) as table:
        rows = [line for line in table if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(rows):
        pad, kind, edge = row["pad"], row["kind"], row["edge"]
        want = expected_edge(pad, kind)
        if want != edge:
            problems.append(f"{pad} is listed on the {edge} edge, the pin table says {want}")
        inst = pad_instance(block, pad, kind)
        if inst is None:
            problems.append(f"{pad} has no pad cell")
            continue
        listed.add(inst.getName())
        placed = nearest_edge(block, inst.getBBox())
        if not inst.isPlaced() or placed != edge:
            problems.append(f"{pad} sits on the {placed} edge, not {edge}")
        if kind in ("in", "out"):
            for pin in block.findBTerm(pad).getBPins():
                if nearest_edge(block, pin.getBBox()) != edge:
                    problems.append(f"pin {pad} is not on the {edge} edge")
        if kind in SUPPLY_PADS:
            counts[kind] = counts.get(kind, 0) + 1
            sides.setdefault(kind, set()).add(edge)
        rect = inst.getBBox()
        along = (rect.xMin(), rect.xMax()) if edge in ("north", "south") \
            else (rect.yMin(), rect.yMax())
        sides.setdefault(("row", edge), []).append((along, pad))

    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad") and inst.getName() not in listed:
            problems.append(f"pad cell {inst.getName()} is not in the pad list")
    for kind, number in SUPPLY_PADS.items():
        if counts.get(kind, 0) != number:
            problems.append(f"{counts.get(kind, 0)} {kind} pads, the plan has {number}")
        if len(sides.get(kind, ())) < 4:
            problems.append(f"{kind} pads are on {len(sides.get(kind, ()))} edges, not 4")

    # Neighbouring pads keep a gap for an I/O filler.
    gap_limit = block.getDbUnitsPerMicron()
    for edge in ("north", "east", "south", "west"):
        spans = sorted(sides.get(("row", edge), []))
        for (first, name_a), (second, name_b) in zip(spans, spans[1:]):
            if second[0] - first[1] < gap_limit:
                problems.append(f"{name_a} and {name_b} abut on the {edge} edge")
    verdict("pad_sides", not problems,
            f"{len(listed)} pads against the pin table, {len(problems)} problems", problems)


def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    passed = top == SIGNAL_LAYERS[-1] and bottom in SIGNAL_LAYERS
    verdict("signal_layers", passed,
            f"signals on {bottom} to {top}, target Metal1 to Metal5")

    macros = [box(inst.getBBox()) for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK"]
    core = box(block.getCoreArea())
    used = {}
    stray = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            stray.append(f"net {name} is missing")
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                shape = (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
                used.setdefault((name, layer), []).append(shape)
                # Short Metal5 pieces are landings of the via stacks.
                length = max(shape[2] - shape[0], shape[3] - shape[1])
                if layer == "Metal5" and length >= 20 * block.getDbUnitsPerMicron() and \
                        not any(overlaps(shape, m) for m in macros):
                    stray.append(f"{name} Metal5 strap away from the macros at {shape}")
                elif layer not in GRID_LAYERS | {"Metal1", "Metal5"}:
                    stray.append(f"{name} grid wire on {layer}")

    # Stripes must cover the core: TopMetal1 spans it north to south and
    # TopMetal2 east to west, and every macro carries Metal5 straps.
    for name in ("VDD", "VSS"):
        vertical = [s for s in used.get((name, "TopMetal1"), [])
                    if s[1] <= core[1] and s[3] >= core[3]]
        horizontal = [s for s in used.get((name, "TopMetal2"), [])
                      if s[0] <= core[0] and s[2] >= core[2]]
        if len(vertical) < 2 or len(horizontal) < 2:
            stray.append(f"{name}: {len(vertical)} TopMetal1 and {len(horizontal)} TopMetal2 "
                         "wires span the core")
        for macro in macros:
            if not any(overlaps(s, macro) for s in used.get((name, "Metal5"), [])):
                stray.append(f"{name}: a macro at {macro} has no Metal5 strap")
    verdict("grid_layers", not stray,
            "grid on " + ", ".join(sorted({layer for (_, layer) in used})), stray)


def scan_successors(net, scan_flops, pad_out):
    """Scan inputs and the scan output pad reached from a net through buffers."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getName() in scan_flops and pin == "SCD":
                found.append(inst)
            elif inst.getName() == pad_out.getName():
                found.append(inst)
            elif inst.getMaster().getName().startswith("sg13g2_buf_"):
                pending.append(inst.findITerm("X").getNet())
            elif inst.getName().startswith("scan_out_gate_") and pin == "A":
                # The gate that holds the scan output low outside test mode
                pending.append(inst.findITerm("X").getNet())
    return found


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf")}
    lengths = []
    problems = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        pad_in = pad_instance(block, f"scan_in_i[{chain}]", "in")
        pad_out = pad_instance(block, f"scan_out_o[{chain}]", "out")
        if pad_in is None or pad_out is None:
            problems.append(f"chain {chain} has no scan pads")
            lengths.append(0)
            continue
        net = pad_in.findITerm("p2c").getNet()
        length = 0
        last = None
        while True:
            successors = scan_successors(net, scan_flops, pad_out)
            if len(successors) != 1:
                if length or successors:
                    problems.append(f"chain {chain} forks or stops after {length} flops "
                                    f"({len(successors)} successors)")
                break
            inst = successors[0]
            if inst.getName() == pad_out.getName():
                break
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} is on two chains")
                break
            seen.add(inst.getName())
            length += 1
            last = inst.getName()
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if last and re.search(r"\.stage1", last):
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")

    stitched = sum(lengths) > 0
    if not stitched:
        verdict("scan_chains", False,
                f"not stitched: no scan flop follows a scan input ({len(scan_flops)} scan flops)")
        return
    missing = len(scan_flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    equal = len(set(lengths)) == 1
    if not equal:
        problems.append(f"lengths differ: {lengths}")
    verdict("scan_chains", not problems and equal,
            f"{SCAN_CHAINS} chains, lengths {lengths}, {len(scan_flops)} scan flops", problems)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--override")
    arguments = parser.parse_args(sys.argv[1:])

    settings = read_settings([arguments.config] +
                             ([arguments.override] if arguments.override else []))
    database = odb.dbDatabase.create()
    database = odb.read_db(database, arguments.odb)
    if database is None or database.getChip() is None:
        verdict("database", False, f"cannot read {arguments.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()

    checks = [
        ("die_outline", lambda: check_outline(block, settings)),
        ("utilization", lambda: check_utilization(block, settings)),
        ("macro_keepouts", lambda: check_keepouts(block, settings)),
        ("macro_orientation", lambda: check_orientation(block)),
        ("south_strip", lambda: check_south_strip(block)),
        ("pad_sides", lambda: check_pads(block, arguments.pads)),
        ("layers", lambda: check_layers(block, settings)),
        ("scan_chains", lambda: check_chains(block)),
    ]
    for name, check in checks:
        try:
            check()
        except Exception as error:
            verdict(name, False, f"could not run: {error}")

    print(f"{failures} checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


main()
