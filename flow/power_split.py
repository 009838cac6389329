#!/usr/bin/env python3
"""Power by unit and kind of cell"""

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

UNITS = (
    ("u_node_in", "node input"),
    ("g_lane", "lanes"),
    ("u_arbiter", "arbiter"),
    ("g_bank", "banks"),
    ("u_reorder", "reorder"),
    ("u_context", "context"),
    ("u_mc", "motion compensation"),
    ("u_builder", "builder"),
    ("u_tile_ctrl", "tile control"),
    ("u_stage", "stage"),
    ("u_regs", "registers"),
    ("u_core_reset", "resets"),
    ("u_bus_reset", "resets"),
    ("core_reset", "resets"),
)
KINDS = ("flop", "clock gate", "clock tree", "logic", "repair", "hold", "tie", "spare", "physical", "macro")
PARTS = ("internal", "switching", "leakage", "added")
TREE_PREFIXES = ("clkbuf_", "clkload", "macro_clock_buffer_", "clknet_")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "max_cap", "load_slew", "input", "output",
                   "fanout", "scan_out_buffer_", "port_buffer")
HOLD_PREFIXES = ("hold",)


class InputError(Exception):
    pass


def fail(message):
    print(f"power_split: FAIL {message}", flush=True)
    sys.exit(1)


def tcl_values(kit, settings, names):
    """Return Tcl variables of the technology set-up and the flow settings."""
    script = f"source {{{kit}}}\nsource {{{settings}}}\n" + "".join(f'puts "{name} [join ${name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise InputError(f"cannot read {kit} and {settings}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        values[key] = rest.split()
    for name in names:
        if not values.get(name):
            raise InputError(f"the set-up gives no {name}")
    return values


class Physical:
    """Fill, decap and tap cells, in every threshold flavour of the kit's names"""

    def __init__(self, cells):
        self.bases = {re.sub(r"_[A-Z]+$", "", cell) for cell in cells}

    def __contains__(self, cell):
        return re.sub(r"_[A-Z]+$", "", cell) in self.bases


def read_directions(libraries):
    """Return the output pins of every cell of the Liberty files."""
    outputs = {}
    for path in libraries:
        if not os.path.isfile(path):
            raise InputError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text))
        for index, cell_match in enumerate(starts):
            cell = cell_match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell_match.end():end]
            pins = set()
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin_match.group(2)):
                    pins.add(pin_match.group(1))
            bus_outputs = re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body)
            for bus_match in bus_outputs:
                if re.search(r"direction\s*:\s*\"?output", bus_match.group(2)):
                    pins.add(bus_match.group(1))
            outputs.setdefault(cell, set()).update(pins)
    if not outputs:
        raise InputError("the Liberty files hold no cell")
    return outputs


