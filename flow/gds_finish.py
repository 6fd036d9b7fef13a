# Seal ring and fill finish of the GDS

import json
import os
import re
import sys

import klayout.db as db
import pya

# Read the arguments given by -rd
step = globals().get("step")
source = globals().get("input")
target = globals().get("output")
if step not in ("seal", "flatten", "fill") or not isinstance(source, str) or not isinstance(target, str):
    print("gds_finish: needs -rd step=seal|flatten|fill, -rd input=GDS and -rd output=GDS")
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


def fill_step():
    # Read the fill rules from the kit's deck
    # The main rules take their values from the deck's JSON file, the extra rules carry theirs in
    # their messages. The two disagree on AFil.b (1.0 and 0.42 um), so the larger value is used.
    kit = os.environ.get("KLAYOUT_PATH", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout"))
    decks = os.path.join(kit, "tech", "drc", "rule_decks")
    with open(os.path.join(decks, "sg13g2_tech_default.json")) as file:
        main_rules = json.load(file)["drc_rules"]
    with open(os.path.join(decks, "sg13g2_maximal.drc")) as file:
        extra_deck = file.read()

    def main_rule(name):
        return float(main_rules[name])

    def extra_rule(name):
        found = re.search(r'output\("' + re.escape(name) + r'", "[^"]*= ([0-9.]+)"\)', extra_deck)
        if found is None:
            print(f"gds_finish: rule {name} is missing from {decks}/sg13g2_maximal.drc")
            sys.exit(1)
        return float(found[1])

    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def flat(number, datatype):
        return db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))

    def loose(number, datatype):
        return db.Region(top.shapes(layout.layer(number, datatype)))

    def tile_cell(name, shapes):
        cell = layout.create_cell(name)
        for (number, datatype), box in shapes:
            cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
        return cell

    def place_tiles(cell, region, pitch_x, pitch_y, margin=0.0):
        # Place whole tiles on one grid from the origin, so that every shape stays on the 5 nm grid
        rest = db.Region()
        top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                        db.Point(0, 0), rest, db.Vector(um(margin), um(margin)))
        placed = db.Region()
        for index in layout.layer_indexes():
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_all_cells()
            shapes.select_cells([cell.cell_index()])
            shapes.min_depth = 1
            placed += db.Region(shapes)
        flatten_instances([cell.cell_index()])
        return placed, rest

    # Find the inside of the seal ring
    holes = loose(39, 0).merged().holes()
    if holes.is_empty():
        print("gds_finish: the top cell has no seal ring (EdgeSeal 39/0) to fill inside")
        sys.exit(1)
    inside = db.Region(max(holes.each(), key=lambda polygon: polygon.area()))

    # Collect the outlines of all cells but vias, and of those with metal above Metal1
    routing = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
    kinds = {}
    outlines, metal_blocks = db.Region(), db.Region()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.cell_index() not in kinds:
            drawn = [layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()]
            kinds[cell.cell_index()] = ("via" if set(drawn) <= routing else
                                        "block" if set(drawn) & {10, 30, 50, 67, 126, 134} else "cell")
        if kinds[cell.cell_index()] != "via":
            outlines.insert(instance.bbox())
        if kinds[cell.cell_index()] == "block":
            metal_blocks.insert(instance.bbox())
    outlines.merge()
    metal_blocks.merge()

    # Keep Activ and GatPoly fill off every cell and off the top cell's own front-end shapes
    # A cell's contents are not looked at, so its outline keeps the largest of the fill
    # distances to Activ, GatPoly, Cont, implants, NWell, TRANS and PWell:block.
    device_distance = max(main_rule("AFil_c"), main_rule("AFil_c1"), main_rule("AFil_d"), main_rule("AFil_e"),
                          main_rule("GFil_d"), main_rule("GFil_e"), extra_rule("AFil.i"), extra_rule("GFil.f"))
    front_end = db.Region()
    for number, datatype in ((1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                             (44, 0), (46, 21)):
        front_end += loose(number, datatype)
    device_keepout = (outlines + front_end).sized(um(device_distance))
    device_keepout += loose(39, 0).sized(um(main_rule("Seal_b")))
    device_keepout += flat(1, 23) + flat(5, 23)
    device_room = inside - device_keepout

    # Draw Activ squares, each crossed by a GatPoly bar that ends beyond it by the end cap
    # Both widths stay under AFil.a and GFil.a; the pitch keeps GFil.c between bars and AFil.b
    # between squares.
    activ_side = extra_rule("AFil.a") - 0.4
    gate_end = extra_rule("GFil.j") + 0.02
    gate_length = activ_side + 2 * gate_end
    gate_width = 3.0
    activ_space = max(main_rule("AFil_b"), extra_rule("AFil.b"))
    tile = tile_cell("tcon_fill_activ", [
        ((1, 22), (gate_end, 0, gate_end + activ_side, activ_side)),
        ((5, 22), (0, (activ_side - gate_width) / 2, gate_length, (activ_side + gate_width) / 2))])
    assert gate_width >= extra_rule("GFil.b") and activ_side >= extra_rule("AFil.a1")
    placed, _ = place_tiles(tile, device_room, gate_length + extra_rule("GFil.c"), activ_side + activ_space)
    print(f"gds_finish: {placed.count() // 2} Activ and GatPoly tiles of {activ_side:.2f} um, "
          f"{device_room.area() * dbu * dbu / 1e6:.3f} mm2 open to them")

    # Find the deck's density windows
    # Like the deck, step by half a window and add a row and a column that end on the chip's far edges.
    chip = loose(189, 0) if not loose(189, 0).is_empty() else loose(39, 4) if not loose(39, 4).is_empty() else db.Region(top.bbox())
    chip_box = chip.bbox()
    window = um(main_rule("MFil_h_w"))

    def starts(low, high):
        places = list(range(low, max(high - window, low) + 1, window // 2))
        if places[-1] + window < high:
            places.append(high - window)
        return places

    windows = [db.Box(x, y, x + window, y + window)
               for x in starts(chip_box.left, chip_box.right) for y in starts(chip_box.bottom, chip_box.top)]

    # Refill each metal where a window lies below the minimum, with a margin
    # The kit's sparse pattern is taken out there, except over macros and pads, and tiles of
    # falling size fill the room; smaller ones are only drawn while a window is still short.
    # The contents of macros and pads are left out of the flat metal, which is slow to merge,
    # and their outlines are kept clear instead, so the window figures here are low estimates.
    minimum = main_rule("MFil_h") + 0.04
    clearance = max(main_rule("MFil_c"), max(extra_rule(f"M{level}Fil.b") for level in range(1, 6)))
    trans_distance = max(extra_rule(f"M{level}Fil.d") for level in range(1, 6))
    largest = main_rule("MFil_a2") - 1.0
    smallest = max(extra_rule(f"M{level}Fil.a1") for level in range(1, 6))
    # Metal1 is left to the kit's pattern: its windows pass, and its flat layout holds every cell's rails.
    block_cells = [index for index, kind in kinds.items() if kind == "block"]
    for name, number in {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}.items():
        shapes = db.RecursiveShapeIterator(layout, top, layout.layer(number, 0))
        shapes.unselect_cells(block_cells)
        drawn = db.Region(shapes)
        metal = (drawn + loose(number, 22)).merged()
        density = [metal.area(box) / box.area() for box in windows]
        short = [box for box, value in zip(windows, density) if value < minimum]
        print(f"gds_finish: {name} windows {min(density) * 100:.1f} to {max(density) * 100:.1f}%, {len(short)} short")
        if not short:
            continue
        area = db.Region()
        for box in short:
            area.insert(box)
        area = area.merged() & inside
        old_fill = loose(number, 22)
        kept_fill = old_fill.not_inside(area) + old_fill.inside(area).interacting(metal_blocks)
        top.shapes(layout.layer(number, 22)).clear()
        top.shapes(layout.layer(number, 22)).insert(kept_fill)
        metal = (drawn + kept_fill).merged()
        density = [metal.area(box) / box.area() for box in windows]
        keepout = (metal + metal_blocks).sized(um(clearance))
        keepout += flat(26, 0).sized(um(trans_distance)) + flat(number, 23) + flat(number, 24) + flat(160, 0)
        room = area - keepout
        for side in (largest, 2.0, smallest):
            tile = tile_cell(f"tcon_fill_m{number}", [((number, 22), (0, 0, side, side))])
            tiles, room = place_tiles(tile, room, side + clearance, side + clearance, clearance)
            density = [value + tiles.area(box) / box.area() for box, value in zip(windows, density)]
            print(f"gds_finish: {name} {tiles.count()} tiles of {side:.2f} um, windows now from {min(density) * 100:.1f}%")
            if min(density) >= minimum:
                break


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

elif step == "flatten":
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

else:
    fill_step()

if len(layout.top_cells()) != 1:
    print(f"gds_finish: {len(layout.top_cells())} top cells after {step}")
    sys.exit(1)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"gds_finish: wrote {target}")
