# ============================================================================
# grades.py
# The speed grades' constraints differ only in the clk_core period
# ============================================================================
"""Compare the two speed grades' sign-off inputs.

    grades.py [--sdc-dir DIR] [--plant CASE]

Each mode file of each grade is run in tclsh with every SDC command
recorded, so that any value or branch that the files compute is compared as
it comes out. The recorded commands of the two grades must be equal except
for the period of clk_core, which must equal the grade's design file and
locked limits, and every bound on a crossing between clocks must lie below
the shorter core period. The design files and sign-off configurations must match once
the grade's own names are put back. With --plant, the case file's lines are
appended to the 120 MHz grade's func file in a copy of DIR, as a failing
case. One line per item, PASS or FAIL, and the exit status is 1 on any FAIL.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

GRADES = {"base": "", "120": "_120"}
MODES = ["func", "bist"]

RECORDER = r"""
set ::recorded {}
proc unknown {command args} {
  if {[string match get_* $command] || [string match all_* $command]} {
    return "\[$command $args\]"
  }
  lappend ::recorded [concat [list $command] $args]
  return ""
}
if {[catch {source [lindex $argv 0]} message]} {
  puts stderr $message
  exit 2
}
foreach command $::recorded { puts $command }
"""

failures = 0


def report(ok, item, text):
    global failures
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'}  {item} {text}")


def record(sdc):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(RECORDER)
    try:
        result = subprocess.run(["tclsh", script.name, sdc], capture_output=True, text=True, timeout=60)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        return None, result.stderr.strip()
    return result.stdout.splitlines(), ""


def clock_period(commands):
    periods = [re.search(r"-period (\S+)", command) for command in commands
               if command.startswith("create_clock") and "-name clk_core" in command]
    return float(periods[0].group(1)) if len(periods) == 1 and periods[0] else None


def compare_sdc(sdc_dir, design_periods, limit_periods):
    for mode in MODES:
        recorded = {}
        for grade, suffix in GRADES.items():
            commands, error = record(os.path.join(sdc_dir, f"{mode}{suffix}.sdc"))
            if commands is None:
                report(False, mode, f"{mode}{suffix}.sdc does not run: {error}")
                break
            if not commands:
                report(False, mode, f"{mode}{suffix}.sdc records no command")
                break
            recorded[grade] = commands
        else:
            periods = {grade: clock_period(commands) for grade, commands in recorded.items()}
            masked = {grade: [re.sub(r"-period \S+", "-period P", c) if c.startswith("create_clock")
                              and "-name clk_core" in c else c for c in commands]
                      for grade, commands in recorded.items()}
            differing = [(a, b) for a, b in zip(masked["base"], masked["120"]) if a != b]
            if len(masked["base"]) != len(masked["120"]) or differing:
                extra = differing[0] if differing else (
                    f"{len(masked['base'])} against {len(masked['120'])} commands")
                report(False, mode, f"grades differ beyond the clk_core period: {extra}")
            else:
                report(True, mode, f"{len(masked['base'])} commands equal but the clk_core period")
            shorter = min(period for period in periods.values() if period)
            bounds = {float(match.group(1)) for command in recorded["base"] + recorded["120"]
                      if (match := re.match(r"set_max_delay -ignore_clock_latency (\S+) -from \{\[get_clocks", command))}
            report(bool(bounds) and max(bounds) < shorter, f"{mode}_crossing_bound",
                   f"clock crossing bounds {sorted(bounds)} ns, shorter core period {shorter} ns")
            for grade in GRADES:
                expected = {design_periods[grade], limit_periods[grade]}
                report(periods[grade] is not None and expected == {periods[grade]},
                       f"{mode}_period_{grade}",
                       f"create_clock clk_core {periods[grade]} ns, design file and limits {sorted(expected)}")


def load_design(name):
    with open(name) as handle:
        return json.load(handle)


def compare_designs():
    designs = {grade: load_design(f"design{suffix}.json") for grade, suffix in GRADES.items()}
    periods = {}
    for grade, design in designs.items():
        clock = design["clocks"][0]
        periods[grade] = clock["period_ns"]
        report(clock["port"] == "clk_i" and clock["target_ns"] == clock["period_ns"], f"design_clock_{grade}",
               f"first clock {clock['port']} at {clock['period_ns']} ns, target {clock['target_ns']} ns")
    normal = {}
    for grade, design in designs.items():
        copy = json.loads(json.dumps(design))
        copy["clocks"][0]["period_ns"] = copy["clocks"][0]["target_ns"] = None
        copy["flow"]["sdc"] = [re.sub(r"_120\.sdc$", ".sdc", name) for name in copy["flow"]["sdc"]]
        normal[grade] = copy
    report(normal["base"] == normal["120"], "design", "design files equal but the core period and the flow's grade file")
    return periods


def compare_configs():
    configs, periods = {}, {}
    for grade, suffix in GRADES.items():
        with open(f"signoff/gadolinite{suffix}.toml", "rb") as handle:
            configs[grade] = tomllib.load(handle)
        with open(f"signoff/gadolinite{suffix}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        core = [clock for clock in limits["timing"]["clock"]
                if clock["name"] == ["clk_core"] and "func" in clock.get("modes", [])]
        periods[grade] = core[0]["period_ns"] if len(core) == 1 else None
    normal = {}
    for grade, config in configs.items():
        text = json.dumps(config, sort_keys=True)
        normal[grade] = text.replace("_120.limits.toml", ".limits.toml").replace("design_120.json", "design.json") \
                            .replace("func_120.sdc", "func.sdc").replace("bist_120.sdc", "bist.sdc")
    report(normal["base"] == normal["120"], "config", "configurations equal but the grade's limits, design and mode files")
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", default="flow/gadolinite")
    parser.add_argument("--plant")
    args = parser.parse_args()

    design_periods = compare_designs()
    limit_periods = compare_configs()
    sdc_dir = args.sdc_dir
    if args.plant:
        work = tempfile.mkdtemp()
        sdc_dir = shutil.copytree(args.sdc_dir, os.path.join(work, "sdc"))
        with open(args.plant) as case, open(os.path.join(sdc_dir, "func_120.sdc"), "a") as target:
            target.write("".join(line for line in case if not line.startswith("#")))
    compare_sdc(sdc_dir, design_periods, limit_periods)
    print("grades: " + ("all passed" if failures == 0 else f"{failures} failed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