def read_netlist(path, outputs, physical):
    """Return each instance's cell, the driver and loads of each net, and each instance's nets."""
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    with open(path) as channel:
        text = channel.read()
    start = text.find(";", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise InputError(f"{path} holds no module")
    cells, drivers, loads, pins_of = {}, {}, collections.defaultdict(list), {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for text_statement in text[start + 1:end].split(";"):
        if not text_statement.strip():
            continue
        first = text_statement.split(None, 1)[0]
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        found = statement.match(text_statement)
        if not found:
            raise InputError(f"unparsed statement in {path}: {text_statement.strip()[:80]}")
        cell, instance, body = found.group(1), found.group(2).replace("\\", ""), found.group(3)
        if cell not in outputs and cell not in physical:
            raise InputError(f"cell {cell} of {instance} is in no Liberty file")
        cells[instance] = cell
        nets = []
        for pin, value in connection.findall(body):
            for net in value.strip("{} \n").split(","):
                net = net.strip().replace("\\", "")
                if not net or "'" in net:
                    continue
                if pin in outputs.get(cell, ()):
                    drivers[net] = instance
                    nets.append(("out", net))
                else:
                    loads[net].append(instance)
                    nets.append(("in", net))
        pins_of[instance] = nets
    if not cells:
        raise InputError(f"{path} holds no instance")
    return cells, drivers, loads, pins_of


def named_unit(instance, spare_prefix):
    if instance.startswith(spare_prefix):
        return "spares"
    head = re.split(r"[.\[$]", instance, maxsplit=1)[0]
    for prefix, unit in UNITS:
        if head == prefix:
            return unit
    return None


def cell_kind(instance, cell, macros, physical, clock_gates, flops, spare_prefix):
    if instance.startswith(spare_prefix):
        return "spare"
    if cell in macros:
        return "macro"
    if cell in physical:
        return "physical"
    if cell in clock_gates:
        return "clock gate"
    if cell in flops:
        return "flop"
    if instance.startswith(TREE_PREFIXES):
        return "clock tree"
    if re.match(r"TIE(HI|LO)", cell):
        return "tie"
    if instance.startswith(HOLD_PREFIXES) or cell.startswith("HB") and not instance.startswith(REPAIR_PREFIXES):
        return "hold"
    if instance.startswith(REPAIR_PREFIXES) and re.match(r"(BUF|INV|CKINV|HB)", cell):
        return "repair"
    return "logic"


def majority(units):
    counts = collections.Counter(units)
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def search(instance, step, known):
    """Return the majority unit of the first named cells that step() reaches, breadth first."""
    seen = {instance}
    frontier = [instance]
    while frontier:
        found, following = [], []
        for current in frontier:
            for neighbour in step(current):
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if neighbour in known:
                    found.append(known[neighbour])
                else:
                    following.append(neighbour)
        if found:
            return majority(found)
        frontier = following
    return None


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing power table {path}")
    rows = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} has the header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} has a value that is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in rows:
                raise InputError(f"{path} line {number} repeats {fields[0]}")
            rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def table(title, sums, row_names, column_names, value):
    width = max(len(name) for name in list(row_names) + ["total"]) + 2
    print(f"\n{title}")
    print("".ljust(width) + "".join(f"{name:>12}" for name in column_names))
    for row in row_names:
        print(row.ljust(width) + "".join(f"{value(sums, row, column):12.3f}" for column in column_names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    parser.add_argument("--limits", default="signoff/ogp.limits.toml")
    parser.add_argument("--units", help="write each instance's unit and kind here")
    parser.add_argument("--tables", help="write the unit and kind sums here")
    args = parser.parse_args()

    try:
        print(f"power_split: reading the set-up in {args.tech}", flush=True)
        values = tcl_values(os.path.join(args.tech, "kit.tcl"), args.settings,
                            ["typical_libs", "macro_cells", "fill_cells", "tap_cell", "spare_prefix"])
        outputs = read_directions(values["typical_libs"])
        macros = set(values["macro_cells"])
        spare_prefix = values["spare_prefix"][0]
        physical = Physical(values["fill_cells"] + values["tap_cell"])
        clock_gates = {cell for cell in outputs if cell.startswith("ICG")}
        flops = {cell for cell in outputs if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell)}

        with open(args.limits, "rb") as channel:
            added = tomllib.load(channel).get("power", {}).get("macro_mw", {})
        report_path = os.path.join(args.signoff, "report.json")
        if not os.path.isfile(report_path):
            raise InputError(f"missing {report_path}")
        with open(report_path) as channel:
            figures = json.load(channel).get("figures", {})
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if not isinstance(figures.get(name), (int, float)):
                raise InputError(f"{report_path} has no {name}")

        print(f"power_split: reading {args.netlist}", flush=True)
        cells, drivers, loads, pins_of = read_netlist(args.netlist, outputs, physical)
        power_path = os.path.join(args.signoff, "power", "instances.tsv")
        print(f"power_split: reading {power_path}", flush=True)
        rows = read_instances(power_path)
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        fail(error)

    # Hold the power table to the netlist
    # The layout's netlist leaves out fill and decap cells, which the table lists.
    for name, (cell, _) in rows.items():
        if name not in cells and cell in physical:
            cells[name] = cell
            pins_of[name] = []
    missing = sorted(set(cells) - set(rows))
    extra = sorted(set(rows) - set(cells))
    if missing or extra:
        fail(f"the power table and the netlist differ: {len(missing)} instances without power "
             f"({', '.join(missing[:3])}), {len(extra)} not in the netlist ({', '.join(extra[:3])})")
    changed = [name for name in cells if rows[name][0] != cells[name]]
    if changed:
        fail(f"{len(changed)} instances have another cell in the power table, first {changed[0]}")

    # Name the unit and kind of every instance
    kinds = {name: cell_kind(name, cell, macros, physical, clock_gates, flops, spare_prefix) for name, cell in cells.items()}
    known = {}
    for name in cells:
        unit = named_unit(name, spare_prefix)
        if unit:
            known[name] = unit
        elif kinds[name] == "physical":
            known[name] = "physical"
    forward = lambda name: [load for kind, net in pins_of[name] if kind == "out" for load in loads.get(net, ())]
    backward = lambda name: [drivers[net] for kind, net in pins_of[name] if kind == "in" and net in drivers]
    named = {name: unit for name, unit in known.items() if unit != "physical"}
    units = dict(known)
    by_drivers = 0
    unassigned = []
    for name in cells:
        if name in units:
            continue
        unit = search(name, forward, named)
        if unit is None:
            unit = search(name, backward, named)
            by_drivers += unit is not None
        if unit is None:
            unit = "unassigned"
            unassigned.append(name)
        units[name] = unit
    print(f"power_split: {len(named)} named instances, {len(cells) - len(known)} flat cells placed by their loads, "
          f"{by_drivers} of them by their drivers, {len(unassigned)} unassigned", flush=True)
    for name in unassigned[:20]:
        print(f"power_split: unassigned {name} ({cells[name]}, {kinds[name]})")

    # Add up by unit and kind
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, parts) in rows.items():
        unit, kind = units[name], kinds[name]
        counts[unit, kind] += 1
        for part, watts in zip(PARTS, parts):
            sums[unit, kind, part] += watts * 1e3
        if kind == "macro":
            if cell not in added:
                fail(f"the limits give no macro power for {cell}")
            sums[unit, kind, "added"] += added[cell]
    unit_names = [unit for unit in dict.fromkeys([unit for _, unit in UNITS] + ["spares", "physical", "unassigned"])
                  if any(counts[unit, kind] for kind in KINDS)]
    kind_names = [kind for kind in KINDS if any(counts[unit, kind] for unit in unit_names)]
    part_total = {part: sum(value for key, value in sums.items() if key[2] == part) for part in PARTS}
    total = sum(part_total.values())

    def by_kind(sums, unit, kind):
        if unit == "total":
            return sum(sums[other, kind, part] for other in unit_names for part in PARTS)
        return sum(sums[unit, kind, part] for part in PARTS)

    def by_part(sums, unit, part):
        if part == "total":
            return sum(by_part(sums, unit, other) for other in PARTS)
        if unit == "total":
            return part_total[part]
        return sum(sums[unit, kind, part] for kind in kind_names)

    table(f"mW by unit and kind ({args.signoff})", sums, unit_names + ["total"], kind_names, by_kind)
    table("mW by unit and part (added: the limits' macro power)", sums, unit_names + ["total"],
          list(PARTS) + ["total"], by_part)
    print("\ncells by unit and kind")
    print("".ljust(22) + "".join(f"{kind:>12}" for kind in kind_names))
    for unit in unit_names:
        print(unit.ljust(22) + "".join(f"{counts[unit, kind]:12d}" for kind in kind_names))

    if args.units:
        os.makedirs(os.path.dirname(os.path.abspath(args.units)), exist_ok=True)
        with open(args.units, "w") as channel:
            channel.write("instance\tcell\tunit\tkind\n")
            for name in sorted(cells):
                channel.write(f"{name}\t{cells[name]}\t{units[name]}\t{kinds[name]}\n")
    if args.tables:
        os.makedirs(os.path.dirname(os.path.abspath(args.tables)), exist_ok=True)
        with open(args.tables, "w") as channel:
            channel.write("unit\tkind\tcells\t" + "\t".join(f"{part}_mw" for part in PARTS) + "\n")
            for unit in unit_names:
                for kind in kind_names:
                    if counts[unit, kind]:
                        channel.write(f"{unit}\t{kind}\t{counts[unit, kind]}\t"
                                      + "\t".join(f"{sums[unit, kind, part]:.6f}" for part in PARTS) + "\n")

    # Hold the sums to the sign-off figures
    checks = (
        ("power_mw", total),
        ("internal_power_mw", part_total["internal"]),
        ("switching_power_mw", part_total["switching"]),
        ("leakage_power_mw", part_total["leakage"]),
    )
    failed = False
    print()
    for name, value in checks:
        difference = value - figures[name]
        ok = abs(difference) <= 0.005
        failed |= not ok
        print(f"power_split: {'PASS' if ok else 'FAIL'} {name} {value:.3f} against the report's "
              f"{figures[name]:.3f} (difference {difference:+.4f} mW)")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
