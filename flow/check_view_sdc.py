#!/usr/bin/env python3
"""Hand-off constraints against sign-off"""

import argparse
import json
import os
import re
import sys

from view_checks import run_timing

# Setup is judged at SS and hold at FF, as sign-off judges them.
JUDGED = [("ss", "setup", "SS"), ("ff", "hold", "FF")]


def main():
    parser = argparse.ArgumentParser(description="Time the final netlist and parasitics with each mode's "
                                     "hand-off constraints alone, and compare the worst slacks with sign-off's.")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of the same layout")
    parser.add_argument("--work", default="build/views/check", help="folder for the timer's files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    failures = []
    rows = []

    def fail(message):
        print(f"check_view_sdc: FAIL {message}", flush=True)
        failures.append(message)

    # Read the sign-off figures
    try:
        with open(args.signoff) as channel:
            signoff = json.load(channel)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_view_sdc: FAIL cannot read the sign-off figures in {args.signoff}: {error}")
        return 1
    print(f"check_view_sdc: sign-off figures from {args.signoff}", flush=True)

    for mode in args.modes:
        # Check that the constraints stand alone
        sdc = os.path.join(args.views, f"ogp_{mode}.sdc")
        if not os.path.isfile(sdc):
            fail(f"{mode}: no constraints {sdc}")
            continue
        with open(sdc) as channel:
            text = channel.read()
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*(source|include)\b", line) or "/opt/" in line or "at_mean_arrival" in line:
                fail(f"{mode}: {sdc} line {number} needs a file or helper outside the views: {line.strip()}")
        print(f"check_view_sdc: {sdc} needs no other file", flush=True)

        # Time each judged corner with the constraints read whole
        for corner, side, key in JUDGED:
            print(f"check_view_sdc: timing the {mode} mode at {corner}", flush=True)
            try:
                figures, warnings = run_timing("flat", "reference", mode, corner, args.views, args.work,
                                               os.path.join(args.work, "logs"))
            except RuntimeError as error:
                fail(f"{mode} at {corner}: {error}")
                continue
            for warning in warnings:
                fail(f"{mode} at {corner}: the timer warned: {warning}")
            name = f"{side}_slack_{mode}_{key}_ns"
            if name not in signoff:
                fail(f"{mode} at {corner}: sign-off has no figure {name}")
                continue
            expected = signoff[name] * 1000.0
            measured = figures["worst"][side]
            difference = measured - expected
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            rows.append((mode, corner, side, measured, expected, difference, verdict))
            if verdict == "FAIL":
                fail(f"{mode} {side} at {corner}: {measured:.2f} ps against sign-off's {expected:.2f} ps, "
                     f"{difference:+.2f} ps apart, more than {args.tolerance} ps")

    # Report
    print("check_view_sdc: mode   corner check   views (ps)  sign-off (ps)  difference")
    for mode, corner, side, measured, expected, difference, verdict in rows:
        print(f"check_view_sdc: {mode:6s} {corner:6s} {side:6s} {measured:10.2f} {expected:13.2f} "
              f"{difference:+10.2f}  {verdict}")
    if failures or not rows:
        print(f"check_view_sdc: FAIL, {len(failures)} faults")
        return 1
    print(f"check_view_sdc: PASS, {len(rows)} slacks within {args.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
