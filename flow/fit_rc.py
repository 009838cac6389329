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
    parser = argparse.ArgumentParser(description="Fit per-layer R and C to an extracted routed run.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same routes")
    parser.add_argument("--layers", nargs="+", default=[f"M{n}" for n in range(1, 8)])
    parser.add_argument("--min-length", type=float, default=5.0, help="um; shorter nets are left out")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    args = parser.parse_args()

    # Pair each net's wires with its extraction
    try:
        lengths, vias = layout_data.net_wires(args.def_file)
        extracted = layout_data.spef_nets(args.spef)
    except layout_data.InputError as error:
        print(f"fit_rc: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    capacitance, resistance = [], []
    for net, layers in lengths.items():
        if net not in extracted or sum(layers.values()) < args.min_length:
            continue
        unknown = set(layers) - set(args.layers)
        if unknown:
            print(f"fit_rc: net {net} has wire on {', '.join(sorted(unknown))}, outside the fitted layers",
                  file=sys.stderr)
            return 1
        total_c, total_r = extracted[net]
        if total_c > 0:
            capacitance.append((layers, total_c))
        if total_r > 0:
            resistance.append((dict(layers, via=vias[net]), total_r))
    print(f"fit_rc: {len(capacitance)} nets of at least {args.min_length:g} um paired with their extraction")
    if len(capacitance) < 10 * len(args.layers):
        print("fit_rc: too few nets to fit", file=sys.stderr)
        return 1

    # Fit both
    used = {layer: sum(1 for layers, _ in capacitance if layers.get(layer, 0.0) > 1.0) for layer in args.layers}
    fitted_layers = [layer for layer in args.layers if used[layer] >= 20]
    c_per_um = fit(capacitance, fitted_layers)
    r_per_um = fit(resistance, fitted_layers + ["via"])

    def spread(samples, coefficients):
        errors = [sum(coefficients.get(k, 0.0) * v for k, v in values.items()) / target - 1
                  for values, target in samples]
        return statistics.median(abs(error) for error in errors)

    c_error = spread(capacitance, c_per_um)
    r_error = spread(resistance, r_per_um)
    for layer in args.layers:
        if layer in fitted_layers:
            print(f"fit_rc: {layer}: {1e3 * r_per_um[layer]:8.2f} ohm/um {c_per_um[layer]:8.4f} fF/um "
                  f"over {used[layer]} nets")
        else:
            print(f"fit_rc: {layer}: too little wire to fit ({used[layer]} nets)")
    print(f"fit_rc: median error {100 * c_error:.1f}% in capacitance, {100 * r_error:.1f}% in resistance")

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
                    f"{args.spef} ({digest(args.spef)})\n")
        table.write(f"# {len(capacitance)} nets of at least {args.min_length:g} um; median error "
                    f"{100 * c_error:.1f}% in C and {100 * r_error:.1f}% in R; "
                    f"{1e3 * r_per_um['via']:.1f} ohm a via on average\n")
        table.write("# Resistance in kohm per um, capacitance in fF per um\n")
        for layer in fitted_layers:
            table.write(f"set_layer_rc -layer {layer} -resistance {r_per_um[layer]:.5E} "
                        f"-capacitance {c_per_um[layer]:.5E}\n")
    print(f"fit_rc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
