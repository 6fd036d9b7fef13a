#!/usr/bin/env python3
"""Bad inputs made from the current build."""

import argparse
import os
import math
import re
import sys


def say(text):
    print(f"make_cases: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) .* length (\d+) .* head (\S+) ", line)
        if match:
            chains[int(match.group(1))] = {"length": int(match.group(2)), "head": match.group(3),
                                           "line": line}
    if len(chains) != 8:
        fail(f"{path} gives {len(chains)} chains, not 8")
    return chains


def sed_pattern(text):
    return re.sub(r"([\\.\[\]*^$/])", r"\\\1", text)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


# Open the scan input of one chain's head flop
def scan_open(args):
    head = read_chains(args.report)[args.chain]["head"].replace("\\[", "[").replace("\\]", "]")
    with open(args.out, "w") as out:
        out.write(f"# Leave the scan input of chain {args.chain}'s head flop {head} unconnected\n")
        out.write(f"/^ *sg13g2_sdf[a-z0-9_]* \\\\{sed_pattern(head)} /,/;/ s/\\.SCD([^)]*)/.SCD()/\n")
    say(f"chain {args.chain} head {head}: {args.out}")


# Move one flop from one chain's length to the next in a copy of the report
def scan_lengths(args):
    chains = read_chains(args.report)
    longer, shorter = args.chain, args.chain + 1
    text = open(args.report).read()
    for chain, change in ((longer, 1), (shorter, -1)):
        old = chains[chain]["line"]
        new = old.replace(f" length {chains[chain]['length']} ", f" length {chains[chain]['length'] + change} ")
        text = text.replace(old, new)
        say(f"chain {chain}: length {chains[chain]['length']} written as {chains[chain]['length'] + change}")
    text = "# Copy of the chain report with two lengths changed by one flop, so the header still adds up\n" + text
    open(args.out, "w").write(text)


