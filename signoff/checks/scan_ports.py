# ============================================================================
# scan_ports.py
# Scan ports inert outside shift, on the final database
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python scan_ports.py DATABASE \
#             --modes func.sdc bist.sdc [--chains 4_scan_chains.txt] [--report FILE]
# A copy with the faults of a case, for the failing case:
#         openroad ... -python scan_ports.py DATABASE --write-faulted COPY --faults CASE

import argparse
import re
import sys
from pathlib import Path

import odb

CHAINS = 4
ENABLE_PORT = "scan_en_i"
TEST_PORT = "test_mode_i"
INPUT_PAD = re.compile(r"sg13g2_IOPadIn\w*")
OUTPUT_PAD = re.compile(r"sg13g2_IOPadOut\w*")
BOND_PAD = re.compile(r"bondpad_\w+")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf)_\d+")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+")
DELAY = re.compile(r"sg13g2_dly\w+")
ANTENNA = re.compile(r"sg13g2_antenna\w*")
GATE = re.compile(r"sg13g2_and2_\d+")
REGISTER = re.compile(r"sg13g2_sdf\w+")
FAULTS = ("data", "enable", "read")

items = []
lines = []


class CheckError(Exception):
    pass


def verdict(passed, name, figure, notes=()):
    items.append((passed, name, figure, list(notes)))


def say(text):
    print(text)
    lines.append(text)


def plain(name):
    return name.replace("\\", "")


def master(inst):
    return inst.getMaster().getName()


def pin(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def loads(net):
    """Signal inputs on a net, antenna diodes aside."""
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.isOutputSignal()
            and not ANTENNA.fullmatch(master(iterm.getInst()))]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal() and not iterm.isInputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
              and iterm.getMTerm().getSigType() == "SIGNAL"]
    return inputs[0] if len(inputs) == 1 else None


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0] if len(outputs) == 1 else None


def is_repeater(inst):
    name = master(inst)
    return BUFFER.fullmatch(name) or INVERTER.fullmatch(name) or DELAY.fullmatch(name)


# ============================================================================
# Ports and pads
# ============================================================================

def port_pad(block, port, kind):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CheckError(f"no port {port}")
    net = bterm.getNet()
    pads = [iterm for iterm in net.getITerms() if kind.fullmatch(master(iterm.getInst()))]
    others = [pin(iterm) for iterm in net.getITerms()
              if not kind.fullmatch(master(iterm.getInst())) and not BOND_PAD.fullmatch(master(iterm.getInst()))]
    if len(pads) != 1:
        raise CheckError(f"{port} has {len(pads)} pad cells, one expected")
    return pads[0].getInst(), others


def core_net(pad, pin_name):
    iterm = pad.findITerm(pin_name)
    if iterm is None or iterm.getNet() is None:
        raise CheckError(f"pad {plain(pad.getName())} has no net on {pin_name}")
    return iterm.getNet()


def held_nets(block, port):
    """Nets that a port's pad drives through buffers and inverters, with their inversion."""
    pad, _ = port_pad(block, port, INPUT_PAD)
    start = core_net(pad, "p2c")
    parity = {start.getId(): 0}
    waiting = [start]
    while waiting:
        net = waiting.pop()
        for iterm in loads(net):
            inst = iterm.getInst()
            if not (BUFFER.fullmatch(master(inst)) or INVERTER.fullmatch(master(inst))):
                continue
            output = single_output(inst)
            if output is None or output.getNet().getId() in parity:
                continue
            parity[output.getNet().getId()] = parity[net.getId()] ^ bool(INVERTER.fullmatch(master(inst)))
            waiting.append(output.getNet())
    return parity


# ============================================================================
# Modes
# ============================================================================

def case_values(text, port):
    pattern = rf"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{{?{port}\}}?\]"
    return re.findall(pattern, text, re.M)


def check_modes(paths):
    notes = []
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
        text = Path(path).read_text()
        for port in (ENABLE_PORT, TEST_PORT):
            values = case_values(text, port)
            if values != ["0"]:
                notes.append(f"{path}: case analysis on {port} is {values or 'missing'}, one 0 expected")
    verdict(bool(paths) and not notes, "modes",
            f"case analysis on {ENABLE_PORT} and {TEST_PORT} in {len(paths)} mode files"
            f" ({', '.join(Path(path).name for path in paths) or 'none given'}), {len(notes)} not at 0", notes)


# ============================================================================
# Scan enable
# ============================================================================

def check_enable(block, enable):
    registers = [inst for inst in block.getInsts() if REGISTER.fullmatch(master(inst))]
    notes = []
    for inst in registers:
        iterm = inst.findITerm("SCE")
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            notes.append(f"{plain(inst.getName())}/SCE is open")
        elif enable.get(net.getId()) != 0:
            state = "inverted from" if net.getId() in enable else "not driven from"
            notes.append(f"{plain(inst.getName())}/SCE on {plain(net.getName())}, {state} {ENABLE_PORT}")
    verdict(bool(registers) and not notes, "enable",
            f"{len(registers) - len(notes)} of {len(registers)} scan flops take SCE from {ENABLE_PORT} "
            "through buffers, not inverted", notes)


