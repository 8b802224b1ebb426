# ============================================================================
# timing_groups.py
# Failing setup endpoints by group, and worst path segments
# ============================================================================
"""Summarize grade_timing.tcl's reports of one or more modes.

    timing_groups.py --title TEXT MODE=PREFIX [MODE=PREFIX ...] [--out FILE]

PREFIX is the GAD_REPORT prefix of a grade_timing.tcl run. The output is a
reStructuredText excerpt: worst and total negative slack, failing endpoints
counted by group, and the ten worst paths with their segments.
"""

import argparse
import re
import sys

# Endpoint groups, first match wins: a path from a memory's output is an
# SRAM read whatever it ends on, and a path into a memory pin is an SRAM
# input whatever it starts from.
GROUPS = [
    ("SRAM read into the D registers", "start", r"\.u_macro(/|$)"),
    ("SRAM inputs", "end", r"\.u_macro(/|$)"),
    ("BIST collars and sequencer", "end", r"^u_bist\.|bist_collar"),
    ("age plane", "end", r"^u_age_plane\."),
    ("bank merge", "end", r"^u_bank\d\.(w_|m_|d_|u_merge|recent_|older_|capture)"),
    ("distribution and return hops", "end",
     r"^u_distribution\.|^u_bank\d\.(u_queue|ret_|announce)|^u_projection\.u_credits\."),
    ("readout port and rd_ready_i", "end", r"^u_readout\.|^rd_"),
    ("projection", "end", r"^u_projection\."),
    ("register file", "end", r"^u_registers\."),
]
OTHER = "other"


def group_of(start, end):
    for name, side, pattern in GROUPS:
        if re.search(pattern, start if side == "start" else end):
            return name
    return OTHER


def read_summary(prefix):
    figures = {}
    with open(prefix + ".summary") as summary:
        for line in summary:
            key, value = line.split()
            figures[key] = float(value)
    check = "hold" if "hold_wns_ns" in figures else "setup"
    for key in (f"{check}_wns_ns", f"{check}_tns_ns", "sram_read_wns_ns", "sram_input_wns_ns"):
        if key not in figures:
            sys.exit(f"{prefix}.summary: no {key}")
    figures["check"] = check
    figures["wns"], figures["tns"] = figures[f"{check}_wns_ns"], figures[f"{check}_tns_ns"]
    return figures


def read_ends(prefix):
    ends = []
    with open(prefix + ".ends") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ns", "startpoint", "endpoint"]:
            sys.exit(f"{prefix}.ends: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{prefix}.ends line {number}: cannot parse {line!r}")
            ends.append((float(fields[0]), fields[1], fields[2]))
    return ends


POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
VALUE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                   r"library setup time|library hold time|output external delay|input external delay)")


def read_paths(prefix, count):
    """Segments of the first COUNT paths of a full_clock_expanded report."""
    with open(prefix + ".paths") as report:
        blocks = report.read().split("Startpoint: ")[1:]
    paths = []
    for block in blocks[:count]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
        slack = next(float(line.split()[0]) for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)")))
        half = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        launch, capture = lines[:half], lines[half + 1:]
        edge = next((EDGE.match(line) for line in launch if EDGE.match(line)), None)
        points = [POINT.match(line) for line in launch]
        points = [point for point in points if point]
        start_pin = next((i for i, point in enumerate(points)
                          if point.group(4).rsplit("/", 1)[0] == start), None)
        segment = {"start": start, "end": end, "slack": slack}
        arrival = float(lines[half].split()[0])
        if edge and start_pin is not None and start_pin + 1 < len(points):
            clock_pin = float(points[start_pin].group(2))
            segment["launch_latency"] = clock_pin - float(edge.group(2))
            segment["clock_to_output"] = float(points[start_pin + 1].group(2)) - clock_pin
            segment["data"] = arrival - float(points[start_pin + 1].group(2))
        else:
            segment["launch_latency"] = None
            segment["clock_to_output"] = None
            segment["data"] = arrival - (float(edge.group(2)) if edge else 0.0)
        capture_edge = next((EDGE.match(line) for line in capture if EDGE.match(line)), None)
        capture_points = [POINT.match(line) for line in capture]
        capture_points = [point for point in capture_points if point]
        segment["capture_latency"] = (float(capture_points[-1].group(2)) - float(capture_edge.group(2))
                                      if capture_edge and capture_points else None)
        for line in capture:
            value = VALUE.match(line)
            if value:
                segment[value.group(3)] = float(value.group(1))
        paths.append(segment)
    return paths


def fmt(value):
    return "" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--out")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed for each mode")
    parser.add_argument("modes", nargs="+", help="MODE=PREFIX")
    args = parser.parse_args()

    out = [args.title, "=" * len(args.title), ""]
    summary_rows, group_counts, worst = [], {}, {}
    for item in args.modes:
        mode, prefix = item.split("=", 1)
        figures = read_summary(prefix)
        ends = read_ends(prefix)
        check = figures["check"]
        summary_rows.append((mode, f"{figures['wns']:.3f}", f"{figures['tns']:.3f}", len(ends),
                             f"{figures['sram_read_wns_ns']:.3f}", f"{figures['sram_input_wns_ns']:.3f}"))
        for slack, start, end in ends:
            name = group_of(start, end)
            count, least = group_counts.get((mode, name), (0, 0.0))
            group_counts[(mode, name)] = (count + 1, min(least, slack))
        worst[mode] = read_paths(prefix, args.paths)

    out += [f"{check.capitalize()} by mode, with the worst slack out of and into the memories.", "",
            table(["Mode", "WNS (ns)", "TNS (ns)", "Failing endpoints", "SRAM read (ns)", "SRAM inputs (ns)"],
                  summary_rows), ""]

    modes = [item.split("=", 1)[0] for item in args.modes]
    names = [name for name, _, _ in GROUPS] + [OTHER]
    rows = []
    for name in names:
        cells = [group_counts.get((mode, name)) for mode in modes]
        if any(cells) or name != OTHER:
            rows.append([name] + [f"{c[0]} ({c[1]:.3f})" if c else "0" for c in cells])
    out += [f"Endpoints failing {check} by group, with the worst slack of each group in ns.", "",
            table(["Group"] + modes, rows), ""]

    for mode in modes:
        rows = []
        for number, path in enumerate(worst[mode], 1):
            rows.append([number, path["end"], group_of(path["start"], path["end"]), fmt(path["slack"]),
                         fmt(path["launch_latency"]), fmt(path["clock_to_output"]), fmt(path["data"]),
                         fmt(path["capture_latency"]), fmt(path.get(f"library {check} time"))])
        out += [f"The {len(rows)} worst {check} paths of {mode}: launch and capture clock latency, clock to "
                f"output, data path (logic and wire) and the register's {check} time, in ns.", "",
                table(["#", "Endpoint", "Group", "Slack", "Launch", "Clk-Q", "Data", "Capture", check.capitalize()],
                      rows),
                ""]
        out += ["Startpoints of these paths: " + ", ".join(
            f"{number} {path['start']}" for number, path in enumerate(worst[mode], 1)) + ".", ""]

    text = "\n".join(out)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        print(text)


if __name__ == "__main__":
    main()
