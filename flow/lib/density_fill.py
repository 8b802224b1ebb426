# ============================================================================
# density_fill.py
# Tiled density fill of FEOL, metal and top metal
# ============================================================================

"""Usage: klayout -b -r density_fill.py
    -rd in_gds=IN.gds -rd out_gds=OUT.gds -rd top_cell=NAME [-rd threads=3]

The GDS must already hold the seal ring, whose inside is the fill area.
Fill shapes go flat into the top cell on the kit's filler datatype (22).
"""

import json
import os
import sys
import time

import pya

FILLER = 22
NOFILL = 23
SLIT = 24

LAYERS = {
    "Activ":       (1, 0),    "GatPoly":     (5, 0),    "Cont":      (6, 0),
    "nSD_block":   (7, 21),   "Metal1":      (8, 0),    "Metal2":    (10, 0),
    "pSD":         (14, 0),   "TRANS":       (26, 0),   "SalBlock":  (28, 0),
    "Metal3":      (30, 0),   "NWell":       (31, 0),   "nBuLay":    (32, 0),
    "EdgeSeal":    (39, 0),   "PWell_block": (46, 21),  "Metal4":    (50, 0),
    "Metal5":      (67, 0),   "TopMetal1":   (126, 0),  "TopMetal2": (134, 0),
    "NoMetFiller": (160, 0),
}
FEOL_KEEPOUT = ["Activ", "GatPoly", "Cont", "nSD_block", "pSD", "TRANS",
                "SalBlock", "NWell", "nBuLay", "PWell_block"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_METALS = ["TopMetal1", "TopMetal2"]
FILL_LAYERS = ["Activ", "GatPoly"] + METALS + TOP_METALS

TILE_UM = 40.0

# Tiles are filled up to this share of the way from the lower to the upper
# global limit. Tiles already above it keep their own density, so the metal
# figures end a few points higher. Activ has too little room to overshoot,
# and aims at the middle.
METAL_SHARE = 0.3
ACTIV_SHARE = 0.5

# Metal2 carries most of the pin access, so many of its tiles cannot reach
# the target, and at 0.3 the routed chip ended at 35.0%, on its global lower
# limit, which sign-off read as a miss of M2.j (r5). It aims higher.
METAL_SHARES = {"Metal2": 0.6}


def fail(message):
    # klayout ends with status 0 on sys.exit(text), so the status is explicit
    print(f"density_fill.py: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def log(message):
    print(f"density_fill.py: {message}", flush=True)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"-rd {name}=... is required")
    return value


def is_number(value):
    try:
        float(value)
    except (TypeError, ValueError):
        return False
    return True


def kit_rules():
    kit = os.environ.get("KLAYOUT_PATH", "").split(":")[0] or os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
    default_path = os.path.join(kit, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    tech_path = os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    if not os.path.isfile(default_path):
        fail(f"kit rule values not found at {default_path}")

    # Same precedence as the kit's deck: process values override defaults.
    with open(default_path) as handle:
        values = json.load(handle)["drc_rules"]
    if os.path.isfile(tech_path):
        with open(tech_path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))
    return {key: float(value) for key, value in values.items() if is_number(value)}


# ============================================================================
# Input and rules
# ============================================================================

start = time.time()
in_gds = argument("in_gds")
out_gds = argument("out_gds")
top_name = argument("top_cell")
threads = min(int(argument("threads", "3")), 3)

rules = kit_rules()
layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {in_gds}")
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = threads


def um(value):
    return int(round(value / dbu))


def layer_index(name, datatype=None):
    layer, drawn = LAYERS[name]
    return layout.layer(layer, drawn if datatype is None else datatype)


def cell_region(name, datatype=None, skip_cells=()):
    iterator = top.begin_shapes_rec(layer_index(name, datatype))
    if skip_cells:
        iterator.unselect_cells(list(skip_cells))
    return pya.Region(iterator, store).merged()


def box_region(boxes, grow):
    region = pya.Region()
    for box in boxes:
        region.insert(box.enlarged(grow, grow))
    region.merge()
    return region


# ============================================================================
# Fill area inside the seal ring
# ============================================================================

seal = pya.Region(top.begin_shapes_rec(layer_index("EdgeSeal")))
if seal.is_empty():
    fail("no EdgeSeal shapes: run seal_ring.py first")
inside = seal.merged().holes()
inside.merge()

# Seal.b keeps every Activ 4.9 um from the ring, and the same margin serves
# all other layers.
inside.size(-um(rules["Seal_b"]))
die = top.bbox()
die_area = die.area()
log(f"die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, "
    f"{inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# ============================================================================
# Standard cells and blocks
# ============================================================================

heights = {}
for instance in top.each_inst():
    height = instance.cell.bbox().height()
    heights[height] = heights.get(height, 0) + instance.size()
row_height = max(heights, key=heights.get)

# Macros, pad cells and bond pads are taller than a row. Each is kept out of
# the fill on every layer that it draws.
block_cells = {}
cell_boxes = []
for instance in top.each_inst():
    cell = instance.cell
    cell_boxes.append(instance.bbox())
    if cell.bbox().height() > 2 * row_height:
        block_cells.setdefault(cell.cell_index(), []).append(instance.bbox())
log(f"{len(cell_boxes)} instances, {len(block_cells)} block masters")


def block_density(cell_index, name):
    cell = layout.cell(cell_index)
    index = layer_index(name)
    if cell.bbox_per_layer(index).empty():
        return 0.0
    area = pya.Region(cell.begin_shapes_rec(index), store).area()
    return area / cell.bbox().area()


block_layers = {name: {index: block_density(index, name) for index in block_cells}
                for name in FILL_LAYERS}

# ============================================================================
# Tiles
# ============================================================================

tile = um(TILE_UM)
columns = (die.width() + tile - 1) // tile
rows = (die.height() + tile - 1) // tile
origin = die.p1


def density_map(region):
    return region.rasterize(origin, pya.Vector(tile, tile), columns, rows)


def add_maps(total, other, scale=1.0):
    for row in range(rows):
        for column in range(columns):
            total[row][column] += scale * other[row][column]


def tile_box(column, row):
    left = origin.x + column * tile
    bottom = origin.y + row * tile
    return pya.Box(left, bottom, left + tile, bottom + tile) & die


def existing_map(name):
    # Blocks count with their master's mean density spread over their
    # outline, which keeps their flat shapes out of the tile count.
    total = density_map(cell_region(name, skip_cells=block_cells))
    for index, boxes in block_cells.items():
        density = block_layers[name][index]
        if density > 0:
            add_maps(total, density_map(box_region(boxes, 0)), density)
    return total


def choose_levels(existing, free, densities, target):
    # Per tile, the sparsest pattern that brings the layer up to the target,
    # or the densest where none does.
    choice = {}
    for row in range(rows):
        for column in range(columns):
            need = target * tile_box(column, row).area() - existing[row][column]
            room = free[row][column]
            if need <= 0 or room <= 0:
                continue
            level = len(densities) - 1
            for index, density in enumerate(densities):
                if density * room >= need:
                    level = index
                    break
            choice.setdefault(level, []).append(tile_box(column, row))
    return choice


# ============================================================================
# Fill patterns
# ============================================================================

GRID_UM = 0.01


def on_grid(value):
    return round(value / GRID_UM) * GRID_UM


# A pattern is a list of (layer, box) repeated at (pitch_x, pitch_y). The
# first shape sets the density that the tile choice counts.
def squares(name, sizes):
    return [{"pattern": [(name, pya.DBox(0, 0, width, width))],
             "pitch_x": on_grid(pitch), "pitch_y": on_grid(pitch)} for width, pitch in sizes]


# Activ at its widest (AFil.a) with a GatPoly bar beside it at the GFil.d
# distance. The bar is what lifts GatPoly over its global minimum.
activ_width = rules["AFil_a"]
activ_pitch_y = activ_width + rules["AFil_space"]
poly_width = rules["GFil_size_y"]
poly_left = activ_width + rules["GFil_d"]
poly_length = activ_pitch_y - rules["GFil_c"]
FEOL_STAGES = [
    [{"pattern": [("Activ", pya.DBox(0, 0, activ_width, activ_width)),
                  ("GatPoly", pya.DBox(poly_left, 0, poly_left + poly_width, poly_length))],
      "pitch_x": poly_left + poly_width + rules["GFil_d"], "pitch_y": activ_pitch_y}],
    squares("Activ", [(rules["AFil_a1"] * 2, rules["AFil_a1"] * 2 + rules["AFil_b"])]),
]
FEOL_SPACE = max(rules["AFil_b"], rules["GFil_c"], rules["GFil_d"])

# Metal squares of the widest filler (MFil.a2) at falling pitch, then small
# squares for the gaps between wires and inside the rows. The densest pitch
# leaves 1.2 um between squares, twice MFil.b.
metal_width = rules["MFil_a2"]
metal_space = rules["MFil_b"]
METAL_STAGES = [
    squares("", [(metal_width, metal_width / density ** 0.5)
                 for density in (0.25, 0.33, 0.40, 0.47, 0.55, 0.65)]),
    squares("", [(1.0, 1.0 + metal_space * 2), (1.4, 1.4 + metal_space)]),
]

# Top metal squares between TMnFil.a and TMnFil.a1. The spacing is 50 nm over
# TMnFil.b, as in the kit's own fill script.
top_space = rules["TM1Fil_b"] + 0.05
TOP_STAGES = [squares("", [
    (rules["TM1Fil_a"], rules["TM1Fil_a"] + 2 * top_space),
    (rules["TM1Fil_a"], rules["TM1Fil_a"] + top_space),
    (rules["TM1Fil_a1"], rules["TM1Fil_a1"] + top_space),
])]


def on_layer(stages, name):
    return [[{**level, "pattern": [(name, box) for _, box in level["pattern"]]}
             for level in stage] for stage in stages]


# ============================================================================
# Keep-out per layer
# ============================================================================

def keepout_metal(name, spacing, trans_spacing):
    keepout = cell_region(name, skip_cells=block_cells).sized(um(spacing))
    boxes = [box for index, instances in block_cells.items()
             if block_layers[name][index] > 0 for box in instances]
    keepout += box_region(boxes, um(spacing))
    keepout += cell_region(name, NOFILL) + cell_region(name, SLIT) + cell_region("NoMetFiller")
    keepout += cell_region("TRANS").sized(um(trans_spacing))
    return keepout.merged()


def keepout_feol():
    margin = max(rules[key] for key in ("AFil_c", "AFil_d", "AFil_e", "AFil_i",
                                        "GFil_d", "GFil_e", "GFil_f"))
    keepout = box_region(cell_boxes, um(margin))
    for name in FEOL_KEEPOUT:
        keepout += pya.Region(top.shapes(layer_index(name))).sized(um(margin))
    keepout += cell_region("Activ", NOFILL) + cell_region("GatPoly", NOFILL)
    return keepout.merged()


# ============================================================================
# Fill
# ============================================================================

holders = []
added_area = {name: 0.0 for name in FILL_LAYERS}
existing_area = {}


def place(holder, level, region, tag):
    cell = layout.create_cell(f"FILL_{tag}")
    footprint = pya.DBox()
    for name, box in level["pattern"]:
        cell.shapes(layer_index(name, FILLER)).insert(box)
        footprint += box
    holder.fill_region(region, cell.cell_index(), footprint.to_itype(dbu),
                       pya.Vector(um(level["pitch_x"]), 0), pya.Vector(0, um(level["pitch_y"])),
                       pya.Point(origin.x, origin.y), None, pya.Vector(), None)
    count = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    for name, box in level["pattern"]:
        added_area[name] += count * box.area() / (dbu * dbu)
    return count


def fill_layer(stages, keepout, target, spacing):
    measured = stages[0][0]["pattern"][0][0]
    existing = existing_map(measured)
    existing_area[measured] = sum(map(sum, existing))
    free = inside - keepout
    summary = []
    for stage_number, levels in enumerate(stages):
        holder = layout.create_cell(f"FILL_{measured}_{stage_number}")
        holders.append(holder)
        densities = [level["pattern"][0][1].area() / (level["pitch_x"] * level["pitch_y"])
                     for level in levels]
        choice = choose_levels(existing, density_map(free), densities, target)

        # Tiles of different patterns stay apart by the filler spacing.
        for index, boxes in sorted(choice.items()):
            region = box_region(boxes, 0).sized(-um(spacing / 2)) & free
            count = place(holder, levels[index], region, f"{measured}_{stage_number}_{index}")
            summary.append(f"{count} at {densities[index]:.0%}")

        placed = pya.Region(holder.begin_shapes_rec(layer_index(measured, FILLER)))
        add_maps(existing, density_map(placed))
        for name in {name for level in levels for name, _ in level["pattern"]}:
            free -= pya.Region(holder.begin_shapes_rec(layer_index(name, FILLER))).sized(um(spacing))
    return ", ".join(summary)


def target_density(low, high, share=METAL_SHARE):
    return rules[low] + share * (rules[high] - rules[low])


step = time.time()
target = target_density("AFil_g", "AFil_g1", ACTIV_SHARE)
summary = fill_layer(FEOL_STAGES, keepout_feol(), target, FEOL_SPACE)
log(f"Activ and GatPoly fill {summary} ({time.time() - step:.0f} s)")

for name in METALS:
    step = time.time()
    prefix = "M1" if name == "Metal1" else "Mn"
    target = target_density(f"{prefix}_j", f"{prefix}_k", METAL_SHARES.get(name, METAL_SHARE))
    keepout = keepout_metal(name, rules["MFil_c"], rules["MFil_d"])
    summary = fill_layer(on_layer(METAL_STAGES, name), keepout, target, metal_space)
    log(f"{name} fill {summary} ({time.time() - step:.0f} s)")

for name in TOP_METALS:
    step = time.time()
    prefix = "TM1" if name == "TopMetal1" else "TM2"
    target = target_density(f"{prefix}_c", f"{prefix}_d")
    keepout = keepout_metal(name, rules[f"{prefix}Fil_c"], rules[f"{prefix}Fil_d"])
    summary = fill_layer(on_layer(TOP_STAGES, name), keepout, target, top_space)
    log(f"{name} fill {summary} ({time.time() - step:.0f} s)")

# ============================================================================
# Flatten into the top cell
# ============================================================================

for holder in holders:
    holder.flatten(True)
    top.copy_shapes(holder)
    layout.delete_cell(holder.cell_index())
layout.cleanup()
leftover = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if leftover:
    fail(f"cells left beside the top cell: {' '.join(leftover)}")

# ============================================================================
# Report and output
# ============================================================================

# Densities over the die, with blocks at their mean density. The kit's
# density deck gives the exact figures.
existing_area["GatPoly"] = sum(map(sum, existing_map("GatPoly")))
log(f"{'layer':10s} {'shapes':>8s} {'before':>7s} {'after':>7s}")
for name in FILL_LAYERS:
    shapes = top.shapes(layer_index(name, FILLER)).size()
    before = existing_area[name] / die_area
    after = (existing_area[name] + added_area[name]) / die_area
    log(f"{name:10s} {shapes:8d} {before:7.1%} {after:7.1%}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
log(f"wrote {out_gds} in {time.time() - start:.0f} s")
