#!/usr/bin/env python3
# Hand-off view checks on bad views

import argparse
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(root, "build", "views"))
parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "layout", "final.def"))
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of the same layout")
args = parser.parse_args()
work = os.path.join(args.views, "bad")
results = []


def report(ok, name, detail):
    print(f"views_bad: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    results.append(ok)


def run(name, command):
    print(f"views_bad: running {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as channel:
        channel.write(result.stdout + result.stderr)
    failed = [line for line in result.stdout.splitlines() if " FAIL " in line]
    for line in failed:
        print(f"views_bad: saw {line}")
    return result.returncode, failed


def expect(name, returncode, failed, patterns):
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in failed)]
    if returncode == 0:
        report(False, name, "the check passed the bad view")
    elif missing:
        report(False, name, f"the check failed, but not on {', '.join(missing)}")
    else:
        report(True, name, f"the check failed on {', '.join(patterns)} as it must")


def fresh(path):
    if os.path.lexists(path):
        os.remove(path)
    return path


def link(name, folder):
    source = os.path.join(args.views, name)
    if not os.path.isfile(source):
        report(False, "inputs", f"no {source}: build the views first")
        finish()
    os.symlink(os.path.abspath(source), fresh(os.path.join(folder, name)))


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


os.makedirs(work, exist_ok=True)

# Abstract with a moved pin, a pin on the wrong layer, VSS without M8, M3 open and M9 obstructed
with open(os.path.join(args.views, "ogp.lef")) as channel:
    lef = channel.read()
print("views_bad: moving ctx_data[0] by 0.1 um, putting pt_data[0] on M6, taking M8 off VSS, "
      "dropping the M3 obstruction and obstructing M9 in a copy of the abstract")
lef, moved = re.subn(r"(PIN ctx_data\[0\]\n(?:.*\n)*?\s+RECT )(\S+)", lambda match: match.group(1) +
                     f"{float(match.group(2)) + 0.1:.4f}", lef, count=1)
lef, relayered = re.subn(r"(PIN pt_data\[0\]\n(?:.*\n)*?\s+LAYER )M\d", r"\1M6", lef, count=1)
lef, stripped = re.subn(r"(PIN VSS\n(?:.*\n)*?\s+PORT\n)\s+LAYER M8 ;\n(?:\s+RECT .*\n)+", r"\1", lef, count=1)
lef, opened = re.subn(r"\s+LAYER M3 ;\n\s+RECT .*\n(?=(?:.*\n)*?\s*END ogp)", "\n", lef, count=1)
lef, closed = re.subn(r"(\n  OBS\n)", r"\1    LAYER M9 ;\n      RECT 0 0 10 10 ;\n", lef, count=1)
if (moved, relayered, stripped, opened, closed) != (1, 1, 1, 1, 1):
    report(False, "abstract", "the abstract has not the expected form, so the bad copy could not be made")
    finish()
bad_lef = fresh(os.path.join(work, "ogp.lef"))
with open(bad_lef, "w") as channel:
    channel.write(lef)
code, failed = run("abstract", ["python3", "flow/check_abstract.py", "--lef", bad_lef, "--def", args.def_file])
expect("abstract", code, failed, [r"FAIL signal pins", r"FAIL supply VSS layers", r"FAIL obstruction M3",
                                  r"FAIL supply layers open"])

# Functional constraints without their derates, and sourcing the sign-off helper
sdc_views = os.path.join(work, "sdc")
os.makedirs(sdc_views, exist_ok=True)
for name in ("ogp.v", "ogp.spef"):
    link(name, sdc_views)
with open(os.path.join(args.views, "ogp_func.sdc")) as channel:
    sdc = channel.read()
print("views_bad: dropping the derates from a copy of the functional constraints and sourcing the helper")
sdc, derates = re.subn(r"^set_timing_derate .*\n", "", sdc, flags=re.M)
if not derates:
    report(False, "constraints", "the functional constraints set no derate, so the bad copy could not be made")
    finish()
with open(fresh(os.path.join(sdc_views, "ogp_func.sdc")), "w") as channel:
    channel.write("source /opt/signoff/sdc.tcl\n" + sdc)
code, failed = run("constraints", ["python3", "flow/check_view_sdc.py", "--views", sdc_views, "--modes", "func",
                                   "--signoff", args.signoff, "--work", os.path.join(sdc_views, "check")])
expect("constraints", code, failed, [r"needs a file or helper outside the views", r"func setup at ss"])

# Liberty view whose context outputs come 25 ps late, as a driving cell on the clock port makes them
lib_views = os.path.join(work, "liberty")
lib_work = os.path.join(lib_views, "check")
os.makedirs(lib_work, exist_ok=True)
for name in ("ogp.v", "ogp_func.sdc"):
    link(name, lib_views)
for name in ("flat_numbers_func_ss.figures", "port_delays_func_ss.sdc"):
    source = os.path.join(args.views, "check", name)
    if not os.path.isfile(source):
        report(False, "liberty", f"no {source}: run the Liberty check first")
        finish()
    shutil.copy(source, lib_work)
print("views_bad: adding 25 ps to the clock-to-output arcs of the context outputs in a copy of the SS view")
pin = None
table = False
shifted = 0
lines = []
with open(os.path.join(args.views, "ogp_func_ss.lib")) as channel:
    for line in channel:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*cell_(rise|fall)\(", line):
            table = pin.startswith("ctx_")
        if table and '"' in line:
            line = re.sub(r'"([^"]+)"', lambda match: '"' + ",".join(
                f"{float(value) + 25:.2f}" for value in match.group(1).split(",")) + '"', line)
            shifted += 1
        if "}" in line:
            table = False
        lines.append(line)
if not shifted:
    report(False, "liberty", "the SS view has no context output arcs, so the bad copy could not be made")
    finish()
with open(fresh(os.path.join(lib_views, "ogp_func_ss.lib")), "w") as channel:
    channel.writelines(lines)
code, failed = run("liberty", ["python3", "flow/check_view_liberty.py", "--views", lib_views, "--work", lib_work,
                               "--modes", "func", "--corners", "ss", "--top-only"])
expect("liberty", code, failed, [r"func context setup at ss"])

finish()
