#!/usr/bin/env python3
"""Masks changed by a metal-only ECO"""

import argparse
import collections
import os
import re
import sys
import time
from pathlib import Path

# Layers that a metal-only ECO may change, by their names in the kit's stream map
ALLOWED_NAMES = ["Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
MAX_THREADS = 3
TILE_UM = 250.0
SHOWN = 5

started = time.monotonic()


def say(text):
    print(f"check_eco_masks: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


def read_kit_layers(tech):
    """Stream numbers of the allowed layers, and a name for every layer/datatype pair of the kit."""
    stream_map = tech / "sg13g2.map"
    properties = tech / "sg13g2.lyp"
    for path in (stream_map, properties):
        if not path.is_file():
            fail(f"cannot read the kit's layer table {path}")

    numbers = {}
    for line in stream_map.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in ALLOWED_NAMES and words[2].isdigit():
            numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in ALLOWED_NAMES if len(numbers.get(name, ())) != 1]
    if missing:
        fail(f"{stream_map} gives no single layer number for {missing}")
    allowed = {name: numbers[name].pop() for name in ALLOWED_NAMES}

    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*([^<\s]+)\s*</name>\s*<source>\s*(\d+)/(\d+)\s*</source>",
                                            properties.read_text()):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layer read from {properties}")

    # Hold the two files to each other, so that a changed kit cannot widen the allowed set unseen
    for name, number in allowed.items():
        other = {key[0] for key, text in names.items() if text.split(".")[0] == name}
        if other != {number}:
            fail(f"{name} is layer {number} in {stream_map} but {sorted(other)} in {properties}")
    return allowed, names


def read_gds(db, path, top_name):
    if not path.is_file():
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    start = time.monotonic()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}; top cells: {[cell.name for cell in layout.top_cells()]}")
    say(f"read {path} ({path.stat().st_size / 1e6:.0f} MB): {layout.cells()} cells, "
        f"{len(layout.layer_indexes())} layers, {time.monotonic() - start:.1f} s")
    return layout, top


