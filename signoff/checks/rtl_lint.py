#!/usr/bin/env python3
# ============================================================================
# rtl_lint.py
# Verilator and Yosys lint of the RTL
# ============================================================================

# Run as: rtl_lint.py --rtl rtl --kit $PDK_ROOT/ihp-sg13g2/libs.ref --plan doc/verification.rst --build DIR
# A copy of the RTL with the fault of a case, for the failing case:
#         rtl_lint.py --rtl rtl --plant CASE --write-rtl DIR

import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

KIT_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's pad models declare the pad pin inout, which Verilator refuses on
# an input port of the wrappers. ASSIGNIN is lowered to a warning so that it
# is counted against the plan like any other.
VERILATOR_OPTIONS = ["--lint-only", "-Wall", "-Wno-fatal", "-Wwarn-ASSIGNIN", "--quiet-stats",
                     "--timescale", "1ns/1ps"]
SECONDS = 300

# Verilator reports a second writer only when its process has another
# clocking. Yosys's check after proc finds every variable with two drivers,
# on the RTL as the flow reads it, with the kit's cells as black boxes.
# read_slang runs without its compatibility mode (--compat=vcs), which the
# flow's synthesis sets, so that a name used before its declaration fails.
KIT_LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"]
CHECK_SUMMARY = re.compile(r"^Found and reported (\d+) problems\.$")
CONFLICT = re.compile(r"^Warning: multiple conflicting drivers for (\S+?):?$")

PLAN_SECTION = "RTL lint"
FAULT_HEADER = ("Warning", "Fault")
LIST_HEADER = ("Warning", "File", "Count", "Reason")

MESSAGE = re.compile(r"^%(Warning|Error)(?:-([A-Z0-9_]+))?: (.*)$")
LOCATION = re.compile(r"^(\S+?):(\d+):(?:\d+:)? ?(.*)$")
DRIVER = re.compile(r"^\s+(\S+?):(\d+):\d+: \.\.\. Location of (first|other) driving block")
SIGNAL = re.compile(r"'([^']+)'\s*$")


class CheckError(Exception):
    pass


# ============================================================================
# Plan tables
# ============================================================================

def rule_columns(line):
    if not re.fullmatch(r"=+( +=+)+\s*", line):
        return None
    return [(match.start(), match.end()) for match in re.finditer(r"=+", line)]


def split_row(line, columns):
    cells = []
    for index, (start, end) in enumerate(columns):
        stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
        cells.append(line[start:stop].strip())
    return cells


def section_lines(plan):
    lines = plan.read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        if re.fullmatch(rf"\d+ {PLAN_SECTION}", line.strip()) and re.fullmatch(r"=+", lines[index + 1]):
            body = []
            for follow, text in enumerate(lines[index + 2:], start=index + 2):
                if follow + 1 < len(lines) and text.strip() and re.fullmatch(r"=+", lines[follow + 1]):
                    break
                body.append(text)
            return body
    raise CheckError(f"no section '{PLAN_SECTION}' in {plan}")


def simple_tables(lines):
    """Header and rows of each simple table, with wrapped cells joined."""
    tables = []
    index = 0
    while index < len(lines):
        columns = rule_columns(lines[index])
        if columns is None:
            index += 1
            continue
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if rule_columns(lines[index]) == columns:
                rules.append(index)
            elif not lines[index].strip():
                raise CheckError(f"blank line inside a table near '{lines[rules[0]]}'")
            index += 1
        if len(rules) < 3:
            raise CheckError("table without its closing rule")
        header = tuple(" ".join(split_row(line, columns)[n] for line in lines[rules[0] + 1:rules[1]]).strip()
                       for n in range(len(columns)))
        rows = []
        for line in lines[rules[1] + 1:rules[2]]:
            cells = split_row(line, columns)
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        tables.append((header, rows))
        index += 1
    return tables


