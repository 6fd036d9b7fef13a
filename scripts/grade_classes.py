#!/usr/bin/env python3
# Path classes of a grade's timing

import argparse
import json
import math
import re
import sys
from pathlib import Path

FIELDS = ["mode", "corner", "period", "delay", "role", "group", "start", "end", "start_clock",
          "end_clock", "slack", "arrival", "required", "launch_latency", "capture_latency", "cell",
          "wire", "stages"]
NUMBERS = ["slack", "arrival", "required", "cell", "wire"]
MACRO = re.compile(r"^(?P<inst>u_core\.(?:u_\w+\.)*u_(?P<name>\w+)\.g_(?P<size>\d+x\d+)\.u_macro)/(?P<pin>\w+)(\[\d+\])?$")
FUNCTION_PINS = {"A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM", "A_CLK", "A_DLY"}
SIZES = ["256x48", "512x16", "512x32", "512x64"]
MACROS = ["degamma_ram", "field_ram", "spread_ram", "recip_ram", "panel_ram", "stats_ram0",
          "stats_ram1", "coef_ram0", "coef_ram1", "iter_ram0", "iter_ram1"]
SYNCHRONIZED_RESETS = ("u_core.u_core_reset.", "u_core.u_solver_reset.")
PIXEL_RESETS = ("u_core.u_pix_reset.", "u_core.u_vid_pix_reset.")
CLASSES = ([f"SRAM read {size}" for size in SIZES]
           + [f"SRAM inputs {name}" for name in MACROS]
           + ["Scan data (SCD, SCE)", "Reset rst_n", "Reset, synchronized core and solver", "Reset, pixel path",
              "Reset, other asynchronous", "MBIST", "LED link (led_clk)", "Crossing bounds",
              "Solver MAC", "Compensation", "Statistics", "I/O ports", "Rest"])
MODES = ["func", "mbist", "tap"]


class Unparsed(Exception):
    pass


def parse_line(line, number, source):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != len(FIELDS):
        raise Unparsed(f"{source}:{number}: {len(fields)} fields, not {len(FIELDS)}: {line.strip()[:120]}")
    row = dict(zip(FIELDS, fields))
    for name in NUMBERS:
        try:
            row[name] = float(row[name])
        except ValueError:
            raise Unparsed(f"{source}:{number}: {name} is not a number: {row[name]!r}")
        if not math.isfinite(row[name]):
            raise Unparsed(f"{source}:{number}: {name} is not a finite number: {row[name]}")
    for name in ["launch_latency", "capture_latency"]:
        try:
            row[name] = float(row[name]) if row[name] != "" else None
        except ValueError:
            raise Unparsed(f"{source}:{number}: {name} is not a number: {row[name]!r}")
    if row["delay"] not in ("max", "min"):
        raise Unparsed(f"{source}:{number}: delay {row['delay']!r} is neither max nor min")
    if not row["start"] or not row["end"]:
        raise Unparsed(f"{source}:{number}: no startpoint or endpoint")
    return row


