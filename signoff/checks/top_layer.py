# ============================================================================
# top_layer.py
# Signal nets kept on Metal1 to Metal5
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python top_layer.py DATABASE
# A copy with one signal segment on another layer, for the failing case:
#         openroad ... -python top_layer.py DATABASE --write-faulted COPY --fault-layer TopMetal1

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

TOP_SIGNAL_LEVEL = 5
TOP_SIGNAL_LAYER = "Metal5"
BOND_PAD = re.compile(r"bondpad_\w+")
SUPPLY = ("POWER", "GROUND")
FAULT_LENGTH_UM = 20.0

Decoder = odb.dbWireDecoder
PATH_START = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)

items = []


class CheckError(Exception):
    pass


def verdict(passed, name, figure, notes=()):
    items.append((passed, name, figure, list(notes)))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in SUPPLY]


def allowed(layer):
    return layer is not None and 1 <= layer.getRoutingLevel() <= TOP_SIGNAL_LEVEL


def via_allowed(via):
    return allowed(via.getBottomLayer()) and allowed(via.getTopLayer())


def layer_name(layer):
    return layer.getName() if layer is not None else "no layer"


def via_layers(via):
    return f"{via.getName()} ({layer_name(via.getBottomLayer())} to {layer_name(via.getTopLayer())})"


def is_pad_master(master):
    return master.isPad() or BOND_PAD.fullmatch(master.getName()) is not None


# ============================================================================
# Routed wires
# ============================================================================

def routed_wires(block, nets):
    decoder = odb.dbWireDecoder()
    segments = vias = routed = 0
    length = defaultdict(float)
    wrong = []
    unrouted = []

    for net in nets:
        wire = net.getWire()
        if wire is None:
            # A pad cell meets its bond pad and port by overlap, so their
            # net carries no wire. Any other net of two or more pins
            # without a wire is reported, because it can't be judged.
            pins = len(net.getITerms()) + len(net.getBTerms())
            on_pads = all(is_pad_master(iterm.getInst().getMaster()) for iterm in net.getITerms())
            if pins > 1 and not on_pads:
                unrouted.append(f"{net.getName()}: {pins} pins, no wire")
            continue
        routed += 1
        decoder.begin(wire)
        previous = None
        opcode = decoder.next()
        while opcode != Decoder.END_DECODE:
            layer = decoder.getLayer()
            if opcode in PATH_START:
                previous = None
            elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
                point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None and tuple(point) != previous:
                    segments += 1
                    length[layer_name(layer)] += microns(block, abs(point[0] - previous[0]) +
                                                         abs(point[1] - previous[1]))
                    if not allowed(layer):
                        wrong.append(f"{net.getName()}: segment on {layer_name(layer)} from "
                                     f"({microns(block, previous[0]):.3f}, {microns(block, previous[1]):.3f}) to "
                                     f"({microns(block, point[0]):.3f}, {microns(block, point[1]):.3f}) um")
                previous = tuple(point)
            elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
                via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
                vias += 1
                if via is None or not via_allowed(via):
                    wrong.append(f"{net.getName()}: via {via_layers(via) if via else 'unknown'}")
            elif opcode == Decoder.RECT:
                if not allowed(layer):
                    wrong.append(f"{net.getName()}: patch on {layer_name(layer)}")
            elif opcode not in (Decoder.ITERM, Decoder.BTERM, Decoder.RULE):
                raise CheckError(f"net {net.getName()}: wire opcode {opcode} not understood")
            opcode = decoder.next()

    figure = (f"{segments} segments and {vias} vias of {routed} routed signal nets on Metal1 to "
              f"{TOP_SIGNAL_LAYER}, {len(wrong)} outside")
    verdict(routed > 0 and not wrong and not unrouted, "wires", figure, wrong + unrouted)
    return segments, vias, routed, length


# ============================================================================
# Special wires
# ============================================================================

def special_wires(nets):
    shapes = 0
    wrong = []
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes += 1
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None or not via_allowed(via):
                        wrong.append(f"{net.getName()}: special via {via_layers(via) if via else 'unknown'}")
                elif not allowed(box.getTechLayer()):
                    wrong.append(f"{net.getName()}: special wire on {layer_name(box.getTechLayer())}")
    verdict(not wrong, "special_wires",
            f"{shapes} special wire shapes of signal nets, {len(wrong)} above {TOP_SIGNAL_LAYER}", wrong)
    return shapes


# ============================================================================
# Instance pins
# ============================================================================

def pin_layers(iterm):
    return {layer for layer, box in iterm.getGeometries() if layer is not None}


