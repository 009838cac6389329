#!/usr/bin/env python3
# Power scripts on bad sign-off run folders

import argparse
import os
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser()
parser.add_argument("--script", required=True, choices=("split", "clock_pins", "leakage"))
parser.add_argument("--signoff", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--units")
parser.add_argument("--limits", default="signoff/ogp.limits.toml")
parser.add_argument("--work", required=True)
args = parser.parse_args()
results = []


def report(ok, name, detail):
    print(f"power_bad: {'PASS' if ok else 'FAIL'} {args.script} {name}: {detail}", flush=True)
    results.append(ok)


def make_run(name, changes):
    """Return a copy of the run folder whose files are links, but for the changed ones."""
    run = os.path.join(args.work, name)
    shutil.rmtree(run, ignore_errors=True)
    for part in ("power/instances.tsv", "activity/activity.tcl", "report.json",
                 "parasitics/TT.spef", "parasitics/SS.spef"):
        source = os.path.join(os.path.abspath(args.signoff), part)
        target = os.path.join(run, part)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if part in changes:
            with open(source) as channel:
                text = channel.read()
            with open(target, "w") as channel:
                channel.write(changes[part](text))
        elif os.path.exists(source):
            os.symlink(source, target)
    return run


def truncate(text):
    return text[:text.rfind("\n", 0, len(text) // 2) + 1]


def garble_table(text):
    lines = text.split("\n")
    fields = lines[len(lines) // 2].split("\t")
    fields[3] = "0.0.1"
    lines[len(lines) // 2] = "\t".join(fields)
    return "\n".join(lines)


def garble_activity(text):
    lines = text.split("\n")
    lines[len(lines) // 2] = lines[len(lines) // 2].replace("{", "(")
    return "\n".join(lines)


def expect(name, command, environment, pattern):
    print(f"power_bad: running {args.script} on {name}", flush=True)
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, env=dict(os.environ, **environment),
                            timeout=1200)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if ": FAIL " in line]
    ok = result.returncode != 0 and any(pattern in line for line in lines)
    report(ok, name, lines[0] if lines else f"exit {result.returncode} without a failure line")


os.makedirs(args.work, exist_ok=True)
if args.script == "split":
    cases = (
        ("truncated_instances", {"power/instances.tsv": truncate}, "differ"),
        ("garbled_instances", {"power/instances.tsv": garble_table}, "instances.tsv line"),
    )
    for name, changes, pattern in cases:
        run = make_run(name, changes)
        command = [sys.executable, "flow/power_split.py", "--signoff", run, "--netlist",
                   os.path.join(args.layout, "final.v"), "--tech", args.tech, "--limits", args.limits]
        expect(name, command, {}, pattern)
else:
    script = f"flow/power_{args.script}.tcl"
    cases = (
        ("truncated_activity", {"activity/activity.tcl": truncate}, "cut short"),
        ("garbled_activity", {"activity/activity.tcl": garble_activity}, "is not a pin activity"),
    )
    if args.script == "leakage":
        cases += (("garbled_instances", {"power/instances.tsv": garble_table}, "is not an instance's power"),)
    for name, changes, pattern in cases:
        run = make_run(name, changes)
        out = os.path.join(args.work, name + "_out")
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "instances_tt.tsv"), "w") as channel:
            channel.write("instance\tinternal_mw\tswitching_mw\tleakage_mw\n")
        environment = {"POWER_RUN": run, "POWER_UNITS": args.units, "POWER_OUT": out,
                       "TECH_DIR": args.tech, "LAYOUT_DIR": args.layout}
        expect(name, ["openroad", "-exit", "-no_init", script], environment, pattern)

passed = sum(results)
print(f"power_bad: {passed} passed, {len(results) - passed} failed")
if results and all(results):
    shutil.rmtree(args.work, ignore_errors=True)
    sys.exit(0)
sys.exit(1)
