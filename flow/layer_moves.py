#!/usr/bin/env python3
"""Layer moves between global and detailed routing"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")


def routed_segments(path):
    """Return {net: [(layer, x1, y1, x2, y2)]} of the routed signal wires of a DEF, in database units."""
    segments = collections.defaultdict(list)
    inside, net, layer, last = False, None, None, None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net, layer, last = layout_data.plain(words[1]), None, None
            for x_text, y_text, word in POINT.findall(line):
                if word:
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer, last = "?", None
                    elif layer == "?" and re.fullmatch(r"M\d", word):
                        layer = word
                    elif word == "RECT":
                        layer = None
                    continue
                if layer in (None, "?"):
                    continue
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and (x, y) != last:
                    segments[net].append((layer, last[0], last[1], x, y))
                last = (x, y)
    if not segments:
        raise layout_data.InputError(f"no routed wire in {path}")
    return segments


def guide_boxes(path):
    """Return {net: [(layer, x1, y1, x2, y2)]} of a route guide file, in database units."""
    boxes = collections.defaultdict(list)
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = layout_data.plain(words[0])
            elif len(words) == 5:
                boxes[net].append((words[4], *map(int, words[:4])))
    if not boxes:
        raise layout_data.InputError(f"no guide in {path}")
    return boxes


def strap_columns(path, layer):
    """Return the x of every stripe of a layer in the special nets of a DEF."""
    found = set()
    pattern = re.compile(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as lines:
        for line in lines:
            match = pattern.search(line)
            if match:
                found.add(int(match.group(2)))
    return sorted(found)


def macro_box(def_path, lef_paths):
    """Return (x1, y1, x2, y2) around every macro of a DEF, in database units, from the macros' LEF sizes."""
    sizes = {}
    for path in lef_paths:
        with open(path) as text:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(),
                                                 re.M | re.S):
                sizes[name] = (float(width), float(height))
    units = layout_data.def_units(def_path)
    box = None
    with open(def_path) as text:
        for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)",
                                               text.read(), re.M):
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            corner = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            box = corner if box is None else (min(box[0], corner[0]), min(box[1], corner[1]),
                                              max(box[2], corner[2]), max(box[3], corner[3]))
    if box is None:
        raise layout_data.InputError(f"no macro of {', '.join(sorted(sizes))} in {def_path}")
    return box


def main():
    parser = argparse.ArgumentParser(description="Find where the detailed router leaves the global route's layer.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--guides", required=True, help="global route guides of the same run")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--strap-reach", type=float, default=1.0, help="um from an M9 strap")
    parser.add_argument("--north-band", type=float, default=7.0, help="um below the die's top edge")
    args = parser.parse_args()

    try:
        print(f"layer_moves: reading {args.def_file} and {args.guides}")
        units = layout_data.def_units(args.def_file)
        segments = routed_segments(args.def_file)
        guides = guide_boxes(args.guides)
        straps = strap_columns(args.def_file, "M9")
        if not straps:
            raise layout_data.InputError(f"no M9 stripe in {args.def_file}")
        with open(args.def_file) as text:
            die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text.read(), re.M)
        if not die:
            raise layout_data.InputError(f"no DIEAREA in {args.def_file}")
        die_width, die_height = int(die.group(3)), int(die.group(4))
        macro_row = macro_box(args.def_file, args.macro_lef)
    except (layout_data.InputError, OSError) as error:
        print(f"layer_moves: cannot read the inputs: {error}", file=sys.stderr)
        return 1

    # Index the guides by gcell, the side of the smallest guide box
    cell = min(min(x2 - x1, y2 - y1) for boxes in guides.values() for _, x1, y1, x2, y2 in boxes)
    if cell <= 0:
        print("layer_moves: a guide box has no area", file=sys.stderr)
        return 1
    moved = collections.Counter()
    kept = collections.Counter()
    place = collections.defaultdict(collections.Counter)
    reach = args.strap_reach * units
    for net, wires in segments.items():
        if sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in wires) < args.min_length * units:
            continue
        index = collections.defaultdict(set)
        for layer, x1, y1, x2, y2 in guides.get(net, []):
            for gx in range(x1 // cell, x2 // cell + 1):
                for gy in range(y1 // cell, y2 // cell + 1):
                    index[gx, gy].add(layer)
        if not index:
            continue

        # Follow each wire a gcell at a time
        for layer, x1, y1, x2, y2 in wires:
            steps = max(1, (abs(x2 - x1) + abs(y2 - y1)) // cell)
            length = (abs(x2 - x1) + abs(y2 - y1)) / steps / units
            for step in range(steps):
                x = x1 + (x2 - x1) * (step + 0.5) / steps
                y = y1 + (y2 - y1) * (step + 0.5) / steps
                planned = index.get((int(x // cell), int(y // cell)), set())
                if layer in planned:
                    kept[layer] += length
                    continue
                number = int(layer[1:])
                source = next((f"M{number + d}" for d in (2, -2, 4, -4) if f"M{number + d}" in planned), "none")
                key = (source, layer)
                moved[key] += length
                if min(abs(x - strap) for strap in straps) <= reach:
                    place[key]["strap"] += length
                if macro_row and macro_row[0] <= x <= macro_row[2] and macro_row[1] <= y <= macro_row[3]:
                    place[key]["macro"] += length
                if y >= die_height - args.north_band * units:
                    place[key]["north"] += length

    # Compare each kind of move with the share of the die it could lie in
    strap_share = sum(1 for x in range(0, die_width, 100) if min(abs(x - s) for s in straps) <= reach) \
        / len(range(0, die_width, 100))
    macro_share = ((macro_row[2] - macro_row[0]) * (macro_row[3] - macro_row[1]) / (die_width * die_height)
                   if macro_row else 0.0)
    north_share = args.north_band * units / die_height
    print(f"layer_moves: {len(straps)} M9 straps, {100 * strap_share:.1f}% of the die's width within "
          f"{args.strap_reach:g} um of one")
    print(f"layer_moves: the macro row is {100 * macro_share:.1f}% of the die, the north band "
          f"{100 * north_share:.1f}%")
    print(f"layer_moves: {'planned':8s} {'routed':7s} {'length um':>10s} {'near M9':>8s} {'macro row':>10s} "
          f"{'north':>6s}")
    for (source, layer), length in sorted(moved.items(), key=lambda item: -item[1])[:12]:
        shares = [100 * place[source, layer][where] / length for where in ("strap", "macro", "north")]
        print(f"layer_moves: {source:8s} {layer:7s} {length:10.0f} {shares[0]:7.1f}% {shares[1]:9.1f}% "
              f"{shares[2]:5.1f}%")
    for layer in sorted(kept):
        print(f"layer_moves: {layer} kept on its planned layer {kept[layer]:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