def read_plan(plan):
    faults = set()
    listed = {}
    tables = simple_tables(section_lines(plan))
    for header, rows in tables:
        if header == FAULT_HEADER:
            for kind, _ in rows:
                if not re.fullmatch(r"[A-Z0-9_]+", kind):
                    raise CheckError(f"fault table: '{kind}' is not a warning name")
                faults.add(kind)
        elif header == LIST_HEADER:
            for kind, name, count, reason in rows:
                if not re.fullmatch(r"[A-Z0-9_]+", kind) or not re.fullmatch(r"\d+", count) or not reason:
                    raise CheckError(f"list table: cannot read row '{kind} {name} {count} {reason}'")
                key = (kind, name.strip("`"))
                if key in listed:
                    raise CheckError(f"list table: {kind} {name} is listed twice")
                listed[key] = int(count)
    if not faults or not listed:
        raise CheckError(f"section '{PLAN_SECTION}' of {plan} lacks its fault table or its list of warnings")
    return faults, listed


# ============================================================================
# Verilator output
# ============================================================================

def parse(output):
    """Messages with kind, location, signal and driving blocks; unread lines."""
    messages = []
    unread = []
    for line in output.splitlines():
        match = MESSAGE.match(line)
        if match:
            severity, kind, text = match.groups()
            where = LOCATION.match(text)
            path, number, text = (where.group(1), int(where.group(2)), where.group(3)) if where else ("", 0, text)
            signal = SIGNAL.search(text)
            messages.append({"severity": severity, "kind": kind or "", "path": path, "line": number,
                             "text": text, "signal": signal.group(1).split(".")[-1] if signal else "",
                             "drivers": {}})
            continue
        if messages and line[:1].isspace():
            driver = DRIVER.match(line)
            if driver:
                messages[-1]["drivers"][driver.group(3)] = (driver.group(1), int(driver.group(2)))
            continue
        if line.strip():
            unread.append(line)
    return messages, unread


def relative(path):
    try:
        return str(Path(path).resolve().relative_to(Path.cwd()))
    except ValueError:
        return path


def judge(messages, faults, listed, kit):
    failures = []
    counted = Counter()
    for message in messages:
        kind = message["kind"]
        if message["severity"] == "Error":
            if not message["text"].startswith("Exiting due to"):
                where = f" {relative(message['path'])}:{message['line']}" if message["path"] else ""
                failures.append(f"{kind or 'error'}{where}: {message['text']}")
            continue
        path, number = message["path"], message["line"]
        drivers = message["drivers"]
        if kind == "MULTIDRIVEN" and "first" in drivers:
            path, number = drivers["first"]
        in_kit = bool(path) and Path(path).resolve().is_relative_to(kit)
        if kind in faults and not in_kit:
            # One statement in a generate loop writes a different element in
            # each iteration, and Verilator reports that for the whole array.
            loop = kind == "MULTIDRIVEN" and drivers.get("first") and drivers.get("first") == drivers.get("other")
            if not loop:
                other = drivers.get("other")
                also = ""
                if other:
                    also = f", also written at {relative(other[0])}:{other[1]}"
                signal = f" {message['signal']}" if message["signal"] else ""
                failures.append(f"{kind} {relative(path)}:{number}{signal}{also}: {message['text']}")
                continue
        counted[(kind, Path(path).name if path else "-")] += 1
    rows = []
    for key in sorted(set(counted) | set(listed)):
        found, allowed = counted.get(key, 0), listed.get(key)
        if allowed is None:
            failures.append(f"{key[0]} {key[1]}: {found} not in the plan's list")
        elif found != allowed:
            failures.append(f"{key[0]} {key[1]}: {found} against {allowed} in the plan's list")
        else:
            rows.append(f"{key[0]} {key[1]}: {found}")
    return failures, rows, sum(counted.values())


