#!/usr/bin/env python3
"""TopMetal2 wide-line spacing on the final GDS."""

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = (ROOT / os.environ.get("BUILD", "build") / "tcon/results/ihp-sg13g2/tcon"
               / (os.environ.get("LAYOUT_VARIANT") or "base") / "6_final.gds")

# TopMetal2 drawing in the kit's layer table
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
# Pairs up to this distance are measured, so that a pass still shows the closest pair.
SEARCH_UM = 10.0
SHOWN = 10


def say(text):
    print(f"check_tm2_spacing: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS), help="final GDS")
    parser.add_argument("--top", default="tcon_chip", help="top cell")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"the klayout module is missing: {error}")

    # Read TopMetal2 alone
    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"cannot read {gds}")
    say(f"reading layer {TOPMETAL2[0]}/{TOPMETAL2[1]} of {gds}")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(str(gds), options)
    except Exception as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{gds} has no cell {args.top}; top cells: {[cell.name for cell in layout.top_cells()]}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{gds} has no TopMetal2 shapes")

    # Merge the shapes of every level
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    raw_count = metal.count()
    metal.merge()
    if metal.is_empty():
        fail(f"{args.top} has no TopMetal2 shapes")
    say(f"{raw_count} TopMetal2 shapes, {metal.count()} after merging")

    # Keep the parts wider than 5 um
    # Shrinking by half the width and growing back drops every part of 5 um or less.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    say(f"{wide.count()} parts wider than {WIDE_UM:g} um")

    # Measure every shape against the wide parts
    # Shielding is off because the wide parts are drawn over their own shapes, whose edges would
    # hide every pair.
    run = round(RUN_UM / dbu) + 1
    pairs = metal.separation_check(wide, round(SEARCH_UM / dbu), False, db.Metrics.Projection,
                                   None, run, None, False)
    found = sorted(((pair.distance(), pair) for pair in pairs.each()), key=lambda entry: entry[0])
    space = round(SPACE_UM / dbu)
    close = [(distance, pair) for distance, pair in found if distance < space]
    say(f"{len(found)} edge pairs with a parallel run over {RUN_UM:g} um within {SEARCH_UM:g} um, "
        f"{len(close)} under {SPACE_UM:g} um")
    for distance, pair in (close or found)[:SHOWN]:
        box = pair.bbox()
        run_um = min(pair.first.length(), pair.second.length()) * dbu
        say(f"  {distance * dbu:.3f} um apart along {run_um:.1f} um, at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
            f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    # Judge the closest pair
    if found:
        say(f"worst case: {found[0][0] * dbu:.3f} um (rule: at least {SPACE_UM:g} um)")
    else:
        say(f"worst case: no such pair closer than {SEARCH_UM:g} um")
    if close:
        fail(f"{len(close)} TopMetal2 pairs are closer than {SPACE_UM:g} um along more than {RUN_UM:g} um")
    say("PASS")


if __name__ == "__main__":
    main()
