# ============================================================================
# clock_gating.py
# Clock gating of clk_core from the sign-off activity
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python clock_gating.py SIGNOFF_FOLDER --odb DATABASE
#             --plan signoff/clock_gates.csv --out RST
# A copy of the activity for a failing case needs no database:
#         python3 clock_gating.py SIGNOFF_FOLDER --write-case FILE --case CASE

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

CLOCK_PORT = "clk_i"
CORE_PIN = "p2c"

BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"^sg13g2_slgcp_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
REGISTER = re.compile(r"^sg13g2_s?df")
# The router's antenna repair may put a diode on a clock net (r22: one).
DIODE = re.compile(r"^sg13g2_antennanp$")

ENTRY_GATE = re.compile(r"^(u_bank\d+)\.u_queue\.g_entry\[(\d+)\]\.u_clock_gate\.u_cell$")
HISTORY_GATE = re.compile(r"^(u_bank\d+)\.u_history_gate\.u_cell$")

ANONYMOUS = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_\d+_\d+_flop_\d+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INDICES = re.compile(r"(\[\d+\])+$")
BANK = re.compile(r"^(u_bank\d+|g_bank\[\d+\])$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLONE = re.compile(r"_clone\d+$")
PLAN_HEADER = ["gate", "enabled_cycles", "window_cycles", "planned_pct", "margin_pct"]
PLAN_WINDOW = re.compile(r"^# Window (\S+) to (\S+) ns\b")


class CheckError(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


def plain(name):
    """Name as the activity and power files spell it, without escapes."""
    return name.replace("\\", "")


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}.{iterm.getMTerm().getName()}"


# ============================================================================
# Activity
# ============================================================================

def unescape(text, where):
    def replace(match):
        if match.group(1) not in '[]\\$"{}':
            raise CheckError("activity", f"{where}: escape \\{match.group(1)} is not read")
        return match.group(1)
    return TCL_ESCAPE.sub(replace, text)


def read_activity(path):
    """Density (transitions per second) and duty of every pin and port."""
    if not Path(path).is_file():
        raise CheckError("input", f"missing {path}")
    activity = {}
    depth = 0
    block = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"

        # The closing loop applies the values and is the only command besides set.
        if depth or line.startswith("foreach "):
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise CheckError("activity", f"{where}: unbalanced braces")
            block += not depth
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise CheckError("activity", f"{where}: cannot read '{line[:120]}'")
        name = unescape(match.group(1), where)
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise CheckError("activity", f"{where}: density or duty is not a number in '{line[:120]}'")
        if density < 0 or not 0 <= duty <= 1:
            raise CheckError("activity", f"{where}: density {density:g} or duty {duty:g} out of range")
        if name in activity:
            raise CheckError("activity", f"{where}: second line for {name}")
        activity[name] = (density, duty)
    if depth:
        raise CheckError("activity", f"{path}: file ends inside the closing loop")
    if not activity:
        raise CheckError("activity", f"no activity line in {path}")
    return activity


def read_case(case):
    """Edits of a failing case, 'drop PIN' or 'open GATE'."""
    if not Path(case).is_file():
        raise CheckError("case", f"missing {case}")
    edits = []
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("drop", "open"):
            raise CheckError("case", f"{case}:{number}: expected 'drop PIN' or 'open GATE', found '{line}'")
        edits.append((fields[0], fields[1]))
    if not edits:
        raise CheckError("case", f"no 'drop' or 'open' line in {case}")
    return edits


def tcl_name(name):
    return re.sub(r'([\[\]\\$"{}])', r"\\\1", name)


def write_case(source, case, target):
    edits = read_case(case)
    activity = read_activity(source)
    clock = need(activity, CLOCK_PORT)

    # An open gate has its enable tied high and passes every clock edge.
    dropped = {pin for kind, pin in edits if kind == "drop"}
    changed = {}
    for kind, gate in edits:
        if kind == "open":
            changed[f"{gate}.GATE"] = (0.0, 1.0)
            changed[f"{gate}.GCLK"] = clock
    missing = sorted((dropped | set(changed)) - set(activity))
    if missing:
        raise CheckError("case", f"no line for {', '.join(missing)} in {source}")
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        name = unescape(match.group(1), source) if match else None
        if name in dropped:
            continue
        if name in changed:
            line = f'set "::so::activity({tcl_name(name)})" {{{changed[name][0]:g} {changed[name][1]:g}}}\n'
        lines.append(line)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(lines))
    print(f"{target}: {source} with {', '.join(f'{kind} {name}' for kind, name in edits)}")


