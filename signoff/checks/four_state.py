#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state reset simulation of the RTL and a netlist in Icarus
# ============================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

import gatesim

LIBS = gatesim.PDK
CELL_MODELS = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
LIBERTY = [LIBS / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           LIBS / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
           *(LIBS / "sg13g2_sram" / "lib" / f"{name[:-2]}_typ_1p20V_25C.lib" for name in gatesim.SRAM_WRAPPERS)]
PAD_MODELS = [gatesim.CHECKS / "sg13g2_io_stubs.v", gatesim.CHECKS / "bondpad_70x70.v"]
CONTROL_OUTPUTS = ["vid_pause_o", "vid_clk_o", "rd_clk_o", "rd_valid_o", "rd_sof_o", "spi_miso_o",
                   "scan_out_o[0]", "scan_out_o[1]", "scan_out_o[2]", "scan_out_o[3]"]


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise gatesim.CheckError(f"missing {path}")


def elaborate_rtl(folder):
    # Icarus does not read every construct of the RTL, so Yosys elaborates it
    # with the flow's language options first.
    design = json.loads((gatesim.ROOT / "design.json").read_text())
    files = [gatesim.ROOT / name for name in design["files"]]
    require([*files, *LIBERTY])
    target = folder / "rtl_elaborated.v"
    script = "".join(f"read_liberty -lib {path}; " for path in LIBERTY)
    script += (f"read_slang --compat=vcs --ignore-assertions --top {design['top']} {' '.join(map(str, files))}; "
               f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {target}")
    log = folder / "yosys_rtl.log"
    try:
        gatesim.run([gatesim.tool("yosys"), "-p", script], log, 600)
    except gatesim.CheckError as error:
        first = re.search(r"^\S+:\d+:\d+: error: .*$", log.read_text(errors="replace"), re.M)
        raise gatesim.CheckError(f"{error}: {first.group(0)}" if first else str(error))
    return target


def delayed_cell_models(folder):
    """Kit cell models whose flops and latches drive Q 0.1 ns after the clock.

    With zero delay, a flop behind clock buffers samples data that flops on
    the unbuffered clock have already changed.
    """
    require([CELL_MODELS])
    text = CELL_MODELS.read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count == 0:
        raise gatesim.CheckError(f"no flop output found to delay in {CELL_MODELS}")
    target = folder / "sg13g2_stdcell_delayed.v"
    target.write_text(f"// Copy of {CELL_MODELS} with 0.1 ns on flop outputs, written by {Path(__file__).name}\n"
                      + text)
    return target


def simulate(design, cells, folder, label, plusargs, seconds):
    sram = [gatesim.SRAM_MODELS / name for name in gatesim.SRAM_WRAPPERS + gatesim.SRAM_CORES]
    sources = [gatesim.CHECKS / "four_state_tb.sv", gatesim.ROOT / "tb" / "gad_tb_spi.sv", design,
               CELL_PRIMITIVES, cells, *PAD_MODELS, *sram]
    require([*sources, gatesim.CHIP_INSTANCE])
    binary = folder / f"{label}.vvp"
    gatesim.run([gatesim.tool("iverilog"), "-g2012", "-DFUNCTIONAL", f"-I{gatesim.CHECKS}", "-s", "four_state_tb",
                 "-o", str(binary), *map(str, sources)], folder / f"iverilog_{label}.log", 900)
    return gatesim.run([gatesim.tool("vvp"), "-n", str(binary), *plusargs], folder / f"{label}.log", seconds)


def judge(label, output, items):
    end = re.search(r"^FOUR_STATE END ([0-9.]+) ns after release", output, re.M)
    if not end:
        items.append((False, f"{label}_run", "the simulation did not reach its end"))
        return
    for name in CONTROL_OUTPUTS:
        known = re.search(rf"^FOUR_STATE {re.escape(name)} known (\d+) samples", output, re.M)
        unknown = re.search(rf"^FOUR_STATE {re.escape(name)} unknown (\d+) samples first ([0-9.]+) ns",
                            output, re.M)
        if known:
            items.append((True, f"{label}_{name}", f"0 or 1 in all {known.group(1)} samples"))
        elif unknown:
            items.append((False, f"{label}_{name}",
                          f"X or Z in {unknown.group(1)} samples, first {unknown.group(2)} ns after release"))
        else:
            items.append((False, f"{label}_{name}", "not reported"))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset.")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist of gadolinite (optional)")
    parser.add_argument("--build", default="build/checks/four_state", help="build folder")
    parser.add_argument("--settle-ns", type=float, default=200.0, help="time from release to the first sample")
    parser.add_argument("--run-ns", type=float, default=5000.0, help="time over which outputs are sampled")
    parser.add_argument("--rtl", help="elaborated RTL to use in place of the project's")
    parser.add_argument("--seconds", type=int, default=900, help="time-out of each simulation")
    args = parser.parse_args()

    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+settle_ns={args.settle_ns}", f"+run_ns={args.run_ns}"]
    items = []
    started = time.time()
    try:
        rtl = Path(args.rtl) if args.rtl else elaborate_rtl(folder)
        output = simulate(rtl, CELL_MODELS, folder, "rtl", plusargs, args.seconds)
        judge("rtl", output, items)
    except gatesim.CheckError as error:
        items.append((False, "rtl", str(error)))
    rtl_seconds = time.time() - started

    try:
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise gatesim.CheckError(f"missing netlist {args.netlist}")
            cells = delayed_cell_models(folder)
            output = simulate(Path(args.netlist), cells, folder, "netlist", plusargs, args.seconds)
            judge("netlist", output, items)
    except gatesim.CheckError as error:
        items.append((False, "netlist", str(error)))

    print(f"four_state: rtl {rtl_seconds:.0f} s, netlist {time.time() - started - rtl_seconds:.0f} s; "
          f"outputs sampled on every clk_i and vid_clk_i edge from {args.settle_ns / 1000:.1f} to "
          f"{(args.settle_ns + args.run_ns) / 1000:.1f} us after rst_n_i rises")
    sys.exit(gatesim.report(items))


if __name__ == "__main__":
    main()