# ============================================================================
# Chain heads
# ============================================================================

def check_head(block, chain, enable):
    port = f"scan_in_i[{chain}]"
    pad, others = port_pad(block, port, INPUT_PAD)
    notes = [f"{port} is also read by {name}" for name in others]
    cells = []
    flops = []
    seen = set()
    waiting = [core_net(pad, "p2c")]
    while waiting:
        net = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            notes.append(f"{plain(net.getName())} also reaches port {net.getBTerms()[0].getName()}")
        for iterm in loads(net):
            inst = iterm.getInst()
            if is_repeater(inst) and single_output(inst) is not None:
                cells.append(inst)
                waiting.append(single_output(inst).getNet())
            elif REGISTER.fullmatch(master(inst)) and iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
                sce = inst.findITerm("SCE").getNet()
                if sce is None or enable.get(sce.getId()) != 0:
                    notes.append(f"{plain(inst.getName())} takes SCE from "
                                 f"{plain(sce.getName()) if sce else 'nothing'}, not from {ENABLE_PORT}")
            else:
                notes.append(f"{port} reaches {pin(iterm)} ({master(inst)})")
    if not flops:
        notes.append(f"{port} reaches no scan data pin")

    delays = [inst for inst in cells if DELAY.fullmatch(master(inst))]
    figure = (f"{port} to SCD of {', '.join(plain(inst.getName()) for inst in flops) or 'no flop'}"
              f" through {len(cells)} cells, {len(delays)} of them delay cells, {len(notes)} wrong")
    verdict(not notes, f"head_{chain}", figure, notes)
    return flops, delays, len(cells) - len(delays)


# ============================================================================
# Chain tails
# ============================================================================

def trace_back(net, limit=64):
    """Driver of a net through buffers, inverters and delay cells, with the cells passed."""
    cells = []
    for _ in range(limit):
        source = driver(net)
        if source is None:
            return None, cells
        inst = source.getInst()
        if not is_repeater(inst) or single_input(inst) is None:
            return source, cells
        cells.append(inst)
        net = single_input(inst).getNet()
    return None, cells


def check_tail(block, chain, test):
    port = f"scan_out_o[{chain}]"
    pad, others = port_pad(block, port, OUTPUT_PAD)
    notes = [f"{port} is also read by {name}" for name in others]
    flop = None
    delays = []

    # Pad side of the gate: read by the path alone
    net = core_net(pad, "c2p")
    path = {pad.getId()}
    gate = None
    for _ in range(64):
        extra = [pin(iterm) for iterm in loads(net) if iterm.getInst().getId() not in path]
        notes.extend(f"{plain(net.getName())} on the way to {port} is also read by {name}" for name in extra)
        if net.getBTerms():
            notes.append(f"{plain(net.getName())} also reaches port {net.getBTerms()[0].getName()}")
        source = driver(net)
        if source is None:
            notes.append(f"{plain(net.getName())} has no single driver")
            break
        inst = source.getInst()
        path.add(inst.getId())
        if GATE.fullmatch(master(inst)):
            gate = inst
            break
        if not is_repeater(inst) or single_input(inst) is None:
            notes.append(f"{port} is driven by {plain(inst.getName())} ({master(inst)}), not gated by {TEST_PORT}")
            break
        if DELAY.fullmatch(master(inst)):
            delays.append(inst)
        net = single_input(inst).getNet()

    # Gate: one input from test_mode_i, not inverted, the other from a flop
    if gate is not None:
        inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getSigType() == "SIGNAL"]
        held = [iterm for iterm in inputs if test.get(iterm.getNet().getId()) == 0]
        chain_inputs = [iterm for iterm in inputs if iterm not in held]
        if len(inputs) != 2 or len(held) != 1:
            notes.append(f"gate {plain(gate.getName())} has {len(held)} inputs held low by {TEST_PORT}, one expected")
        else:
            source, cells = trace_back(chain_inputs[0].getNet())
            for inst in cells:
                # Counted as the tail's own only where nothing else reads them
                output = single_output(inst).getNet()
                if all(iterm.getInst().getId() in path for iterm in loads(output)):
                    path.add(inst.getId())
                    if DELAY.fullmatch(master(inst)):
                        delays.append(inst)
            if source is None or not REGISTER.fullmatch(master(source.getInst())):
                notes.append(f"{pin(chain_inputs[0])} is not driven by a scan flop through buffers")
            else:
                flop = source.getInst()

    figure = (f"{port} shows {plain(flop.getName()) if flop else 'no flop'} gated by {TEST_PORT}, "
              f"{len(delays)} delay cells of its own, {len(notes)} wrong")
    verdict(not notes and flop is not None, f"tail_{chain}", figure, notes)
    return flop, delays


# ============================================================================
# Chain list
# ============================================================================

