# ============================================================================
# current_density.py
# Supply current density against the LEF's DC limits
# ============================================================================

# Run as: openroad -no_init -no_splash -exit -python current_density.py IR_FOLDER --lef TECH_LEF --odb DATABASE
# A changed copy for a failing case needs no database:
#         python3 current_density.py IR_FOLDER --lef TECH_LEF --write-scaled FOLDER --factor 100
#         python3 current_density.py IR_FOLDER --lef TECH_LEF --write-scaled FOLDER --add CASE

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

# The solver merges nearby nodes, so both ends of a via segment can sit a few
# um from the via along their wires. A via is looked for within this distance.
VIA_REACH_UM = 10.0

# Masters whose own metal carries part of the supply. Their shapes are not
# the project's, so segments on them are listed and not judged.
FOREIGN_TYPES = re.compile(r"^(BLOCK|PAD|COVER)")

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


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


def read_additions(case):
    """Rows of a failing case, 'add NET ROW', by net."""
    additions = defaultdict(list)
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] != "add":
            raise CheckError(f"{case}:{number}: expected 'add NET ROW', found '{line}'")
        additions[fields[1]].append(fields[2].split(","))
    if not additions:
        raise CheckError(f"no 'add' line in {case}")
    return additions


def write_scaled(folder, target, factor, additions):
    target.mkdir(parents=True, exist_ok=True)
    files = sorted(folder.glob("*.current.csv"))
    if not files:
        raise CheckError(f"no *.current.csv in {folder}")
    unknown = set(additions) - {path.name[:-len(".current.csv")] for path in files}
    if unknown:
        raise CheckError(f"no current file for {', '.join(sorted(unknown))} in {folder}")
    for path in files:
        net = path.name[:-len(".current.csv")]
        header, found, _, _ = read_currents(path)
        with open(path, newline="") as source, open(target / path.name, "w", newline="") as copy:
            rows = csv.reader(source)
            writer = csv.writer(copy)
            writer.writerow(next(rows))
            for row in rows:
                if found is not None and row:
                    row[found["current"]] = f"{float(row[found['current']]) * factor:.6e}"
                writer.writerow(row)
            for row in additions.get(net, []):
                if len(row) != len(header):
                    raise CheckError(f"added row '{','.join(row)}' has {len(row)} fields, {path.name} has {len(header)}")
                writer.writerow(row)
        added = len(additions.get(net, []))
        print(f"{target / path.name}: currents times {factor:g}" + (f", {added} rows added" if added else ""))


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
# Shapes of the database
# ============================================================================

