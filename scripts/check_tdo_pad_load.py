#!/usr/bin/env python3
"""TDO pad load against the tri-state pad's delay tables, from a sign-off run."""

import argparse
import json
import os
import re
import sys

PAD_PIN = "u_pad_jtag_tdo.u_cell/pad"
PAD_CELL = "sg13g2_IOPadTriOut30mA"
BOARD_LOAD_FF = 10000.0
TOLERANCE_FF = 0.5
IO_LIBERTY = {
    "slow_1p08V_125C": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "typ_1p20V_25C": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast_1p32V_m40C": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
}
MODES = ["func", "mbist", "tap", "shift", "capture"]


def fail(message):
    print(f"tdo_pad_load: FAIL {message}")
    sys.exit(1)


def group_body(text, start):
    """Return the text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail(f"unbalanced braces after offset {start}")


def pad_pin_figures(liberty_path):
    """Own capacitance of the pad pin and the largest load its tables reach, both in fF."""
    with open(liberty_path) as handle:
        text = handle.read()
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % PAD_CELL, text)
    if not match:
        fail(f"no cell {PAD_CELL} in {liberty_path}")
    cell = group_body(text, match.end())
    match = re.search(r"\bpin\s*\(\s*\"?pad\"?\s*\)", cell)
    if not match:
        fail(f"no pin pad in {PAD_CELL} of {liberty_path}")
    pin = group_body(cell, match.end())
    capacitances = [float(value) for value in
                    re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)\s*;", pin)]
    loads = []
    for values in re.findall(r"\bindex_2\s*\(\s*\"([^\"]+)\"\s*\)", pin):
        loads.extend(float(value) for value in values.split(","))
    if not capacitances or not loads:
        fail(f"{liberty_path}: pad pin of {PAD_CELL} has no capacitance or no table index")
    return max(capacitances) * 1000.0, max(loads) * 1000.0


def reported_load(report_path):
    """The TDO pad pin's load in fF from a sign-off capacitance report."""
    if not os.path.isfile(report_path):
        fail(f"missing report {report_path}")
    loads = []
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == PAD_PIN:
                if len(fields) < 3:
                    fail(f"{report_path}: unreadable line: {line.strip()}")
                try:
                    loads.append(float(fields[2]))
                except ValueError:
                    fail(f"{report_path}: unreadable line: {line.strip()}")
    if not loads:
        fail(f"{report_path}: no line for {PAD_PIN}")
    return max(loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, holding report.json and timing/")
    parser.add_argument("--liberty-dir", required=True, help="the kit's I/O Liberty folder")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    electrical = report.get("checks", {}).get("electrical")
    if not electrical or not electrical.get("items"):
        fail(f"{report_path} has no electrical items")

    # Every capacitance item passes, or fails on the TDO pad alone
    judged = 0
    pattern = re.compile(r"^1 pins over; worst %s ([0-9.e+]+) fF \(at most ([0-9.e+]+)\)$"
                         % re.escape(PAD_PIN))
    seen = set()
    for item in electrical["items"]:
        name = item.get("name", "")
        if not name.startswith("capacitance/"):
            continue
        parts = name.split("/")
        if len(parts) != 3 or parts[1] not in MODES or parts[2] not in IO_LIBERTY:
            fail(f"unexpected item {name}")
        seen.add((parts[1], parts[2]))
        if item.get("status") == "pass":
            print(f"tdo_pad_load: {name}: passed in the sign-off")
            continue
        if not pattern.match(item.get("text", "")):
            fail(f"{name} fails on more than the TDO pad: {item.get('text')}")
        mode, corner = parts[1], parts[2]
        own, reach = pad_pin_figures(os.path.join(args.liberty_dir, IO_LIBERTY[corner]))
        load = reported_load(os.path.join(args.run, "timing", mode, corner, "max_capacitance.rpt"))
        board = load - own
        if board > reach + TOLERANCE_FF:
            fail(f"{name}: board load {board:.1f} fF beyond the tables' {reach:.1f} fF")
        if board < BOARD_LOAD_FF - TOLERANCE_FF:
            fail(f"{name}: board load {board:.1f} fF below the specified {BOARD_LOAD_FF:.0f} fF")
        print(f"tdo_pad_load: {name}: load {load:.1f} fF = board {board:.1f} fF + pad pin {own:.1f} fF;"
              f" tables reach {reach:.1f} fF")
        judged += 1
    missing = [f"{mode}/{corner}" for mode in MODES for corner in IO_LIBERTY if (mode, corner) not in seen]
    if missing:
        fail(f"no capacitance item for {', '.join(missing)}")
    print(f"tdo_pad_load: PASS, {judged} items over on the TDO pad's own capacitance alone")


if __name__ == "__main__":
    main()
