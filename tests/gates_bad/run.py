#!/usr/bin/env python3
# Gated group check on bad arrival tables

import argparse
import os
import subprocess
import sys
import tempfile

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
check = os.path.join(root, "flow", "check_gates.py")
parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", default=os.path.join(root, "build", "layout", "reports", "final_gates.tsv"))
args = parser.parse_args()
results = []


def run(table):
    with tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False) as handle:
        handle.write(table)
    try:
        return subprocess.run([sys.executable, check, "--arrivals", handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)


def expect_failure(name, table, message):
    result = run(table)
    ok = result.returncode != 0 and message in (result.stdout + result.stderr)
    print(f"gates_bad: {'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}", flush=True)
    results.append(ok)


# Read the good table
with open(args.arrivals) as handle:
    lines = handle.read().splitlines()
header, rows = lines[0], lines[1:]
good = run("\n".join(lines) + "\n")
print(f"gates_bad: {'PASS' if good.returncode == 0 else 'FAIL'} the layout's own table: exit {good.returncode}", flush=True)
results.append(good.returncode == 0)
if not rows:
    print("gates_bad: the table has no gate", file=sys.stderr)
    sys.exit(1)

# Move one group 40 ps late
fields = rows[0].split("\t")
fields[5] = f"{float(fields[5]) + 40.0:.1f}"
fields[7] = f"{float(fields[7]) + 40.0:.1f}"
fields[8] = "0"
expect_failure("group 40 ps late", "\n".join([header, "\t".join(fields)] + rows[1:]) + "\n", "missed")

# Move a lane group 20 ps early
fields = rows[0].split("\t")
fields[7] = f"{float(fields[7]) - 20.0:.1f}"
fields[8] = "12"
expect_failure("lane group 20 ps early", "\n".join([header, "\t".join(fields)] + rows[1:]) + "\n", "missed")

# Leave an arrival out
fields = rows[0].split("\t")
fields[5] = ""
expect_failure("no arrival", "\n".join([header, "\t".join(fields)] + rows[1:]) + "\n", "unreadable")

# Drop a column
expect_failure("column missing", "\n".join(line.rsplit("\t", 1)[0] for line in lines) + "\n", "columns")

# Leave every gate out
expect_failure("no gate", header + "\n", "expected at least")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if results and all(results) else 1)
