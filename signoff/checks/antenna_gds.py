# ============================================================================
# antenna_gds.py
# Antenna ratios on the GDS, counting a driver or diode only from the metal
# that joins it
# ============================================================================

# Run as: python3 antenna_gds.py GDS --build DIR [--threads N] [--timeout S] [--gates FILE]
# The failing case's layout: python3 antenna_gds.py --write-case COPY.gds
#
# The kit's antenna deck (rule decks of the kit's KLayout set-up, antenna
# rules of section 7.1 of the layout rules) sets a net's diode flag once,
# from the whole net, so a gate whose lower metal reaches a driver or
# diode only through a higher layer passes with the diode limit of 20,000.
# The process etches the layers in turn, so on each layer only a diode that
# the metal up to that layer joins drains the charge. This check runs a
# copy of the kit's deck, made at run time in the build folder, with three
# edits: the diode flag is 0 for every net, and a layer's ratio counts only
# where no diode (any source, drain or diode area over 0.16 um2) is joined
# through the layers up to it. Every cumulative metal ratio is then held to
# 200 and every cumulative via ratio to 20, the technology LEF's
# ANTENNACUMAREARATIO and ANTENNAAREARATIO without a diode. The GDS holds
# the metal and gates inside the memories and pad cells, which the
# abstract views that check_antennas reads do not.
#
# Every category of the deck must be in the report; a missing category, a
# deck edit that does not apply, a KLayout error or a time-out fails.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
TOP_CELL = "gadolinite"

# The kit deck's text, each with the number of places it must be found
EDITS = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "0", 1),
    ("diode on each layer's nets", "{ var =>", '{ "d" => diode, var =>', 1),
    ("layer ratio without a joined diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.M)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS] +
              [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])


class CheckError(Exception):
    pass


def kit_deck():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    deck_dir = Path(root) / DECK_DIR
    deck = deck_dir / "antenna.drc"
    if not deck.is_file():
        raise CheckError(f"no antenna deck at {deck}")
    return deck_dir, deck


def strict_deck(build):
    deck_dir, deck = kit_deck()
    text = deck.read_text()
    for name, old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise CheckError(f"deck edit '{name}': '{old}' found {found} times in {deck}, expected {count}")
        text = text.replace(old, new)
    text, found = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if found != 1:
        raise CheckError(f"deck edit 'script_dir': found {found} times in {deck}, expected 1")
    build.mkdir(parents=True, exist_ok=True)
    copy = build / "antenna_strict.drc"
    copy.write_text(text)
    return copy


def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    if report.exists():
        report.unlink()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"KLayout did not finish within {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"KLayout exited {result.returncode} (log {log})")
    if not report.is_file():
        raise CheckError(f"KLayout wrote no report (log {log})")


# The cumulative ratio that each category judges, as the deck names it
RATIO_KEYS = dict(
    [("Ant.b_Metal1", "m1_ratio"), ("Ant.b_Metal2", "sum_m1_m2"), ("Ant.b_Metal3", "sum_m1_m3"),
     ("Ant.b_Metal4", "sum_m1_m4"), ("Ant.b_Metal5", "sum_m1_m5"), ("Ant.b_TopMetal1", "sum_m1_tm1"),
     ("Ant.b_TopMetal2", "sum_m1_tm2"), ("Ant.d_Via1", "sum_v1"), ("Ant.d_Via2", "sum_v1_v2"),
     ("Ant.d_Via3", "sum_v1_v3"), ("Ant.d_Via4", "sum_v1_v4"), ("Ant.d_TopVia1", "sum_v1_tv1"),
     ("Ant.d_TopVia2", "sum_v1_tv2")])
POLYGON = re.compile(r"^(?:polygon|box): \(?(.*?)\)?$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_report(report):
    """Items of each category as (x, y, ratio): the lower left corner of the
    gate in um, and the ratio that the category judges, or None."""
    root = ElementTree.parse(report).getroot()
    names = [c.findtext("name") for c in root.find("categories").iter("category")]
    items = {name: [] for name in names}
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        if category not in items:
            raise CheckError(f"report item of unknown category {category}")
        corner = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = POLYGON.match(text)
            number = PROPERTY.match(text)
            if shape:
                points = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.group(1))]
                if len(points) < 4 or len(points) % 2:
                    raise CheckError(f"report item of {category}: unread shape {text}")
                corner = (min(points[0::2]), min(points[1::2]))
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                raise CheckError(f"report item of {category}: unread value {text}")
        if corner is None:
            raise CheckError(f"report item of {category} has no shape")
        key = RATIO_KEYS.get(category)
        if key is not None and key not in values:
            raise CheckError(f"report item of {category} has no {key}")
        items[category].append((corner[0], corner[1], values.get(key)))
    return items


