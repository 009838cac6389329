"""Shared steps of the hand-off view checks"""

import os
import re
import subprocess

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# Messages of the timer that a clean run of the views still prints: the kit's
# Liberty has timing groups on output ports, and the tap cells have no view.
KNOWN_WARNINGS = [r"Warning 1212: ", r"Warning 198: .* module TAPCELL_ASAP7_75t_L not found"]


def run_timing(design, delays, mode, corner, views, work, log_dir, threads=4):
    """Run flow/view_timing.tcl in the timer and return its figures and its unexpected warnings."""
    os.makedirs(log_dir, exist_ok=True)
    log = os.path.join(log_dir, f"{design}_{delays}_{mode}_{corner}.log")
    environment = dict(os.environ, VIEW_DIR=views, VIEW_WORK=work, VIEW_MODE=mode, VIEW_CORNER=corner,
                       VIEW_DESIGN=design, VIEW_DELAYS=delays)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(FLOW_DIR, "view_timing.tcl")]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except FileNotFoundError:
            raise RuntimeError("the timer sta is not installed")
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the timer ran past 30 minutes, log in {log}")
    with open(log) as channel:
        lines = channel.read().splitlines()
    for line in lines:
        if line.startswith("view_timing: "):
            print(f"  {line}", flush=True)
    if result.returncode != 0 or any(line.startswith("Error") for line in lines):
        errors = [line for line in lines if line.startswith("Error")]
        raise RuntimeError(f"the timer failed ({'; '.join(errors) or 'exit ' + str(result.returncode)}), log in {log}")
    warnings = [line for line in lines if line.startswith("Warning")
                and not any(re.match(pattern, line) for pattern in KNOWN_WARNINGS)]
    return read_figures(os.path.join(work, f"{design}_{delays}_{mode}_{corner}.figures")), warnings


def read_figures(path):
    """Read a figures file: worst slacks, group slacks in ps (None where no path), reference arrivals."""
    if not os.path.isfile(path):
        raise RuntimeError(f"no figures file {path}")
    figures = {"worst": {}, "group": {}, "reference": {}}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields[0] == "worst" and len(fields) == 3:
                figures["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "group" and len(fields) == 4:
                figures["group"][(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            elif fields[0] == "reference" and len(fields) == 4:
                figures["reference"][fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise RuntimeError(f"{path}: cannot read the line: {line.strip()}")
    for side in ("setup", "hold"):
        if side not in figures["worst"]:
            raise RuntimeError(f"{path}: no worst {side} slack")
    return figures
