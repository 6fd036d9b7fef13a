#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import os
import re
import sys

# Pads by side
SIDE_PORTS = {
    "north": ["led_clk", "led_latch", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
              "jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n", "jtag_tdo",
              "clk", "rst_n", "test_mode"] + [f"led_data[{i}]" for i in range(4)],
    "east": ["pnl_clk", "pnl_de", "pnl_hsync", "pnl_vsync"]
            + [f"pnl_data[{i}]" for i in range(8)] + [f"pnl_field[{i}]" for i in range(2)],
    "west": ["vid_clk", "vid_de", "vid_hsync", "vid_vsync"] + [f"vid_data[{i}]" for i in range(11)],
    "south": [f"vid_data[{i}]" for i in range(11, 24)],
}
SUPPLY_COUNTS = {
    "north": {"vdd": 1, "vss": 1, "iovdd": 0, "iovss": 0},
    "east": {"vdd": 1, "vss": 1, "iovdd": 2, "iovss": 2},
    "west": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 0},
    "south": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 2},
}

# Macro rows: orientation and so the side of the pin edge
MACRO_ORIENT = {
    "u_coef_ram0": "N", "u_iter_ram0": "N", "u_stats_ram0": "N",
    "u_coef_ram1": "FS", "u_iter_ram1": "FS", "u_stats_ram1": "FS",
    "u_panel_ram": "N", "u_recip_ram": "N", "u_field_ram": "N",
    "u_spread_ram": "FS", "u_degamma_ram": "FS",
}
HALO = 10.0
PIN_CHANNEL = 40.0
EDGE_CHANNEL = 50.0
END_CHANNEL = 100.0
CHAIN_COUNT = 8
CHAIN_SPREAD_PCT = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def check(name, passed, detail):
    print(f"check_floorplan: {name}: {'ok' if passed else 'FAIL'} ({detail})", flush=True)
    if not passed:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for line in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(4)) / units,
                                int(match.group(5)) / units, match.group(6))
        elif re.search(r"-\s+\S+\s+\S+", line):
            name = re.search(r"-\s+(\S+)", line).group(1).replace("\\", "")
            components[name] = (re.search(r"-\s+\S+\s+(\S+)", line).group(1), None, None, None)
    blockages = []
    block_section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block_section:
        for line in block_section.group(1).split(";"):
            match = re.search(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                blockages.append(tuple(int(value) / units for value in match.groups()))
    # Pad nets stand among the special nets, so read both sections
    nets = {}
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            continue
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            pins = [(inst.replace("\\", ""), pin) for inst, pin
                    in re.findall(r"\(\s*([^\s\d*-][^\s]*)\s+([^\s\d*-][^\s]*)\s*\)", match.group(2))]
            nets.setdefault(match.group(1).replace("\\", ""), []).extend(pins)
    return components, blockages, nets


def read_make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-utilization", type=float, default=60.0)
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.global_route] + args.lef:
        if not os.path.isfile(path):
            print(f"check_floorplan: missing input {path}", flush=True)
            return 2

    linked = f" ({os.path.realpath(args.def_file)})" if os.path.islink(args.def_file) else ""
    print(f"check_floorplan: reading {args.def_file}{linked}", flush=True)
    sizes = read_lef_sizes(args.lef)
    components, blockages, nets = read_def(args.def_file)
    settings = read_make_variables(args.config)

    # Core outline from the settings
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Sort components
    macros = {}
    cells = []
    pads = {}
    unplaced = []
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        if x is None:
            unplaced.append(name)
        elif master.startswith("RM_IHPSG13"):
            macros[name] = master
        elif master.startswith("sg13g2_IOPad"):
            pads[name] = master
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_Filler") \
                and master != "sg13g2_Corner" and not master.startswith("sg13g2_fill"):
            cells.append(name)
    check("masters", not unknown, f"{len(unknown)} masters without LEF size")
    check("placed", not unplaced, f"{len(unplaced)} unplaced components")
    if unknown or unplaced:
        return 1

    # Utilization
    cell_area = sum((box(name)[2] - box(name)[0]) * (box(name)[3] - box(name)[1]) for name in cells)
    macro_area = sum((box(name)[2] - box(name)[0]) * (box(name)[3] - box(name)[1]) for name in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check("utilization", utilization <= args.max_utilization,
          f"{utilization:.1f}% of the core, limit {args.max_utilization:.1f}%")

    # Macro orientation and rows
    check("macro count", len(macros) == len(MACRO_ORIENT), f"{len(macros)} macros")
    macro_boxes = {name: box(name) for name in macros}
    for name in sorted(macros):
        orient = components[name][3]
        wrapper = next((key for key in MACRO_ORIENT if f".{key}." in f".{name}."), None)
        allowed = orient in ("N", "FS")
        expected = wrapper is not None and MACRO_ORIENT[wrapper] == orient
        check(f"orientation {name}", allowed and expected,
              f"{orient}, expected {MACRO_ORIENT.get(wrapper, 'a known wrapper')}")
        x1, y1, x2, y2 = macro_boxes[name]
        if orient == "N":
            channel = (x1, y1 - PIN_CHANNEL, x2, y1)
        else:
            channel = (x1, y2, x2, y2 + PIN_CHANNEL)
        inside = channel[1] >= core[1] and channel[3] <= core[3]
        clear = not any(overlaps(channel, other) for key, other in macro_boxes.items() if key != name)
        check(f"pin channel {name}", inside and clear, f"{PIN_CHANNEL:.0f} um from the pin edge")
        edges = min(y1 - core[1], core[3] - y2)
        ends = min(x1 - core[0], core[2] - x2)
        check(f"edge channels {name}", edges >= EDGE_CHANNEL and ends >= END_CHANNEL,
              f"{edges:.1f} um to the north or south edge, {ends:.1f} um to the east or west edge")
        halo = (x1 - HALO, y1 - HALO, x2 + HALO, y2 + HALO)
        blocked = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01
                      and b[2] >= halo[2] - 0.01 and b[3] >= halo[3] - 0.01 for b in blockages)
        check(f"keep-out {name}", blocked, f"hard blockage over the macro and its {HALO:.0f} um halo")

    # No cell in a macro halo
    intruders = []
    for name in cells:
        cell = box(name)
        for macro_box in macro_boxes.values():
            halo = (macro_box[0] - HALO + 0.01, macro_box[1] - HALO + 0.01,
                    macro_box[2] + HALO - 0.01, macro_box[3] + HALO - 0.01)
            if overlaps(cell, halo):
                intruders.append(name)
                break
    check("halos clear", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3]}")

    # Pad sides
    def side_of(name):
        x1, y1, x2, y2 = box(name)
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        if cy > core[3]:
            return "north"
        if cy < core[1]:
            return "south"
        return "west" if cx < core[0] else "east"

    port_pad = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for port in ports:
            for inst, pin in pins:
                if inst in pads:
                    port_pad[port] = inst
    wrong = []
    for side, ports in SIDE_PORTS.items():
        for port in ports:
            if port not in port_pad or side_of(port_pad[port]) != side:
                wrong.append(port)
    check("signal pad sides", not wrong, f"{len(wrong)} ports off their side {wrong[:4]}")
    counts = {side: {kind: 0 for kind in ("vdd", "vss", "iovdd", "iovss")} for side in SUPPLY_COUNTS}
    named_wrong = []
    for name in pads:
        match = re.match(r"u_pad_(vdd|vss|iovdd|iovss)_([nesw])\d+", name)
        if match:
            side = side_of(name)
            counts[side][match.group(1)] += 1
            if side[0] != match.group(2):
                named_wrong.append(name)
    check("supply pad sides", counts == SUPPLY_COUNTS and not named_wrong,
          f"{counts}, misplaced {named_wrong[:3]}")

    # Scan flops: every flop outside the TAP
    plain = [name for name in cells if re.match(r"sg13g2_df", components[name][0])
             and ".u_jtag_tap." not in name]
    check("scan flops", not plain, f"{len(plain)} plain flops outside the TAP {plain[:3]}")

    # Trace the chains from each scan-in pad to the scan-out mux
    loads = {}
    drives = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault((inst, pin), net)
    for net, pins in nets.items():
        for inst, pin in pins:
            drives.setdefault(inst, {})[pin] = net

    def next_links(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, ("",))[0]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(inst)
                elif master == "sg13g2_dllrq_1" and pin == "D":
                    found.append(inst)
                elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    queue.append(drives[inst].get("X"))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    queue.append(drives[inst].get("Y"))
        return found, seen

    # Hold repair of a routed layout puts up to six delay cells before an output pad, so the walk
    # back to the mux takes up to 32 cells
    def mux_of(port):
        net = next(net for net, pins in nets.items() if (port_pad[port], "c2p") in pins)
        for _ in range(32):
            driver = [inst for inst, pin in nets[net] if inst != port_pad[port]
                      and pin in ("X", "Y")]
            if not driver:
                return None
            master = components[driver[0]][0]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                return driver[0]
            net = drives[driver[0]]["A"]
        return None

    lengths = []
    chained = set()
    for k in range(CHAIN_COUNT):
        start = drives.get(port_pad.get(f"vid_data[{k}]"), {}).get("p2c")
        mux = mux_of(f"pnl_data[{k}]") if f"pnl_data[{k}]" in port_pad else None
        length = 0
        reason = ""
        net = start
        for _ in range(100000):
            if net is None:
                reason = "chain broken"
                break
            # The scan-out mux may also take a chain flop's output functionally, so the chain
            # ends only where no scan input follows
            links, reached = next_links(net)
            if not links:
                if not any(inst == mux for seen_net in reached for inst, _ in nets.get(seen_net, [])):
                    reason = f"ends after {length} flops away from the scan-out mux"
                break
            if len(links) != 1:
                reason = f"{len(links)} successors after {length} flops"
                break
            inst = links[0]
            if components[inst][0].startswith("sg13g2_sdf"):
                length += 1
                chained.add(inst)
            net = drives[inst].get("Q")
        check(f"chain {k}", not reason and mux is not None,
              f"vid_data[{k}] to pnl_data[{k}], {length} flops {reason}")
        lengths.append(length)
    scan_flops = [name for name in cells if components[name][0].startswith("sg13g2_sdf")]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check("chain balance", spread <= CHAIN_SPREAD_PCT and min(lengths) > 0 and len(lengths) == CHAIN_COUNT,
          f"{min(lengths)} to {max(lengths)} flops, {spread:.2f}%")
    check("flops on chains", len(chained) == len(scan_flops),
          f"{len(chained)} of {len(scan_flops)} scan flops")

    # Routing layers
    layers = [settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")]
    route_text = open(args.global_route).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", route_text)
    if match:
        layers += [match.group(1), match.group(2)]
    check("routing layers", match is not None and all(layer in SIGNAL_LAYERS for layer in layers),
          f"signal layers {layers}")

    print(f"check_floorplan: {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
