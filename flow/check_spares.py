#!/usr/bin/env python3
"""Spare cells of a placed design"""

import argparse
import fnmatch
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402

PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
BUCKET = 10.0


def read_settings(kit, settings):
    """Return the spare settings and the cell LEFs, as the layout stages read them."""
    script = f"""
        source {{{kit}}}
        source {{{settings}}}
        puts "prefix $spare_prefix"
        puts "gates [join $spare_gates]"
        puts "flop $spare_flop"
        puts "ties [lindex $tie_low 0] [lindex $tie_high 0]"
        puts "regions [join [lmap {{name clock box}} $spare_regions {{list $name $clock {{*}}$box}}]]"
        puts "bound $spare_distance_bound"
        puts "lefs [join $cell_lefs]"
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=dict(os.environ, SPARE_CELLS="1"))
    if result.returncode:
        raise layout_data.InputError(f"cannot read {settings}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        values[key] = rest.split()
    for key in ("prefix", "gates", "flop", "ties", "regions", "bound", "lefs"):
        if not values.get(key):
            raise layout_data.InputError(f"{settings} gives no spare {key}")
    words = values["gates"]
    kinds = {words[index + 1]: words[index] for index in range(0, len(words), 3)}
    kinds[values["flop"][0]] = "flop"
    kinds[values["ties"][0]] = "tie_low"
    kinds[values["ties"][1]] = "tie_high"
    words = values["regions"]
    regions = []
    for index in range(0, len(words), 6):
        name, clock, *box = words[index:index + 6]
        regions.append((name, clock, tuple(float(value) for value in box)))
    return values["prefix"][0], kinds, regions, float(values["bound"][0]), values["lefs"]


def region_of(x, y, regions):
    for name, _, (lx, ly, ux, uy) in regions:
        if lx <= x <= ux and ly <= y <= uy:
            return name
    return "base"


def farthest(cells, spares):
    """Return the largest Manhattan distance from a cell to its nearest spare, and that cell."""
    buckets = {}
    for x, y in spares:
        buckets.setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y))
    worst, worst_cell = 0.0, None
    for name, x, y in cells:
        column, row = int(x // BUCKET), int(y // BUCKET)
        best, ring = None, 0
        while best is None or best > (ring - 1) * BUCKET:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for spare_x, spare_y in buckets.get((i, j), ()):
                        distance = abs(x - spare_x) + abs(y - spare_y)
                        if best is None or distance < best:
                            best = distance
            ring += 1
        if best > worst:
            worst, worst_cell = best, (name, x, y)
    return worst, worst_cell


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a DEF against the plan's regions and bound.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    args = parser.parse_args()

    # Read the settings, the cell sizes and the placement
    try:
        prefix, kinds, regions, bound, lefs = read_settings(args.kit, args.settings)
        sizes = layout_data.lef_sizes(lefs)
        print(f"spares: reading {args.def_file}", flush=True)
        placed, _ = layout_data.placements(args.def_file)
    except layout_data.InputError as error:
        print(f"spares: FAIL input: {error}")
        return 1

    # Sort the instances into spares and logic cells
    failures = []
    spares = {}
    cells = []
    logic_area = spare_area = 0.0
    for name, (master, status, x, y) in placed.items():
        if master not in sizes or any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if name.startswith(prefix):
            kind = kinds.get(master)
            if kind is None:
                failures.append(f"{name} is a {master}, which is no spare cell of the plan")
                continue
            if status != "FIXED":
                failures.append(f"{name} is {status}, not FIXED")
            group = name[len(prefix):].split("_")[0]
            spares.setdefault(kind, []).append((*centre, group))
            spare_area += width * height
        else:
            cells.append((name, *centre))
            logic_area += width * height
    if not cells:
        print("spares: FAIL input: no logic cell in the DEF")
        return 1
    # Give each spare the region of its group's centre
    centres = {}
    for found in spares.values():
        for x, y, group in found:
            centres.setdefault(group, []).append((x, y))
    group_region = {group: region_of(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points),
                                     regions) for group, points in centres.items()}
    spares = {kind: [(x, y, group_region[group]) for x, y, group in found] for kind, found in spares.items()}
    total = sum(len(found) for found in spares.values())
    print(f"spares: {total} spare cells in {len(centres)} groups and {len(cells)} logic cells")

    # Count the spares by kind and region
    names = [name for name, _, _ in regions] + ["base"]
    ordered = sorted(set(kinds.values()), key=list(kinds.values()).index)
    print("spares: " + f"{'kind':10s}" + "".join(f"{name:>12s}" for name in names) + f"{'all':>8s}")
    for kind in ordered:
        found = spares.get(kind, [])
        counts = [sum(1 for spare in found if spare[2] == name) for name in names]
        print("spares: " + f"{kind:10s}" + "".join(f"{count:12d}" for count in counts) + f"{len(found):8d}")
    for name, clock, box in regions:
        inside = sum(1 for found in spares.values() for spare in found if spare[2] == name)
        flops = sum(1 for spare in spares.get("flop", []) if spare[2] == name)
        print(f"spares: region {name} ({clock}, {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um) holds {inside} spares, "
              f"{flops} of them flops")
        if not inside:
            failures.append(f"region {name} holds no spare cell")
    share = 100.0 * spare_area / (spare_area + logic_area)
    print(f"spares: {spare_area:.1f} um2 of spares, {share:.2f}% of {spare_area + logic_area:.1f} um2 of standard cells")

    # Measure the farthest logic cell from the nearest spare of each kind
    for kind in ordered:
        found = spares.get(kind, [])
        if not found:
            failures.append(f"no spare {kind}")
            continue
        distance, (name, x, y) = farthest(cells, [(x, y) for x, y, _ in found])
        verdict = "within" if distance <= bound else "over"
        print(f"spares: {kind:10s} farthest logic cell {distance:5.1f} um away, {verdict} the bound of {bound:g} um "
              f"({name} at {x:.1f} {y:.1f})", flush=True)
        if distance > bound:
            failures.append(f"the farthest cell from a spare {kind} is {distance:.1f} um away, over {bound:g} um")

    for failure in failures[:20]:
        print(f"spares: FAIL {failure}")
    if len(failures) > 20:
        print(f"spares: FAIL and {len(failures) - 20} more")
    if failures:
        print(f"spares: {len(failures)} checks failed")
        return 1
    print("spares: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
