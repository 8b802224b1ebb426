# ============================================================================
# seal_ring.py
# Kit seal ring drawn flat into the top cell
# ============================================================================

"""Usage: klayout -n sg13g2 -zz -r seal_ring.py
    -rd in_gds=IN.gds -rd out_gds=OUT.gds -rd top_cell=NAME

The ring is the kit's sealring PCell (library SG13_dev), sized so that its
EdgeSeal boundary is the die area. Its shapes are copied into the top cell
and the PCell cell is deleted, so the GDS keeps exactly the cells of the
database.
"""

import os
import sys

import pya

LIBRARY = "SG13_dev"
PCELL = "sealring"
DIE_LAYERS = [(189, 4), (189, 0)]
SEAL_LAYERS = [(39, 0), (39, 4)]
LAYER_NAMES = {
    (1, 0): "Activ",      (6, 0): "Cont",       (8, 0): "Metal1",
    (9, 0): "Passiv",     (10, 0): "Metal2",    (14, 0): "pSD",
    (19, 0): "Via1",      (29, 0): "Via2",      (30, 0): "Metal3",
    (39, 0): "EdgeSeal",  (39, 4): "EdgeSeal.boundary",
    (49, 0): "Via3",      (50, 0): "Metal4",    (63, 0): "TEXT",
    (66, 0): "Via4",      (67, 0): "Metal5",    (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def fail(message):
    # klayout ends with status 0 on sys.exit(text), so the status is explicit
    print(f"seal_ring.py: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is required")
    return value


def seal_library():
    library = pya.Library.library_by_name(LIBRARY)
    if library is not None:
        return library

    # Batch runs (-b) skip the technology's autorun macro that registers the
    # PCells, so the kit's Python library is imported here instead.
    kit = os.environ.get("KLAYOUT_PATH") or os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
    python_dir = os.path.join(kit.split(":")[0], "python")
    sys.path.append(python_dir)
    sys.path.append(os.path.join(python_dir, "pycell4klayout-api", "source", "python"))
    import sg13g2_pycell_lib  # noqa: F401

    library = pya.Library.library_by_name(LIBRARY)
    if library is None:
        fail(f"PCell library {LIBRARY} not found under {python_dir}")
    return library


def die_box(layout, top):
    for layer, datatype in DIE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        boxes = [shape.dbbox() for shape in top.shapes(index).each()]
        if boxes:
            box = boxes[0]
            for other in boxes[1:]:
                box += other
            return box, f"{layer}/{datatype}"
    return top.dbbox(), "top cell extent"


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


# ============================================================================
# Input
# ============================================================================

in_gds = argument("in_gds")
out_gds = argument("out_gds")
top_name = argument("top_cell")

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {in_gds}")

for layer, datatype in SEAL_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None and not top.dbbox_per_layer(index).empty():
        fail(f"{in_gds} already has EdgeSeal shapes on {layer}/{datatype}")

die, die_source = die_box(layout, top)
print(f"seal_ring.py: die {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f} um from {die_source}")

# ============================================================================
# Ring from the kit's PCell
# ============================================================================

library = seal_library()
declaration = library.layout().pcell_declaration(PCELL)
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("um"))

# The PCell adds its edgeBox on each side of l (x) and w (y).
length = die.width() - 2 * edge_box
width = die.height() - 2 * edge_box
ring = layout.add_pcell_variant(library, declaration.id(),
                                {"l": f"{length:.3f}u", "w": f"{width:.3f}u"})

before = shape_counts(layout, top)
instance = top.insert(pya.DCellInstArray(ring, pya.DTrans(die.left, die.bottom)))
instance.flatten()
layout.delete_cell(ring)
layout.cleanup()

# The PCell also writes two notes on TEXT: a registration area that it
# computes in the wrong unit and the PDK's git version, which is unknown
# outside a git checkout. Neither is part of the ring, so both are dropped.
text_index = layout.find_layer(63, 0)
if text_index is not None:
    notes = [shape for shape in top.shapes(text_index).each()
             if shape.is_text() and shape.text_string.startswith(("Device registration", "PDK version"))]
    for shape in notes:
        top.shapes(text_index).erase(shape)

leftover = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if leftover:
    fail(f"cells left beside the top cell: {' '.join(leftover)}")

# ============================================================================
# Check and output
# ============================================================================

boundary_index = layout.find_layer(39, 4)
boundary = top.dbbox_per_layer(boundary_index)
if boundary != die:
    fail(f"EdgeSeal boundary {boundary} differs from die {die}")

after = shape_counts(layout, top)
print(f"seal_ring.py: sealring l={length:.3f} w={width:.3f} um, edgeBox {edge_box} um")
for key in sorted(after):
    added = after[key] - before.get(key, 0)
    if added:
        name = LAYER_NAMES.get(key, "")
        print(f"seal_ring.py:   {key[0]:3d}/{key[1]:<2d} {name:18s} {added:4d} shapes")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
print(f"seal_ring.py: wrote {out_gds}")
