#!/usr/bin/env python3
"""Macro clock against the lane flops"""

import argparse
import csv
import os
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the macros' clock arrival to the lane flops' mean.")
    parser.add_argument("--arrivals", required=True, help="table of kind, pin, corner and arrival in ps")
    parser.add_argument("--window", type=float, default=15.0, help="ps either side of the lane flops' mean")
    args = parser.parse_args()

    # Read the arrivals
    if not os.path.isfile(args.arrivals):
        print(f"clock: missing input {args.arrivals}", file=sys.stderr)
        return 1
    arrivals = {}
    with open(args.arrivals) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames != ["kind", "pin", "corner", "arrival_ps"]:
            print(f"clock: {args.arrivals} has columns {rows.fieldnames}", file=sys.stderr)
            return 1
        for number, row in enumerate(rows, 2):
            try:
                value = float(row["arrival_ps"])
            except (TypeError, ValueError):
                print(f"clock: {args.arrivals}:{number}: no clock arrives at {row['pin']}", file=sys.stderr)
                return 1
            arrivals.setdefault(row["corner"], {}).setdefault(row["kind"], {})[row["pin"]] = value
    if not arrivals:
        print(f"clock: {args.arrivals} holds no arrival", file=sys.stderr)
        return 1

    # Compare each macro with the lane flops
    worst = 0.0
    for corner, kinds in sorted(arrivals.items()):
        lanes, macros = kinds.get("lane", {}), kinds.get("macro", {})
        if not lanes or not macros:
            print(f"clock: {corner} has {len(lanes)} lane flops and {len(macros)} macros", file=sys.stderr)
            return 1
        mean = statistics.fmean(lanes.values())
        print(f"clock: {corner}: {len(lanes)} lane flops, insertion delay {mean:.1f} ps "
              f"({min(lanes.values()):.1f} to {max(lanes.values()):.1f})")
        for pin, value in sorted(macros.items()):
            offset = value - mean
            worst = max(worst, abs(offset))
            print(f"clock: {corner}: {pin:40s} {value:7.1f} ps, {offset:+6.1f} from the lane flops")

    verdict = "met" if worst <= args.window else "missed"
    print(f"clock: macros within {worst:.1f} ps of the lane flops, at most {args.window:g}: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