class Side:
    """One of the two layouts, with its cells under the top and its layer indexes."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.cells = {top.name: top}
        for index in top.called_cells():
            cell = layout.cell(index)
            self.cells[cell.name] = cell
        self.index = {(info.layer, info.datatype): index
                      for index, info in zip(layout.layer_indexes(), layout.layer_infos())}

    def shapes(self, cell, key):
        index = self.index.get(key)
        return None if index is None else cell.shapes(index)

    def drawn_layers(self, cell):
        return {key for key, index in self.index.items() if not cell.bbox(index).empty()}


def region_of(db, shapes):
    return db.Region(shapes) if shapes is not None else db.Region()


def text_keys(db, shapes):
    if shapes is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def instance_arrays(cell, remap=None):
    """The cell's instances as a multiset of arrays, with the child's index taken through remap."""
    if remap is None:
        return collections.Counter(inst.cell_inst for inst in cell.each_inst())

    def remapped(array):
        array.cell_index = remap[array.cell_index]
        return array

    return collections.Counter(remapped(inst.cell_inst) for inst in cell.each_inst())


def surplus(first, second):
    """What each multiset holds beyond the other."""
    found = ({}, {})
    for item in {item for item, _ in first.items() ^ second.items()}:
        count = first.get(item, 0) - second.get(item, 0)
        if count:
            found[count < 0][item] = abs(count)
    return found


def compare_hierarchy(db, base, eco, layer_keys):
    """Layers that need a flat comparison over the whole chip, and the top's changed instances.

    Cells below the top are compared by their own shapes, texts and instances. A difference there
    repeats wherever the cell is placed, so its layers are compared flat. The top's own instances are
    compared here and its own shapes in tiles later.
    """
    whole = collections.defaultdict(list)
    texts = collections.Counter()
    names = sorted(set(base.cells) | set(eco.cells))
    say(f"hierarchy: {len(base.cells)} cells under {base.top.name} in the base, {len(eco.cells)} in the ECO")

    # Compare the own shapes and texts of every cell below the top
    for name in names:
        base_cell, eco_cell = base.cells.get(name), eco.cells.get(name)
        if base_cell is None or eco_cell is None or name == base.top.name:
            continue
        for key in layer_keys:
            base_shapes, eco_shapes = base.shapes(base_cell, key), eco.shapes(eco_cell, key)
            if (base_shapes is None or base_shapes.is_empty()) and (eco_shapes is None or eco_shapes.is_empty()):
                continue
            if not (region_of(db, base_shapes) ^ region_of(db, eco_shapes)).is_empty():
                whole[key].append(f"own shapes of {name}")
            base_texts, eco_texts = text_keys(db, base_shapes), text_keys(db, eco_shapes)
            if base_texts != eco_texts:
                texts[key] += sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
                whole[key].append(f"texts of {name}")

    # Compare the instances of every cell, the top's with their boxes
    # The ECO's arrays take the base's cell indexes, and cells of the ECO alone take new ones above
    # them. Instances found on one side only bring every layer of their cell.
    first_free = max(cell.cell_index() for cell in base.layout.each_cell()) + 1
    remap = {}
    for name, cell in eco.cells.items():
        remap[cell.cell_index()] = base.cells[name].cell_index() if name in base.cells else first_free + len(remap)
    unmap = {index: eco_index for eco_index, index in remap.items()}
    child_names = {cell.cell_index(): name for name, cell in base.cells.items()}
    child_names.update({remap[cell.cell_index()]: name for name, cell in eco.cells.items()})
    top_changes = []
    for name in names:
        base_cell, eco_cell = base.cells.get(name), eco.cells.get(name)
        if base_cell is None or eco_cell is None:
            continue
        base_arrays = instance_arrays(base_cell)
        eco_arrays = instance_arrays(eco_cell, remap)
        changed = dict(zip(("base", "eco"), surplus(base_arrays, eco_arrays)))
        children = collections.Counter()
        for arrays in changed.values():
            for array, count in arrays.items():
                children[child_names[array.cell_index]] += count
        for child, count in sorted(children.items()):
            layers = set()
            for side in (base, eco):
                if child in side.cells:
                    layers |= side.drawn_layers(side.cells[child])
            if name != base.top.name:
                for key in layers:
                    whole[key].append(f"{count} instances of {child} in {name}")
                continue
            boxes = [array.bbox(base.layout) for array in changed["base"] if child_names[array.cell_index] == child]
            for array in changed["eco"]:
                if child_names[array.cell_index] == child:
                    array = array.dup()
                    array.cell_index = unmap[array.cell_index]
                    boxes.append(array.bbox(eco.layout))
            top_changes.append((child, layers, boxes))
    count = sum(len(boxes) for _, _, boxes in top_changes)
    say(f"hierarchy: {len(whole)} layers changed below the top, {count} instance placements of "
        f"{len(top_changes)} cells changed in the top, {elapsed()}")
    return whole, texts, top_changes


def tiled_xor(db, base, eco, key, threads, own_only):
    """XOR of one layer in tiles, of the top's own shapes or of the flat layout."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    for label, side in (("base", base), ("eco", eco)):
        index = side.index.get(key)
        if index is None:
            processor.input(label, db.Region())
            continue
        shapes = side.top.begin_shapes_rec(index)
        if own_only:
            shapes.max_depth = 0
        processor.input(label, shapes)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco, true)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    difference.merge()
    return difference