def read_window(path):
    """Start and end of the counted activity in ns, or None for the whole run."""
    if not Path(path).is_file():
        raise CheckError("input", f"missing {path}")
    text = Path(path).read_text()
    start = re.search(r"\+so_from_ns=(\S+)", text)
    end = re.search(r"\+so_to_ns=(\S+)", text)
    if not start and not end:
        return None
    try:
        return float(start.group(1)), float(end.group(1))
    except (AttributeError, ValueError):
        raise CheckError("input", f"{path}: window bounds not read")


def read_plan(path):
    """Window in ns and the planned enable duty and margin in % of every gate."""
    if not Path(path).is_file():
        raise CheckError("input", f"missing {path}")
    window = None
    plan = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            match = PLAN_WINDOW.match(line)
            if match:
                try:
                    window = float(match.group(1)), float(match.group(2))
                except ValueError:
                    raise CheckError("plan", f"{where}: window bounds not read")
            continue
        if not line.strip():
            continue
        fields = line.split(",")
        if header is None:
            header = fields
            if header != PLAN_HEADER:
                raise CheckError("plan", f"{where}: columns {line}, expected {','.join(PLAN_HEADER)}")
            continue
        if len(fields) != len(PLAN_HEADER):
            raise CheckError("plan", f"{where}: {len(fields)} fields where the header has {len(PLAN_HEADER)}")
        try:
            planned, margin = float(fields[3]), float(fields[4])
        except ValueError:
            raise CheckError("plan", f"{where}: cannot read '{line[:120]}'")
        if not 0 <= planned <= 100 or margin <= 0:
            raise CheckError("plan", f"{where}: plan {planned:g}% or margin {margin:g} points out of range")
        # A gate whose margin reaches 100% could be tied open unnoticed.
        if planned + margin >= 100:
            raise CheckError("plan", f"{where}: {fields[0]} planned at {planned:g}% within {margin:g} points "
                             "cannot be told from a gate tied open")
        if fields[0] in plan:
            raise CheckError("plan", f"{where}: second row for {fields[0]}")
        plan[fields[0]] = (planned, margin)
    if window is None:
        raise CheckError("plan", f"no '# Window FROM to TO ns' line in {path}")
    if not plan:
        raise CheckError("plan", f"no gate in {path}")
    return window, plan


# ============================================================================
# Power
# ============================================================================

