#!/usr/bin/env python3
"""Gated register groups against their clock's registers and the macros"""

import argparse
import csv
import fnmatch
import os
import re
import sys

COLUMNS = ["clock", "gate", "registers", "corner", "gate_clock_ps", "mean_ps", "ungated_mean_ps", "clock_mean_ps",
           "macro_mean_ps", "offset_ps", "macro_offset_ps", "lane_registers"]
NUMBERS = ["gate_clock_ps", "mean_ps", "clock_mean_ps", "offset_ps"]
MACRO_GROUPS = "u_builder.*,u_mc.*,u_stage.*,u_tile_ctrl.*,u_lookup_gate*"


def netlist_gates(path):
    """Return the clock gate instances of a netlist, without the escapes of their names."""
    gates = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*ICG\w+\s+\\?(\S+)\s*\(", line)
            if found:
                gates.add(found.group(1).replace("\\", ""))
    return gates


def main():
    parser = argparse.ArgumentParser(description="Hold each gated group's mean clock arrival to its clock's registers.")
    parser.add_argument("--arrivals", required=True, help="table of the gated groups' arrivals")
    parser.add_argument("--netlist", help="netlist whose every clock gate must have a group")
    parser.add_argument("--bound", type=float, default=36.0, help="ps either side of the clock's register mean")
    parser.add_argument("--lane-bound", type=float, default=15.0,
                        help="ps either side for a group that holds lane flops, the macros' reference")
    parser.add_argument("--macro-bound", type=float, default=15.0,
                        help="ps either side of the macros' mean for groups with paths to or from the macros")
    parser.add_argument("--macro-groups", default=MACRO_GROUPS, help="gate name patterns of those groups")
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
            if row["clock"] == "unresolved":
                print(f"gates: {args.arrivals}:{number}: the clock of {row['gate']} leads to no port", file=sys.stderr)
                return 1
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
                for key in ("macro_mean_ps", "macro_offset_ps"):
                    row[key] = float(row[key]) if row["clock"] == "clk" else None
                row["registers"] = int(row["registers"])
                row["lane_registers"] = int(row["lane_registers"])
            except (TypeError, ValueError):
                print(f"gates: {args.arrivals}:{number}: unreadable row for {row.get('gate')}", file=sys.stderr)
                return 1
            row["gate"] = row["gate"].replace("\\", "")
            rows.append(row)
    gates = {row["gate"] for row in rows}
    if not gates:
        print(f"gates: {args.arrivals} holds no gate", file=sys.stderr)
        return 1

    # Find every gate of the netlist in the table
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print(f"gates: missing netlist {args.netlist}", file=sys.stderr)
            return 1
        expected = netlist_gates(args.netlist)
        missing = sorted(expected - gates)
        if not expected or missing:
            print(f"gates: {len(expected)} gates in {args.netlist}, {len(missing)} without a group: {missing[:5]}",
                  file=sys.stderr)
            return 1

    # Compare each group with its clock's registers and the macros
    patterns = [pattern for pattern in args.macro_groups.split(",") if pattern]
    worst = 0.0
    missed = 0
    for row in sorted(rows, key=lambda row: (row["corner"], row["clock"], row["gate"])):
        bound = args.lane_bound if row["lane_registers"] else args.bound
        verdicts = [abs(row["offset_ps"]) <= bound]
        text = f"{row['offset_ps']:+6.1f} from {row['clock_mean_ps']:6.1f} (bound {bound:g})"
        if row["clock"] == "clk" and any(fnmatch.fnmatchcase(row["gate"], pattern) for pattern in patterns):
            verdicts.append(abs(row["macro_offset_ps"]) <= args.macro_bound)
            text += f", {row['macro_offset_ps']:+6.1f} from the macros (bound {args.macro_bound:g})"
        verdict = "met" if all(verdicts) else "missed"
        missed += verdict == "missed"
        worst = max(worst, abs(row["offset_ps"]))
        print(f"gates: {row['corner']}: {row['clock']:4s} {row['gate']:48s} {row['registers']:5d} registers, "
              f"gate {row['gate_clock_ps']:6.1f} ps, depth {row['mean_ps'] - row['gate_clock_ps']:5.1f} ps, "
              f"mean {row['mean_ps']:6.1f} ps, {text}: {verdict}")

    print(f"gates: {len(gates)} gates, worst offset {worst:.1f} ps, {missed} groups over a bound")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