def instance_pins(nets):
    by_master = Counter()
    wrong = []
    for net in nets:
        for iterm in net.getITerms():
            high = sorted(layer.getName() for layer in pin_layers(iterm)
                          if layer.getRoutingLevel() > TOP_SIGNAL_LEVEL)
            if not high:
                continue
            master = iterm.getInst().getMaster()
            by_master[master.getName()] += 1
            if not is_pad_master(master):
                wrong.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master.getName()}) "
                             f"of {net.getName()} on {', '.join(high)}")
    masters = ", ".join(f"{name} {count}" for name, count in sorted(by_master.items())) or "none"
    verdict(not wrong, "pins",
            f"{sum(by_master.values())} instance pins of signal nets above {TOP_SIGNAL_LAYER}, "
            f"{len(wrong)} not on a pad or bond pad (masters: {masters})", wrong)
    return by_master


# ============================================================================
# Ports
# ============================================================================

def bond_pad_boxes(net):
    return [(layer, box) for iterm in net.getITerms()
            if BOND_PAD.fullmatch(iterm.getInst().getMaster().getName())
            for layer, box in iterm.getGeometries()]


def ports(block, nets):
    count = 0
    wrong = []
    for net in nets:
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if allowed(layer):
                        continue
                    count += 1
                    # A port above Metal5 passes only where it lies on the
                    # same layer inside a bond pad pin of its own net.
                    inside = any(pad_layer == layer and pad_box.xMin() <= box.xMin() and
                                 pad_box.yMin() <= box.yMin() and box.xMax() <= pad_box.xMax() and
                                 box.yMax() <= pad_box.yMax() for pad_layer, pad_box in bond_pad_boxes(net))
                    if not inside:
                        wrong.append(f"{bterm.getName()} on {layer_name(layer)} at "
                                     f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) um "
                                     "is not on a bond pad pin of its net")
    verdict(not wrong, "ports",
            f"{count} signal port shapes above {TOP_SIGNAL_LAYER}, {count - len(wrong)} on their bond pad's pin",
            wrong)
    return count


# ============================================================================
# Failing case
# ============================================================================

def write_faulted(database, block, copy, layer_name_wanted):
    layer = database.getTech().findLayer(layer_name_wanted)
    if layer is None:
        raise CheckError(f"no layer {layer_name_wanted} in the technology")
    net = next((net for net in block.getNets()
                if net.getSigType() == "SIGNAL" and net.getWire() is not None and not net.isSpecial()), None)
    if net is None:
        raise CheckError("no routed signal net to add a segment to")

    # Start the new segment at the net's first routed point
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode not in (Decoder.POINT, Decoder.END_DECODE):
        opcode = decoder.next()
    if opcode == Decoder.END_DECODE:
        raise CheckError(f"net {net.getName()} has no point to start from")
    x, y = decoder.getPoint()

    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + int(FAULT_LENGTH_UM * block.getDbUnitsPerMicron()), y)
    encoder.end()

    Path(copy).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, copy)
    print(f"{copy}: {net.getName()} has a {FAULT_LENGTH_UM:g} um segment on {layer.getName()} "
          f"from ({microns(block, x):.3f}, {microns(block, y):.3f}) um")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Signal nets of gadolinite on Metal1 to Metal5.")
    parser.add_argument("database")
    parser.add_argument("--write-faulted", metavar="COPY", help="write a copy with one segment added and stop")
    parser.add_argument("--fault-layer", default="TopMetal1")
    args = parser.parse_args(sys.argv[1:])

    if not Path(args.database).is_file():
        print(f"FAIL  top_layer  missing {args.database}")
        sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), args.database)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        print(f"FAIL  top_layer  no block in {args.database}")
        sys.exit(1)

    if args.write_faulted:
        write_faulted(database, block, args.write_faulted, args.fault_layer)
        return

    nets = signal_nets(block)
    segments, vias, routed, length = routed_wires(block, nets)
    shapes = special_wires(nets)
    by_master = instance_pins(nets)
    port_shapes = ports(block, nets)

    failed = 0
    for passed, name, figure, notes in items:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {figure}")
        for note in notes[:12]:
            print(f"      {note}")
        if len(notes) > 12:
            print(f"      and {len(notes) - 12} more")
        failed += not passed

    # Summary
    print(f"top_layer: {len(nets)} signal nets ({routed} routed, {len(nets) - routed} without wire), "
          f"{segments} wire segments, {vias} vias, {shapes} special wire shapes, {port_shapes} port shapes")
    print("top_layer: wire length " +
          (", ".join(f"{name} {value:.0f} um" for name, value in sorted(length.items())) or "none"))
    for name, count in sorted(by_master.items()):
        print(f"top_layer: pins above {TOP_SIGNAL_LAYER}  {name:<24} {count:>4}")
    sys.exit(1 if failed else 0)


try:
    main()
except Exception as error:
    print(f"FAIL  top_layer  {type(error).__name__}: {error}")
    sys.exit(1)
