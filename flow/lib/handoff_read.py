# ============================================================================
# handoff_read.py
# Readback of every hand-off view by its tool
# ============================================================================

# Run as: python3 handoff_read.py HANDOFF --work FOLDER --lef LEF... \
#           --corner NAME "LIBERTY..." (for each corner) --mode NAME (for each mode)

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

DESIGN = "gadolinite"
DONE = "==== done"
READ = "==== read"
WARNING = re.compile(r"^\[?(Warning|WARNING)\b")
ERROR = re.compile(r"^\[?(Error|ERROR)\b")

# IHP SG13G2 layers that show the seal ring and the density fill
SEAL_LAYER = (39, 0)
FILL_DATATYPE = 22


class Readback:
    def __init__(self, work, threads):
        self.work = work
        self.threads = threads
        self.lines = []
        self.versions = {}

    def version(self, tool):
        if tool not in self.versions:
            flag = "-v" if tool == "klayout" else "-version"
            try:
                text = subprocess.run([tool, flag], capture_output=True, text=True, timeout=60).stdout
            except OSError:
                text = ""
            self.versions[tool] = f"{tool} {text.split()[-1] if text.split() else '?'}"
        return self.versions[tool]

    def run(self, tool, stem, script):
        """Runs a script in a tool and returns its log and whether it finished."""
        suffix = ".py" if tool == "klayout" else ".tcl"
        path = self.work / f"{stem}{suffix}"
        path.write_text(script)
        if tool == "klayout":
            command = ["klayout", "-b", "-r", str(path)]
        else:
            command = [tool, "-no_init", "-no_splash", "-threads", str(self.threads), "-exit", str(path)]
        result = subprocess.run(command, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (self.work / f"{stem}.log").write_text(log)
        finished = result.returncode == 0 and DONE in log.splitlines()
        return log, finished

    def record(self, view, tool, found, passed):
        self.lines.append((view, self.version(tool), found, passed))


def after_read(log):
    """Warnings and errors from the reading of the view, after the marker."""
    lines = log.splitlines()
    if READ in lines:
        lines = lines[lines.index(READ) + 1:]
    warnings = [line for line in lines if WARNING.match(line)]
    errors = [line for line in lines if ERROR.match(line)]
    return warnings, errors


def values(log, key):
    """Fields of the line that starts with the key, or None."""
    for line in log.splitlines():
        if line.startswith(key + " "):
            return line.split()[1:]
    return None


def tcl_list(paths):
    return "{" + " ".join(str(path) for path in paths) + "}"


def link_script(libraries, netlist):
    return (
        f"foreach library {tcl_list(libraries)} {{ read_liberty $library }}\n"
        f"read_verilog {netlist}\n"
        f"link_design {DESIGN}\n"
    )


# ============================================================================
# Layout
# ============================================================================

GDS_SCRIPT = """
import klayout.db as db
layout = db.Layout()
layout.read({gds!r})
tops = layout.top_cells()
print("tops", " ".join(cell.name for cell in tops))
print("cells", layout.cells())
print("layers", len(layout.layer_indexes()))
if len(tops) == 1:
    top = tops[0]
    box = top.dbbox()
    print("box", box.left, box.bottom, box.right, box.top)
    seal = 0
    fill = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        empty = top.dbbox_per_layer(index).empty()
        if (info.layer, info.datatype) == {seal!r} and not empty:
            seal += 1
        if info.datatype == {fill} and not empty:
            fill += 1
    print("finish", seal, fill)
print("{done}")
"""


def read_gds(readback, folder, die):
    gds = folder / f"{DESIGN}.gds"
    if not gds.is_file():
        readback.record(gds.name, "klayout", "missing", False)
        return
    log, finished = readback.run("klayout", "gds", GDS_SCRIPT.format(
        gds=str(gds), seal=SEAL_LAYER, fill=FILL_DATATYPE, done=DONE))
    tops = values(log, "tops") or []
    cells = values(log, "cells")
    layers = values(log, "layers")
    box = [float(value) for value in values(log, "box") or []]
    finish = [int(value) for value in values(log, "finish") or []]
    if not finished or not cells or not layers or len(box) != 4 or len(finish) != 2:
        readback.record(gds.name, "klayout", f"read failed, tops {' '.join(tops) or 'none'}", False)
        return
    width, height = box[2] - box[0], box[3] - box[1]
    size_matches = die is not None and abs(width - die[0]) < 0.01 and abs(height - die[1]) < 0.01
    found = (f"top {' '.join(tops)}, {cells[0]} cells, {layers[0]} layers, "
             f"box {width:.2f} x {height:.2f} um at ({box[0]:.2f}, {box[1]:.2f}), "
             f"seal ring {'present' if finish[0] else 'absent'}, fill on {finish[1]} layers")
    if not size_matches:
        found += ", box differs from the LEF size"
    readback.record(gds.name, "klayout", found,
                    tops == [DESIGN] and size_matches and finish[0] > 0 and finish[1] > 0)


# ============================================================================
# Abstract
# ============================================================================

LEF_SCRIPT = """
read_lef {tech}
puts "{read}"
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master != "NULL"}} {{
  set signal 0
  set supply 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] in {{POWER GROUND}}}} {{ incr supply }} else {{ incr signal }}
  }}
  set obstructions {{}}
  foreach box [$master getObstructions] {{ lappend obstructions [[$box getTechLayer] getName] }}
  puts "macro [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
  puts "pins $signal $supply"
  puts "obstructions [llength [lsort -unique $obstructions]]"
}}
puts "{done}"
"""


def read_lef(readback, folder, tech_lef, ports):
    lef = folder / f"{DESIGN}.lef"
    if not lef.is_file():
        readback.record(lef.name, "openroad", "missing", False)
        return None, None
    log, finished = readback.run("openroad", "lef", LEF_SCRIPT.format(
        tech=tech_lef, lef=lef, design=DESIGN, read=READ, done=DONE))
    warnings, errors = after_read(log)
    macro = values(log, "macro")
    pins = values(log, "pins")
    obstructions = values(log, "obstructions")
    if not finished or not macro or not pins or not obstructions:
        readback.record(lef.name, "openroad", f"read failed, {len(errors)} errors", False)
        return None, None
    die = (float(macro[1]), float(macro[2]))
    found = (f"macro {DESIGN} class {macro[0]}, {die[0]:g} x {die[1]:g} um, "
             f"{pins[0]} signal and {pins[1]} supply pins, obstructions on {obstructions[0]} layers, "
             f"{len(warnings)} warnings")
    passed = macro[0] == "BLOCK" and not warnings and not errors
    if ports is not None and int(pins[0]) != ports:
        found += f", signal pins differ from the {ports} netlist ports"
        passed = False
    readback.record(lef.name, "openroad", found, passed)
    return die, int(pins[1])


# ============================================================================
# Timing models
# ============================================================================

LIBERTY_SCRIPT = """
puts "{read}"
read_liberty {lib}
set cells [get_lib_cells -quiet */*]
puts "cells [llength $cells] [lsort [lmap cell $cells {{get_name $cell}}]]"
puts "pins [llength [get_lib_pins -quiet */{design}/*]]"
puts "{done}"
"""

# Corner names carry the supply and temperature, as in slow_1p08V_125C.
CONDITIONS = re.compile(r"_(\d+)p(\d+)V_(m?)(\d+)C$")


def liberty_arcs(text):
    """First clock-to-output delay of every output pin of a timing model."""
    arcs = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        match = re.search(r"timing_type : (?:rising|falling)_edge;.*?cell_rise\(\w+\)\s*\{.*?"
                          r'values\("([\d.]+)', body, re.S)
        if match:
            arcs[pin] = float(match.group(1))
    return arcs


def dropped_arcs(text, warnings):
    """Warnings on arcs of an output related to itself, and the others."""
    lines = text.splitlines()
    dropped = []
    other = []
    for warning in warnings:
        match = re.search(r"line (\d+), timing group from output port", warning)
        if match:
            before = lines[:int(match.group(1))]
            pin = next((re.search(r'pin\("([^"]+)"\)', line).group(1) for line in reversed(before)
                        if re.search(r'pin\("([^"]+)"\)', line)), None)
            related = re.search(r'related_pin : "([^"]+)"', "\n".join(lines[int(match.group(1)) - 1:][:3]))
            if pin and related and related.group(1) == pin:
                dropped.append(pin)
                continue
        other.append(warning)
    return dropped, other


def read_liberty(readback, folder, corner, pins_expected):
    lib = folder / "lib" / f"{DESIGN}_{corner}.lib"
    view = f"lib/{lib.name}"
    if not lib.is_file():
        readback.record(view, "sta", "missing", False)
        return None
    log, finished = readback.run("sta", f"lib_{corner}", LIBERTY_SCRIPT.format(
        lib=lib, design=DESIGN, read=READ, done=DONE))
    warnings, errors = after_read(log)
    cells = values(log, "cells")
    pins = values(log, "pins")
    text = lib.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not finished or not cells or not pins or not voltage or not temperature:
        readback.record(view, "sta", f"read failed, {len(errors)} errors", False)
        return None
    conditions = CONDITIONS.search(corner)
    expected = None
    if conditions:
        expected = (float(f"{conditions.group(1)}.{conditions.group(2)}"),
                    float(conditions.group(4)) * (-1 if conditions.group(3) else 1))
    actual = (float(voltage.group(1)), float(temperature.group(1)))
    arcs = liberty_arcs(text)
    # The model times a forwarded clock output against itself, and OpenSTA
    # drops those arcs (STA-1212). They are counted apart from other warnings.
    dropped, warnings = dropped_arcs(text, warnings)
    bits = len(re.findall(r'\bpin\("', text))
    found = (f"cells {' '.join(cells[1:])}, {bits} pins, {len(arcs)} clock-to-output arcs, "
             f"{actual[0]:g} V {actual[1]:g} C, {len(warnings)} warnings, "
             f"{len(dropped)} self-related arcs dropped ({' '.join(sorted(set(dropped))) or 'none'})")
    passed = cells[1:] == [DESIGN] and bool(arcs) and not warnings and not errors
    if expected != actual:
        found += f", conditions differ from the corner name ({expected})"
        passed = False
    if pins_expected is None or bits != pins_expected:
        found += f", pins differ from the {pins_expected} LEF pins"
        passed = False
    readback.record(view, "sta", found, passed)
    return arcs


def compare_corners(readback, arcs):
    """Clock-to-output delays must grow from the fast to the slow corner."""
    roles = {}
    for corner, delays in arcs.items():
        role = corner.split("_")[0]
        if delays:
            roles[role] = delays
    if set(roles) != {"fast", "typ", "slow"}:
        readback.record("lib/*", "sta", f"corners {' '.join(sorted(roles))}, fast, typ and slow needed", False)
        return
    pins = sorted(set(roles["fast"]) & set(roles["typ"]) & set(roles["slow"]))
    ordered = [pin for pin in pins if roles["fast"][pin] < roles["typ"][pin] < roles["slow"][pin]]
    found = f"clock-to-output fast < typ < slow on {len(ordered)} of {len(pins)} output pins"
    if len(ordered) < len(pins):
        found += f", first out of order {sorted(set(pins) - set(ordered))[0]}"
    readback.record("lib/* corners", "sta", found, bool(pins) and len(ordered) == len(pins))


# ============================================================================
# Netlists
# ============================================================================

NETLIST_SCRIPT = """
{libraries}puts "{read}"
read_verilog {netlist}
link_design {design}
puts "counts [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]]"
puts "{done}"
"""

PHYSICAL_SCRIPT = """
foreach lef {lefs} {{ read_lef $lef }}
puts "{read}"
read_verilog {netlist}
link_design {design}
set block [ord::get_db_block]
set supply 0
set open 0
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    if {{[[$iterm getMTerm] getSigType] in {{POWER GROUND}}}} {{
      incr supply
      if {{[$iterm getNet] == "NULL"}} {{ incr open }}
    }}
  }}
}}
puts "counts [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $supply $open"
puts "{done}"
"""


def read_netlist(readback, folder, libraries):
    netlist = folder / f"{DESIGN}.v"
    if not netlist.is_file():
        readback.record(netlist.name, "sta", "missing", False)
        return None
    script = NETLIST_SCRIPT.format(libraries=f"foreach library {tcl_list(libraries)} {{ read_liberty $library }}\n",
                                   netlist=netlist, design=DESIGN, read=READ, done=DONE)
    log, finished = readback.run("sta", "netlist", script)
    warnings, errors = after_read(log)
    counts = values(log, "counts")
    if not finished or not counts:
        readback.record(netlist.name, "sta", f"link failed, {len(errors)} errors, {len(warnings)} warnings", False)
        return None
    found = (f"linked {DESIGN} against the kit's Liberty, {counts[0]} instances, {counts[1]} nets, "
             f"{counts[2]} ports, {len(warnings)} warnings")
    readback.record(netlist.name, "sta", found, not warnings and not errors)
    return int(counts[2])


def read_physical(readback, folder, lefs, ports, supply_pins):
    netlist = folder / f"{DESIGN}_physical.v"
    if not netlist.is_file():
        readback.record(netlist.name, "openroad", "missing", False)
        return
    log, finished = readback.run("openroad", "physical", PHYSICAL_SCRIPT.format(
        lefs=tcl_list(lefs), netlist=netlist, design=DESIGN, read=READ, done=DONE))
    warnings, errors = after_read(log)
    # Only LEF is read, so every master lacks its Liberty cell (ORD-2011).
    warnings = [line for line in warnings if "ORD-2011" not in line]
    counts = values(log, "counts")
    if not finished or not counts:
        readback.record(netlist.name, "openroad", f"link failed, {len(errors)} errors, {len(warnings)} warnings",
                        False)
        return
    found = (f"linked {DESIGN} against the kit's LEF, {counts[0]} instances, {counts[1]} nets, "
             f"{counts[2]} ports, {counts[3]} supply pins of which {counts[4]} open, {len(warnings)} warnings")
    passed = not warnings and not errors and int(counts[3]) > 0 and int(counts[4]) == 0
    if ports is None or supply_pins is None or int(counts[2]) != ports + supply_pins:
        found += f", ports differ from the {ports} timing ports and {supply_pins} LEF supply pins"
        passed = False
    readback.record(netlist.name, "openroad", found, passed)


# ============================================================================
# Parasitics
# ============================================================================

# A driver is left unannotated where its net has no wire. That is expected
# on a pad net, where the bond pad sits on the pad cell's pin and the port,
# and on an output that drives nothing (clock tree dummy loads, spare gates).
SPEF_SCRIPT = """
{link}puts "{read}"
read_spef {spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set pad 0
set open 0
set other {{}}
set partial {{}}
foreach line [split $text "\\n"] {{
  set name [string trim $line]
  if {{[regexp {{^Found \\d+ (partially )?unannotated}} $name -> kind]}} {{
    set section [expr {{$kind eq "" ? "whole" : "partial"}}]
    continue
  }}
  if {{$name eq "" || $section eq ""}} {{ continue }}
  if {{$section eq "partial"}} {{ lappend partial $name; continue }}
  set pin [get_pins -quiet $name]
  set net ""
  if {{$pin ne ""}} {{ set net [get_nets -quiet -of_objects $pin] }}
  if {{$net eq "NULL"}} {{ set net "" }}
  if {{$pin eq "" && [get_ports -quiet $name] ne ""}} {{
    incr pad
  }} elseif {{$net ne "" && [get_ports -quiet [get_full_name $net]] ne ""}} {{
    incr pad
  }} elseif {{$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""}} {{
    incr open
  }} else {{
    lappend other $name
  }}
}}
puts "unannotated $pad $open [llength $other] [llength $partial] [lrange [concat $other $partial] 0 2]"
puts "{done}"
"""


def read_spef(readback, folder, corner, libraries):
    spef = folder / "spef" / f"{corner}.spef"
    view = f"spef/{spef.name}"
    if not spef.is_file():
        readback.record(view, "sta", "missing", False)
        return
    netlist = folder / f"{DESIGN}.v"
    log, finished = readback.run("sta", f"spef_{corner}", SPEF_SCRIPT.format(
        link=link_script(libraries, netlist), spef=spef, read=READ, done=DONE))
    warnings, errors = after_read(log)
    counts = values(log, "unannotated")
    if not finished or not counts:
        readback.record(view, "sta", f"read failed, {len(errors)} errors, {len(warnings)} warnings", False)
        return
    pad, floating, other, partial = (int(value) for value in counts[:4])
    found = (f"{len(warnings)} read warnings, unannotated drivers: {other} on wired nets, {partial} partial, "
             f"{pad} on pad nets and {floating} driving nothing (expected)")
    if counts[4:]:
        found += f", first {' '.join(counts[4:])}"
    readback.record(view, "sta", found, not warnings and not errors and other == 0 and partial == 0)


# ============================================================================
# Constraints
# ============================================================================

SDC_SCRIPT = """
{link}puts "{read}"
read_sdc {sdc}
puts "clocks [llength [all_clocks]] [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
puts "{done}"
"""


def read_sdc(readback, folder, mode, libraries):
    sdc = folder / "sdc" / f"{mode}.sdc"
    view = f"sdc/{sdc.name}"
    if not sdc.is_file():
        readback.record(view, "sta", "missing", False)
        return
    text = sdc.read_text()
    includes = re.findall(r"^\s*source\b.*$", text, re.M)
    netlist = folder / f"{DESIGN}.v"
    log, finished = readback.run("sta", f"sdc_{mode}", SDC_SCRIPT.format(
        link=link_script(libraries, netlist), sdc=sdc, read=READ, done=DONE))
    warnings, errors = after_read(log)
    clocks = values(log, "clocks")
    if not finished or not clocks:
        readback.record(view, "sta", f"read failed, {len(errors)} errors, {len(warnings)} warnings", False)
        return
    found = (f"{clocks[0]} clocks ({' '.join(clocks[1:])}), {len(warnings)} warnings, "
             f"{len(includes)} source commands")
    if warnings:
        found += f", first: {warnings[0][:100]}"
    readback.record(view, "sta", found,
                    not warnings and not errors and not includes and int(clocks[0]) > 0)


# ============================================================================
# Summary
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Readback of the hand-off views")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEF files, technology first")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"))
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    readback = Readback(args.work, args.threads)
    corners = {name: shlex.split(libraries) for name, libraries in args.corner}
    for name, libraries in corners.items():
        missing = [library for library in libraries if not Path(library).is_file()]
        if not libraries or missing:
            print(f"FAIL  kit Liberty of corner {name} missing: {' '.join(missing) or 'none given'}")
            return 1
    first = next(iter(corners.values()))

    ports = read_netlist(readback, args.handoff, first)
    die, supply_pins = read_lef(readback, args.handoff, args.lef[0], ports)
    read_physical(readback, args.handoff, args.lef, ports, supply_pins)
    read_gds(readback, args.handoff, die)
    pins = None if ports is None or supply_pins is None else ports + supply_pins
    arcs = {}
    for corner in corners:
        arcs[corner] = read_liberty(readback, args.handoff, corner, pins)
    compare_corners(readback, arcs)
    for corner, libraries in corners.items():
        read_spef(readback, args.handoff, corner, libraries)
    for mode in args.mode:
        read_sdc(readback, args.handoff, mode, first)

    width = max(len(view) for view, *_ in readback.lines)
    tool_width = max(len(tool) for _, tool, *_ in readback.lines)
    text = "".join(f"{view:<{width}}  {tool:<{tool_width}}  {found}  {'PASS' if passed else 'FAIL'}\n"
                   for view, tool, found, passed in readback.lines)
    failed = sum(1 for *_, passed in readback.lines if not passed)
    summary = (f"# Generated by flow/lib/handoff_read.py: readback of every view in {args.handoff}\n"
               f"{text}"
               f"{len(readback.lines) - failed} passed, {failed} failed\n")
    (args.handoff / "readback.txt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