def lint(arguments):
    verilator = shutil.which(arguments.verilator)
    if verilator is None:
        raise CheckError(f"{arguments.verilator} not found")
    sources = sorted(Path(arguments.rtl).resolve().glob("*.sv"))
    if not sources:
        raise CheckError(f"no RTL found in {arguments.rtl}")
    kit = Path(arguments.kit).resolve()
    models = [kit / name for name in KIT_MODELS]
    for model in models:
        if not model.is_file():
            raise CheckError(f"missing kit model {model}")
    faults, listed = read_plan(Path(arguments.plan))

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    command = [verilator, *VERILATOR_OPTIONS, "--top-module", arguments.top, *map(str, sources)]
    for model in models:
        command += ["-v", str(model)]
    (build / "command.txt").write_text(" ".join(command) + "\n")
    log = build / "verilator.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=SECONDS, cwd=build)
    except subprocess.TimeoutExpired:
        raise CheckError(f"verilator timed out after {SECONDS} s")
    log.write_text(result.stdout)

    messages, unread = parse(result.stdout)
    failures, rows, total = judge(messages, faults, listed, kit)
    failures += [f"output unread line: {line}" for line in unread]
    if result.returncode != 0:
        failures.append(f"exit verilator exited with {result.returncode} (log {relative(log)})")
    failures += drivers_check(arguments, sources, kit, build)
    for row in rows:
        print(f"PASS  {row}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"lint: {len(failures)} failed, logs in {relative(build)}")
        return 1
    print(f"lint: {total} warnings, each counted in the plan's list")
    return 0


# ============================================================================
# Yosys drivers check
# ============================================================================

def drivers_check(arguments, sources, kit, build):
    yosys = shutil.which(arguments.yosys)
    if yosys is None:
        return [f"yosys {arguments.yosys} not found"]
    libraries = [kit / name for name in KIT_LIBERTY]
    missing = [f"yosys missing kit Liberty {library}" for library in libraries if not library.is_file()]
    if missing:
        return missing
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang --top {arguments.top} " + " ".join(map(str, sources)),
               "proc", "check -assert"]
    (build / "yosys.ys").write_text("\n".join(script) + "\n")
    log = build / "yosys.log"
    try:
        result = subprocess.run([yosys, "-s", str(build / "yosys.ys")], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=SECONDS, cwd=build)
    except subprocess.TimeoutExpired:
        return [f"yosys timed out after {SECONDS} s"]
    log.write_text(result.stdout)

    lines = result.stdout.splitlines()
    start = next((index for index, line in enumerate(lines) if "Executing CHECK pass" in line), None)
    if start is None:
        error = next((line for line in lines if re.match(r"^\S+:\d+:\d+: error: ", line)), None)
        if error:
            return [f"yosys never reached its check: {error} (log {relative(log)})"]
        return [f"yosys never reached its check (log {relative(log)})"]
    failures = []
    problems = None
    for line in lines[start + 1:]:
        summary = CHECK_SUMMARY.match(line)
        if summary:
            problems = int(summary.group(1))
            continue
        conflict = CONFLICT.match(line)
        if conflict:
            failures.append(f"DRIVERS {conflict.group(1)}: two processes or assignments drive it")
        elif line.startswith("Warning:"):
            failures.append(f"CHECK {line[len('Warning: '):]}")
    if problems is None:
        failures.append(f"yosys check gave no count of problems (log {relative(log)})")
    elif problems != len(failures):
        failures.append(f"yosys check reported {problems} problems, {len(failures)} read (log {relative(log)})")
    if result.returncode != 0 and not failures:
        failures.append(f"exit yosys exited with {result.returncode} (log {relative(log)})")
    if not failures:
        print(f"PASS  drivers: one driver for every variable (yosys check, {len(sources)} files)")
    return failures


# ============================================================================
# Failing case
# ============================================================================

def plant(rtl, case, target):
    settings = {}
    for line in Path(case).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            settings[key] = value
    for key in ("file", "insert"):
        if key not in settings:
            raise CheckError(f"case {case} has no '{key}' line")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(rtl, target)
    victim = target / settings["file"]
    if not victim.is_file():
        raise CheckError(f"case file {settings['file']} is not in {rtl}")
    text = victim.read_text()
    end = text.rfind("endmodule")
    if end < 0:
        raise CheckError(f"no endmodule in {victim}")
    victim.write_text(text[:end] + settings["insert"] + "\n\n" + text[end:])
    print(f"planted in {relative(victim)}: {settings['insert'].strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--kit")
    parser.add_argument("--plan")
    parser.add_argument("--build")
    parser.add_argument("--top", default="gadolinite")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--plant")
    parser.add_argument("--write-rtl")
    arguments = parser.parse_args()
    try:
        if arguments.plant:
            if not arguments.write_rtl:
                raise CheckError("--plant needs --write-rtl")
            plant(Path(arguments.rtl), arguments.plant, Path(arguments.write_rtl))
            return 0
        if not (arguments.kit and arguments.plan and arguments.build):
            raise CheckError("--kit, --plan and --build are required")
        return lint(arguments)
    except CheckError as error:
        print(f"FAIL  lint: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
