#!/usr/bin/env python3
"""Correlation report"""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402


def read_margins(path):
    if not os.path.isfile(path):
        raise layout_data.InputError(f"missing input {path}")
    with open(path) as text:
        found = {name: float(value) for name, value in
                 re.findall(r"^\s*set\s+stage_margin\((\w+)\)\s+([-\d.]+)", text.read(), re.M)}
    if not found:
        raise layout_data.InputError(f"{path} sets no stage_margin")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the estimates before routing with extraction.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the wire lengths")
    parser.add_argument("--estimate", required=True, help="SPEF of the global route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction of the same routes")
    parser.add_argument("--guides", help="global route guides of the estimate; "
                        "default reports/global_route.guide beside the DEF")
    parser.add_argument("--margins", required=True, help="Tcl file that sets stage_margin(STAGE)")
    parser.add_argument("--figures", required=True, help="folder of the stages' figures files")
    parser.add_argument("--routed", default="route", help="stage whose extracted slack is the reference")
    parser.add_argument("--stages", nargs="+", default=["placement", "clock_tree", "global_route"])
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, misses = [], []

    def say(text):
        print(f"correlation: {text}")
        lines.append(text)

    try:
        # Compare the capacitance of long nets
        lengths, _ = layout_data.net_wires(args.def_file)
        say(f"{len(lengths)} routed nets in {args.def_file}")
        estimate = layout_data.spef_nets(args.estimate)
        extracted = layout_data.spef_nets(args.extracted)
        say(f"{len(estimate)} nets estimated in {args.estimate}, {len(extracted)} extracted in {args.extracted}")
        long_nets = [net for net, layers in lengths.items() if sum(layers.values()) > args.min_length]
        pairs = [(net, estimate[net][0], extracted[net][0]) for net in long_nets
                 if net in estimate and net in extracted and extracted[net][0] > 0]
        say(f"{len(long_nets)} nets over {args.min_length:g} um, {len(pairs)} with both capacitances")
        if not pairs or len(pairs) < 0.95 * len(long_nets):
            raise layout_data.InputError("fewer than 95% of the long nets have both capacitances")
        errors = sorted(((est / ext - 1.0, net) for net, est, ext in pairs), key=lambda item: abs(item[0]))
        within = sum(1 for error, _ in errors if abs(error) <= 0.10) / len(errors)
        median = statistics.median(error for error, _ in errors)
        say(f"{100 * within:.1f}% of them within 10% of extraction (at least 90%)")
        say(f"median difference {100 * median:+.2f}% (within 3%)")
        if within < 0.90:
            misses.append(f"only {100 * within:.1f}% of long nets within 10%")
        if abs(median) > 0.03:
            misses.append(f"median difference {100 * median:+.2f}%")
        say("largest differences:")
        for error, net in errors[-10:][::-1]:
            say(f"  {net:50s} {100 * error:+7.1f}%")

        # Compare the global routes with the routed wires
        guides = args.guides or os.path.join(os.path.dirname(args.def_file), "reports", "global_route.guide")
        planned = layout_data.guide_wires(guides, layout_data.def_units(args.def_file))
        guided = [net for net, _, _ in pairs if planned.get(net)]
        say(f"{len(guided)} of them with a global route in {guides}")
        stretch, moved = [], []
        for net in guided:
            plan_total, route_total = sum(planned[net].values()), sum(lengths[net].values())
            stretch.append(plan_total / route_total - 1)
            shares = [abs(planned[net].get(layer, 0.0) / plan_total - lengths[net].get(layer, 0.0) / route_total)
                      for layer in set(planned[net]) | set(lengths[net])]
            moved.append(sum(shares) / 2)
        say(f"global route length within 5% of the routed length for "
            f"{100 * sum(1 for value in stretch if abs(value) <= 0.05) / len(stretch):.1f}% of them, "
            f"median difference {100 * statistics.median(stretch):+.1f}%")
        say(f"median share of a net's length routed on another layer than planned: "
            f"{100 * statistics.median(moved):.1f}%")
        say(f"{'layer':6s} {'planned (um)':>13s} {'routed (um)':>12s}")
        for layer in sorted({layer for net in guided for layer in lengths[net]}):
            say(f"{layer:6s} {sum(planned[net].get(layer, 0.0) for net in guided):13.0f} "
                f"{sum(lengths[net].get(layer, 0.0) for net in guided):12.0f}")
        coupling = statistics.median(extracted[net][2] / extracted[net][0] for net, _, _ in pairs)
        say(f"median share of coupling in the extracted capacitance: {100 * coupling:.1f}%")

        # Compare each stage's slack with the extracted slack
        margins = read_margins(args.margins)
        routed = layout_data.figures(os.path.join(args.figures, f"{args.routed}.figures"))["setup_ss_wns"]
        say(f"extracted WNS at SS after {args.routed}: {routed:.1f} ps")
        say(f"{'stage':14s} {'WNS':>8s} {'margin':>8s} {'WNS less margin':>16s} {'over extracted':>15s}")
        for stage in args.stages:
            wns = layout_data.figures(os.path.join(args.figures, f"{stage}.figures"))["setup_ss_wns"]
            if stage not in margins:
                raise layout_data.InputError(f"{args.margins} sets no margin for {stage}")
            optimism = wns - margins[stage] - routed
            say(f"{stage:14s} {wns:8.1f} {margins[stage]:8.1f} {wns - margins[stage]:16.1f} {optimism:15.1f}")
            if optimism > 15.0:
                misses.append(f"{stage} WNS less its margin is {optimism:.1f} ps better than extracted")
        for stage in sorted(set(margins) - set(args.stages)):
            say(f"{stage}: not measured, since the stage places no wires")
    except (layout_data.InputError, KeyError) as error:
        print(f"correlation: cannot read the inputs: {error}", file=sys.stderr)
        return 1

    verdict = "met" if not misses else "missed: " + "; ".join(misses)
    say(f"verdict: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
