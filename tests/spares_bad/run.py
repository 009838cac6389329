#!/usr/bin/env python3
# Spare cell check on bad placements

import argparse
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "flow"))
import check_spares  # noqa: E402
import layout_data  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "layout", "place.def"))
args = parser.parse_args()
work = os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "spares_bad")
results = []


def report(ok, name, detail):
    print(f"spares_bad: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    results.append(ok)


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    if results and all(results):
        shutil.rmtree(work, ignore_errors=True)
        sys.exit(0)
    sys.exit(1)


def without_spares(text, keep, prefix, scale):
    """Return the DEF text without the spare components that keep() refuses, and how many were taken out."""
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        return text, 0
    lines, removed = [], 0
    for line in text[start:end].split("\n"):
        found = re.match(rf"\s*- {re.escape(prefix)}\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", line)
        if found and not keep(int(found.group(1)) / scale, int(found.group(2)) / scale):
            removed += 1
            continue
        lines.append(line)
    return text[:start] + "\n".join(lines) + text[end:], removed


def expect(name, text, pattern):
    path = os.path.join(work, f"{name}.def")
    with open(path, "w") as channel:
        channel.write(text)
    print(f"spares_bad: running the spare check on {path}", flush=True)
    result = subprocess.run([sys.executable, os.path.join(root, "flow", "check_spares.py"), "--def", path],
                            cwd=root, capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("spares: FAIL")]
    for line in failed:
        print(f"spares_bad: saw {line}")
    if result.returncode == 0:
        report(False, name, "the check passed the bad placement")
    elif not any(re.search(pattern, line) for line in failed):
        report(False, name, f"the check failed, but not on '{pattern}'")
    else:
        report(True, name, f"the check failed on '{pattern}', as it must")


if not os.path.isfile(args.def_file):
    report(False, "input", f"cannot read {args.def_file}: place the design first")
    finish()
os.makedirs(work, exist_ok=True)
with open(args.def_file) as channel:
    placed = channel.read()
try:
    prefix, _, regions, bound, _ = check_spares.read_settings(os.path.join(root, "build", "tech", "kit.tcl"),
                                                              os.path.join(root, "flow", "settings.tcl"))
    scale = layout_data.def_units(args.def_file)
except layout_data.InputError as error:
    report(False, "input", str(error))
    finish()

# Take out the spares of the register interface
# The check must then find the region empty.
lx, ly, ux, uy = next(box for name, _, box in regions if name == "registers")
text, removed = without_spares(placed, lambda x, y: not (lx <= x <= ux and ly <= y <= uy), prefix, scale)
print(f"spares_bad: took {removed} spare cells out of the registers region")
if removed:
    expect("no_registers", text, r"region registers holds no spare cell")
else:
    report(False, "no_registers", "the DEF has no spare cell in the registers region")

# Take out every spare west of x = 100 um
# The west part of the core is then far more than the bound from the
# nearest spare.
text, removed = without_spares(placed, lambda x, y: x >= 100.0, prefix, scale)
print(f"spares_bad: took {removed} spare cells out west of x = 100 um, against a bound of {bound:g} um")
if removed:
    expect("west_empty", text, r"farthest cell from a spare \w+ is [\d.]+ um away, over")
else:
    report(False, "west_empty", "the DEF has no spare cell west of x = 100 um")

finish()
