#!/usr/bin/env python3
# ============================================================================
# interface_margins.py
# Board interface margins from a sign-off run
# ============================================================================

"""Usage: interface_margins.py SIGNOFF_DIR RUN [--out FILE]

SIGNOFF_DIR is a sign-off run's output folder (build/signoff/gadolinite).
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "chip.toml"

# Interface, reference clock at the pins, ports, direction
FUNC_INTERFACES = [
    ("video inputs", "vid_clk_i rising", ["vid_data_i[*]", "vid_valid_i", "vid_hdr_i"], "in"),
    ("vid_pause_o", "vid_clk_o rising", ["vid_pause_o"], "out"),
    ("readout outputs", "rd_clk_o rising", ["rd_data_o[*]", "rd_valid_o", "rd_sof_o", "rd_stale_o"], "out"),
    ("rd_ready_i", "rd_clk_o rising", ["rd_ready_i"], "in"),
    ("spi_mosi_i", "spi_sclk_i rising", ["spi_mosi_i"], "in"),
    ("spi_cs_n_i", "spi_sclk_i rising", ["spi_cs_n_i"], "in"),
    ("spi_miso_o", "spi_sclk_i rising", ["spi_miso_o"], "out"),
]
SHIFT_INTERFACES = [
    ("scan_in_i", "clk_i rising", ["scan_in_i[*]"], "in"),
    ("scan_out_o", "clk_i rising", ["scan_out_o[*]"], "out"),
]
FORWARDED = [("clk_readout", "rd_clk_o", "clk_i"), ("clk_video_out", "vid_clk_o", "vid_clk_i")]

# Checks of each side, by the kinds of the timing facts
SIDE_KINDS = {"max": ("setup", "recovery", "output setup"), "min": ("hold", "removal", "output hold")}


class ReportError(Exception):
    pass


def matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("[*]"):
            if name.startswith(pattern[:-3] + "["):
                return True
        elif name == pattern:
            return True
    return False


# ============================================================================
# Reading
# ============================================================================

def corners_by_role():
    with open(CONFIG, "rb") as config:
        corners = tomllib.load(config).get("corner", [])
    roles = {corner.get("role"): corner["name"] for corner in corners}
    for role in ("slow", "fast"):
        if role not in roles:
            raise ReportError(f"{CONFIG.relative_to(ROOT)} has no {role} corner")
    return roles["slow"], roles["fast"]


def check_report(signoff_dir, modes, corners):
    path = signoff_dir / "report.json"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    report = json.loads(path.read_text())
    slack = report.get("checks", {}).get("slack")
    if not slack or slack.get("status") == "n/a":
        raise ReportError(f"{path} has no slack check")
    timed = {item["name"] for item in slack.get("items", [])}
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                if f"{side}/{mode}/{corner}" not in timed:
                    raise ReportError(f"{path}: the slack check has no item {side}/{mode}/{corner}")
    return report


def read_facts(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    slacks, origins, clocks, worst = [], {}, {}, {}
    last = None
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{path}: unreadable slack line: {line.strip()}")
                side, kind, _, value, endpoint, startpoint = fields[1:]
                slacks.append((side, kind, float(value), endpoint, startpoint))
            elif fields[0] == "origin":
                origins[fields[1]] = float(fields[3])
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    if last != "end":
        raise ReportError(f"{path} is cut short (no end line)")
    for side in ("max", "min"):
        if side not in worst:
            raise ReportError(f"{path} has no worst {side} line")
        if not any(fact[0] == side for fact in slacks):
            raise ReportError(f"{path} has no {side} slack lines")
    return slacks, origins, clocks


# ============================================================================
# Margins
# ============================================================================

def margin(slacks, ports, direction, side, where):
    kinds = SIDE_KINDS[side]
    if direction == "out":
        found = [fact for fact in slacks if fact[0] == side and fact[1] in kinds and matches(fact[3], ports)]
    else:
        found = [fact for fact in slacks if fact[0] == side and fact[1] in kinds and matches(fact[4], ports)]
    if found:
        return min(fact[2] for fact in found), False

    # Each endpoint keeps only its worst path. Where a path from inside the
    # chip is worse than the port's own at the capture pins, the worst slack
    # there bounds the port's margin from below.
    if direction == "in":
        captures = {fact[3] for fact in slacks if matches(fact[4], ports)}
        bound = [fact for fact in slacks if fact[0] == side and fact[1] in kinds and fact[3] in captures]
        if bound:
            return min(fact[2] for fact in bound), True
    check = "setup" if side == "max" else "hold"
    raise ReportError(f"{where}: no {check} path of {', '.join(ports)}")


def cell(value, bound):
    text = f"{value:.3f}"
    return "at least " + text if bound else text


def interface_rows(facts, interfaces, mode, corners):
    rows, bounded = [], False
    for name, reference, ports, direction in interfaces:
        row = [name, reference]
        for corner in corners:
            slacks = facts[(mode, corner)][0]
            for side in ("max", "min"):
                value, bound = margin(slacks, ports, direction, side, f"{mode}/{corner}")
                bounded |= bound
                row.append(cell(value, bound))
        rows.append(row)
    return rows, bounded


# ============================================================================
# Writing
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write(out, run, grade, slow, fast, func_rows, func_bounded, shift_rows, forwarded_rows):
    margin_header = ["Interface", "Reference", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"]
    lines = [
        "..",
        "   " + "=" * 76,
        f"   {Path(out).name if out else 'interface_margins.rst'}",
        f"   Generated by doc/interface_margins.py from run {run}; do not edit",
        "   " + "=" * 76,
        "",
        f"The margins of run {run} in the {grade} are given in the following table,",
        f"in ns, in the func mode at the slow corner ({slow}) and the fast corner ({fast}).",
        "Each is the worst slack over the ports of the interface against its board",
        "budget, so a positive margin is time to spare on the board. The table is",
        "generated by doc/interface_margins.py from the run's timing reports.",
        "",
    ]
    lines += table(margin_header, func_rows)
    if func_bounded:
        lines += [
            "",
            "A margin given as \"at least\" is the worst hold slack at the port's capture",
            "registers, where a path from inside the chip is worse than the port's own.",
        ]
    lines += [
        "",
        "The forwarded clocks leave the chip after the delays in the following",
        "table, in ns, from the edge of their source clock at its pin.",
        "",
    ]
    lines += table(["Clock", "Pin", "Source", "Slow", "Fast"], forwarded_rows)
    lines += [
        "",
        "The scan pins in the shift mode have the margins in the following table,",
        "in ns, against the tester timing of that mode.",
        "",
    ]
    lines += table(margin_header, shift_rows)
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).write_text(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Interface margins of a sign-off run as a table include.")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("run")
    parser.add_argument("--out", help="the include to write (default: standard output)")
    parser.add_argument("--grade", default="base grade", help="the speed grade that the run judged")
    args = parser.parse_args()

    try:
        slow, fast = corners_by_role()
        check_report(args.signoff_dir, ("func", "shift"), (slow, fast))
        facts = {}
        for mode in ("func", "shift"):
            for corner in (slow, fast):
                facts[(mode, corner)] = read_facts(args.signoff_dir / "timing" / mode / corner / "sta.tsv")

        func_rows, func_bounded = interface_rows(facts, FUNC_INTERFACES, "func", (slow, fast))
        shift_rows, shift_bounded = interface_rows(facts, SHIFT_INTERFACES, "shift", (slow, fast))
        if shift_bounded:
            raise ReportError("shift: a scan pin has no path of its own in the report")

        forwarded_rows = []
        for clock, pin, source in FORWARDED:
            row = [clock, pin, source]
            for corner in (slow, fast):
                origins = facts[("func", corner)][1]
                if clock not in origins:
                    raise ReportError(f"func/{corner}: no origin line for {clock}")
                row.append(f"{origins[clock]:.3f}")
            forwarded_rows.append(row)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  interface_margins: {error}", file=sys.stderr)
        return 1

    write(args.out, args.run, args.grade, slow, fast, func_rows, func_bounded, shift_rows, forwarded_rows)
    print(f"PASS  interface_margins: run {args.run}, {len(func_rows)} func and {len(shift_rows)} shift interfaces",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