def read_paths(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            raise Unparsed(f"{path}:1: header {header[:4]}... is not the grade timing header")
        for number, line in enumerate(file, start=2):
            if line.strip():
                rows.append(parse_line(line, number, path))
    for delay in ("max", "min"):
        if not any(row["delay"] == delay for row in rows):
            raise Unparsed(f"{path}: no {delay} path")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def under(pin, prefixes):
    return pin.startswith(prefixes)


def macro_of(pin, path):
    if ".u_macro/" not in pin:
        return None
    match = MACRO.match(pin)
    if not match or match["name"] not in MACROS or match["size"] not in SIZES:
        raise Unparsed(f"{path}: macro pin {pin} matches no known macro")
    return match


def classify(row, path="paths"):
    start, end = row["start"], row["end"]
    role = row["role"]
    start_macro = macro_of(start, path)
    end_macro = macro_of(end, path)
    owner = end if instance(end) and not end_macro else start

    # Scan links, then resets: a reset that feeds a data pin still belongs to its distribution
    if end.endswith(("/SCD", "/SCE")):
        return "Scan data (SCD, SCE)"
    asynchronous = role in ("recovery", "removal")
    if start == "rst_n":
        return "Reset rst_n"
    if under(start, SYNCHRONIZED_RESETS):
        return "Reset, synchronized core and solver"
    if under(start, PIXEL_RESETS) or under(end, PIXEL_RESETS):
        return "Reset, pixel path"
    if asynchronous:
        return "Reset, other asynchronous"

    # Macros, with the BIST port counted as MBIST
    if start_macro and start_macro["pin"].startswith("A_DOUT"):
        return f"SRAM read {start_macro['size']}"
    if end_macro:
        if end_macro["pin"].startswith("A_BIST"):
            return "MBIST"
        if end_macro["pin"] not in FUNCTION_PINS:
            raise Unparsed(f"{path}: macro pin {end} is neither a function nor a BIST input")
        return f"SRAM inputs {end_macro['name']}"
    if under(start, ("u_core.u_mbist.",)) or under(end, ("u_core.u_mbist.",)):
        return "MBIST"

    # Clocks, then the blocks by endpoint
    if "led_clk" in (row["start_clock"], row["end_clock"]):
        return "LED link (led_clk)"
    if row["group"] == "path delay":
        return "Crossing bounds"
    for prefix, name in (("u_core.u_solver.u_mac.", "Solver MAC"),
                         ("u_core.u_compensate.", "Compensation"),
                         ("u_core.u_zone_stats.", "Statistics")):
        if owner.startswith(prefix):
            return name
    if not instance(start) or not instance(end):
        return "I/O ports"
    return "Rest"


def module(row):
    owner = row["end"] if instance(row["end"]) else row["start"]
    parts = owner.split(".")
    for prefix, name in (("scan_lockup_", "scan lockup latches"), ("spare_", "spare flops")):
        if owner.startswith(prefix):
            return name
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0].split("/")[0]
    depth = 3 if parts[1] == "u_solver" and parts[2].startswith("u_") and "/" not in parts[2] else 2
    return ".".join(parts[:depth]).split("/")[0]


def summarize(rows, key=classify):
    """Worst slack, failing endpoints and the worst row, by class and delay."""
    table = {}
    for row in rows:
        entry = table.setdefault((key(row), row["delay"]), {"worst": None, "failing": set(), "count": 0})
        entry["count"] += 1
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
        if row["slack"] < 0:
            entry["failing"].add(row["end"])
    return table


def command_worst(arguments):
    rows = read_paths(arguments.paths)
    for (name, delay), entry in sorted(summarize(rows).items()):
        row = entry["worst"]
        print(f"{name}\t{delay}\t{row['start']}\t{row['end']}")
    return 0


# Break down a path from its JSON report
def breakdown(check):
    clock_path = check.get("source_clock_path") or []
    target_path = check.get("target_clock_path") or []
    data = check["source_path"]
    launch_edge = clock_path[0]["arrival"] if clock_path else 0.0
    launch_latency = clock_path[-1]["arrival"] - launch_edge if clock_path else 0.0
    cell = wire = 0.0
    for before, point in zip(data, data[1:]):
        step = point["arrival"] - before["arrival"]
        if "capacitance" in point:
            cell += step
        else:
            wire += step
    first = data[0]["arrival"] - launch_edge - launch_latency
    capture_latency = target_path[-1]["arrival"] - target_path[0]["arrival"] if target_path else 0.0
    cells = sum(1 for point in data[1:] if "capacitance" in point)
    hold_cells = sum(1 for point in data[1:] if "capacitance" in point and "dlygate" in point.get("cell", ""))
    return {
        "start": check["startpoint"], "end": check["endpoint"], "slack": check["slack"] * 1e9,
        "launch": launch_latency * 1e9, "capture": capture_latency * 1e9, "first": first * 1e9,
        "cell": cell * 1e9, "wire": wire * 1e9, "cells": cells, "delay_cells": hold_cells,
        "arrival": check["data_arrival_time"] * 1e9, "required": check["required_time"] * 1e9,
        "crpr": check.get("crpr", 0.0) * 1e9, "margin": check.get("margin", 0.0) * 1e9,
    }


