# ============================================================================
# current_density.py
# Supply current density against the LEF's DC limits
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python current_density.py IR_FOLDER --lef TECH_LEF --odb DATABASE
# A scaled copy for the failing case needs no database:
#         python3 current_density.py IR_FOLDER --lef TECH_LEF --write-scaled FOLDER --factor 100

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# The sign-off run uses the workload's power as measured. The specification
# sets the limit at 1.25 times that power, so every current is scaled here.
POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
BUCKET_UM = 10.0


class CheckError(Exception):
    pass


# ============================================================================
# Current files
# ============================================================================

def column(header, *patterns):
    for index, name in enumerate(header):
        if all(re.search(pattern, name, re.I) for pattern in patterns):
            return index
    return None


def layout(header):
    """Column indices of a segment file, or None for a file of pins."""
    found = {
        "layer0": column(header, r"node ?0", r"layer"),
        "x0": column(header, r"node ?0", r"\bx\b"),
        "y0": column(header, r"node ?0", r"\by\b"),
        "layer1": column(header, r"node ?1", r"layer"),
        "x1": column(header, r"node ?1", r"\bx\b"),
        "y1": column(header, r"node ?1", r"\by\b"),
        "current": column(header, r"current"),
        "width": column(header, r"width"),
        "cuts": column(header, r"cuts?\b"),
    }
    if found["layer0"] is None and column(header, r"^layer$") is not None:
        found["layer0"] = found["layer1"] = column(header, r"^layer$")
    needed = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    if all(found[name] is not None for name in needed):
        return found
    if column(header, r"instance|pin|terminal") is not None and found["current"] is not None:
        return None
    raise CheckError(f"unknown columns: {','.join(header)}")


def read_currents(path):
    """Segments of one net: (layer0, x0, y0, layer1, x1, y1, amperes, width or None, cuts or None)."""
    segments = []
    pins = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise CheckError(f"{path} is empty")
        found = layout([name.strip() for name in header])
        for number, row in enumerate(rows, 2):
            if not row or not "".join(row).strip():
                continue
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            if found is None:
                pins += 1
                continue
            try:
                segment = (row[found["layer0"]].strip(), float(row[found["x0"]]), float(row[found["y0"]]),
                           row[found["layer1"]].strip(), float(row[found["x1"]]), float(row[found["y1"]]),
                           abs(float(row[found["current"]])),
                           float(row[found["width"]]) if found["width"] is not None else None,
                           float(row[found["cuts"]]) if found["cuts"] is not None else None)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            segments.append(segment)
    return header, found, segments, pins


def write_scaled(folder, target, factor):
    target.mkdir(parents=True, exist_ok=True)
    files = sorted(folder.glob("*.current.csv"))
    if not files:
        raise CheckError(f"no *.current.csv in {folder}")
    for path in files:
        header, found, _, _ = read_currents(path)
        with open(path, newline="") as source, open(target / path.name, "w", newline="") as copy:
            rows = csv.reader(source)
            writer = csv.writer(copy)
            writer.writerow(next(rows))
            for row in rows:
                if found is not None and row:
                    row[found["current"]] = f"{float(row[found['current']]) * factor:.6e}"
                writer.writerow(row)
        print(f"{target / path.name}: currents times {factor:g}")


# ============================================================================
# Limits
# ============================================================================

