#!/usr/bin/env python3
"""Abstract against the final layout"""

import argparse
import re
import sys

# DEF orientations as maps of a point about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


def statements(text):
    """Split a section of DEF or LEF text into statements that end in ';'."""
    return [statement.split() for statement in text.split(";") if statement.strip()]


def read_def(path, supply_layers):
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault(f"{path}: no UNITS or no rectangular DIEAREA")
    layout = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "pins": {}, "supply_wires": {}, "signal_wires_above": 0}

    # Pins: each port's shapes placed at its origin
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise Fault(f"{path}: no PINS section")
    for words in statements(pins.group(1)):
        if words[0] != "-":
            raise Fault(f"{path}: cannot read the pin statement {' '.join(words[:6])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layout["pins"][words[1]] = pin
        pending = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Fault(f"{path}: pin {words[1]}: cannot read {' '.join(words[at:at + 4])}")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[at + 2]
                at += 3
            elif key in ("SPECIAL", "PORT"):
                at += 2
            elif key == "LAYER":
                layer = words[at + 2]
                at += 3
                while words[at] != "(":
                    at += 1
                x0, y0, x1, y1 = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
                pending.append((layer, x0, y0, x1, y1))
                at += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                if orientation not in ORIENTATIONS:
                    raise Fault(f"{path}: pin {words[1]} has the orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, x0, y0, x1, y1 in pending:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(point[0] + x for point in corners)
                    ys = sorted(point[1] + y for point in corners)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                pending = []
                at += 7
            else:
                raise Fault(f"{path}: pin {words[1]} has a {key}, which this check does not read")
        if pending:
            raise Fault(f"{path}: pin {words[1]} has shapes without a placement")

    # Supply wiring on the supply layers
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise Fault(f"{path}: no SPECIALNETS section")
    for words in statements(special.group(1)):
        net = words[1]
        wires = layout["supply_wires"].setdefault(net, [])
        at = 2
        while at < len(words):
            if words[at] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                at += 1
                continue
            layer, width = words[at + 1], int(words[at + 2])
            at += 3
            points = []
            while at < len(words) and words[at] != "NEW":
                if words[at] == "+" and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
                    at += 3
                elif words[at] == "+":
                    break
                elif words[at] == "(":
                    end = words.index(")", at)
                    x = points[-1][0] if words[at + 1] == "*" else int(words[at + 1])
                    y = points[-1][1] if words[at + 2] == "*" else int(words[at + 2])
                    points.append((x, y))
                    at = end + 1
                else:
                    at += 1
            if layer not in supply_layers:
                continue
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1 and x0 != x1:
                    wires.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                elif x0 == x1 and y0 != y1:
                    wires.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

    # Signal wiring must stay below the supply layers
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Fault(f"{path}: no NETS section")
    pattern = r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(?:%s)\b" % "|".join(supply_layers)
    layout["signal_wires_above"] = len(re.findall(pattern, nets.group(1)))
    return layout


def read_lef(path, units):
    with open(path) as channel:
        text = channel.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Fault(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]

    def scaled(value):
        return round(float(value) * units)

    abstract = {"name": name, "pins": {}, "obstructions": []}
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    abstract["size"] = (scaled(size.group(1)), scaled(size.group(2)))
    abstract["origin"] = (scaled(origin.group(1)), scaled(origin.group(2))) if origin else (0, 0)

    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        direction = re.search(r"^\s*DIRECTION (\S+) ;", pin_body, re.M)
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        pin["direction"] = direction.group(1) if direction else None
        pin["use"] = use.group(1) if use else "SIGNAL"
        pin["shapes"] = shapes(path, pin_body, scaled, pin_name)
        abstract["pins"][pin_name] = pin
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        abstract["obstructions"] = shapes(path, obstruction.group(1), scaled, "OBS")
    return abstract


def shapes(path, body, scaled, owner):
    found = []
    layer = None
    for words in statements(body):
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [word for word in words[1:] if word not in ("MASK",)]
            x0, y0, x1, y1 = (scaled(value) for value in values[-4:])
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        else:
            raise Fault(f"{path}: {owner} has a {words[0]}, which this check does not read")
    return found


def covered(target, rects):
    """Whether the union of the rectangles covers the target rectangle."""
    x0, y0, x1, y1 = target
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects
               if a < x1 and c > x0 and b < y1 and d > y0]
    xs = sorted({x0, x1, *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({y0, y1, *(r[1] for r in clipped), *(r[3] for r in clipped)})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (low + high) / 2)
            if not any(a <= middle[0] <= c and b <= middle[1] <= d for a, b, c, d in clipped):
                return False
    return True


def edge(die, rect):
    x0, y0, x1, y1 = die
    sides = [name for name, touches in (("west", rect[0] == x0), ("east", rect[2] == x1),
                                        ("south", rect[1] == y0), ("north", rect[3] == y1)) if touches]
    return "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser(description="Compare the block's LEF abstract with its final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--obstructed", nargs="+", default=[f"M{level}" for level in range(1, 8)])
    args = parser.parse_args()

    faults = []
    passed = []

    def check(ok, name, detail):
        print(f"check_abstract: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        (passed if ok else faults).append(name)

    try:
        print(f"check_abstract: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, args.supply_layers)
        print(f"check_abstract: reading {args.lef}", flush=True)
        abstract = read_lef(args.lef, layout["units"])
    except (OSError, Fault, IndexError, ValueError) as error:
        print(f"check_abstract: FAIL cannot read the inputs: {error}")
        return 1
    units = layout["units"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Size and origin
    check(abstract["size"] == (width, height), "size",
          f"{abstract['size'][0] / units} x {abstract['size'][1] / units} um against the die's "
          f"{width / units} x {height / units} um")
    check(abstract["origin"] == (0, 0), "origin", f"{abstract['origin']}")

    # Signal pins: name, direction, layer, position and edge
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    shifted = (-die[0], -die[1])
    misses = []
    for name, pin in sorted(signal.items()):
        if name not in abstract["pins"]:
            misses.append(f"{name} missing")
            continue
        other = abstract["pins"][name]
        if other["direction"] != pin["direction"]:
            misses.append(f"{name} is {other['direction']}, the layout has {pin['direction']}")
        expected = sorted((layer, x0 + shifted[0], y0 + shifted[1], x1 + shifted[0], y1 + shifted[1])
                          for layer, x0, y0, x1, y1 in pin["shapes"])
        found = sorted(other["shapes"])
        if found != expected:
            misses.append(f"{name} has {found}, the layout {expected}")
            continue
        sides = {edge((0, 0, width, height), shape[1:]) for shape in found}
        expected_sides = {edge(die, shape[1:]) for shape in pin["shapes"]}
        if sides != expected_sides or "inside" in sides:
            misses.append(f"{name} lies on the {'/'.join(sorted(sides))} edge, the layout on "
                          f"{'/'.join(sorted(expected_sides))}")
    extra = sorted(name for name, pin in abstract["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in signal)
    misses += [f"{name} is not in the layout" for name in extra]
    for miss in misses[:10]:
        print(f"check_abstract:   {miss}")
    check(not misses and signal, "signal pins",
          f"{len(signal)} pins in the layout, {len(misses)} differ in name, direction, layer, position or edge")
    if signal:
        counts = {}
        for pin in signal.values():
            for shape in pin["shapes"]:
                key = (edge(die, shape[1:]), shape[0])
                counts[key] = counts.get(key, 0) + 1
        print("check_abstract:   " + ", ".join(f"{count} on the {side} edge on {layer}"
                                                 for (side, layer), count in sorted(counts.items())))

    # Supply pins on the supply layers, covering the layout's supply pins and straps
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check(bool(supplies), "supply nets", f"{', '.join(sorted(supplies)) or 'none'} in the layout")
    for name, pin in sorted(supplies.items()):
        other = abstract["pins"].get(name)
        if not other:
            check(False, f"supply {name}", "missing from the abstract")
            continue
        layers = sorted({shape[0] for shape in other["shapes"]})
        check(layers == sorted(args.supply_layers) and other["use"] == pin["use"], f"supply {name} layers",
              f"{other['use']} on {', '.join(layers) or 'no layer'}, {' and '.join(args.supply_layers)} expected")
        targets = [(layer, x0 + shifted[0], y0 + shifted[1], x1 + shifted[0], y1 + shifted[1])
                   for layer, x0, y0, x1, y1 in pin["shapes"] + layout["supply_wires"].get(name, [])]
        bare = [target for target in targets
                if not covered(target[1:], [shape[1:] for shape in other["shapes"] if shape[0] == target[0]])]
        by_layer = {layer: sum(1 for target in targets if target[0] == layer) for layer in args.supply_layers}
        check(not bare and all(by_layer.values()), f"supply {name} shapes",
              f"{len(targets)} pin and strap shapes of the layout ("
              f"{', '.join(f'{count} on {layer}' for layer, count in by_layer.items())}), {len(bare)} not in the "
              f"abstract" + (f", such as {bare[0][0]} {[value / units for value in bare[0][1:]]}" if bare else ""))

    # Obstructions over the signal layers and none over the supply layers
    full = (0, 0, width, height)
    for layer in args.obstructed:
        rects = [shape[1:] for shape in abstract["obstructions"] if shape[0] == layer]
        check(bool(rects) and covered(full, rects), f"obstruction {layer}",
              f"{len(rects)} rectangles, {'covering' if rects and covered(full, rects) else 'not covering'} the die")
    above = [shape for shape in abstract["obstructions"] if shape[0] in args.supply_layers]
    check(not above, "supply layers open", f"{len(above)} obstructions on {' and '.join(args.supply_layers)}")
    check(layout["signal_wires_above"] == 0, "signal wiring",
          f"{layout['signal_wires_above']} signal wire segments of the layout on {' or '.join(args.supply_layers)}")

    if faults:
        print(f"check_abstract: FAIL, {len(faults)} of {len(faults) + len(passed)} checks failed: {', '.join(faults)}")
        return 1
    print(f"check_abstract: PASS, {len(passed)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
