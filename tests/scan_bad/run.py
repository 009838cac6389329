#!/usr/bin/env python3
# Scan shift check on bad inputs

import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
layout = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else os.path.join(root, "build", "layout")
work = os.path.join(root, "build", "scan_sim", "bad")
failures = 0


def report(ok, name, detail):
    global failures
    print(f"scan_bad: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += not ok


def run_shift(name, **overrides):
    folder = os.path.join(work, name)
    environment = dict(os.environ, SCAN_SIM_DIR=folder, **overrides)
    result = subprocess.run(["bash", os.path.join(root, "tools", "scan_shift.sh"), layout],
                            env=environment, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if "FAIL" in line or "returns its input" in line:
            print(f"scan_bad: saw {line}")
    failed = sorted({int(match.group(1)) for line in lines
                     if (match := re.match(r"scan: chain +(\d+) on .* FAIL$", line))})
    compared = any("SCAN SHIFT FAIL" in line for line in lines)
    return result.returncode, failed, compared


os.makedirs(work, exist_ok=True)

# Trace the chains once
chains = os.path.join(work, "chains.txt")
print(f"scan_bad: tracing the chains in {layout}/final.def")
trace = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "flow/scan_chains.tcl"], cwd=root,
                       env=dict(os.environ, LAYOUT_DIR=layout, CHAINS_FILE=chains), capture_output=True, text=True)
if trace.returncode or not os.path.exists(chains):
    print("scan_bad: FAIL trace: the chains could not be traced")
    print("0 passed, 1 failed")
    sys.exit(1)
with open(chains) as channel:
    table = channel.read().splitlines()

# Lengthen chain 0 by one flop in a copy of the table
longer = os.path.join(work, "chains_longer.txt")
with open(longer, "w") as channel:
    for line in table:
        fields = line.split()
        if fields and fields[0] == "0":
            fields[1] = str(int(fields[1]) + 1)
            line = " ".join(fields)
        channel.write(line + "\n")
print("scan_bad: shifting with chain 0 one flop longer than the layout")
status, failed, compared = run_shift("longer", SCAN_CHAINS=longer)
report(status != 0 and compared and failed == [0], "length", f"exit {status}, chains failing {failed}, chain 0 expected")

# Swap the scan inputs of two flops in a copy of the netlist
netlist = os.path.join(layout, "final.v")
with open(netlist) as channel:
    text = channel.read()
flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
first, second = flops[0], flops[len(flops) // 2]
inputs = [re.search(r"\.SI\(([^()]*)\)", flop.group(0)) for flop in (first, second)]
if inputs[0].group(1) == inputs[1].group(1):
    second = flops[len(flops) // 2 + 1]
    inputs[1] = re.search(r"\.SI\(([^()]*)\)", second.group(0))
print(f"scan_bad: swapping the scan inputs of {first.group(1)} and {second.group(1)}")
for flop, own, other in sorted([(second, inputs[1], inputs[0]), (first, inputs[0], inputs[1])],
                               key=lambda item: -item[0].start()):
    start = flop.start() + own.start(1)
    end = flop.start() + own.end(1)
    text = text[:start] + other.group(1) + text[end:]
swapped = os.path.join(work, "swapped.v")
with open(swapped, "w") as channel:
    channel.write(text)
print("scan_bad: shifting the swapped netlist against the layout's chain table")
status, failed, compared = run_shift("swapped", SCAN_CHAINS=chains, SCAN_NETLIST=swapped)
report(status != 0 and compared and len(failed) > 0, "swap", f"exit {status}, chains failing {failed}")

# Keep the copies only when something went wrong
if not failures:
    shutil.rmtree(work)
print(f"{2 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