def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per cut."""
    limits = {}
    kinds = {}
    layer = None
    for number, line in enumerate(Path(lef).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        start = re.match(r"LAYER\s+(\S+)", line)
        if start:
            layer = start.group(1)
            continue
        if layer is None:
            continue
        kind = re.match(r"TYPE\s+(\S+)\s*;", line)
        if kind:
            kinds[layer] = kind.group(1)
        density = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+(.*?);?$", line)
        if density:
            value = density.group(1).strip().rstrip(";").strip()
            if not re.fullmatch(r"[0-9.eE+-]+", value):
                raise CheckError(f"{lef}:{number}: table form of DCCURRENTDENSITY is not read: '{line}'")
            limits[layer] = float(value)
        if re.match(rf"END\s+{re.escape(layer)}\b", line):
            layer = None
    if not limits:
        raise CheckError(f"no DCCURRENTDENSITY in {lef}")
    return limits, kinds


# ============================================================================
# Widths and cuts from the database
# ============================================================================

class Geometry:
    """Supply wires and vias of the database, bucketed by layer and position."""

    def __init__(self, path, nets):
        import odb

        database = odb.read_db(odb.dbDatabase.create(), str(path))
        if database is None or database.getChip() is None:
            raise CheckError(f"cannot read {path}")
        block = database.getChip().getBlock()
        self.unit = block.getDbUnitsPerMicron()
        self.tech = database.getTech()
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        for name in nets:
            net = block.findNet(name)
            if net is None:
                raise CheckError(f"net {name} not in {path}")
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        self.add_via(shape)
                    else:
                        self.add(self.wires, shape.getTechLayer().getName(),
                                 (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), None)
        self.add_pins(block, set(nets))

    def add(self, table, key, box, value):
        step = BUCKET_UM * self.unit
        for bx in range(int(box[0] // step), int(box[2] // step) + 1):
            for by in range(int(box[1] // step), int(box[3] // step) + 1):
                table[(key, bx, by)].append((box, value))

    def add_via(self, shape):
        via = shape.getBlockVia() or shape.getTechVia()
        if via is None:
            return
        cuts = 0
        layers = set()
        params = via.getViaParams() if hasattr(via, "hasParams") and via.hasParams() else None
        if params is not None:
            cuts = params.getNumCutRows() * params.getNumCutCols()
            layers = {params.getBottomLayer().getName(), params.getTopLayer().getName()}
        else:
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += 1
                else:
                    layers.add(layer.getName())
        if cuts and len(layers) == 2:
            self.add(self.vias, tuple(sorted(layers)),
                     (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), cuts)

        # Metal of the via, where a stack lands between wires
        x, y = shape.getViaXY()
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                self.add(self.wires, layer.getName(),
                         (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), None)

    def add_pins(self, block, nets):
        """Supply pins of cells, memories and pads, which carry segments of their own."""
        for inst in block.getInsts():
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getName() not in nets or not iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                for layer, rect in iterm.getGeometries():
                    if layer is not None and layer.getType() == "ROUTING":
                        self.add(self.wires, layer.getName(),
                                 (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None)

    def find(self, table, key, x, y):
        px, py = x * self.unit, y * self.unit
        step = BUCKET_UM * self.unit
        for box, value in table.get((key, int(px // step), int(py // step)), ()):
            if box[0] <= px <= box[2] and box[1] <= py <= box[3]:
                yield box, value

    def width(self, layer, x0, y0, x1, y1):
        """Width across the current: the narrow side of the shape that holds both ends."""
        best = None
        for box, _ in self.find(self.wires, layer, (x0 + x1) / 2, (y0 + y1) / 2):
            px0, py0, px1, py1 = (value * self.unit for value in (x0, y0, x1, y1))
            if not (box[0] <= min(px0, px1) and max(px0, px1) <= box[2]
                    and box[1] <= min(py0, py1) and max(py0, py1) <= box[3]):
                continue
            across = (box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (box[2] - box[0])
            best = across if best is None else max(best, across)
        return None if best is None else best / self.unit

    def cuts(self, layer0, layer1, x, y):
        counts = [value for _, value in self.find(self.vias, tuple(sorted((layer0, layer1))), x, y)]
        return max(counts) if counts else None

    def cut_layer(self, layer0, layer1):
        lower = self.tech.findLayer(layer0)
        upper = self.tech.findLayer(layer1)
        if lower is None or upper is None:
            return None
        if lower.getRoutingLevel() > upper.getRoutingLevel():
            lower = upper
        cut = lower.getUpperLayer()
        return cut.getName() if cut is not None else None


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Worst supply current density per layer against the LEF limits.")
    parser.add_argument("folder", help="sign-off ir folder with NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--odb", help="database for wire widths and via cuts the files do not give")
    parser.add_argument("--write-scaled", help="write a copy with scaled currents to this folder and stop")
    parser.add_argument("--factor", type=float, default=1.0, help="factor for --write-scaled")
    args = parser.parse_args(sys.argv[1:])

    folder = Path(args.folder)
    try:
        if args.write_scaled:
            write_scaled(folder, Path(args.write_scaled), args.factor)
            return 0
        if not Path(args.lef).is_file():
            raise CheckError(f"missing {args.lef}")
        limits, kinds = read_limits(args.lef)
        files = sorted(folder.glob("*.current.csv")) if folder.is_dir() else []
        if not files:
            raise CheckError(f"no *.current.csv in {folder} (no sign-off IR run)")

        nets = {path.name[:-len(".current.csv")]: read_currents(path) for path in files}
        geometry = None
        needs_geometry = any(found is not None and (found["width"] is None or found["cuts"] is None)
                             for _, found, _, _ in nets.values())
        if needs_geometry:
            if not args.odb or not Path(args.odb).is_file():
                raise CheckError("the current files give no width or cut count, and no database was given")
            geometry = Geometry(args.odb, list(nets))
    except CheckError as error:
        print(f"FAIL  current_density  {error}")
        return 1

    print(f"current_density: currents times {POWER_SCALE:g} (sign-off runs at the workload's power; "
          f"the locked ir_drop_pct of 1.6 is the 2% target over {POWER_SCALE:g}), "
          f"limit {LIMIT_SHARE:.0%} of DCCURRENTDENSITY in {args.lef}")

    # Worst segment of each layer over all nets
    worst = {}
    unmatched = defaultdict(int)
    counted = defaultdict(int)
    pins = 0
    for net, (_, found, segments, pin_rows) in nets.items():
        pins += pin_rows
        for layer0, x0, y0, layer1, x1, y1, amperes, width, cuts in segments:
            milliamperes = amperes * 1000.0 * POWER_SCALE
            if layer0 == layer1:
                layer = layer0
                if width is None:
                    width = geometry.width(layer, x0, y0, x1, y1)
                if not width:
                    unmatched[layer] += 1
                    continue
                density = milliamperes / width
                where = f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), width {width:.2f} um"
            else:
                layer = geometry.cut_layer(layer0, layer1) if geometry else None
                if cuts is None and geometry is not None:
                    cuts = geometry.cuts(layer0, layer1, x0, y0)
                if layer is None or not cuts:
                    unmatched[layer or f"{layer0}-{layer1}"] += 1
                    continue
                density = milliamperes / cuts
                where = f"{net} at ({x0:.2f}, {y0:.2f}), {int(cuts)} cuts"
            counted[layer] += 1
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, where, milliamperes)

    failed = 0
    for layer in sorted(set(worst) | set(unmatched), key=lambda name: (name not in limits, name)):
        if layer not in limits:
            print(f"FAIL  {layer}  no DCCURRENTDENSITY for this layer ({counted[layer]} segments)")
            failed += 1
            continue
        unit = "mA per cut" if kinds.get(layer) == "CUT" else "mA/um"
        allowed = LIMIT_SHARE * limits[layer]
        if layer not in worst:
            print(f"FAIL  {layer}  none of {unmatched[layer]} segments matched a wire or via of the database")
            failed += 1
            continue
        density, where, milliamperes = worst[layer]
        passed = density <= allowed and unmatched[layer] == 0
        note = f", {unmatched[layer]} segments without geometry" if unmatched[layer] else ""
        print(f"{'PASS' if passed else 'FAIL'}  {layer}  worst {density:.3f} {unit} "
              f"({100 * density / limits[layer]:.1f}% of {limits[layer]:g}, allowed {allowed:.3f}) "
              f"at {milliamperes:.3f} mA, {where}; {counted[layer]} segments{note}")
        failed += not passed
    if pins:
        print(f"current_density: {pins} pin rows read and not judged")
    return 1 if failed else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL  current_density  {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