def read_worst(path):
    try:
        entries = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Unparsed(f"{path}: {error}")
    result = {}
    for entry in entries:
        checks = entry.get("report", {}).get("checks", [])
        if not checks or "source_path" not in checks[0]:
            raise Unparsed(f"{path}: no path reported for {entry.get('class')}")
        result[(entry["class"], entry["delay"])] = breakdown(checks[0])
    return result


def cell(entry):
    if entry is None:
        return "", ""
    return f"{entry['worst']['slack']:+.3f}", str(len(entry["failing"]))


def rst_table(title, header, body, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def command_table(arguments):
    out = Path(arguments.out)
    periods = arguments.periods
    checks = [("setup", "slow", "max"), ("hold", "slow", "min"), ("hold", "fast", "min")]
    sections = []
    failing_total = {}
    summary = {}
    worst = {}
    rows_by_run = {}
    for period in periods:
        for mode in MODES:
            for corner in ("slow", "fast"):
                folder = out / period
                rows = read_paths(folder / f"{mode}.{corner}.paths.tsv")
                for row in rows:
                    if row["mode"] != mode or row["corner"] != corner or row["period"] != period:
                        raise Unparsed(f"{folder}/{mode}.{corner}.paths.tsv holds {row['mode']} at "
                                       f"{row['corner']}, clk {row['period']}")
                rows_by_run[(period, mode, corner)] = rows
                summary[(period, mode, corner)] = summarize(rows)
                worst[(period, mode, corner)] = read_worst(folder / f"{mode}.{corner}.worst.json")
                print(f"grade_classes: {period} ns {mode} {corner}: {len(rows)} paths")

    # Classes by mode and check
    for period in periods:
        for mode in MODES:
            body = []
            for name in CLASSES:
                line = [name]
                for check, corner, delay in checks:
                    entry = summary[(period, mode, corner)].get((name, delay))
                    line.extend(cell(entry))
                    if entry:
                        failing_total.setdefault((period, check, corner), set()).update(
                            f"{mode}:{end}" for end in entry["failing"])
                if any(value for value in line[1:]):
                    body.append(line)
            header = ["Class", "Setup slow (ns)", "Fails", "Hold slow (ns)", "Fails", "Hold fast (ns)", "Fails"]
            sections.append(rst_table(f"{mode}, clk {period} ns", header, body, [34, 11, 7, 11, 7, 11, 7]))

    # The rest by module, in the functional mode
    for period in periods:
        body = []
        rest = [row for row in rows_by_run[(period, "func", "slow")] + rows_by_run[(period, "func", "fast")]
                if classify(row) == "Rest"]
        by_module = {}
        for row in rest:
            key = (module(row), row["delay"], row["corner"])
            entry = by_module.setdefault(key, {"worst": None, "failing": set()})
            if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
                entry["worst"] = row
            if row["slack"] < 0:
                entry["failing"].add(row["end"])
        for name in sorted({key[0] for key in by_module}):
            line = [name]
            for check, corner, delay in checks:
                line.extend(cell(by_module.get((name, delay, corner))))
            body.append(line)
        header = ["Module (endpoint)", "Setup slow (ns)", "Fails", "Hold slow (ns)", "Fails", "Hold fast (ns)", "Fails"]
        sections.append(rst_table(f"Rest by module, func, clk {period} ns", header, body, [34, 11, 7, 11, 7, 11, 7]))

    # SRAM clock lead, per macro, from the read paths at the slow corner
    for period in periods:
        body = []
        for name in MACROS:
            reads = [row for row in rows_by_run[(period, "func", "slow")] if row["delay"] == "max"
                     and row["start"].startswith("u_core.") and f".u_{name}.g_" in row["start"]
                     and "/A_DOUT" in row["start"]]
            inputs = [row for row in rows_by_run[(period, "func", "slow")] if row["delay"] == "max"
                      and f".u_{name}.g_" in row["end"] and classify(row).startswith("SRAM inputs")]
            if not reads or not inputs:
                raise Unparsed(f"no read or input paths of {name} at {period} ns")
            leads = [row["capture_latency"] - row["launch_latency"] for row in reads
                     if row["launch_latency"] is not None and row["capture_latency"] is not None]
            costs = [row["launch_latency"] - row["capture_latency"] for row in inputs
                     if row["launch_latency"] is not None and row["capture_latency"] is not None]
            worst_read = min(reads, key=lambda row: row["slack"])
            worst_input = min(inputs, key=lambda row: row["slack"])
            size = MACRO.match(worst_read["start"])["size"]
            # An earlier A_CLK adds to every read slack what it takes from every input slack
            extra = max(0.0, -worst_read["slack"])
            body.append([name, size, f"{worst_read['launch_latency']:.3f}",
                         f"{min(leads):.3f} to {max(leads):.3f}", f"{worst_read['slack']:+.3f}",
                         str(sum(1 for row in reads if row["slack"] < 0)),
                         f"{worst_input['slack']:+.3f}", str(sum(1 for row in inputs if row["slack"] < 0)),
                         f"{min(costs):.3f} to {max(costs):.3f}", f"{extra:.3f}",
                         f"{worst_input['slack'] - extra:+.3f}"])
        header = ["Macro", "Size", "A_CLK late (ns)", "Lead over read flops (ns)", "Read setup (ns)",
                  "Fails", "Input setup (ns)", "Fails", "Input launch minus A_CLK (ns)",
                  "Extra lead to close reads (ns)", "Input setup after it (ns)"]
        sections.append(rst_table(f"SRAM clock lead, func, slow, clk {period} ns", header, body))

    # Worst path of each class
    for period in periods:
        for mode in MODES:
            body = []
            for name in CLASSES:
                for check, corner, delay in checks:
                    path = worst[(period, mode, corner)].get((name, delay))
                    if path is None:
                        continue
                    body.append([f"{name}, {check} {corner}", f"{path['slack']:+.3f}",
                                 f"{path['start']} to {path['end']}", f"{path['launch']:.3f}",
                                 f"{path['capture']:.3f}", f"{path['first']:.3f}", f"{path['cell']:.3f}",
                                 f"{path['wire']:.3f}", f"{path['cells']} ({path['delay_cells']})"])
            header = ["Class and check", "Slack (ns)", "Path", "Launch clock (ns)", "Capture clock (ns)",
                      "Launch arc or input delay (ns)", "Cells (ns)", "Wire (ns)", "Cells (delay cells)"]
            sections.append(rst_table(f"Worst paths, {mode}, clk {period} ns", header, body))

    # Totals
    body = []
    for period in periods:
        for check, corner, delay in checks:
            worst_slack = min(entry["worst"]["slack"] for mode in MODES
                              for (name, kind), entry in summary[(period, mode, corner)].items() if kind == delay)
            body.append([period, f"{check} {corner}", f"{worst_slack:+.3f}",
                         str(len(failing_total.get((period, check, corner), set())))])
    sections.insert(0, rst_table("Totals over func, mbist and tap", ["clk (ns)", "Check", "Worst (ns)",
                                                                       "Failing endpoints (mode, pin)"], body))
    (out / "classes.rst").write_text("\n".join(sections))
    print("\n".join(sections))
    print(f"grade_classes: tables in {out / 'classes.rst'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Path classes of a grade's timing")
    commands = parser.add_subparsers(dest="command", required=True)
    worst = commands.add_parser("worst", help="worst path of each class in one run's paths")
    worst.add_argument("paths")
    table = commands.add_parser("table", help="class tables over every period, mode and corner")
    table.add_argument("out")
    table.add_argument("periods", nargs="+")
    arguments = parser.parse_args()
    try:
        return {"worst": command_worst, "table": command_table}[arguments.command](arguments)
    except (Unparsed, OSError) as error:
        print(f"grade_classes: {error}", file=sys.stderr)
        print("grade_classes: FAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
