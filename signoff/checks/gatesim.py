# ============================================================================
# gatesim.py
# Verilator build of a netlist with kit cell models
# ============================================================================

import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
SRAM_WRAPPERS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
                 "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
                 "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
OWN_MODELS = [CHECKS / "sg13g2_slgcp_1.v", CHECKS / "sg13g2_io_stubs.v", CHECKS / "bondpad_70x70.v"]
CHIP_INSTANCE = CHECKS / "chip_instance.svh"

BUILD_SECONDS = 1800


class CheckError(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found")
    return path


def run(command, log, seconds, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {seconds} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


# ============================================================================
# Models
# ============================================================================

def cell_models(folder):
    # Yosys leaves out the latch-based clock gate, which has a model of its own.
    target = folder / "sg13g2_stdcell_liberty.v"
    if not CELL_LIBERTY.is_file():
        raise CheckError(f"missing {CELL_LIBERTY}")
    run([tool("yosys"), "-q", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {target}"],
        folder / "yosys_models.log", 300)
    return target


STUCK_DECLARATIONS = """
  // Stuck cell, switched on by plusargs for one instance
  reg                    stuck_enable = 1'b0;
  reg [P_ADDR_WIDTH-1:0] stuck_address = '0;
  integer                stuck_bit = 0;
  reg                    stuck_value = 1'b0;

  initial begin
    string target;
    string here;
    integer value;
    here = $sformatf("%m");
    if ($value$plusargs("stuck_memory=%s", target)) begin
      for (int start = 0; start + target.len() <= here.len(); start++)
        if (here.substr(start, start + target.len() - 1) == target) stuck_enable = 1'b1;
      if ($value$plusargs("stuck_address=%d", value)) stuck_address = value;
      if ($value$plusargs("stuck_bit=%d", value)) stuck_bit = value;
      if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
      if (stuck_enable) $display("STUCK %s address %0d bit %0d at %0d", here, stuck_address, stuck_bit, stuck_value);
    end
  end

  function automatic [P_DATA_WIDTH-1:0] stuck_word(input [P_ADDR_WIDTH-1:0] address,
                                                   input [P_DATA_WIDTH-1:0] word);
    stuck_word = word;
    if (stuck_enable && address == stuck_address) stuck_word[stuck_bit] = stuck_value;
  endfunction
"""


def sram_cores(folder):
    cores = []
    for name in SRAM_CORES:
        source = SRAM_MODELS / name
        if not source.is_file():
            raise CheckError(f"missing {source}")
        text = source.read_text()
        writes = re.compile(r"^([ \t]*)(memory|mem_arr)\[(\w+)\]\s*<=\s*(.*);[ \t]*$", re.M)
        text, count = writes.subn(r"\1\2[\3] <= stuck_word(\3, \4);", text)
        if count == 0:
            raise CheckError(f"no memory write found to patch in {source}")
        text, count = re.subn(r"(\n\s*(?:wire|reg)\s+\[P_ADDR_WIDTH-1:0\]\s+A_ADDR_MUX\s*;)",
                              STUCK_DECLARATIONS.replace("\\", "\\\\") + r"\1", text, count=1)
        if count == 0:
            text, count = re.subn(r"(\n\s*wire\s+\[P_ADDR_WIDTH-1:0\]\s+ADDR_MUX\s*;)",
                                  STUCK_DECLARATIONS.replace("\\", "\\\\") + r"\1", text, count=1)
        if count == 0:
            raise CheckError(f"no place for the stuck cell in {source}")
        target = folder / name
        target.write_text(f"// Copy of {source} with a stuck cell, written by {Path(__file__).name}\n" + text)
        cores.append(target)
    return cores


# ============================================================================
# Build
# ============================================================================

def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build(netlist, testbench, top, folder, threads, extra_sources=()):
    netlist = Path(netlist)
    if not netlist.is_file():
        raise CheckError(f"missing netlist {netlist}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    verilator = tool("verilator")
    tool("yosys")

    wrappers = []
    for name in SRAM_WRAPPERS:
        path = SRAM_MODELS / name
        if not path.is_file():
            raise CheckError(f"missing {path}")
        wrappers.append(path)

    sources = [Path(testbench), CHIP_INSTANCE, *map(Path, extra_sources), netlist, *OWN_MODELS,
               *wrappers, *(SRAM_MODELS / name for name in SRAM_CORES), CELL_LIBERTY, Path(__file__)]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    stamp = folder / "build.sha256"
    binary = folder / "obj" / top
    key = digest(sources, extra=f"{top} {threads}")
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary

    cells = cell_models(folder)
    cores = sram_cores(folder)
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    # Verilator 5.046 stopped on the final netlist of run r24 with an
    # internal error of its gate optimizer (V3Gate.cpp:968), so that
    # optimization is off.
    command = [verilator, "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-gate", "--x-assign", "unique", "--x-initial", "unique",
               "+define+FUNCTIONAL", f"-I{CHECKS}", "--top-module", top, "--Mdir", str(folder / "obj"), "-o", top,
               str(testbench), *map(str, extra_sources), str(netlist), str(cells),
               *map(str, OWN_MODELS), *map(str, wrappers), *map(str, cores)]
    run(command, folder / "verilator.log", BUILD_SECONDS)
    if not binary.is_file():
        raise CheckError(f"Verilator left no binary {binary}")
    stamp.write_text(key)
    return binary


# The bench of design.json, on rtl/ or on a copy of it
def rtl_bench(design, folder, threads, rtl=None, extra_sources=()):
    rtl = Path(rtl) if rtl else ROOT / "rtl"
    bench = design["bench"]
    sources = [rtl / Path(name).relative_to("rtl") if Path(name).parts[0] == "rtl" else ROOT / name
               for name in design["files"]]
    sources += [ROOT / name for name in bench["files"]]
    wrappers = [SRAM_MODELS / name for name in SRAM_WRAPPERS]
    cores = [SRAM_MODELS / name for name in SRAM_CORES]
    models = [CHECKS / "sg13g2_slgcp_1.v", CHECKS / "sg13g2_io_stubs.v", *wrappers, *cores]
    for path in [*sources, *models, *map(Path, extra_sources)]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cells = cell_models(folder)
    binary = folder / "obj" / "bench"
    command = [tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL", "+define+UNIT_DELAY=",
               f"-I{rtl}", f"-I{ROOT / 'tb'}", *includes, "--top-module", bench["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, models), str(cells), *map(str, sources), *map(str, extra_sources)]
    run(command, folder / "verilator.log", BUILD_SECONDS, cwd=ROOT)
    if not binary.is_file():
        raise CheckError(f"Verilator left no binary {binary}")
    return binary


def simulate(binary, plusargs, log, seconds, seed=1):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs]
    return run(command, log, seconds)


def report(items):
    failed = 0
    for passed, name, figure in items:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {figure}")
        failed += not passed
    return 1 if failed else 0


def fail_and_exit(name, message):
    print(f"FAIL  {name}  {message}")
    sys.exit(1)
