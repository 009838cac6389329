#!/usr/bin/env python3
"""Reset ports reaching no output, from the release timing table"""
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

# Every mode and corner must have both rows, each without a path
failed = 0
for mode in ("func", "shift"):
    for corner in ("ss", "tt", "ff"):
        for figure, ports in (("stream_reset", "rst_n to node_ready, pt_ready or ctx_valid"),
                              ("ready_reset", "hresetn to hreadyout")):
            row = rows.get((mode, corner, figure))
            if row is None:
                print(f"check_reset_paths: FAIL release {args.release} {mode} {corner}: no {figure} row")
                failed += 1
            elif row != "none":
                print(f"check_reset_paths: FAIL release {args.release} {mode} {corner}: a timing path from {ports}, {row}")
                failed += 1
            else:
                print(f"check_reset_paths: PASS release {args.release} {mode} {corner}: no path from {ports}")
if failed:
    print(f"check_reset_paths: {failed} checks failed")
    sys.exit(1)
print("check_reset_paths: every output switches on a clock edge alone")
