#!/usr/bin/env python3
"""Routing layers of the signal nets in a routed DEF."""

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_route_layers.py ROUTED.def")
        return 2
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_route_layers: FAIL, cannot read {path}: {error}")
        return 1

    # Take the regular nets only: supplies and fill are special nets
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("check_route_layers: FAIL, no NETS section")
        return 1
    nets = match.group(1).split(";\n")
    print(f"check_route_layers: {len(nets)} nets in {path}")

    # Count the wire segments by layer and note the nets above Metal5
    layers = {}
    offenders = []
    routed = 0
    for net in nets:
        name = net.split()[1] if net.strip().startswith("-") else "?"
        # Every wiring status counts: ROUTED, FIXED and COVER segments, NEW ones after them, and shields
        used = re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", net)
        used += re.findall(r"SHIELD\s+\S+\s+(\S+)", net)
        if used:
            routed += 1
        for layer in used:
            layers[layer] = layers.get(layer, 0) + 1
            if layer not in ALLOWED:
                offenders.append((name, layer))
    for layer in sorted(layers):
        print(f"check_route_layers: {layer}: {layers[layer]} segments")
    if routed == 0:
        print("check_route_layers: FAIL, no routed net found")
        return 1
    if offenders:
        for name, layer in offenders[:10]:
            print(f"check_route_layers: {name} on {layer}")
        print(f"check_route_layers: FAIL, {len(offenders)} segments above Metal5")
        return 1
    print(f"check_route_layers: {routed} routed nets, all on Metal1 to Metal5")
    print("check_route_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
