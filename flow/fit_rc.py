#!/usr/bin/env python3
"""Per-layer R and C fitted to extraction"""

import argparse
import hashlib
import os
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402


def solve(matrix, vector):
    """Solve a small square system by Gaussian elimination with pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise ValueError("singular system")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(samples, columns):
    """Least squares of relative error with no negative coefficient.

    Each sample is ({column: value}, target). A column whose coefficient comes
    out negative is dropped and the rest fitted again.
    """
    active = list(columns)
    while active:
        gram = [[0.0] * len(active) for _ in active]
        moment = [0.0] * len(active)
        for values, target in samples:
            weight = 1.0 / (target * target)
            row = [values.get(column, 0.0) for column in active]
            for i, a in enumerate(row):
                moment[i] += weight * a * target
                for j, b in enumerate(row):
                    gram[i][j] += weight * a * b
        coefficients = dict(zip(active, solve(gram, moment)))
        negative = [column for column, value in coefficients.items() if value < 0]
        if not negative:
            return {column: coefficients.get(column, 0.0) for column in columns}
        active.remove(min(negative, key=lambda column: coefficients[column]))
    raise ValueError("no column has a positive coefficient")


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C for the estimates to an extracted routed run.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same routes")
    parser.add_argument("--guides", help="global route guides of the same run; "
                        "default reports/global_route.guide beside the DEF")
    parser.add_argument("--layers", nargs="+", default=[f"M{n}" for n in range(1, 8)])
    parser.add_argument("--min-length", type=float, default=5.0, help="um; shorter nets are left out")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    args = parser.parse_args()
    guides = args.guides or os.path.join(os.path.dirname(args.def_file), "reports", "global_route.guide")

    # Pair each net's routed wires and global route with its extraction
    try:
        lengths, vias = layout_data.net_wires(args.def_file)
        planned = layout_data.guide_wires(guides, layout_data.def_units(args.def_file))
        extracted = layout_data.spef_nets(args.spef)
    except layout_data.InputError as error:
        print(f"fit_rc: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    resistance, capacitance, routed_capacitance = [], [], []
    long_planned, long_routed = [], []
    for net, layers in lengths.items():
        if net not in extracted or sum(layers.values()) < args.min_length:
            continue
        unknown = (set(layers) | set(planned.get(net, {}))) - set(args.layers)
        if unknown:
            print(f"fit_rc: net {net} has wire on {', '.join(sorted(unknown))}, outside the fitted layers",
                  file=sys.stderr)
            return 1
        total_c, total_r, _ = extracted[net]
        if total_r > 0:
            resistance.append((dict(layers, **vias[net]), total_r))
        if total_c > 0:
            long_net = sum(layers.values()) > 20.0
            routed_capacitance.append((layers, total_c))
            long_routed.append(long_net)
            if planned.get(net):
                capacitance.append((planned[net], total_c))
                long_planned.append(long_net)
    print(f"fit_rc: {len(resistance)} nets of at least {args.min_length:g} um paired with their extraction, "
          f"{len(capacitance)} of them with a global route")
    if len(capacitance) < 10 * len(args.layers):
        print("fit_rc: too few nets to fit", file=sys.stderr)
        return 1

    # Fit resistance to the routed wires and vias
    # Resistance depends on the layer alone, and the global router weighs
    # layers by it, so it is fitted to where the wire really runs.
    def used(samples, column, least):
        return sum(1 for values, _ in samples if values.get(column, 0) > least)

    wire_layers = [layer for layer in args.layers if used(resistance, layer, 1.0) >= 20]
    cut_layers = sorted({cut for values, _ in resistance for cut in values if cut not in args.layers})
    cut_layers = [cut for cut in cut_layers if used(resistance, cut, 0) >= 20]
    r_per_um = fit(resistance, wire_layers + cut_layers)

    # Fit capacitance to the global routes
    # The estimate prices the global route's layers, and the router moves
    # part of each net to another layer of the same direction, so values
    # fitted to the routed wires would misprice the estimate.
    planned_layers = [layer for layer in args.layers if used(capacitance, layer, 1.0) >= 20]
    c_per_um = fit(capacitance, planned_layers)
    c_routed = fit(routed_capacitance, wire_layers)

    def errors(samples, coefficients):
        return [sum(coefficients.get(k, 0.0) * v for k, v in values.items()) / target - 1
                for values, target in samples]

    def spread(samples, coefficients):
        return statistics.median(abs(error) for error in errors(samples, coefficients))

    def long_within(samples, coefficients, long_nets):
        found = [abs(error) <= 0.10 for error, wanted in zip(errors(samples, coefficients), long_nets) if wanted]
        return sum(found) / max(len(found), 1)

    c_error = spread(capacitance, c_per_um)
    c_routed_error = spread(routed_capacitance, c_routed)
    r_error = spread(resistance, r_per_um)
    fitted_layers = [layer for layer in args.layers if layer in wire_layers and layer in planned_layers]
    for layer in args.layers:
        if layer in fitted_layers:
            print(f"fit_rc: {layer}: {1e3 * r_per_um[layer]:8.2f} ohm/um {c_per_um[layer]:8.4f} fF/um "
                  f"({c_routed[layer]:.4f} on the routed wires)")
        else:
            print(f"fit_rc: {layer}: too little wire to fit")
    for cut in cut_layers:
        print(f"fit_rc: {cut}: {1e3 * r_per_um[cut]:8.2f} ohm a via")
    print(f"fit_rc: median error {100 * r_error:.1f}% in resistance, {100 * c_error:.1f}% in capacitance "
          f"({100 * c_routed_error:.1f}% on the routed wires)")
    planned_within = long_within(capacitance, c_per_um, long_planned)
    routed_within = long_within(routed_capacitance, c_routed, long_routed)
    print(f"fit_rc: nets over 20 um within 10% in capacitance: {100 * planned_within:.1f}% on the global routes, "
          f"{100 * routed_within:.1f}% on the routed wires")

    # Write the table
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        table.write("# Wire RC fitted to extraction\n")
        table.write(f"# Run: checkout {commit}, {args.def_file} ({digest(args.def_file)}), "
                    f"{args.spef} ({digest(args.spef)}), {guides} ({digest(guides)})\n")
        table.write(f"# {len(resistance)} nets of at least {args.min_length:g} um. Resistance fitted to the "
                    f"routed wires, median error {100 * r_error:.1f}%. Capacitance fitted to the global "
                    f"routes, median error {100 * c_error:.1f}%.\n")
        table.write("# Resistance in kohm per um or a via, capacitance in fF per um\n")
        for layer in fitted_layers:
            table.write(f"set_layer_rc -layer {layer} -resistance {r_per_um[layer]:.5E} "
                        f"-capacitance {c_per_um[layer]:.5E}\n")
        for cut in cut_layers:
            table.write(f"set_layer_rc -via {cut} -resistance {r_per_um[cut]:.5E}\n")
    print(f"fit_rc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
