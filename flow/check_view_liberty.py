#!/usr/bin/env python3
"""Liberty views against flat timing"""

import argparse
import os
import sys

from view_checks import read_figures, run_timing

JUDGED_GROUPS = ["node", "context", "point", "bus", "scan"]

# The reset ports are bounded by set_max_delay -ignore_clock_latency. A
# Liberty view turns that bound into a setup arc against the clock port, which
# credits the clock latency inside the block, so a test top cannot time it as
# the flat block does.
UNJUDGED_GROUPS = {"reset": "a bound that ignores clock latency becomes a setup arc of the view"}


def main():
    parser = argparse.ArgumentParser(description="Time a test top that holds the block as its Liberty view, "
                                     "and compare each port group's slack with flat timing of the block.")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--work", default="build/views/check", help="folder for the timer's files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--top-only", action="store_true",
                        help="time only the test top, against the flat figures already in the work folder")
    args = parser.parse_args()

    failures = []
    rows = []

    def fail(message):
        print(f"check_view_liberty: FAIL {message}", flush=True)
        failures.append(message)

    logs = os.path.join(args.work, "logs")
    for mode in args.modes:
        for corner in args.corners:
            view = os.path.join(args.views, f"ogp_{mode}_{corner}.lib")
            if not os.path.isfile(view):
                fail(f"no Liberty view {view}")
                continue

            # Time the flat block, then the test top, with the same port delays
            try:
                if args.top_only:
                    flat = read_figures(os.path.join(args.work, f"flat_numbers_{mode}_{corner}.figures"))
                else:
                    print(f"check_view_liberty: flat timing of the {mode} mode at {corner}", flush=True)
                    flat, warnings = run_timing("flat", "numbers", mode, corner, args.views, args.work, logs)
                    for warning in warnings:
                        fail(f"{mode} at {corner}, flat: the timer warned: {warning}")
                print(f"check_view_liberty: test top with {view}", flush=True)
                top, warnings = run_timing("top", "numbers", mode, corner, args.views, args.work, logs)
                for warning in warnings:
                    fail(f"{mode} at {corner}, test top: the timer warned: {warning}")
            except RuntimeError as error:
                fail(f"{mode} at {corner}: {error}")
                continue

            # Compare each group
            for group in JUDGED_GROUPS + list(UNJUDGED_GROUPS):
                for side in ("setup", "hold"):
                    key = (group, side)
                    if key not in flat["group"] or key not in top["group"]:
                        fail(f"{mode} at {corner}: no {group} {side} figure")
                        continue
                    expected, measured = flat["group"][key], top["group"][key]
                    if group in UNJUDGED_GROUPS:
                        verdict = "not judged"
                    elif expected is None and measured is None:
                        verdict = "no path"
                    elif expected is None or measured is None:
                        verdict = "FAIL"
                        fail(f"{mode} {group} {side} at {corner}: timed only in the "
                             f"{'test top' if expected is None else 'flat block'}")
                    elif abs(measured - expected) > args.tolerance:
                        verdict = "FAIL"
                        fail(f"{mode} {group} {side} at {corner}: {measured:.2f} ps through the view against "
                             f"{expected:.2f} ps flat, {measured - expected:+.2f} ps apart, "
                             f"more than {args.tolerance} ps")
                    else:
                        verdict = "PASS"
                    rows.append((mode, corner, group, side, expected, measured, verdict))

    # Report
    def shown(value):
        return "no path" if value is None else f"{value:.2f}"

    print("check_view_liberty: mode   corner group    check   flat (ps)   view (ps)  difference")
    for mode, corner, group, side, expected, measured, verdict in rows:
        apart = f"{measured - expected:+.2f}" if expected is not None and measured is not None else "-"
        print(f"check_view_liberty: {mode:6s} {corner:6s} {group:8s} {side:6s} {shown(expected):>10s} "
              f"{shown(measured):>11s} {apart:>11s}  {verdict}")
    for group, reason in UNJUDGED_GROUPS.items():
        print(f"check_view_liberty: {group} is not judged: {reason}")
    if failures or not rows:
        print(f"check_view_liberty: FAIL, {len(failures)} faults")
        return 1
    judged = sum(1 for row in rows if row[6] == "PASS")
    print(f"check_view_liberty: PASS, {judged} group slacks within {args.tolerance} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
