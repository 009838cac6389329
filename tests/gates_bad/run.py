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
parser.add_argument("--netlist", default=os.path.join(root, "build", "layout", "final.v"))
args = parser.parse_args()
results = []


def write(text, suffix):
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
        handle.write(text)
    return handle.name


def run(table, netlist=None):
    paths = [write(table, ".tsv")]
    command = [sys.executable, check, "--arrivals", paths[0]]
    if netlist is not None:
        paths.append(write(netlist, ".v"))
        command += ["--netlist", paths[1]]
    try:
        return subprocess.run(command, capture_output=True, text=True)
    finally:
        for path in paths:
            os.unlink(path)


def expect_failure(name, table, message, netlist=None):
    result = run(table, netlist)
    ok = result.returncode != 0 and message in (result.stdout + result.stderr)
    print(f"gates_bad: {'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}", flush=True)
    results.append(ok)


def changed(row, **values):
    fields = rows[row].split("\t")
    for index, value in values.items():
        fields[int(index[1:])] = value
    return "\n".join([header] + rows[:row] + ["\t".join(fields)] + rows[row + 1:]) + "\n"


# Read the good table and netlist
with open(args.arrivals) as handle:
    lines = handle.read().splitlines()
with open(args.netlist) as handle:
    netlist = handle.read()
header, rows = lines[0], lines[1:]
good = run("\n".join(lines) + "\n", netlist)
print(f"gates_bad: {'PASS' if good.returncode == 0 else 'FAIL'} the layout's own table: exit {good.returncode}", flush=True)
results.append(good.returncode == 0)
if not rows:
    print("gates_bad: the table has no gate", file=sys.stderr)
    sys.exit(1)
first_clk = next(index for index, row in enumerate(rows) if row.startswith("clk\t"))
macro_row = next((index for index, row in enumerate(rows) if row.startswith("clk\tu_builder.")), first_clk)

# Move one group 40 ps late
fields = rows[first_clk].split("\t")
expect_failure("group 40 ps late", changed(first_clk, c9=f"{float(fields[9]) + 40.0:.1f}", c11="0"), "missed")

# Move a lane group 20 ps early
expect_failure("lane group 20 ps early", changed(first_clk, c9=f"{float(fields[9]) - 20.0:.1f}", c11="12"), "missed")

# Move a builder group 30 ps from the macros
fields = rows[macro_row].split("\t")
expect_failure("builder group 30 ps from the macros",
               changed(macro_row, c1="u_builder.u_probe_gate.u_icg", c10=f"{float(fields[10]) + 30.0:.1f}"), "missed")

# Leave an arrival out
expect_failure("no arrival", changed(first_clk, c5=""), "unreadable")

# Leave a register's clock unresolved
expect_failure("register without a clock port", changed(first_clk, c0="unresolved"), "leads to no port")

# Drop a column
expect_failure("column missing", "\n".join(line.rsplit("\t", 1)[0] for line in lines) + "\n", "columns")

# Leave every gate out
expect_failure("no gate", header + "\n", "holds no gate")

# Add a gate to the netlist that the table lacks
expect_failure("gate without a group", "\n".join(lines) + "\n", "without a group",
               netlist + "\nICGx1_ASAP7_75t_R \\u_spare_probe.u_icg  (.CLK(clk));\n")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if results and all(results) else 1)