def verdicts(items, limits):
    failed = False
    for name in CATEGORIES:
        if name not in items:
            print(f"FAIL  {name}  missing from the report")
            failed = True
            continue
        found = sorted(items[name], key=lambda entry: -(entry[2] or 0))
        figure = f"{len(found)} {limits(name)}"
        if found and found[0][2] is not None:
            figure += f", worst ratio {found[0][2]:.1f}"
        print(f"{'PASS' if not found else 'FAIL'}  {name}  {figure}")
        for x, y, ratio in found[:20]:
            print(f"      gate at ({x:.3f}, {y:.3f}) um" + (f", ratio {ratio:.1f}" if ratio is not None else ""))
        if len(found) > 20:
            print(f"      and {len(found) - 20} more")
        failed = failed or bool(found)
    extra = sorted(set(items) - set(CATEGORIES))
    for name in extra:
        print(f"FAIL  {name}  category the check does not know, {len(items[name])} items")
    return failed or bool(extra)


def limits(name):
    table = {"Ant.a": "gates over 200 (field poly)", "Ant.c": "gates over 20 (contact)",
             "Ant.g": "diodes under 0.16 um2", "Ant.h": "n diodes in NWell", "Ant.i": "p diodes in PWell"}
    if name in table:
        return table[name]
    if name.startswith("Ant.b_"):
        return "gates over 200 without a joined diode"
    if name.startswith("Ant.d_"):
        return "gates over 20 without a joined diode"
    return "gates over the limit with a diode (the diode flag is 0 on every net here)"


def write_gates(items, path):
    """Each gate over a ratio, once, as 'x y ratio category' (um), with the
    first layer at which it is over: the antenna stage of the flow puts
    diodes at the cells that hold them."""
    seen = {}
    for name in CATEGORIES:
        for x, y, ratio in items.get(name, []):
            if (x, y) not in seen:
                seen[(x, y)] = (ratio, name)
    with open(path, "w") as out:
        for (x, y), (ratio, name) in sorted(seen.items()):
            out.write(f"{x:.3f} {y:.3f} {ratio if ratio is not None else 0:.1f} {name}\n")


# ============================================================================
# Failing case
# ============================================================================

def write_case(copy):
    """A gate whose 100 um2 Metal1 plate reaches a diode only on Metal2:
    ratio 500 on Metal1 with no diode joined there, which the kit's deck
    passes because the net as a whole has a diode."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP_CELL)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    box(1, 0.0, 0.0, 2.0, 1.0)          # Activ of the transistor
    box(5, 0.9, -0.5, 1.1, 1.5)         # GatPoly: gate 0.2 x 1.0 um
    box(5, 0.7, 1.5, 1.3, 2.1)          # GatPoly landing on field oxide
    box(6, 0.92, 1.72, 1.08, 1.88)      # Cont on the landing
    box(8, -5.0, 1.6, 5.0, 11.6)        # Metal1 plate, 100 um2
    box(19, 4.5, 11.0, 4.69, 11.19)     # Via1 up from the plate
    box(10, 4.3, 10.8, 20.5, 11.4)      # Metal2 over to the diode
    box(19, 20.0, 11.0, 20.19, 11.19)   # Via1 down to the diode's Metal1
    box(8, 19.5, 9.5, 21.0, 11.5)       # Metal1 of the diode
    box(6, 20.17, 10.17, 20.33, 10.33)  # Cont on the diode
    box(1, 19.75, 9.75, 20.75, 10.75)   # Activ of the diode, 1 um2
    layout.write(str(copy))
    print(f"{copy}: one gate of 0.2 um2 under a 100 um2 Metal1 plate that a diode joins only on Metal2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--build", default="build/checks/antenna_gds")
    parser.add_argument("--top", default=TOP_CELL)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--write-case")
    parser.add_argument("--gates", help="write each gate over a ratio to this file")
    args = parser.parse_args()
    if args.write_case:
        write_case(Path(args.write_case))
        return
    if not args.gds or not Path(args.gds).is_file():
        print(f"FAIL  antenna_gds  missing {args.gds}")
        sys.exit(1)
    # KLayout reads a relative report path from the layout's folder.
    build = Path(args.build).resolve()
    deck = strict_deck(build)
    report = build / "antenna_strict.lyrdb"
    log = build / "antenna_strict.log"
    run_deck(deck, Path(args.gds).resolve(), args.top, report, log, args.threads, args.timeout)
    items = read_report(report)
    failed = verdicts(items, limits)
    if args.gates:
        write_gates(items, Path(args.gates))
    print(f"antenna_gds: {args.gds}, deck {deck}, report {report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL  antenna_gds  {type(error).__name__}: {error}")
        sys.exit(1)