# Splice the first flops of one chain behind the head of another in a copy of the placed DEF
def chain_splice(args):
    chains = read_chains(args.report)
    lines = open(args.def_file).read().split("\n")
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters[match.group(1)] = match.group(2)
    start, end = section(lines, "NETS")
    nets = []
    for line in lines[start + 1:end]:
        if not nets or nets[-1].rstrip().endswith(";"):
            nets.append(line)
        else:
            nets[-1] += "\n" + line
    pin_net = {}
    for index, net in enumerate(nets):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            pin_net[(inst, pin)] = index

    def next_flop(flop):
        index = pin_net.get((flop, "Q"))
        loads = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets[index])
                 if pin == "SCD" and masters.get(inst, "").startswith("sg13g2_sdf")] if index is not None else []
        return loads[0] if len(loads) == 1 else None

    def scan_successor(inst):
        """The scan flop or lockup latch after Q, through hold buffers, and whether Q feeds it directly."""
        found = []
        queue = [(pin_net.get((inst, "Q")), True)]
        seen = set()
        while queue:
            index, direct = queue.pop()
            if index is None or index in seen:
                continue
            seen.add(index)
            for load, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets[index]):
                master = masters.get(load, "")
                if (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and "lockup" in load):
                    found.append((load, direct))
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append((pin_net.get((load, "X")), False))
        return found[0] if len(found) == 1 else (None, False)

    def next_in_chain(inst):
        """The next scan flop along the chain, and whether the link is direct."""
        following, direct = scan_successor(inst)
        if following is not None and "lockup" in following:
            return scan_successor(following)[0], False
        return following, direct

    # Take the moved flops from the first run of direct links in the donor chain, from its head on
    taker = chains[args.taker]["head"]
    moved = [chains[args.donor]["head"]]
    while len(moved) <= args.count:
        following, direct = next_in_chain(moved[-1])
        if following is None:
            fail(f"chain {args.donor} has no scan link after {moved[-1]}")
        moved = moved + [following] if direct else [following]
    donor = moved[0]
    rest = moved.pop()
    taker_next = next_flop(taker)
    if taker_next is None:
        fail(f"chain {args.taker} has no direct scan link after its head {taker}")

    # Rewire three nets
    def swap(inst_pin, old, new):
        index = pin_net[inst_pin]
        before = nets[index]
        nets[index] = before.replace(f"( {old} SCD )", f"( {new} SCD )")
        if nets[index] == before:
            fail(f"could not rewire {old} SCD")

    swap((donor, "SCD"), donor, rest)
    swap((taker, "Q"), taker_next, donor)
    swap((moved[-1], "Q"), rest, taker_next)
    open(args.out, "w").write("\n".join(lines[:start + 1] + nets + lines[end:]))
    say(f"chain {args.taker}: {args.count} flops of chain {args.donor} ({donor} to {moved[-1]}) "
        f"placed after its head {taker}, so {chains[args.taker]['length'] + args.count} and "
        f"{chains[args.donor]['length'] - args.count} flops: {args.out}")


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([^;]+);", match.group(2))
            if size and kind:
                cells[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    return cells


# Add unconnected delay cells named hold* to a copy of the routed DEF
def hold_buffers(args):
    cells = read_lef(args.lef)
    if args.master not in cells:
        fail(f"no LEF size of {args.master}")
    lines = open(args.def_file).read().split("\n")
    start, end = section(lines, "COMPONENTS")
    area = 0.0
    names = set()
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        names.add(match.group(1))
        size, kind = cells.get(match.group(2), (0.0, []))
        if kind[:1] == ["CORE"] and kind[1:2] not in (["SPACER"], ["WELLTAP"]):
            area += size
    if area <= 0:
        fail("no standard-cell area in the DEF")

    # Size the extra cells to a tenth of the standard-cell area
    count = math.ceil(args.share * area / cells[args.master][0])
    first = 900000
    added = [f"hold{first + number}" for number in range(count)]
    if names.intersection(added):
        fail("the DEF already has instances named like the added cells")
    declared = int(lines[start].split()[1])
    lines[start] = f"COMPONENTS {declared + count} ;"
    lines[end:end] = [f"    - {name} {args.master} + SOURCE TIMING + UNPLACED ;" for name in added]
    open(args.out, "w").write("\n".join(lines))
    say(f"{count} cells {args.master} ({count * cells[args.master][0]:.1f} um^2) added to {area:.1f} um^2 "
        f"of standard cells: {args.out}")


# Put one signal wire segment of a copy of the routed DEF on TopMetal1
def topmetal1(args):
    lines = open(args.def_file).read().split("\n")
    start, end = section(lines, "NETS")
    net = None
    signal = False
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            net = match.group(1)
            signal = "+ USE SIGNAL" in lines[index]
        wire = re.match(r"(\s*NEW\s+)(Metal[2-5])(\s+\(\s*\d+\s+\d+\s*\)\s+\(\s*[\d*]+\s+[\d*]+\s*\)\s*)$", lines[index])
        if wire and signal:
            lines[index] = wire.group(1) + "TopMetal1" + wire.group(3)
            open(args.out, "w").write("\n".join(lines))
            say(f"net {net}: segment on line {index + 1} moved from {wire.group(2)} to TopMetal1: {args.out}")
            return
    fail("no signal wire segment found")


# Write the first wire segment of one signal net as FIXED wiring on TopMetal1
def fixed_topmetal1(args):
    lines = open(args.def_file).read().split("\n")
    start, end = section(lines, "NETS")
    net = None
    signal = False
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            net = match.group(1)
            signal = "+ USE SIGNAL" in lines[index]
        wire = re.match(r"(\s*\+\s*)ROUTED(\s+)(Metal[2-5])(\s+\(.*)$", lines[index])
        if wire and signal:
            lines[index] = wire.group(1) + "FIXED" + wire.group(2) + "TopMetal1" + wire.group(4)
            open(args.out, "w").write("\n".join(lines))
            say(f"net {net}: first segment on line {index + 1} written as FIXED on TopMetal1: {args.out}")
            return
    fail("no routed signal net found")


# Draw two wide TopMetal2 lines 4 um apart
def tm2_lines(args):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(134, 0)
    top = layout.create_cell("tcon_chip")
    strap = layout.create_cell("tm2_strap")
    scale = 1000
    top.shapes(layer).insert(db.Box(0, 0, 200 * scale, 10 * scale))
    strap.shapes(layer).insert(db.Box(0, 0, 200 * scale, 10 * scale))
    top.insert(db.CellInstArray(strap.cell_index(), db.Trans(0, 14 * scale)))
    layout.write(args.out)
    say(f"two TopMetal2 lines 10 um wide and 200 um long, 4 um apart (one in a child cell): {args.out}")


# Add one small rectangle on a layer of a copy of a GDS, where that layer is empty
def gds_shape(args):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    layer = layout.layer(args.layer, args.datatype)
    side = round(args.size / layout.dbu)
    step = round(97.0 / layout.dbu)
    outline = top.bbox()
    centre = outline.center()
    for ring in range(1, 15):
        for dx in range(-ring, ring + 1):
            for dy in (-ring, ring) if abs(dx) != ring else range(-ring, ring + 1):
                x, y = centre.x + dx * step, centre.y + dy * step
                box = db.Box(x, y, x + side, y + side)
                if outline.contains(box.p1) and outline.contains(box.p2) \
                        and top.begin_shapes_rec_touching(layer, box.enlarged(side, side)).at_end():
                    top.shapes(layer).insert(box)
                    layout.write(args.out)
                    say(f"{args.size:g} um square on {args.layer}/{args.datatype} at ({x * layout.dbu:.3f}, "
                        f"{y * layout.dbu:.3f}) of {args.gds}: {args.out}")
                    return
    fail(f"no free spot on {args.layer}/{args.datatype} found in {args.gds}")


# Write a GDS again through KLayout, so that only its bytes change
def gds_copy(args):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    layout.write(args.out)
    with open(args.gds, "rb") as first, open(args.out, "rb") as second:
        while True:
            first_block, second_block = first.read(1 << 24), second.read(1 << 24)
            if first_block != second_block:
                break
            if not first_block:
                fail(f"{args.out} is byte for byte the same as {args.gds}")
    say(f"{args.gds} written again, bytes differ: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan-open")
    command.add_argument("--report", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_open)

    command = commands.add_parser("scan-lengths")
    command.add_argument("--report", required=True)
    command.add_argument("--chain", type=int, default=4)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_lengths)

    command = commands.add_parser("chain-splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--taker", type=int, default=0)
    command.add_argument("--donor", type=int, default=1)
    command.add_argument("--count", type=int, default=20)
    command.add_argument("--out", required=True)
    command.set_defaults(run=chain_splice)

    command = commands.add_parser("hold-buffers")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--master", default="sg13g2_dlygate4sd3_1")
    command.add_argument("--share", type=float, default=0.10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=hold_buffers)

    command = commands.add_parser("topmetal1")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=topmetal1)

    command = commands.add_parser("fixed-topmetal1")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=fixed_topmetal1)

    command = commands.add_parser("tm2-lines")
    command.add_argument("--out", required=True)
    command.set_defaults(run=tm2_lines)

    command = commands.add_parser("gds-shape")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", default="tcon_chip")
    command.add_argument("--layer", type=int, required=True)
    command.add_argument("--datatype", type=int, default=0)
    command.add_argument("--size", type=float, default=2.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gds_shape)

    command = commands.add_parser("gds-copy")
    command.add_argument("--gds", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gds_copy)

    args = parser.parse_args()
    try:
        args.run(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
