# ============================================================================
# cell_area.py
# Standard-cell area of the clock tree, hold cells and all cells
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python cell_area.py DATABASE

import re
import sys

import odb

KINDS = [
    ("clock tree buffers", "driver of a clock net, buffer or inverter"),
    ("dummy loads", "clock buffer or inverter whose output drives nothing"),
    ("hold cells", "hold*, cross_hold* and eco*_hold_* delay cells"),
    ("decap", "sg13g2_decap_*"),
    ("fill", "sg13g2_fill_* and sg13g2_filler*"),
    ("other cells", "every other standard cell"),
]


def fail(text):
    print(f"FAIL  cell_area  {text}")
    sys.exit(1)


def kind(inst):
    master = inst.getMaster().getName()
    name = inst.getName()
    if re.match(r"(hold|cross_hold|eco\d+_hold_)", name):
        return "hold cells"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if re.match(r"sg13g2_(buf|inv)_", master):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        nets = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
        if any(net.getSigType() == "CLOCK" for net in nets):
            loads = sum(1 for net in nets for iterm in net.getITerms() if iterm.isInputSignal())
            return "clock tree buffers" if loads > 0 else "dummy loads"
        if name.startswith("clkload"):
            return "dummy loads"
    return "other cells"


def main():
    if len(sys.argv) != 2:
        fail("usage: cell_area.py DATABASE")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, sys.argv[1])
    except Exception as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    counts = {name: 0 for name, _ in KINDS}
    areas = {name: 0.0 for name, _ in KINDS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" and not master.getType().startswith("CORE_"):
            continue
        name = kind(inst)
        counts[name] += 1
        areas[name] += master.getWidth() * master.getHeight() / scale

    cells = sum(areas[name] for name in ("clock tree buffers", "dummy loads", "hold cells", "other cells"))
    print(f"cell_area: {sys.argv[1]}")
    print(f"{'Kind':<20} {'Cells':>8} {'Area (um2)':>12} {'Share':>7}")
    for name, _ in KINDS:
        share = f"{100 * areas[name] / cells:.2f}%" if name not in ("decap", "fill") else ""
        print(f"{name:<20} {counts[name]:>8} {areas[name]:>12.0f} {share:>7}")
    print(f"{'cells without decap and fill':<29} {cells:>12.0f}")


main()
