#!/usr/bin/env python3
"""Recovered layout against the ECO layout, each on its own extraction"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_figures(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing figures {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unreadable line")
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable value") from None
    return figures


def setting(path, name):
    with open(os.path.join(ROOT, path)) as handle:
        found = re.search(rf"^set {name} ([-0-9.]+)", handle.read(), re.M)
    if not found:
        raise ValueError(f"no {name} in {path}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Hold the recovered layout's extracted slack to the stage's floors.")
    parser.add_argument("--before", required=True, help="figures of the ECO layout's extraction")
    parser.add_argument("--after", required=True, help="figures of the recovered layout's extraction")
    parser.add_argument("--stage", required=True, help="figures of the recovery stage")
    args = parser.parse_args()

    # Read the figures and the floors
    try:
        before, after, stage = read_figures(args.before), read_figures(args.after), read_figures(args.stage)
        setup_floor = setting("flow/settings.tcl", "recovery_floor")
        hold_floor = setting("flow/hold_repair.tcl", "hold_margin")
        pairs = {name: (before[name], after[name]) for name in ("setup_ss_wns", "hold_ff_wns")}
        violations = stage["router_violations"]
        changed = stage["changed_cells"]
    except (ValueError, KeyError) as error:
        print(f"recovery: {error}", file=sys.stderr)
        return 1

    # Compare each side with its floor
    # The floor of a side is its floor in the stage or the ECO layout's own
    # slack, whichever is lower.
    missed = 0
    for name, floor in (("setup_ss_wns", setup_floor), ("hold_ff_wns", hold_floor)):
        old, new = pairs[name]
        bound = min(old, floor)
        verdict = "met" if new >= bound else "missed"
        missed += verdict == "missed"
        print(f"recovery: {name} {old:+.1f} ps before, {new:+.1f} ps after, at least {bound:+.1f}: {verdict}")
    print(f"recovery: {changed:.0f} cells changed, {violations:.0f} router violations")
    if violations:
        missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
