#!/usr/bin/env python3
# Mode constraints at a grade's core period

import argparse
import re
import sys
from pathlib import Path

# Each setting is made exactly once in the constraints, at release 1.2's period
SETTINGS = {
    "clocks.sdc": re.compile(r"^(\s*set clk_period )8\.333(\s*)$", re.M),
    "crossings.sdc": re.compile(r"^(set crossing_bound )8\.333(\s*)$", re.M),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the mode constraints with clk at another period")
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    sources = sorted(arguments.source.glob("*.sdc"))
    if not sources:
        print(f"grade_constraints: no constraints in {arguments.source}")
        return 1
    arguments.out.mkdir(parents=True, exist_ok=True)
    value = f"{arguments.period:.3f}"

    # Copy every file, changing the two settings
    failed = False
    for name in SETTINGS:
        if not (arguments.source / name).is_file():
            print(f"grade_constraints: {name} is missing from {arguments.source}")
            failed = True
    for source in sources:
        text = source.read_text()
        pattern = SETTINGS.get(source.name)
        if pattern:
            text, count = pattern.subn(lambda match: match[1] + value + match[2], text)
            print(f"grade_constraints: {source.name}: {count} substitution(s) to {value}")
            if count != 1:
                print(f"grade_constraints: {source.name} has {count} settings to change, not 1")
                failed = True
        (arguments.out / source.name).write_text(text)
    if failed:
        print("grade_constraints: FAIL")
        return 1
    print(f"grade_constraints: {len(sources)} files in {arguments.out}, clk at {value} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