class Buckets:
    """Boxes in database units, bucketed by key and position."""

    def __init__(self, step):
        self.step = step
        self.table = defaultdict(list)

    def add(self, key, box, value):
        step = self.step
        for bx in range(int((box[0] - 1) // step), int((box[2] + 1) // step) + 1):
            for by in range(int((box[1] - 1) // step), int((box[3] + 1) // step) + 1):
                self.table[(key, bx, by)].append((box, value))

    def at(self, key, px, py):
        # Half a database unit of slack, because the files give node positions as decimals.
        return [(box, value) for box, value in self.table.get((key, int(px // self.step), int(py // self.step)), ())
                if box[0] - 0.5 <= px <= box[2] + 0.5 and box[1] - 0.5 <= py <= box[3] + 0.5]

    def near(self, key, px, py, reach):
        step = self.step
        seen = set()
        for bx in range(int((px - reach) // step), int((px + reach) // step) + 1):
            for by in range(int((py - reach) // step), int((py + reach) // step) + 1):
                for item in self.table.get((key, bx, by), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def distance(box, px, py):
    dx = max(box[0] - px, 0, px - box[2])
    dy = max(box[1] - py, 0, py - box[3])
    return (dx * dx + dy * dy) ** 0.5


def across(box, x0, y0, x1, y1):
    """Width of a box at right angles to the run of a segment."""
    return (box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (box[2] - box[0])


class Geometry:
    """Supply wires, vias and pins of the database."""

    def __init__(self, path, nets):
        import odb

        database = odb.read_db(odb.dbDatabase.create(), str(path))
        if database is None or database.getChip() is None:
            raise CheckError(f"cannot read {path}")
        block = database.getChip().getBlock()
        self.unit = block.getDbUnitsPerMicron()
        self.tech = database.getTech()
        step = BUCKET_UM * self.unit
        self.own = Buckets(step)
        self.foreign = Buckets(step)
        self.vias = Buckets(step)
        self.cells = Buckets(step)
        self.counts = defaultdict(int)

        # Special wiring of the grid
        for name in nets:
            net = block.findNet(name)
            if net is None:
                raise CheckError(f"net {name} not in {path}")
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        self.add_via(shape)
                    else:
                        kind = shape.getWireShapeType().lower()
                        self.own.add(shape.getTechLayer().getName(),
                                     (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), kind)
                        self.counts[kind] += 1

            # The sign-off run turns the net's pins into wires.
            for port in net.getBTerms():
                for pin in port.getBPins():
                    for box in pin.getBoxes():
                        self.own.add(box.getTechLayer().getName(),
                                     (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "bond pad pin")
                        self.counts["bond pad pin"] += 1

        # Pins on the supply nets, and the outlines of pads and macros. The
        # bond pad's pin is a signal pin, so the pin type is not looked at.
        nets = set(nets)
        for inst in block.getInsts():
            master = inst.getMaster()
            foreign = bool(FOREIGN_TYPES.match(master.getType()))
            if foreign:
                box = inst.getBBox()
                self.cells.add("cell", (box.xMin(), box.yMin(), box.xMax(), box.yMax()), master.getName())
                self.counts["pad or macro"] += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getName() not in nets:
                    continue
                for layer, rect in iterm.getGeometries():
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                    if foreign:
                        self.foreign.add(layer.getName(), box, master.getName())
                    else:
                        self.own.add(layer.getName(), box, "cell pin")

    def add_via(self, shape):
        via = shape.getBlockVia() or shape.getTechVia()
        if via is None:
            raise CheckError(f"via without a definition at ({shape.xMin() / self.unit}, {shape.yMin() / self.unit})")
        params = via.getViaParams() if hasattr(via, "hasParams") and via.hasParams() else None
        if params is not None:
            cuts = params.getNumCutRows() * params.getNumCutCols()
            layers = [params.getBottomLayer().getName(), params.getTopLayer().getName()]
        else:
            cuts = 0
            layers = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += 1
                else:
                    layers.append(layer.getName())
        if not cuts or len(set(layers)) != 2:
            raise CheckError(f"via {via.getName()}: {cuts} cuts between {', '.join(layers) or 'no layers'}")
        key = tuple(sorted(layers, key=self.level))
        self.vias.add(key, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), (cuts, via.getName()))
        self.counts["via"] += 1

        # Metal of the via, where a stack lands between wires
        x, y = shape.getViaXY()
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                self.own.add(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()),
                             "via metal")

    def level(self, name):
        layer = self.tech.findLayer(name)
        return layer.getRoutingLevel() if layer is not None else -1

    def cut_layer(self, layer0, layer1):
        lower, upper = self.tech.findLayer(layer0), self.tech.findLayer(layer1)
        if lower is None or upper is None:
            return None
        if lower.getRoutingLevel() > upper.getRoutingLevel():
            lower = upper
        cut = lower.getUpperLayer()
        return cut.getName() if cut is not None else None

    def cell(self, x, y):
        found = self.cells.at("cell", x, y)
        return found[0][1] if found else None

    def inside_cell(self, points, layer=None):
        """Master of the pad or macro under the middle point, when pads or
        macros hold every point and, given a layer, their pins cover it."""
        masters = [self.cell(px, py) for px, py in points]
        if not all(masters):
            return None
        if layer is not None and not all(self.foreign.at(layer, px, py) for px, py in points):
            return None
        return masters[len(masters) // 2]

    def wire(self, layer, x0, y0, x1, y1):
        """(width um, shape kind) of a segment on one layer, ('inside', master), or None."""
        u = self.unit
        px0, py0, px1, py1 = x0 * u, y0 * u, x1 * u, y1 * u
        middle = ((px0 + px1) / 2, (py0 + py1) / 2)

        # One own shape holds the whole segment.
        best = None
        for box, kind in self.own.at(layer, px0, py0):
            if box[0] - 0.5 <= px1 <= box[2] + 0.5 and box[1] - 0.5 <= py1 <= box[3] + 0.5:
                width = across(box, px0, py0, px1, py1)
                if best is None or width > best[0]:
                    best = (width, kind)
        if best is not None:
            return best[0] / u, best[1]

        master = self.inside_cell([(px0, py0), middle, (px1, py1)], layer)
        if master is not None:
            return "inside", master

        # Outside pads and macros, overlapping own shapes (an L-shaped cell pin
        # on a rail) carry it. Each end and the middle lie on a shape, and the
        # narrowest of those three is taken.
        widths = []
        for px, py in ((px0, py0), middle, (px1, py1)):
            held = [across(box, px0, py0, px1, py1) for box, _ in self.own.at(layer, px, py)]
            if not held:
                return None
            widths.append(max(held))
        return min(widths) / u, "pieced shapes"

    def via(self, layer0, x0, y0, layer1, x1, y1):
        """(cuts, via name) of a via segment, ('inside', master), or None."""
        u = self.unit
        key = tuple(sorted((layer0, layer1), key=self.level))
        ends = {layer0: (x0 * u, y0 * u), layer1: (x1 * u, y1 * u)}
        reach = VIA_REACH_UM * u

        # Each end lies on a shape of its layer that the via touches.
        under = {}
        for layer, (px, py) in ends.items():
            under[layer] = [box for box, _ in self.own.at(layer, px, py) + self.foreign.at(layer, px, py)]
        best = None
        (ax, ay), (bx, by) = ends[layer0], ends[layer1]
        for box, value in self.vias.near(key, ax, ay, reach):
            gaps = (distance(box, ax, ay), distance(box, bx, by))
            if max(gaps) > reach:
                continue
            if not all(any(touches(box, shape) for shape in under[layer]) for layer in key):
                continue
            rank = (round(sum(gaps)), value[0])
            if best is None or rank < best[0]:
                best = (rank, value)
        if best is not None:
            return best[1]

        master = self.inside_cell([ends[layer0], ends[layer1]])
        if master is not None:
            return "inside", master
        return None


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Worst supply current density per layer against the LEF limits.")
    parser.add_argument("folder", help="sign-off ir folder with NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--odb", help="database for wire widths and via cuts the files do not give")
    parser.add_argument("--write-scaled", help="write a changed copy of the current files to this folder and stop")
    parser.add_argument("--factor", type=float, default=1.0, help="current factor for --write-scaled")
    parser.add_argument("--add", help="case file with 'add NET ROW' lines for --write-scaled")
    args = parser.parse_args(sys.argv[1:])

    folder = Path(args.folder)
    try:
        if args.write_scaled:
            additions = read_additions(args.add) if args.add else {}
            write_scaled(folder, Path(args.write_scaled), args.factor, additions)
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
    if geometry is not None:
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(geometry.counts.items()))
        print(f"current_density: shapes of {args.odb}: {counts}")

    # Worst segment of each layer over all nets
    worst = {}
    judged = defaultdict(int)
    kinds_seen = defaultdict(lambda: defaultdict(int))
    inside = defaultdict(int)
    unjudged = defaultdict(list)
    pins = 0
    for net, (_, found, segments, pin_rows) in nets.items():
        pins += pin_rows
        for layer0, x0, y0, layer1, x1, y1, amperes, width, cuts in segments:
            milliamperes = amperes * 1000.0 * POWER_SCALE
            if layer0 == layer1:
                layer = layer0
                how = "width column"
                if width is None:
                    result = geometry.wire(layer, x0, y0, x1, y1)
                    if result is None:
                        unjudged[layer].append(f"{net} {layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                        continue
                    if result[0] == "inside":
                        inside[(result[1], layer)] += 1
                        continue
                    width, how = result
                if width <= 0:
                    unjudged[layer].append(f"{net} {layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), width {width}")
                    continue
                density = milliamperes / width
                where = f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {how} {width:.2f} um wide"
            else:
                layer = geometry.cut_layer(layer0, layer1) if geometry else None
                name = layer or f"{layer0}-{layer1}"
                how = "cuts column"
                if cuts is None and layer is not None:
                    result = geometry.via(layer0, x0, y0, layer1, x1, y1)
                    if result is None:
                        unjudged[name].append(f"{net} {layer0} ({x0:.3f}, {y0:.3f}) to {layer1} ({x1:.3f}, {y1:.3f})")
                        continue
                    if result[0] == "inside":
                        inside[(result[1], name)] += 1
                        continue
                    cuts, how = result
                if layer is None or not cuts:
                    unjudged[name].append(f"{net} {layer0} ({x0:.3f}, {y0:.3f}) to {layer1} ({x1:.3f}, {y1:.3f})")
                    continue
                density = milliamperes / cuts
                where = f"{net} {layer0} ({x0:.2f}, {y0:.2f}) to {layer1} ({x1:.2f}, {y1:.2f}), {how} {int(cuts)} cuts"
            judged[layer] += 1
            kinds_seen[layer][how if layer0 == layer1 else "vias"] += 1
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, where, milliamperes)

    # Per layer verdicts
    failed = 0
    order = lambda name: (name not in limits, LAYER_ORDER.index(name) if name in LAYER_ORDER else 99, name)
    layers = sorted(set(worst) | set(unjudged), key=order)
    for layer in layers:
        if layer not in limits:
            print(f"FAIL  {layer}  no DCCURRENTDENSITY for this layer ({judged[layer]} segments)")
            failed += 1
            continue
        if layer not in worst:
            continue
        unit = "mA per cut" if kinds.get(layer) == "CUT" else "mA/um"
        allowed = LIMIT_SHARE * limits[layer]
        density, where, milliamperes = worst[layer]
        passed = density <= allowed
        print(f"{'PASS' if passed else 'FAIL'}  {layer}  worst {density:.3f} {unit} "
              f"({100 * density / limits[layer]:.1f}% of {limits[layer]:g}, allowed {allowed:.3f}) "
              f"at {milliamperes:.3f} mA, {where}; {judged[layer]} segments judged")
        failed += not passed
    for layer in layers:
        if unjudged[layer]:
            print(f"FAIL  unjudged  {layer}  {len(unjudged[layer])} segments lie on no wire, via or pin of the "
                  f"database, first {unjudged[layer][0]}")
            failed += 1

    # Summary table
    print()
    print(f"{'layer':<11}{'judged':>9}  {'worst':>7}  {'inside cells':>12}  {'unjudged':>8}  shapes")
    for layer in sorted(set(judged) | set(unjudged) | {name for _, name in inside}, key=order):
        share = f"{100 * worst[layer][0] / limits[layer]:.1f}%" if layer in worst and layer in limits else "-"
        cells = sum(count for (_, name), count in inside.items() if name == layer)
        shapes = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_seen[layer].items(),
                                                                      key=lambda item: -item[1]))
        print(f"{layer:<11}{judged[layer]:>9}  {share:>7}  {cells:>12}  {len(unjudged[layer]):>8}  {shapes}")
    if inside:
        print()
        for master in sorted({master for master, _ in inside}):
            counts = [(layer, count) for (name, layer), count in inside.items() if name == master]
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(counts, key=lambda item: order(item[0])))
            print(f"not judged: inside cell {master:<34} {layers}")
    if pins:
        print(f"current_density: {pins} pin rows read and not judged")
    return 1 if failed else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL  current_density  {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
