#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cell count and area of the synthesized netlist
# ============================================================================

"""Usage: cell_count.py SYNTH_STAT LIBERTY...

Logic cells are the standard cells without buffers and tie cells, which is
how the cell target of the plan is counted. Pads and macros are listed
apart.
"""

import re
import sys


def cell_areas(liberty_files):
    areas = {}
    for name in liberty_files:
        cell = None
        with open(name) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def cell_counts(stat_file):
    counts = {}
    with open(stat_file) as stat:
        for line in stat:
            match = re.match(r"\s*(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    return counts


def group(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffers"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
        return "flops"
    return "combinational"


def main(arguments):
    counts = cell_counts(arguments[0])
    areas = cell_areas(arguments[1:])
    totals = {}
    for cell, count in counts.items():
        name = group(cell)
        number, area = totals.get(name, (0, 0.0))
        totals[name] = (number + count, area + count * areas.get(cell, 0.0))

    order = ["flops", "combinational", "buffers", "ties", "pads", "macros"]
    logic = [totals.get(name, (0, 0.0)) for name in ("flops", "combinational")]
    standard = [totals.get(name, (0, 0.0)) for name in order[:4]]
    print(f"{'group':<22}{'cells':>8}{'area_um2':>14}")
    for name in order:
        number, area = totals.get(name, (0, 0.0))
        print(f"{name:<22}{number:>8}{area:>14.1f}")
    print(f"{'logic_cells':<22}{sum(n for n, _ in logic):>8}{sum(a for _, a in logic):>14.1f}")
    print(f"{'standard_cells':<22}{sum(n for n, _ in standard):>8}"
          f"{sum(a for _, a in standard):>14.1f}")
    print(f"{'total':<22}{sum(counts.values()):>8}"
          f"{sum(a for _, a in totals.values()):>14.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
