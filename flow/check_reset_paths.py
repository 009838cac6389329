#!/usr/bin/env python3
"""rst_n reaching no output, from the release timing table"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="release timing table, one line per release, mode, corner and figure")
parser.add_argument("--release", required=True, help="the release whose reset paths are checked")
args = parser.parse_args()

# Read the reset rows of the release
rows = {}
try:
    lines = open(args.timing).read().splitlines()
except OSError as error:
    print(f"check_reset_paths: FAIL cannot read {args.timing}: {error}")
    sys.exit(1)
for line in lines:
    fields = line.split()
    if len(fields) < 5 or fields[0] != args.release:
        continue
    release, mode, corner, figure = fields[:4]
    if figure in ("ready_reset", "stream_reset"):
        if fields[4] != "none" and fields[4] != "worst":
            print(f"check_reset_paths: FAIL unparsed line: {line}")
            sys.exit(1)
        rows[(mode, corner, figure)] = " ".join(fields[4:])

# Every mode and corner must have a stream row without a path. The path
# from hresetn to hreadyout is reported but not judged, because it switches
# hreadyout only while the bus's masters are in reset.
failed = 0
for mode in ("func", "shift"):
    for corner in ("ss", "tt", "ff"):
        row = rows.get((mode, corner, "stream_reset"))
        ports = "rst_n to node_ready, pt_ready or ctx_valid"
        if row is None:
            print(f"check_reset_paths: FAIL release {args.release} {mode} {corner}: no stream_reset row")
            failed += 1
        elif row != "none":
            print(f"check_reset_paths: FAIL release {args.release} {mode} {corner}: a timing path from {ports}, {row}")
            failed += 1
        else:
            print(f"check_reset_paths: PASS release {args.release} {mode} {corner}: no path from {ports}")
        ready = rows.get((mode, corner, "ready_reset"))
        if ready is None:
            print(f"check_reset_paths: FAIL release {args.release} {mode} {corner}: no ready_reset row")
            failed += 1
        else:
            print(f"check_reset_paths: release {args.release} {mode} {corner}: hresetn to hreadyout {ready}")
if failed:
    print(f"check_reset_paths: {failed} checks failed")
    sys.exit(1)
print("check_reset_paths: the stream outputs switch on a clk edge alone")
