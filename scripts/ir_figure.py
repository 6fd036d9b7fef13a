#!/usr/bin/env python3
"""Static IR drop at 1.25 times the heavier workload's power."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_REPORT = ROOT / os.environ.get("BUILD", "build") / "signoff/tcon/report.json"

POWER_MARGIN = 1.25
LIMIT_PCT = 2.0


def say(text):
    print(f"ir_figure: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read the sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot parse {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        fail(f"{path} has no figures or checks")
    return report


def figure(report, path, check, name):
    """A figure of the report, from its own check where it has one, else from the run's list."""
    section = report["checks"].get(check)
    value = None
    if isinstance(section, dict) and isinstance(section.get("figures"), dict) and name in section["figures"]:
        value = section["figures"][name]
        value = value.get("value") if isinstance(value, dict) else value
    elif name in report["figures"]:
        value = report["figures"][name]
    if not number(value):
        status = section.get("status") if isinstance(section, dict) else "not run"
        fail(f"{path} has no figure {name} (the {check} check: {status})")
    return float(value)


def workload(report):
    """The run and mode that gave the power, as the power check states them."""
    section = report["checks"].get("power")
    for item in section.get("items", []) if isinstance(section, dict) else []:
        if isinstance(item, dict) and item.get("name") == "total":
            match = re.search(r"on the run (.+?), mode (\S+?),", str(item.get("text", "")))
            if match:
                return match.group(1), match.group(2)
    return None, None


def net_drops(report, path, worst_pct):
    """Each supply net's drop in % of its supply, from the items drop/NET of the ir check."""
    section = report["checks"].get("ir")
    drops = {}
    for item in section.get("items", []) if isinstance(section, dict) else []:
        name = str(item.get("name", "")) if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) % \(at most", str(item.get("text", "")))
        if item.get("status") == "error" or not match:
            fail(f"{path}: {name} holds no drop: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        say(f"{path}: no drop per supply net, so ir_drop_pct stands for every rail")
        return {"every rail": worst_pct}
    if not math.isclose(max(drops.values()), worst_pct, rel_tol=1e-3, abs_tol=1e-4):
        fail(f"{path}: the worst net's drop {max(drops.values()):g}% disagrees with ir_drop_pct {worst_pct:g}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", default=str(DEFAULT_REPORT),
                        help="sign-off report.json of the functional workload's run")
    other = parser.add_mutually_exclusive_group()
    other.add_argument("--mbist-power-mw", type=float, help="power of the MBIST run, in mW")
    other.add_argument("--mbist-report", help="sign-off report.json of the MBIST run")
    other.add_argument("--mbist-measured-separately", action="store_true",
                       help="judge the functional workload alone, since MBIST is measured elsewhere")
    args = parser.parse_args()

    # Read the functional run
    say(f"reading {args.report}")
    report = read_report(args.report)
    runs = {"functional": {"path": args.report, "report": report}}

    # Read the MBIST run
    if args.mbist_report:
        say(f"reading {args.mbist_report}")
        runs["MBIST"] = {"path": args.mbist_report, "report": read_report(args.mbist_report)}
    elif args.mbist_power_mw is not None:
        if not number(args.mbist_power_mw) or args.mbist_power_mw <= 0:
            fail(f"--mbist-power-mw must be a power above 0, not {args.mbist_power_mw}")
        runs["MBIST"] = {"path": "--mbist-power-mw", "power_mw": args.mbist_power_mw}

    # Take each run's power
    for name, run in runs.items():
        if "report" in run:
            run["power_mw"] = figure(run["report"], run["path"], "power", "power_mw")
            if run["power_mw"] <= 0:
                fail(f"{run['path']}: power_mw is {run['power_mw']:g}")
            bench_run, mode = workload(run["report"])
            stated = f"run {bench_run}, mode {mode}" if mode else "run and mode not stated"
            say(f"{name} workload: {run['power_mw']:.4g} mW ({stated}, from {run['path']})")
            if mode and (mode == "mbist") != (name == "MBIST"):
                fail(f"{run['path']} gives the power of mode {mode}, which is not the {name} workload")
        else:
            say(f"{name} workload: {run['power_mw']:.4g} mW (from {run['path']})")

    # Pick the heavier workload
    if "MBIST" in runs:
        heavier, lighter = sorted(runs, key=lambda name: runs[name]["power_mw"], reverse=True)
        if runs[heavier]["power_mw"] == runs[lighter]["power_mw"]:
            say(f"heavier workload: neither, both draw {runs[heavier]['power_mw']:.4g} mW")
        else:
            say(f"heavier workload: {heavier}, {runs[heavier]['power_mw']:.4g} mW against "
                f"{runs[lighter]['power_mw']:.4g} mW for {lighter}")
    elif args.mbist_measured_separately:
        heavier = "functional"
        say("only the functional workload's power is available. MBIST power is NOT judged here: "
            "--mbist-measured-separately states that it is measured separately, and the functional "
            "workload is taken as the heavier one")
    else:
        fail("only the functional workload's power is available, so the heavier workload is unknown: "
             "give --mbist-power-mw or --mbist-report, or --mbist-measured-separately where MBIST is "
             "measured elsewhere")
    target_mw = POWER_MARGIN * runs[heavier]["power_mw"]
    say(f"target: {POWER_MARGIN:g} x {runs[heavier]['power_mw']:.4g} mW = {target_mw:.4g} mW")

    # Pick the run whose drop is scaled
    # The heavier run's own drop is taken where its report has one. Otherwise the functional drop is
    # scaled by the power ratio, because a static drop is proportional to the current.
    measured = runs[heavier]
    if "report" not in measured or ("ir" not in measured["report"]["checks"]
                                    and "ir_drop_pct" not in measured["report"]["figures"]):
        if heavier != "functional":
            say(f"the {heavier} run has no IR drop figures, so the functional drop is scaled to its power")
        measured = runs["functional"]
    report, path = measured["report"], measured["path"]

    # Scale its drop on each rail to the target power
    worst_pct = figure(report, path, "ir", "ir_drop_pct")
    worst_mv = figure(report, path, "ir", "ir_drop_mv")
    if worst_pct < 0 or worst_mv < 0:
        fail(f"{path}: negative drop figures")
    if worst_pct > 0:
        say(f"worst drop of {path}: {worst_pct:.4g}% ({worst_mv:.4g} mV, so a supply of "
            f"{worst_mv / worst_pct / 10:.4g} V)")
    scale = target_mw / measured["power_mw"]
    results = []
    for net, drop in net_drops(report, path, worst_pct).items():
        scaled = drop * scale
        results.append((scaled, net))
        say(f"  {net}: {drop:.4g}% at {measured['power_mw']:.4g} mW, {scaled:.4g}% at {target_mw:.4g} mW "
            f"(x {scale:.4g}, limit {LIMIT_PCT:g}%)")

    # Judge the worst rail
    worst, net = max(results)
    say(f"worst: {worst:.4g}% of the supply on {net} at {POWER_MARGIN:g} times the {heavier} "
        f"workload's power (limit {LIMIT_PCT:g}%)")
    if worst > LIMIT_PCT:
        fail(f"the static drop of {worst:.4g}% exceeds {LIMIT_PCT:g}% of the supply")
    say("PASS")


if __name__ == "__main__":
    main()