def check_chains(path, heads, tails):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    members = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise CheckError(f"{path}:{number}: not a chain line: {line}")
        members.setdefault(int(words[0]), []).append(plain(words[1]))
    notes = []
    for chain in range(CHAINS):
        flops = members.get(chain, [])
        head = [plain(inst.getName()) for inst in heads[chain]]
        tail = plain(tails[chain].getName()) if tails[chain] else None
        if not flops:
            notes.append(f"chain {chain} is not in the list")
            continue
        if head != [flops[0]]:
            notes.append(f"scan_in_i[{chain}] reaches {head or 'no flop'}, the list starts chain {chain} at {flops[0]}")
        if tail != flops[-1]:
            notes.append(f"scan_out_o[{chain}] shows {tail}, the list ends chain {chain} at {flops[-1]}")
    verdict(not notes, "chains",
            f"heads and tails of {CHAINS} chains agree with {Path(path).name} "
            f"({sum(len(flops) for flops in members.values())} flops listed)", notes)


# ============================================================================
# Failing case
# ============================================================================

def read_case(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in FAULTS or not words[1].isdigit() or int(words[1]) >= CHAINS:
            raise CheckError(f"{path}:{number}: not a fault line: {line}")
        faults.append((words[0], int(words[1])))
    if not faults:
        raise CheckError(f"{path}: no fault line")
    return faults


def first_flop(net):
    for _ in range(64):
        for iterm in loads(net):
            if REGISTER.fullmatch(master(iterm.getInst())):
                return iterm.getInst()
        repeaters = [iterm.getInst() for iterm in loads(net) if is_repeater(iterm.getInst())]
        if not repeaters:
            break
        net = single_output(repeaters[0]).getNet()
    raise CheckError(f"no flop behind {plain(net.getName())}")


def write_faulted(database, block, copy, case):
    for fault, chain in read_case(case):
        pad, _ = port_pad(block, f"scan_in_i[{chain}]", INPUT_PAD)
        scan_in = core_net(pad, "p2c")
        head = first_flop(scan_in)

        if fault == "data":
            data = head.findITerm("D")
            data.disconnect()
            data.connect(scan_in)
            note = f"{plain(head.getName())}/D wired to scan_in_i[{chain}]'s pad"
        elif fault == "enable":
            held_pad, _ = port_pad(block, TEST_PORT, INPUT_PAD)
            enable = head.findITerm("SCE")
            enable.disconnect()
            enable.connect(core_net(held_pad, "p2c"))
            note = f"{plain(head.getName())}/SCE moved to {TEST_PORT}'s pad"
        else:
            gated = core_net(port_pad(block, f"scan_out_o[{chain}]", OUTPUT_PAD)[0], "c2p")
            reader = head
            data = reader.findITerm("D")
            data.disconnect()
            data.connect(gated)
            note = f"{plain(reader.getName())}/D reads scan_out_o[{chain}]'s pad input"
        print(f"{copy}: {note}")

    Path(copy).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, copy)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan ports of gadolinite inert with scan_en_i low.")
    parser.add_argument("database")
    parser.add_argument("--modes", nargs="*", default=[], help="SDC files of the modes that hold scan_en_i low")
    parser.add_argument("--chains", help="chain list of the flow, one 'CHAIN INSTANCE' a line")
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--write-faulted", metavar="COPY", help="write a copy with the faults of --faults and stop")
    parser.add_argument("--faults", help="lines 'data CHAIN', 'enable CHAIN' or 'read CHAIN'")
    args = parser.parse_args(sys.argv[1:])

    if not Path(args.database).is_file():
        raise CheckError(f"missing {args.database}")
    database = odb.read_db(odb.dbDatabase.create(), args.database)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        raise CheckError(f"no block in {args.database}")

    if args.write_faulted:
        if not args.faults:
            raise CheckError("--write-faulted needs --faults")
        write_faulted(database, block, args.write_faulted, args.faults)
        return

    check_modes(args.modes)
    enable = held_nets(block, ENABLE_PORT)
    test = held_nets(block, TEST_PORT)
    check_enable(block, enable)
    heads = {}
    tails = {}
    head_delays = {}
    tail_delays = {}
    buffers = 0
    for chain in range(CHAINS):
        heads[chain], head_delays[chain], count = check_head(block, chain, enable)
        buffers += count
        tails[chain], tail_delays[chain] = check_tail(block, chain, test)
    if args.chains:
        check_chains(args.chains, heads, tails)

    failed = 0
    for passed, name, figure, notes in items:
        say(f"{'PASS' if passed else 'FAIL'}  {name}  {figure}")
        for note in notes[:12]:
            say(f"      {note}")
        if len(notes) > 12:
            say(f"      and {len(notes) - 12} more")
        failed += not passed

    # Delay cells at the chain ends
    say(f"scan_ports: {args.database}")
    for chain in range(CHAINS):
        for end, cells in (("head", head_delays[chain]), ("tail", tail_delays[chain])):
            names = " ".join(f"{plain(inst.getName())} ({master(inst)})" for inst in cells) or "-"
            say(f"scan_ports: {end} {chain}  {len(cells):>3}  {names}")
    say(f"scan_ports: delay cells at heads {sum(map(len, head_delays.values()))}, "
        f"at tails {sum(map(len, tail_delays.values()))}, buffers and inverters at heads {buffers}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


try:
    main()
except Exception as error:
    print(f"FAIL  scan_ports  {type(error).__name__}: {error}")
    sys.exit(1)