def read_power(path):
    """Cell and power in W of every instance."""
    if not Path(path).is_file():
        raise CheckError("input", f"missing {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise CheckError("power", f"{path}: columns {','.join(header)}, expected {','.join(POWER_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise CheckError("power", f"{path}:{number}: {len(fields)} fields where the header has 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError("power", f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            if fields[0] in power:
                raise CheckError("power", f"{path}:{number}: second row for {fields[0]}")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise CheckError("power", f"no instance in {path}")
    return power


# ============================================================================
# Clock tree
# ============================================================================

class Tree:
    """Cells of clk_core from the pad's core pin down to the registers."""

    def __init__(self, path):
        import odb

        database = odb.read_db(odb.dbDatabase.create(), str(path))
        if database is None or database.getChip() is None:
            raise CheckError("input", f"cannot read {path}")
        self.block = database.getChip().getBlock()
        self.registers = {}
        self.register_cells = {}
        self.gates = {}
        self.buffers = {}
        self.loads = []
        self.muxes = []
        self.memories = []
        self.diodes = []
        self.gated_pins = set()
        self.children = defaultdict(list)
        self.root = self.core_net()
        self.trace()

    def core_net(self):
        port = self.block.findBTerm(CLOCK_PORT)
        if port is None or port.getNet() is None:
            raise CheckError("trace", f"no connected port {CLOCK_PORT}")
        pads = [iterm.getInst() for iterm in port.getNet().getITerms()
                if iterm.getInst().getMaster().findMTerm(CORE_PIN) is not None]
        if len(pads) != 1:
            raise CheckError("trace", f"{len(pads)} pads with a {CORE_PIN} pin on {CLOCK_PORT}")
        self.pad = pads[0]
        net = self.pad.findITerm(CORE_PIN).getNet()
        if net is None:
            raise CheckError("trace", f"{self.pad.getName()}.{CORE_PIN} is not connected")
        return net

    def trace(self):
        # Each entry is a net, the cell that drives it and the gate above it.
        pending = [(self.root, None, None)]
        seen = set()
        while pending:
            net, parent, gate = pending.pop()
            if net.getName() in seen:
                raise CheckError("trace", f"net {net.getName()} reached twice")
            seen.add(net.getName())
            if gate is not None:
                self.gated_pins.update(pin_name(iterm) for iterm in net.getITerms() if iterm.isOutputSignal())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = plain(inst.getName())
                master = inst.getMaster()
                cell = master.getName()
                pin = iterm.getMTerm().getName()
                if gate is not None:
                    self.gated_pins.add(pin_name(iterm))
                if master.getType().startswith("BLOCK"):
                    self.memories.append(pin_name(iterm))
                    self.children[parent].append(pin_name(iterm))
                    continue
                if DIODE.match(cell):
                    if pin != "A":
                        raise CheckError("trace", f"clock reaches {name} ({cell}) at {pin}")
                    self.diodes.append(pin_name(iterm))
                    continue
                if MUX.match(cell):
                    self.muxes.append(pin_name(iterm))
                    self.children[parent].append(pin_name(iterm))
                    continue
                if BUFFER.match(cell) or GATE.match(cell):
                    expected = "CLK" if GATE.match(cell) else "A"
                    if pin != expected:
                        raise CheckError("trace", f"clock reaches {name} ({cell}) at {pin}")
                    outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
                    self.children[parent].append(name)
                    if GATE.match(cell):
                        self.gates[name] = (gate, inst)
                        for out in outputs:
                            pending.append((out.getNet(), name, name))
                    elif not outputs:
                        self.loads.append((name, gate))
                    else:
                        self.buffers[name] = gate
                        for out in outputs:
                            pending.append((out.getNet(), name, gate))
                    continue
                if REGISTER.match(cell):
                    if pin != "CLK":
                        raise CheckError("trace", f"clock reaches {name} ({cell}) at {pin}")
                    self.registers[name] = gate
                    self.register_cells[name] = inst
                    self.children[parent].append(name)
                    continue
                raise CheckError("trace", f"clock reaches {name} ({cell}) at {pin}, a cell of no known kind")
        if not self.registers:
            raise CheckError("trace", f"no register on {self.root.getName()}")

    def feeds(self):
        """Ungated buffers whose every load leads to one gate, by gate."""
        owners = {}
        loads = {name for name, _ in self.loads}

        def sinks(name):
            below = set()
            for child in self.children.get(name, ()):
                if child in self.buffers:
                    below |= sinks(child)
                elif child not in loads:
                    below.add(child)
            owners[name] = below
            return below

        sinks(None)
        found = {}
        for name, gate in self.buffers.items():
            below = owners.get(name, set())
            if gate is None and len(below) == 1 and next(iter(below)) in self.gates:
                found[name] = next(iter(below))
        return found

    def gate_pins(self, name):
        inst = self.gates[name][1]
        return [pin_name(iterm) for iterm in inst.getITerms()
                if (iterm.isInputSignal() or iterm.isOutputSignal()) and iterm.getNet() is not None]


# ============================================================================
# Groups
# ============================================================================

def group_of(gate):
    """(order, label) of a gate's row."""
    gate = CLONE.sub("", gate)
    entry = ENTRY_GATE.match(gate)
    if entry:
        return (int(entry.group(1)[6:]), 0, entry.group(1)), f"{entry.group(1)} queue entries"
    history = HISTORY_GATE.match(gate)
    if history:
        return (int(history.group(1)[6:]), 1, history.group(1)), f"{history.group(1)} history"
    # Other gates of the banks, the distribution and the readout FIFO are folded by index.
    label = re.sub(r"\.u_cell$", "", gate)
    label = re.sub(r"^u_bank\d+", "u_bank*", label)
    label = re.sub(r"\[\d+\]", "[*]", label)
    return (1 << 30, 2, label), label


def register_group(tree, name):
    """(unit, register) of the RTL register that a flop belongs to."""
    if ANONYMOUS.match(name):
        # Synthesis left some flops without a name; their Q net still carries the RTL one.
        net = tree.register_cells[name].findITerm("Q").getNet()
        if net is None or ANONYMOUS.match(plain(net.getName())):
            return "", "unnamed flops"
        name = plain(net.getName())
    if SPARE.match(name):
        return "", "spare flops"
    base = SUFFIX.sub("", name)
    base = INDICES.sub("", base)
    base = re.sub(r"_reg$", "", base)
    unit, _, register = base.rpartition(".")
    return unit, register


def bank_row(unit):
    """Unit of a row, the eight banks folded into one."""
    return ".".join(re.sub(r"\d+", "*", part) if BANK.match(part) else part for part in unit.split("."))


def owner(tree, gate):
    """Outermost gate above a nested one."""
    while tree.gates[gate][0] is not None:
        gate = tree.gates[gate][0]
    return gate


def need(activity, pin):
    if pin not in activity:
        raise CheckError("activity", f"{pin} has no activity line")
    return activity[pin]


def total_mw(power, names):
    missing = [name for name in names if name not in power]
    if missing:
        raise CheckError("power", f"{len(missing)} clock cells have no row in instances.tsv, first {missing[0]}")
    return 1e3 * sum(power[name][4] for name in names)


def ungated_rows(tree, activity, power, clock_density, ungated, shared):
    """Rows of ungated registers by group, with the buffers that serve one row alone."""
    groups = defaultdict(list)
    for name in ungated:
        groups[register_group(tree, name)].append(name)

    # A flop's Q changes at most once a cycle.
    cycles = clock_density / 2
    bounds = {}
    for key, names in groups.items():
        shares = [need(activity, f"{name}.Q")[0] / cycles for name in names]
        bounds[key] = (max(shares), min(1.0, sum(shares)))

    # Buffers by the rows below them
    row_of = {name: (bank_row(key[0]), key[1]) for key, names in groups.items() for name in names}
    loads = {name for name, _ in tree.loads}
    below = {}

    def rows_below(node):
        found = set()
        for child in tree.children.get(node, ()):
            if child in tree.buffers:
                found |= rows_below(child)
            elif child not in loads:
                found.add(row_of.get(child))
        below[node] = found
        return found

    rows_below(None)
    buffers = defaultdict(list)
    for name in shared:
        found = below.get(name, set())
        if len(found) == 1 and None not in found:
            buffers[next(iter(found))].append(name)

    members = defaultdict(list)
    for key in groups:
        members[(bank_row(key[0]), key[1])].append(key)
    rows = []
    spread = (0.0, ("", ""))
    for row, keys in members.items():
        registers = [name for key in keys for name in groups[key]]
        low = [bounds[key][0] for key in keys]
        high = [bounds[key][1] for key in keys]
        spread = max(spread, (max(low) - min(low), row))
        register_mw = total_mw(power, registers)
        buffer_mw = total_mw(power, buffers[row])
        rows.append((register_mw + buffer_mw, row, len(registers), sum(low) / len(low), sum(high) / len(high),
                     register_mw, len(buffers[row]), buffer_mw))
    rows.sort(key=lambda line: (-line[0], line[1]))
    return rows, [name for names in buffers.values() for name in names], spread


def shown_path(path):
    """Folder as seen from the root of its clone."""
    parts = Path(path).parts
    if "build" in parts:
        return str(Path(*parts[len(parts) - 1 - parts[::-1].index("build"):]))
    return str(path)


# ============================================================================
# Report
# ============================================================================

def table(header, rows, right):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [str(text).rjust(width) if column in right and line is not header else str(text).ljust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        return "  ".join(cells).rstrip()

    return [rule, format_line(header), rule] + [format_line(line) for line in rows] + [rule]


def section(title, paragraphs):
    lines = ["", title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 90, break_on_hyphens=False) + [""]
    return lines


def gate_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def judge(args, tree, activity, clock_density, plan):
    """Rows of the gates against their plan, and the misses."""
    rows = []
    misses = []
    for gate in sorted(plan, key=gate_order):
        if gate not in tree.gates:
            planned, margin = plan[gate]
            misses.append(("database", f"{gate} of the plan is no clock gate of clk_core in {args.odb}"))
            rows.append([gate, f"{planned:.2f}", f"{margin:.2f}", "-", "-", "missing", 0.0])
    # A clone that the clock tree made of a large gate is judged against its original's plan.
    for gate in sorted(tree.gates, key=gate_order):
        if CLONE.sub("", gate) not in plan:
            continue
        planned, margin = plan[CLONE.sub("", gate)]
        duty = 100 * need(activity, f"{gate}.GATE")[1]
        passed = 100 * need(activity, f"{gate}.GCLK")[0] / clock_density
        verdict = "pass" if abs(passed - planned) <= margin else "miss"
        if verdict == "miss":
            misses.append(("gate", f"{gate} passes {passed:.2f}% of the clock edges, planned "
                                   f"{planned:.2f}% within {margin:.2f} points"))
        rows.append([gate, f"{planned:.2f}", f"{margin:.2f}", f"{duty:.2f}", f"{passed:.2f}", verdict,
                     abs(passed - planned)])
    for gate in sorted((gate for gate in tree.gates if CLONE.sub("", gate) not in plan), key=gate_order):
        misses.append(("plan", f"clock gate {gate} has no planned duty in {args.plan}"))
    return rows, misses


def document(args, tree, activity, power, window, plan):
    clock_density, _ = need(activity, CLOCK_PORT)
    if clock_density <= 0:
        raise CheckError("activity", f"{CLOCK_PORT} does not toggle")
    need(activity, f"{plain(tree.pad.getName())}.{CORE_PIN}")
    for gate in tree.gates:
        for pin in tree.gate_pins(gate):
            need(activity, pin)
    for pin in sorted(tree.gated_pins):
        need(activity, pin)

    # Cells by gate
    feeds = tree.feeds()
    members = defaultdict(lambda: {"registers": [], "branch": [], "feed": []})
    for name, gate in tree.registers.items():
        if gate is not None:
            members[owner(tree, gate)]["registers"].append(name)
    for gate in tree.gates:
        members[owner(tree, gate)]["branch"].append(gate)
    for name, gate in list(tree.buffers.items()) + tree.loads:
        if gate is not None:
            members[owner(tree, gate)]["branch"].append(name)
    for name, gate in feeds.items():
        members[owner(tree, gate)]["feed"].append(name)

    # Rows by group
    groups = defaultdict(list)
    for gate in tree.gates:
        if tree.gates[gate][0] is None:
            groups[group_of(gate)].append(gate)
    rows = []
    spread = 0.0
    for (order, label), gates in sorted(groups.items()):
        duties = [need(activity, f"{gate}.GATE")[1] for gate in gates]
        passed = [need(activity, f"{gate}.GCLK")[0] / clock_density for gate in gates]
        registers = [name for gate in gates for name in members[gate]["registers"]]
        branch = [name for gate in gates for name in members[gate]["branch"]]
        feed = [name for gate in gates for name in members[gate]["feed"]]
        spread = max(spread, max(duties) - min(duties))
        rows.append([label, len(gates), f"{len(registers):,}", f"{100 * sum(duties) / len(duties):.2f}",
                     f"{100 * sum(passed) / len(passed):.2f}", f"{total_mw(power, registers):.3f}",
                     f"{total_mw(power, branch):.3f}", f"{total_mw(power, feed):.3f}"])

    # Totals by kind
    gated = [name for name, gate in tree.registers.items() if gate is not None]
    ungated = [name for name, gate in tree.registers.items() if gate is None]
    shared = [name for name, gate in tree.buffers.items() if gate is None and name not in feeds]
    branch = [name for name, gate in tree.buffers.items() if gate is not None]
    loads = [name for name, _ in tree.loads]
    kinds = [
        ("registers behind gates", gated),
        ("ungated registers", ungated),
        ("tree buffers above the gates", shared),
        ("gate feed buffers", list(feeds)),
        ("gated branch buffers", branch),
        ("balancing loads", loads),
        ("clock gates", list(tree.gates)),
    ]
    totals = [[kind, f"{len(names):,}", f"{total_mw(power, names):.3f}",
               f"{1e3 * total_mw(power, names) / len(names):.2f}" if names else "-"] for kind, names in kinds]
    every = [name for _, names in kinds for name in names]
    totals.append(["clk_core network and registers", f"{len(every):,}", f"{total_mw(power, every):.3f}", ""])
    chip = 1e3 * sum(row[4] for row in power.values())

    # Ungated registers by group
    breakdown, served, bank_spread = ungated_rows(tree, activity, power, clock_density, ungated, shared)
    groups = [[f"{unit or '(top)'}", register, f"{count:,}", f"{100 * low:.2f}", f"{100 * high:.2f}",
               f"{register_mw:.3f}", f"{buffer_count:,}", f"{buffer_mw:.3f}", f"{clock_mw:.3f}"]
              for clock_mw, (unit, register), count, low, high, register_mw, buffer_count, buffer_mw in breakdown]
    ungated_mw = total_mw(power, ungated)
    widest = ".".join(bank_spread[1])
    served_mw = total_mw(power, served)
    groups.append(["total", f"{len(breakdown)} rows", f"{len(ungated):,}", "", "", f"{ungated_mw:.3f}",
                   f"{len(served):,}", f"{served_mw:.3f}", f"{ungated_mw + served_mw:.3f}"])

    # Clock edges that reach registers
    gated_edges = sum(need(activity, f"{gate}.GCLK")[0] / clock_density * len(members[gate]["registers"])
                      for gate in tree.gates if tree.gates[gate][0] is None)
    edges = len(ungated) + gated_edges

    # Gates against their plan
    plan_window, planned = plan
    if window is None or max(abs(plan_window[0] - window[0]), abs(plan_window[1] - window[1])) > 1:
        counted = f"{window[0]:.0f} to {window[1]:.0f} ns" if window else "the whole run"
        raise CheckError("plan", f"{args.plan} is planned over {plan_window[0]:.0f} to {plan_window[1]:.0f} ns, "
                                 f"the activity counted over {counted}")
    verdicts, misses = judge(args, tree, activity, clock_density, planned)
    share = len(gated) / len(tree.registers)
    run = f" of run {args.run}" if args.run else ""
    title = f"Clock gating of clk_core{run}"
    span = (f"from {window[0]:,.0f} to {window[1]:,.0f} ns of the workload run "
            f"({(window[1] - window[0]) / 1e3:,.1f} us)" if window else "over the whole workload run")

    lines = [
        f".. Generated by flow/lib/clock_gating.py (make clock-gating) from the sign-off output{run}.",
        ".. Do not edit by hand.",
        ".. ============================================================================",
        ".. clock_gating.rst",
        ".. Clock gating of clk_core over the workload",
        ".. ============================================================================",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
    ]
    lines += section("1 Registers", [
        f"The figures come from the power check of the sign-off command in {shown_path(args.signoff)}, with "
        f"the activity counted {span}. The clock port {CLOCK_PORT} reads {clock_density:.6g} "
        f"transitions per second there, a clock of {clock_density / 2e6:.1f} MHz.",
        f"The clk_core registers are those reached from {plain(tree.pad.getName())}.{CORE_PIN} "
        "through buffers, inverters and clock gates. The tracing stops at the inputs of the clock "
        f"multiplexers ({len(tree.muxes)}), which lead to the other clocks. Of "
        f"{len(tree.registers):,} clk_core registers, {len(gated):,} ({100 * share:.2f}%) sit behind "
        f"{len(tree.gates)} clock gates. The same tree also clocks {len(tree.memories)} memory clock pins, "
        f"and carries {len(tree.diodes)} antenna diode{'' if len(tree.diodes) == 1 else 's'}.",
        "Counting each ungated register at every cycle and each gated one at the cycles that its "
        f"gate passes, the registers see {100 * edges / len(tree.registers):.1f}% of the clock edges "
        "that they would see without gates.",
    ])
    lines += section("2 Gate groups", [
        "The groups of gates are given in the following table. The enable duty is the share of "
        "time that the GATE pin of a gate is high. The passed share is the transition density of "
        f"its GCLK over that of {CLOCK_PORT}, the share of cycles that reach the registers. A row of "
        "queue entries, or a row whose name holds a *, gives the mean of its gates, whose enable "
        f"duties differ by at most {100 * spread:.3f} points.",
        "The branch column holds the power of the gates and of the buffers and balancing loads "
        "below them. The feed column holds the delay buffers that drive one gate alone; they run "
        "at the full clock rate.",
    ])
    lines += table(["Group", "Gates", "Registers", "Enable duty (%)", "Passed (%)", "Registers (mW)",
                    "Branch (mW)", "Feed (mW)"], rows, right={1, 2, 3, 4, 5, 6, 7})
    lines += section("3 Power by kind", [
        "The power of the clk_core registers and clock cells is given by kind in the following "
        "table, with the mean of one cell. Balancing loads are the buffers and inverters without "
        f"a load that the clock tree adds to even out its nets. The whole chip takes {chip:.2f} mW "
        "over the same activity.",
    ])
    lines += table(["Kind", "Cells", "Power (mW)", "Per cell (uW)"], totals, right={1, 2, 3})
    lines += section("4 Ungated registers", [
        f"The {len(ungated):,} ungated clk_core registers are given by RTL register in the following "
        "table, in order of clock power. A register group is the instance path of its unit and the "
        "register name without bit indices and synthesis suffixes. One row holds a group of all "
        "eight banks (u_bank* and g_bank[*]), with the sums of the banks' registers and power "
        "and the mean of the duties of the banks that have the group. The lower bounds of the "
        f"banks differ by at most {100 * bank_spread[0]:.2f} points (in {widest}). Flops without "
        "a name are grouped by the net of their Q pin.",
        "The load duty is the share of clock cycles in which a group takes a new value. A flop's "
        "output changes at most once a cycle, so the transition density of its Q pin over the "
        "cycle rate is the share of cycles in which that bit changes. A group changes in at least "
        "as many cycles as its busiest bit (low column) and at most in as many as all its bits "
        "together (high column, capped at 100%). A load of an unchanged value does not show on Q, "
        "so a clock gate on the group's load enable can pass more cycles than these.",
        "The clock power is that of the registers and of the clock buffers that drive the row's "
        f"registers and nothing else. Of the {len(shared):,} tree buffers above the gates "
        f"({total_mw(power, shared):.3f} mW), {len(served):,} ({served_mw:.3f} mW) serve a single "
        "row in this way. The others also serve other rows, gates or memories. The registers "
        "of the total line are the ungated registers of section 3.",
    ])
    lines += table(["Unit", "Register", "Registers", "Duty low (%)", "Duty high (%)", "Registers (mW)",
                    "Buffers", "Buffers (mW)", "Clock (mW)"], groups, right={2, 3, 4, 5, 6, 7, 8})
    passes = sum(row[5] == "pass" for row in verdicts)
    widest = max((row[6] for row in verdicts), default=0.0)
    verdicts = [row[:6] for row in verdicts]
    lines += section("5 Gates against plan", [
        f"Every clock gate of {args.plan} is judged in the following table. Its planned duty is "
        "the share of clk_i cycles with the gate's enable high in the RTL simulation of the same "
        "workload window (make clock-gate-plan). The measured figures are those of section 2. A "
        "gate passes when its passed share lies within the margin of its plan. A plan whose "
        "margin reaches 100% is refused, so a gate tied open always fails.",
        f"{passes} of {len(verdicts)} gates pass, and the passed share differs from the plan by "
        f"at most {widest:.3f} points. The {len(gated):,} registers behind gates "
        f"({100 * share:.2f}% of the clk_core registers) see "
        f"{100 * gated_edges / len(gated) if gated else 0:.1f}% of the clock edges, and all "
        f"registers together {100 * edges / len(tree.registers):.1f}%.",
    ])
    lines += table(["Gate", "Planned (%)", "Margin (points)", "Enable duty (%)", "Passed (%)", "Verdict"],
                   verdicts, right={1, 2, 3, 4})
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines))
    return text.rstrip("\n") + "\n", share, rows, misses


def main():
    parser = argparse.ArgumentParser(description="Clock gating report of clk_core from the sign-off activity.")
    parser.add_argument("signoff", help="sign-off output folder with activity/ and power/")
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--out", help="RST fragment to write")
    parser.add_argument("--activity", help="activity file in place of SIGNOFF/activity/activity.tcl")
    parser.add_argument("--power", help="power table in place of SIGNOFF/power/instances.tsv")
    parser.add_argument("--plan", help="planned enable duty of every gate (make clock-gate-plan)")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--write-case", help="write a copy of the activity edited by the case and stop")
    parser.add_argument("--case", help="case file with 'drop PIN' and 'open GATE' lines for --write-case")
    args = parser.parse_args(sys.argv[1:])

    folder = Path(args.signoff)
    activity_path = Path(args.activity) if args.activity else folder / "activity" / "activity.tcl"
    out = Path(args.out) if args.out else None
    try:
        if args.write_case:
            if not args.case:
                raise CheckError("case", "--write-case needs --case")
            write_case(activity_path, args.case, args.write_case)
            return 0

        # A stale fragment must not outlive a failed run.
        if out is None or not args.odb or not args.plan:
            raise CheckError("input", "--out, --odb and --plan are needed")
        if out.exists():
            out.unlink()
        window = read_window(folder / "activity" / "run.log.cmd")
        plan = read_plan(args.plan)
        activity = read_activity(activity_path)
        power = read_power(Path(args.power) if args.power else folder / "power" / "instances.tsv")
        if not Path(args.odb).is_file():
            raise CheckError("input", f"missing {args.odb}")
        tree = Tree(args.odb)
        text, share, rows, misses = document(args, tree, activity, power, window, plan)
    except CheckError as error:
        print(f"FAIL  {error.item}  {error}")
        return 1

    # The report is written on a miss too, because it shows the verdict of every gate.
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    for item, message in misses:
        print(f"FAIL  {item}  {message}")
    if misses:
        return 1
    print(f"PASS  clock_gating  {100 * share:.2f}% of clk_core registers behind gates, {len(rows)} groups, "
          f"{len(plan[1])} gates within plan, {out}")
    return 0


try:
    status = main()
except Exception as error:
    print(f"FAIL  clock_gating  {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
