#!/usr/bin/env python3
"""Gated register groups against the ungated registers"""

import argparse
import csv
import os
import sys

COLUMNS = ["clock", "gate", "registers", "corner", "gate_clock_ps", "mean_ps", "ungated_mean_ps", "offset_ps",
           "lane_registers"]


def main():
    parser = argparse.ArgumentParser(description="Hold each gated group's mean clock arrival to its clock's ungated registers.")
    parser.add_argument("--arrivals", required=True, help="table of the gated groups' arrivals")
    parser.add_argument("--bound", type=float, default=36.0, help="ps either side of the ungated registers' mean")
    parser.add_argument("--lane-bound", type=float, default=15.0,
                        help="ps either side for a group that holds lane flops, the macros' reference")
    parser.add_argument("--gates", type=int, default=1, help="least number of gates expected")
    args = parser.parse_args()

    # Read the groups
    if not os.path.isfile(args.arrivals):
        print(f"gates: missing input {args.arrivals}", file=sys.stderr)
        return 1
    rows = []
    with open(args.arrivals) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            print(f"gates: {args.arrivals} has columns {reader.fieldnames}", file=sys.stderr)
            return 1
        for number, row in enumerate(reader, 2):
            try:
                for key in ("gate_clock_ps", "mean_ps", "ungated_mean_ps", "offset_ps"):
                    row[key] = float(row[key])
                row["registers"] = int(row["registers"])
                row["lane_registers"] = int(row["lane_registers"])
            except (TypeError, ValueError):
                print(f"gates: {args.arrivals}:{number}: unreadable row for {row.get('gate')}", file=sys.stderr)
                return 1
            rows.append(row)
    gates = {row["gate"] for row in rows}
    if len(gates) < args.gates:
        print(f"gates: {len(gates)} gates in {args.arrivals}, expected at least {args.gates}", file=sys.stderr)
        return 1

    # Compare each group with its clock's ungated registers
    worst = 0.0
    missed = 0
    for row in sorted(rows, key=lambda row: (row["corner"], row["clock"], row["gate"])):
        bound = args.lane_bound if row["lane_registers"] else args.bound
        verdict = "met" if abs(row["offset_ps"]) <= bound else "missed"
        missed += verdict == "missed"
        worst = max(worst, abs(row["offset_ps"]))
        print(f"gates: {row['corner']}: {row['clock']:5s} {row['gate']:44s} {row['registers']:5d} registers, "
              f"gate {row['gate_clock_ps']:6.1f} ps, mean {row['mean_ps']:6.1f} ps, "
              f"{row['offset_ps']:+6.1f} from {row['ungated_mean_ps']:6.1f}, bound {bound:g}: {verdict}")

    print(f"gates: {len(gates)} gates, worst offset {worst:.1f} ps, {missed} groups over their bound")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
