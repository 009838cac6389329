#!/usr/bin/env python3
"""Stream beats by reset segment"""

import argparse
import os
import re
import sys

PORTS = ("node", "point", "context")
LINE = {
    "node": re.compile(r"node (\d+) ([01xz]) ([0-9a-fxzXZ]{2}) ([0-9a-fxzXZ]{80})$"),
    "point": re.compile(r"point (\d+) ([0-9a-fxzXZ]{14})$"),
    "context": re.compile(r"context (\d+) ([01xz]) ([0-9a-fxzXZ]{2}) ([0-9a-fxzXZ]{112})$"),
    "reset": re.compile(r"reset (\d+) (\d+)$"),
    "end": re.compile(r"end (\d+)$"),
}


class TraceError(Exception):
    pass


def read_trace(path):
    if not os.path.isfile(path):
        raise TraceError(f"missing trace {path}")
    segments = [{port: [] for port in PORTS}]
    resets = []
    edges = None
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            text = text.rstrip("\n")
            if edges is not None:
                raise TraceError(f"{path} line {number}: text after the end line")
            kind = text.split(" ", 1)[0]
            if kind == "unknown":
                raise TraceError(f"{path} line {number}: a valid, ready or rst_n unknown, '{text}'")
            match = LINE[kind].match(text) if kind in LINE else None
            if match is None:
                raise TraceError(f"{path} line {number}: cannot read '{text[:60]}'")
            if kind == "end":
                edges = int(match.group(1))
            elif kind == "reset":
                resets.append((int(match.group(1)), int(match.group(2))))
                segments.append({port: [] for port in PORTS})
            else:
                edge = int(match.group(1))
                value = " ".join(match.groups()[1:])
                segments[-1][kind].append((edge, value))
    if edges is None:
        raise TraceError(f"{path}: no end line, the run stopped before its end")
    if edges == 0:
        raise TraceError(f"{path}: no clk edge traced")
    return {"segments": segments, "resets": resets, "edges": edges}


def describe(beat):
    if beat is None:
        return "no beat"
    return f"edge {beat[0]}: {beat[1]}"


# Find the first beat that breaks the segment rule, or None
def first_difference(ours, theirs, ended_by_reset):
    for index in range(min(len(ours), len(theirs))):
        if ours[index][1] != theirs[index][1]:
            return index, ours[index], theirs[index]
    if len(ours) != len(theirs) and not ended_by_reset:
        index = min(len(ours), len(theirs))
        return index, ours[index] if index < len(ours) else None, theirs[index] if index < len(theirs) else None
    return None


def compare_run(ours, theirs, labels):
    if len(ours["segments"]) != len(theirs["segments"]):
        return (f"{len(ours['segments'])} segments on {labels[0]} (resets at edges "
                f"{', '.join(str(first) for first, _ in ours['resets'])}), {len(theirs['segments'])} on {labels[1]} "
                f"(resets at edges {', '.join(str(first) for first, _ in theirs['resets'])})"), None
    count = len(ours["segments"])
    surplus = []
    for segment in range(count):
        ended_by_reset = segment < count - 1
        found = []
        for port in PORTS:
            mine = ours["segments"][segment][port]
            other = theirs["segments"][segment][port]
            difference = first_difference(mine, other, ended_by_reset)
            if difference is not None:
                found.append((min(beat[0] for beat in difference[1:] if beat is not None), port, difference))
                continue
            if len(mine) != len(other):
                more = labels[0] if len(mine) > len(other) else labels[1]
                extra = abs(len(mine) - len(other))
                surplus.append(f"segment {segment} ends with {extra} {port} beat{'s' if extra > 1 else ''} more on {more}")

        # Report the port whose difference comes first in time
        if found:
            _, port, (index, left, right) = min(found, key=lambda item: item[0])
            return (f"port {port}, segment {segment}, beat {index}: {labels[0]} {describe(left)}; "
                    f"{labels[1]} {describe(right)}"), None
    return None, surplus


def main():
    parser = argparse.ArgumentParser(description="Compare the stream beats of two sets of traces by reset segment")
    parser.add_argument("ours", help="folder of RUN.beats traces of the design")
    parser.add_argument("theirs", help="folder of RUN.beats traces to compare with")
    parser.add_argument("runs", nargs="+", help="run names")
    parser.add_argument("--labels", nargs=2, default=("design", "reference"), metavar=("OURS", "THEIRS"))
    args = parser.parse_args()
    labels = args.labels

    totals = {"runs": 0, "segments": 0, "ours": 0, "theirs": 0}
    first = None
    failed = 0
    for run in args.runs:
        try:
            ours = read_trace(os.path.join(args.ours, f"{run}.beats"))
            theirs = read_trace(os.path.join(args.theirs, f"{run}.beats"))
        except TraceError as error:
            print(f"compare_beats: {run} FAIL, {error}", flush=True)
            failed += 1
            first = first or f"{run}, {error}"
            continue

        difference, surplus = compare_run(ours, theirs, labels)
        if difference is not None:
            print(f"compare_beats: {run} FAIL, {difference}", flush=True)
            failed += 1
            first = first or f"{run}, {difference}"
            continue

        # Report what was compared
        counts = []
        for port in PORTS:
            sizes = []
            for mine, other in zip(ours["segments"], theirs["segments"]):
                totals["ours"] += len(mine[port])
                totals["theirs"] += len(other[port])
                same = len(mine[port]) == len(other[port])
                sizes.append(f"{len(mine[port]):,}" if same else f"{len(mine[port]):,} and {len(other[port]):,}")
            counts.append(f"{port} {', '.join(sizes)}")
        segments = len(ours["segments"])
        totals["runs"] += 1
        totals["segments"] += segments
        note = f", {'; '.join(surplus)}" if surplus else ""
        print(f"compare_beats: {run} equal in {segments} segments, beats {'; '.join(counts)}; "
              f"{ours['edges']:,} and {theirs['edges']:,} clk edges{note}", flush=True)

    if failed:
        print(f"compare_beats: FAIL, {failed} of {len(args.runs)} runs differ or cannot be read, first difference: {first}")
        return 1
    print(f"compare_beats: PASS, {totals['runs']} runs, {len(PORTS)} ports, {totals['segments']} segments a port, "
          f"{totals['ours']:,} beats on {labels[0]} and {totals['theirs']:,} on {labels[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
