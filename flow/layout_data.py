"""Layout data from DEF and SPEF files"""

import gzip
import os
import re


class InputError(Exception):
    pass


def _open(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def _sections(path, wanted):
    """Yield (section, statement tokens) for each statement of the wanted DEF sections."""
    section, tokens, closed = None, [], set()
    with _open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) > 1:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                closed.add(section)
                section = None
                continue
            for word in words:
                tokens.append(word)
                if word == ";":
                    yield section, tokens
                    tokens = []
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    if closed != set(wanted):
        raise InputError(f"{path} has no {' or '.join(sorted(set(wanted) - closed))} section")


def components(path):
    """Return {instance: master} of a DEF."""
    found = {}
    seen_units = False
    for section, tokens in _sections(path, {"COMPONENTS"}):
        if section == "UNITS":
            seen_units = True
        elif tokens[0] == "-" and len(tokens) > 2:
            found[plain(tokens[1])] = tokens[2]
    if not seen_units or not found:
        raise InputError(f"{path} has no UNITS or no COMPONENTS")
    return found


def placements(path):
    """Return {instance: (master, status, x, y)} of a DEF, with x and y in um, and the units per um."""
    found, scale = {}, None
    for section, tokens in _sections(path, {"COMPONENTS"}):
        if section == "UNITS":
            scale = float(tokens[3])
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            continue
        name = plain(tokens[1])
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(tokens):
                try:
                    found[name] = (tokens[2], word, float(tokens[index + 2]), float(tokens[index + 3]))
                except ValueError:
                    raise InputError(f"{path}: cannot read the place of {name}") from None
                break
        else:
            found[name] = (tokens[2], "UNPLACED", None, None)
    if scale is None or not found:
        raise InputError(f"{path} has no UNITS or no COMPONENTS")
    return {name: (master, status, None if x is None else x / scale, None if y is None else y / scale)
            for name, (master, status, x, y) in found.items()}, scale


def lef_sizes(paths):
    """Return {macro: (width, height)} in um of LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with _open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise InputError(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes


def via_layer(name):
    """Return the cut layer (V1 for VIA12 or via1_2_...) of a DEF via name, or the name itself."""
    found = re.match(r"(?i)via(\d)_?\d", name)
    return f"V{found.group(1)}" if found else name


def net_wires(path):
    """Return {net: {layer: length in um}} and {net: {cut layer: via count}} of the routed signal nets of a DEF."""
    lengths, vias, scale = {}, {}, None
    for section, tokens in _sections(path, {"NETS"}):
        if section == "UNITS":
            scale = float(tokens[3])
            continue
        if tokens[0] != "-":
            continue
        name = plain(tokens[1])
        try:
            layers, count = {}, {}
            layer, point, skip, virtual, index = None, None, False, False, 2
            while index < len(tokens):
                word = tokens[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer, point = tokens[index + 1], None
                    index += 2
                    continue
                if word == "+":
                    layer = None
                elif layer is None:
                    pass
                elif word == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    index = end + 1
                    if skip:
                        skip = False
                        continue
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    if point is not None and not virtual:
                        layers[layer] = layers.get(layer, 0.0) + abs(x - point[0]) + abs(y - point[1])
                    point, virtual = (x, y), False
                    continue
                elif word == "RECT":
                    skip = True
                elif word == "VIRTUAL":
                    virtual = True
                elif word == "MASK":
                    index += 1
                elif word != ";":
                    cut = via_layer(word)
                    count[cut] = count.get(cut, 0) + 1
                index += 1
        except (IndexError, ValueError, TypeError):
            raise InputError(f"{path}: cannot read the routing of net {name}") from None
        if layers:
            lengths[name] = layers
            vias[name] = count
    if scale is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if not lengths:
        raise InputError(f"{path} has no routed net")
    lengths = {net: {layer: value / scale for layer, value in layers.items()} for net, layers in lengths.items()}
    return lengths, vias


def def_units(path):
    """Return the database units per micron of a DEF."""
    with _open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise InputError(f"{path} has no UNITS DISTANCE MICRONS")


def guide_wires(path, scale):
    """Return {net: {layer: length in um}} of the global routes in a route guide file.

    Each guide box is one gcell wide and spans the gcells of one segment, so
    its wire runs between the centres of its end gcells. Boxes of one gcell
    mark vias and pins and add no length.
    """
    lengths, net, inside = {}, None, False
    with _open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or inside:
                    raise InputError(f"{path}:{number}: unexpected '('")
                inside = True
            elif words == [")"]:
                inside, net = False, None
            elif not inside and len(words) == 1:
                net = plain(words[0])
                lengths[net] = {}
            elif inside and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(value) for value in words[:4])
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'") from None
                width, height = abs(x1 - x0), abs(y1 - y0)
                span = max(width, height) - min(width, height)
                if span > 0:
                    layers = lengths[net]
                    layers[words[4]] = layers.get(words[4], 0.0) + span / scale
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if inside:
        raise InputError(f"{path} ends inside the guides of {net}")
    if not lengths:
        raise InputError(f"{path} has no guides")
    return {net: layers for net, layers in lengths.items() if layers}


def spef_nets(path):
    """Return {net: (total capacitance in fF, total resistance in kohm, coupling capacitance in fF)} of a SPEF file.

    The total is the *D_NET value, which holds every coupling to another net
    in full, as grounded capacitance.
    """
    units = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    ohms = {"OHM": 1e-3, "KOHM": 1.0}
    c_scale = r_scale = None
    names, nets = {}, {}
    net, section, ended = None, None, 0
    with _open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                head = words[0]
                if head == "*C_UNIT":
                    c_scale = float(words[1]) * units[words[2].upper()]
                elif head == "*R_UNIT":
                    r_scale = float(words[1]) * ohms[words[2].upper()]
                elif head == "*D_NET":
                    net = plain(names.get(words[1], words[1]))
                    nets[net] = [float(words[2]) * c_scale, 0.0, 0.0]
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    net, section = None, None
                    ended += 1
                elif net is not None and section == "*RES" and len(words) == 4:
                    nets[net][1] += float(words[3]) * r_scale
                elif net is not None and section == "*CAP" and len(words) == 4:
                    nets[net][2] += float(words[3]) * c_scale
                elif net is None and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                    names[head] = words[1]
            except (IndexError, KeyError, ValueError, TypeError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if c_scale is None or r_scale is None:
        raise InputError(f"{path} has no *C_UNIT or *R_UNIT")
    if not nets:
        raise InputError(f"{path} has no *D_NET")
    if ended != len(nets):
        raise InputError(f"{path} ends inside a *D_NET")
    return {name: tuple(values) for name, values in nets.items()}


def figures(path):
    """Return {name: value} of a stage's figures file."""
    found = {}
    with _open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                found[words[0]] = float(words[1])
            except ValueError:
                raise InputError(f"{path}:{number}: {words[1]} is no number") from None
    return found