def local_xor(db, base, eco, key, area):
    """XOR of the flat layout of one layer inside an area, outside which the two are known equal."""
    flat = []
    for side in (base, eco):
        index = side.index.get(key)
        if index is None:
            flat.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
        flat.append(db.Region(shapes) & area)
    difference = flat[0] ^ flat[1]
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final GDS of the base layout")
    parser.add_argument("eco", help="final GDS of the ECO layout")
    parser.add_argument("--top", default="tcon_chip", help="top cell")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("LAYOUT_CHECK_THREADS", MAX_THREADS)))
    parser.add_argument("--tech", help="folder of the kit's sg13g2.map and sg13g2.lyp "
                                       "(default $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech)")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"the klayout module is missing: {error}")

    threads = max(1, min(args.threads, MAX_THREADS))
    if args.tech:
        tech = Path(args.tech)
    elif os.environ.get("PDK_ROOT"):
        tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech"
    else:
        fail("PDK_ROOT is not set and no --tech folder is given")
    allowed, names = read_kit_layers(tech)
    allowed_numbers = set(allowed.values())
    say("allowed to differ: " + ", ".join(f"{name} ({number}/*)" for name, number in allowed.items()))

    # Read both layouts
    base = Side(*read_gds(db, Path(args.base), args.top))
    eco = Side(*read_gds(db, Path(args.eco), args.top))
    dbu = base.layout.dbu
    if abs(dbu - eco.layout.dbu) > 1e-12:
        fail(f"database units differ: {dbu} um in the base, {eco.layout.dbu} um in the ECO")
    layer_keys = sorted(set(base.index) | set(eco.index))
    say(f"{len(layer_keys)} layer/datatype pairs in the two files, {threads} threads, tiles of {TILE_UM:g} um")

    # Compare the hierarchy below the top and the top's instances
    whole, texts, top_changes = compare_hierarchy(db, base, eco, layer_keys)

    # Compare each layer: flat where a cell changed, else the top's own shapes and changed placements
    # Outside the XOR of the top's own shapes and the boxes of its changed instances the flat
    # layouts agree, so only that area is flattened and compared.
    results = {}
    for number, key in enumerate(layer_keys, 1):
        label = f"{key[0]}/{key[1]} {names.get(key, 'not in the kit table')}"
        base_texts = text_keys(db, base.shapes(base.top, key))
        eco_texts = text_keys(db, eco.shapes(eco.top, key))
        text_count = texts[key] + sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        if whole[key]:
            reasons = whole[key]
            say(f"layer {number} of {len(layer_keys)}: {label}: flat, changed in {len(reasons)} places "
                f"({'; '.join(reasons[:2])}{' ...' if len(reasons) > 2 else ''})")
            difference = tiled_xor(db, base, eco, key, threads, own_only=False)
        else:
            area = db.Region()
            own = [side.shapes(side.top, key) for side in (base, eco)]
            if any(shapes is not None and not shapes.is_empty() for shapes in own):
                area = tiled_xor(db, base, eco, key, threads, own_only=True)
            placements = 0
            for child, layers, boxes in top_changes:
                if key in layers:
                    placements += len(boxes)
                    for box in boxes:
                        area.insert(box)
            area.merge()
            difference = local_xor(db, base, eco, key, area) if not area.is_empty() else db.Region()
            say(f"layer {number} of {len(layer_keys)}: {label}: top compared, {area.count()} areas to look at "
                f"({placements} changed placements)")
        count = difference.count()
        area_um2 = difference.area() * dbu ** 2
        results[key] = (label, count, area_um2, text_count, difference)
        state = "differs" if count or text_count else "equal"
        say(f"  {state}: {count} polygons, {area_um2:.3f} um^2, {text_count} texts, {elapsed()}")

    # List every layer
    bad = []
    differing = 0
    for key, (label, count, area_um2, text_count, difference) in results.items():
        if not count and not text_count:
            say(f"equal:   {label}")
            continue
        differing += 1
        ok = key[0] in allowed_numbers
        say(f"differs: {label:40} {count:8d} polygons {area_um2:12.3f} um^2 {text_count:6d} texts"
            f"{'' if ok else '   NOT ALLOWED'}")
        if not ok:
            bad.append(label)
            for polygon in list(difference.each())[:SHOWN]:
                box = polygon.bbox()
                say(f"    at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
                    f"{box.top * dbu:.3f})")
    say(f"{len(layer_keys) - differing} of {len(layer_keys)} layer/datatype pairs are equal, {differing} differ")

    # Judge
    say(f"done in {elapsed()}")
    if not differing:
        fail("no layer differs between the base and the ECO")
    if bad:
        fail(f"{len(bad)} layers outside {ALLOWED_NAMES[0]} to {ALLOWED_NAMES[3]} and {ALLOWED_NAMES[4]} to "
             f"{ALLOWED_NAMES[7]} differ: {', '.join(bad)}")
    say("PASS")


if __name__ == "__main__":
    main()
