# Seal ring and fill finish of the GDS

import re
import sys

import klayout.db as db
import pya

# Read the arguments given by -rd
step = globals().get("step")
source = globals().get("input")
target = globals().get("output")
if step not in ("seal", "flatten") or not isinstance(source, str) or not isinstance(target, str):
    print("gds_finish: needs -rd step=seal|flatten, -rd input=GDS and -rd output=GDS")
    sys.exit(1)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"gds_finish: {step} on {source}, top cell {top.name}")


def flatten_instances(cell_indexes):
    # Copy the shapes of these cells' instances into the top cell, layer by layer, and drop the cells
    # Flattening instance by instance took over half an hour for the filler's cells.
    for layer in layout.layer_indexes():
        shapes = db.RecursiveShapeIterator(layout, top, layer)
        shapes.unselect_all_cells()
        shapes.select_cells(cell_indexes)
        shapes.min_depth = 1
        region = db.Region(shapes)
        if not region.is_empty():
            top.shapes(layer).insert(region)
    for cell_index in cell_indexes:
        if layout.is_valid_cell_index(cell_index):
            layout.prune_cell(cell_index, -1)


if step == "seal":
    # Draw the kit's seal ring around the whole die
    # Its shapes go into the top cell, since the GDS may gain shapes but no cells beside the
    # layout's own.
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        print("gds_finish: the kit's PCell library SG13_dev is missing (run klayout -n sg13g2)")
        sys.exit(1)
    declaration = library.layout().pcell_declaration("sealring")
    edge = 0.0
    for parameter in declaration.get_parameters():
        if parameter.name == "edgeBox":
            edge = float(re.sub("[a-zA-Z]+", "", str(parameter.default)))
    die = top.dbbox()
    width = die.width() - 2 * edge
    height = die.height() - 2 * edge
    ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    top.insert(db.DCellInstArray(ring, db.DTrans(die.left, die.bottom)))
    flatten_instances([ring])
    print(f"gds_finish: seal ring of {die.width():.1f} x {die.height():.1f} um, edge box {edge} um")

else:
    # Flatten the fill cells that the kit's filler added
    # Cells that the reference (the GDS before fill) lacks are the filler's own.
    reference_path = globals().get("reference")
    if not isinstance(reference_path, str):
        print("gds_finish: flatten needs -rd reference=GDS, the layout before fill")
        sys.exit(1)
    before = db.Layout()
    before.read(reference_path)
    known = {cell.name for cell in before.each_cell()}
    added = [cell.cell_index() for cell in layout.each_cell()
             if cell.name not in known and cell.cell_index() != top.cell_index()]
    count = sum(1 for instance in top.each_inst() if instance.cell_index in added)
    flatten_instances(added)
    print(f"gds_finish: flattened {count} fill instances of {len(added)} cells")

if len(layout.top_cells()) != 1:
    print(f"gds_finish: {len(layout.top_cells())} top cells after {step}")
    sys.exit(1)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"gds_finish: wrote {target}")
