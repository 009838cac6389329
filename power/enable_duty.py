#!/usr/bin/env python3
"""Register enable duty on the workload"""

import argparse
import re
import sys
from collections import defaultdict

# Unit of each group, and the window in which that unit works
WORKING = {
    "builder": "build", "mc": "build", "stage": "build",
    "node_in": "stream", "arbiter": "stream", "lanes": "stream", "reorder": "stream", "context": "stream",
    "tile_ctrl": "run", "regs": "run",
}

# Register groups: unit, name, registers (as the netlist's register record
# names them, one pattern a register), RTL bits, enable as the RTL has it,
# reset, probe field of that enable, probe field of the load that carries
# valid data or of an exact enable where the RTL has none, and the clock
GROUPS = [
    # builder
    ("builder", "tile queue", [r"u_builder\.tile_entry[0-3]"], 404,
     "tile_push & (tile_write == k)", "no", "builder_tile_entry", None, "clk"),
    ("builder", "tile parameters", [r"u_builder\.(origin_[xyz]|shift|levels|level_mask|seed)"], 111,
     "start_tile", "no", "builder_start_tile", None, "clk"),
    ("builder", "input buffer", [r"u_builder\.buffer[01]"], 126,
     "word_accept & (buffer_slot == k), buffer_pop", "no", "builder_buffer", None, "clk"),
    ("builder", "difference stage", [r"u_builder\.difference_(first|point|saturated|[xyz])"], 66,
     "buffer_pop", "no", "builder_buffer_pop", None, "clk"),
    ("builder", "quantized stage", [r"u_builder\.quantized_(first|insert|code)"], 32,
     "difference_move", "no", "builder_difference_move", None, "clk"),
    ("builder", "previous code", [r"u_builder\.previous_code"], 30,
     "quantized_take & quantized_insert", "no", "builder_previous_load", None, "clk"),
    ("builder", "generator code", [r"u_builder\.generator_code"], 30,
     "quantized_take", "no", "builder_quantized_take", None, "clk"),
    ("builder", "keys", [r"u_builder\.keys", r"u_builder\.key_children"], 148,
     "hash_advance", "no", "builder_hash_advance", "builder_key_in", "clk"),
    ("builder", "hash round 2", [r"u_builder\.key_slot\[[0-3]\]\.u_hash\.(left2_q|right2_q|key2_q|key3_q)",
                                 r"u_builder\.hashing_children"], 284,
     "hash_advance", "no", "builder_hash_advance", "builder_hash1_in", "clk"),
    ("builder", "hash round 4", [r"u_builder\.key_slot\[[0-3]\]\.u_hash\.hash_q", r"u_builder\.hashed_children"], 148,
     "hash_advance", "no", "builder_hash_advance", "builder_hash2_in", "clk"),
    ("builder", "bank queue slots", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.u_queue[01]\.slots"], 1632,
     "enqueue & select & position, dequeue", "no", "builder_queue_load", None, "clk"),
    ("builder", "bank queue counts", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.u_queue[01]\.(count|free)"], 64,
     "none", "yes", None, "builder_queue_load", "clk"),
    ("builder", "RMW return stage", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.return_(bank|entry)"], 140,
     "none", "no", None, "builder_return_in", "clk"),
    ("builder", "RMW modify stage", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.(modify_(bank|entry|rdata)|forward_(write|last))"], 404,
     "none", "no", None, "builder_modify_in", "clk"),
    ("builder", "RMW write stage", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.write_(bank|addr|word)"], 292,
     "none", "no", None, "builder_write_in", "clk"),
    ("builder", "RMW last word", [r"u_builder\.rmw\[[0-3]\]\.u_pipe\.last_word"], 256,
     "none", "no", None, "builder_last_in", "clk"),
    # node input
    ("node_in", "input register", [r"u_node_in\.main_(data|mask|last)"], 329,
     "take | ~main_valid", "no", "node_main_load", "node_main_beat", "clk"),
    ("node_in", "skid buffer", [r"u_node_in\.skid_(data|mask|last)"], 329,
     "~skid_valid & accept & main_valid & ~take", "no", "node_skid_load", None, "clk"),
    ("node_in", "hash round 2", [r"u_node_in\.g_slot\[[0-7]\]\.u_hash\.(left2_q|right2_q|key2_q|key3_q)"], 544,
     "advance", "no", "node_advance", "node_hash1_in", "clk"),
    ("node_in", "hash round 4", [r"u_node_in\.g_slot\[[0-7]\]\.u_hash\.hash_q"], 272,
     "advance", "no", "node_advance", "node_hash2_in", "clk"),
    ("node_in", "incoming beat", [r"u_node_in\.incoming_(lookup|first|last|tile|index)"], 16,
     "advance", "no", "node_advance", "node_hash1_in", "clk"),
    # window and arbitration
    ("arbiter", "held window", [r"u_arbiter\.held_(hash|banks|pairs)"], 728,
     "shift_down[k]", "no", "arbiter_shift", "arbiter_shift_in", "clk"),
    ("arbiter", "bank requests", [r"u_arbiter\.request"], 232,
     "none", "no", None, "arbiter_bank_busy", "clk"),
    ("arbiter", "window tags", [r"u_arbiter\.(first|last|tile|index)"], 24,
     "none", "no", None, "node_advance", "clk"),
    ("arbiter", "pending and requesting", [r"u_arbiter\.(pending|requesting)"], 48,
     "none", "yes", None, "arbiter_present", "clk"),
    # lanes
    ("lanes", "lane returns", [r"g_lane\[[0-6]\]\.u_lane\.(word|tag|address)"], 651,
     "none", "no", None, "lane_select", "clk"),
    # reorder buffer
    ("reorder", "lookup results", [r"u_reorder\.(hit|occupancy)"], 576,
     "write_select[slot], gated by entry", "no", "reorder_write_entry", None, "clk"),
    ("reorder", "entry fields", [r"u_reorder\.(mask|lookup|last|neighbors)"], 520,
     "fill[entry]", "no", "reorder_fill", "reorder_fill_take", "clk"),
    ("reorder", "done flags", [r"u_reorder\.done"], 64,
     "none", "no", None, "reorder_done_change", "clk"),
    ("reorder", "used and head", [r"u_reorder\.(used|head)"], 16,
     "alloc_valid, release_head", "yes", None, "reorder_used", "clk"),
    # context former
    ("context", "output data", [r"u_context\.out_data"], 448,
     "out_free", "no", "context_out_free", "context_out_load", "clk"),
    ("context", "output mask and last", [r"u_context\.out_(mask|last)"], 9,
     "out_load", "yes", "context_out_load", None, "clk"),
    ("context", "skid buffer", [r"u_context\.skid_(mask|last|neighbors|hit|occupancy)"], 129,
     "take & ~out_free", "no", "context_skid_load", None, "clk"),
    ("context", "counted beat", [r"u_context\.counted_(mask|hit)"], 16,
     "take", "no", "context_take", None, "clk"),
    # motion compensation
    ("mc", "configuration entries (gated)", [r"u_mc\.entry[01]"], 670,
     "push_entry & (write_slot == k)", "no", "mc_entry", None, "clk"),
    ("mc", "active configuration (gated)", [r"u_mc\.active"], 335,
     "pop_entry", "no", "mc_active", None, "clk"),
    ("mc", "accepted point", [r"u_mc\.point", r"u_mc\.point_flags"], 57,
     "accept", "no", "mc_accept", None, "clk"),
    ("mc", "stage 1 operands", [r"u_mc\.s1_(coefs|point|translation|row|flags)"], 137,
     "none", "no", None, "mc_s1_in", "clk"),
    ("mc", "stage 2 partial products", [r"u_mc\.s2_(low|middle|high|translation|row|flags)"], 254,
     "none", "no", None, "mc_s2_in", "clk"),
    ("mc", "stage 3 products", [r"u_mc\.s3_(products|translation|row|flags)"], 143,
     "none", "no", None, "mc_s3_in", "clk"),
    ("mc", "stage 4 coordinate", [r"u_mc\.s4_(coordinate|saturated|row|flags)"], 26,
     "none", "no", None, "mc_s4_in", "clk"),
    ("mc", "assembly", [r"u_mc\.assembly_(x|y|saturated)"], 41,
     "s4_valid & (s4_row == k)", "no", "mc_assembly", None, "clk"),
    ("mc", "output queue", [r"u_mc\.queue[0-2]"], 192,
     "word_done & (queue_write == k)", "no", "mc_queue", None, "clk"),
    # staging FIFO
    ("stage", "output queue", [r"u_stage\.queue[0-2]"], 192,
     "read_pending & (queue_slot == k), build_pop", "no", "stage_queue", None, "clk"),
    ("stage", "pointers and counts", [r"u_stage\.(write_pointer|read_pointer|stored|total)"], 34,
     "write_issue, read_issue (pointers)", "yes", None, "stage_move", "clk"),
    # sets and counters
    ("tile_ctrl", "event counters", [r"u_tile_ctrl\.(misses|overflows|dropped|nodes|points|tiles)"], 192,
     "none", "yes", None, "tile_counter_step", "clk"),
    ("tile_ctrl", "set seeds and levels", [r"u_tile_ctrl\.g_set\[[01]\]\.(seed|levels)"], 72,
     "start_ok", "yes", "tile_set_start", None, "clk"),
    ("tile_ctrl", "sweep ends", [r"u_tile_ctrl\.g_set\[[01]\]\.sweep_last"], 16,
     "state == DIRTY", "yes", "tile_dirty", None, "clk"),
    ("tile_ctrl", "sweep address", [r"u_tile_ctrl\.sweep_addr"], 8,
     "none", "yes", None, "tile_clearing", "clk"),
    # register interface
    ("regs", "counter holding register (gated)", [r"u_regs\.u_core\.counter_hold_q"], 192,
     "snapshot_take", "no", "regs_hold", None, "clk"),
    ("regs", "configuration registers", [r"u_regs\.u_bus\.(g_rotation\[[0-8]\]\.value|g_axis\[[0-2]\]\.(shift|origin)_value|shift|levels|seed)"], 335,
     "bus_write && data_addr == ADDR_*", "yes", "regs_config_write", None, "hclk"),
    ("regs", "push holding register (gated)", [r"u_regs\.u_bus\.push_hold_q"], 335,
     "push_accept", "no", "regs_push_accept", None, "hclk"),
    ("regs", "snapshot registers (gated)", [r"u_regs\.u_bus\.snapshot"], 192,
     "snapshot_capture || bus_reset", "yes", "regs_snapshot_capture", None, "hclk"),
    ("regs", "data phase address", [r"u_regs\.u_bus\.(data_addr|data_write)"], 11,
     "hready", "no", "regs_hready", None, "hclk"),
]

# Whole-unit idle conditions of the probe, with the register prefixes of
# the units that they would gate
IDLE = [
    ("builder", "builder_idle", [r"u_builder\."], "build",
     "state == IDLE & tile_count == 0 & ~tile_valid & ~building & parity_state != BUILDING & drained "
     "& no write_valid or overflow_q in any pipe & ~count_dropped_q & count_overflows_q == 0"),
    ("mc", "mc_idle", [r"u_mc\."], "build",
     "~point_busy & no s1..s4_valid & queue_count == 0 & ~pt_valid & ~cfg_push & ~tile_pending "
     "& ~count_points_q & ready_n == (tile_first & ~config_next)"),
    ("stage", "stage_idle", [r"u_stage\."], "build",
     "~write_issue & ~read_issue & ~build_pop & ~read_pending"),
    ("lookup", "lookup_idle", [r"u_(node_in|arbiter|reorder|context)\.", r"g_lane\["], "stream",
     "~node_valid & ready & ~main_valid & ~skid_valid & ~incoming_valid & window empty "
     "(present, pending, requesting, oldest_eligible, granted_bank, release_pending, window_activate, window_release) "
     "& no lane returned & reorder used == 0 & context ~skid_valid & ~out_valid & ~counted"),
]

CHANGE_KINDS = ("control", "held", "free")


def fail(message):
    print(f"enable_duty: FAIL, {message}")
    sys.exit(1)


def read_windows(log_path):
    """Take the windows' edges from the bench's own lines"""
    push = built = stream = None
    try:
        text = open(log_path).read()
    except OSError as error:
        fail(f"cannot read the bench log: {error}")
    if "BENCH PASS" not in text:
        fail(f"{log_path} has no BENCH PASS")
    for line in text.splitlines():
        match = re.match(r"\[(\d+)\] push configuration 0$", line)
        if match and push is None:
            push = int(match.group(1))
        match = re.match(r"\[(\d+)\] 1 tiles built$", line)
        if match and built is None:
            built = int(match.group(1))
        match = re.match(r"(\d+) nodes from edge (\d+) to edge (\d+)$", line)
        if match and stream is None:
            stream = (int(match.group(2)), int(match.group(3)))
    if push is None or built is None or stream is None:
        fail(f"{log_path} lacks the push, tiles built or node lines of the workload")
    return {"build": (push, built), "stream": stream}


def parse_fields(words, line_number):
    values = {}
    for word in words:
        match = re.fullmatch(r"(\w+)=(\d+|x)/(\d+)", word)
        if not match:
            fail(f"trace line {line_number}: cannot parse '{word}'")
        value = None if match.group(2) == "x" else int(match.group(2))
        values[match.group(1)] = (value, int(match.group(3)))
    return values


def read_trace(trace_path):
    """Read the clk samples, the changes at each edge and the hclk samples"""
    samples = {}
    changes = {}
    bus_samples = []
    try:
        lines = open(trace_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the trace: {error}")
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 3 or words[0] not in ("c", "d", "h") or not words[1].isdigit():
            fail(f"trace line {line_number}: cannot parse '{line[:60]}'")
        edge = int(words[1])
        fields = parse_fields(words[2:], line_number)
        if words[0] == "c":
            samples[edge] = fields
        elif words[0] == "d":
            changes[edge] = fields
        else:
            bus_samples.append((edge, fields))
    if not samples:
        fail("the trace holds no clk edge")
    last = max(samples)
    missing = [edge for edge in range(1, last + 1) if edge not in samples]
    if missing:
        fail(f"the trace misses {len(missing)} clk edges, the first {missing[0]}")
    names = set(samples[1])
    for edge, fields in samples.items():
        if set(fields) != names:
            fail(f"clk edge {edge} has other fields than edge 1")
    return samples, changes, bus_samples, last


def duty(samples, name, first, last):
    """Share of edges in [first, last] with the field high, unknown counted as high"""
    high = 0
    slots = 0
    for edge in range(first, last + 1):
        value, total = samples[edge][name]
        high += total if value is None else value
        slots += total
    return high / slots


def bus_duty(bus_samples, name, first, last):
    high = 0
    slots = 0
    for edge, fields in bus_samples:
        if first <= edge <= last:
            if name not in fields:
                fail(f"hclk sample at clk edge {edge} lacks {name}")
            value, total = fields[name]
            high += total if value is None else value
            slots += total
    if slots == 0:
        fail(f"no hclk sample of {name} between clk edges {first} and {last}")
    return high / slots


def read_netlist(record_path):
    """Count the netlist's registers by RTL name: kept with enable, kept without, removed"""
    registers = []
    try:
        with open(record_path) as record:
            for line in record:
                if line.startswith("#"):
                    continue
                columns = line.rstrip("\n").split("\t")
                if len(columns) < 3:
                    fail(f"{record_path}: cannot parse '{line.strip()[:60]}'")
                base = re.sub(r"\[\d+\]$", "", columns[0])
                if columns[1] != "kept":
                    kind = "removed"
                elif "DFFE" in columns[2]:
                    kind = "enable"
                else:
                    kind = "plain"
                registers.append((base, kind))
    except OSError:
        return None
    return registers


def count_registers(registers, patterns):
    counts = defaultdict(int)
    expression = re.compile("|".join(f"(?:{pattern})" for pattern in patterns) + "$")
    for base, kind in registers:
        if expression.fullmatch(base):
            counts[kind] += 1
    return counts


def percent(value):
    return f"{100.0 * value:.1f}"


def table(headers, rows):
    """An RST simple table"""
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("log")
    parser.add_argument("output")
    parser.add_argument("--registers", help="the synthesized netlist's register record")
    parser.add_argument("--saving", type=int, default=64,
                        help="flops of clock load saved in the working window that make a gate worth it")
    arguments = parser.parse_args()

    print(f"enable_duty: reading {arguments.log}")
    windows = read_windows(arguments.log)
    print(f"enable_duty: reading {arguments.trace}")
    samples, changes, bus_samples, last = read_trace(arguments.trace)
    windows["run"] = (1, last)
    for name, (first, final) in windows.items():
        if not 1 <= first < final <= last:
            fail(f"window {name} ({first} to {final}) is not inside the traced edges 1 to {last}")
        print(f"enable_duty: window {name} from edge {first} to edge {final}")

    registers = None
    if arguments.registers:
        registers = read_netlist(arguments.registers)
        if registers is None:
            print(f"enable_duty: no register record at {arguments.registers}, bits are the RTL's alone")

    # Duty of every group
    group_rows = []
    proposals = []
    mismatches = []
    for unit, name, patterns, bits, enable, reset, enable_field, valid_field, clock in GROUPS:
        for field in (enable_field, valid_field):
            if field is not None and clock == "clk" and field not in samples[1]:
                fail(f"the trace has no field {field} for {unit} {name}")
        working = WORKING[unit]
        measure = duty if clock == "clk" else None

        def window_duty(field):
            if field is None:
                return None
            result = {}
            for window, (first, final) in windows.items():
                if clock == "clk":
                    result[window] = measure(samples, field, first, final)
                else:
                    result[window] = bus_duty(bus_samples, field, first, final)
            return result

        enable_duty = window_duty(enable_field)
        valid_duty = window_duty(valid_field)

        netlist = "-"
        if registers is not None:
            counts = count_registers(registers, patterns)
            netlist = f"{counts['enable']}E {counts['plain']}P"
            if counts["removed"]:
                netlist += f" {counts['removed']}R"
            if counts["enable"] + counts["plain"] + counts["removed"] != bits:
                mismatches.append(f"{unit} {name}: RTL {bits} bits, netlist {netlist}")

        # The enable that a gate would use: the RTL's, else the valid load
        gated = "(gated)" in name
        candidate = valid_duty if valid_duty is not None else enable_duty
        saving = bits * (1.0 - candidate[working])
        if gated:
            verdict = "gated"
        elif saving >= arguments.saving and valid_duty is not None and enable_field is not None:
            verdict = "valid enable"
        elif saving >= arguments.saving and enable_field is None:
            verdict = "new enable"
        elif saving >= arguments.saving:
            verdict = "gate"
        else:
            verdict = "no"

        def cell(values, window):
            return "-" if values is None else percent(values[window])

        group_rows.append([unit, name, bits, netlist, enable, reset, clock,
                           cell(enable_duty, "run"), cell(enable_duty, "build"), cell(enable_duty, "stream"),
                           cell(valid_duty, "run"), cell(valid_duty, "build"), cell(valid_duty, "stream"),
                           working, f"{saving:.0f}", verdict])
        if verdict not in ("no", "gated"):
            proposals.append((saving, unit, name, bits, enable, valid_field, enable_duty, valid_duty, reset, working,
                              bits * (1.0 - candidate["run"])))

    # Whole-unit idle conditions and what changed while they held
    idle_rows = []
    for unit, field, prefixes, working, expression in IDLE:
        if field not in samples[1]:
            fail(f"the trace has no field {field}")
        flops = "-"
        if registers is not None:
            expression_prefix = re.compile("|".join(prefixes))
            flops = sum(1 for base, kind in registers if kind != "removed" and expression_prefix.match(base))
        idle_duty = {window: duty(samples, field, first, final) for window, (first, final) in windows.items()}
        idle_edges = [edge for edge in range(1, last + 1) if samples[edge][field][0] == 1]
        changed = {}
        unit_key = "lookup" if unit == "lookup" else unit
        for kind in CHANGE_KINDS:
            key = f"{unit_key}_{kind}_changed"
            if key not in changes.get(1, {}):
                changed[kind] = "-"
                continue
            unknown = [edge for edge in idle_edges if edge not in changes]
            if unknown and unknown != [last]:
                fail(f"no change record for idle edges {unknown[:3]} of {unit}")
            changed[kind] = sum(1 for edge in idle_edges if edge in changes and changes[edge][key][0])
        exact = "yes" if changed["control"] == 0 and changed["held"] in (0, "-") else "no"
        idle_rows.append([unit, flops, percent(idle_duty["run"]), percent(idle_duty["build"]),
                          percent(idle_duty["stream"]), len(idle_edges), changed["control"], changed["held"],
                          changed["free"], exact])

    # Write the tables
    build_first, build_last = windows["build"]
    stream_first, stream_last = windows["stream"]
    lines = [
        "Register enable duty on the workload",
        "====================================",
        "",
        f"Generated by power/enable_duty.py from the workload run ({last} clk edges traced), do not edit.",
        f"Windows: run (edges 1 to {last}), build (edges {build_first} to {build_last}, configuration push to "
        f"first tile built), stream (edges {stream_first} to {stream_last}, first node beat to last context beat).",
        "Duty is the share of clk edges (hclk edges for the bus side) in the window at which the enable is high,",
        "in percent. Valid is the load that carries valid data, or an exact enable where the RTL has none.",
        "Saving is bits x (1 - duty) in the unit's working window, taking the valid load where there is one.",
        "Netlist gives the synthesized registers with enable (E), without (P) and removed (R).",
        "",
    ]
    lines += table(["unit", "group", "bits", "netlist", "RTL enable", "reset", "clock",
                    "en run", "en build", "en stream", "valid run", "valid build", "valid stream",
                    "working", "saving", "proposal"], group_rows)
    lines += ["", "Whole-unit idle conditions", "--------------------------", "",
              "Changed counts the idle edges at which a register of that kind took a new value: control",
              "(registers with a reset), held (registers with an RTL enable) and free (loaded every cycle,",
              "or under an enable that stays high while the unit is idle). An idle condition is exact",
              "when neither control nor held registers change at any idle edge.", ""]
    lines += table(["unit", "flops", "idle run", "idle build", "idle stream", "idle edges",
                    "control changed", "held changed", "free changed", "exact"], idle_rows)
    lines += [""]
    for unit, field, prefixes, working, expression in IDLE:
        lines.append(f"{unit} idle: {expression}")
    lines += ["", "Proposed gates by saving", "------------------------", ""]
    proposal_rows = []
    for (saving, unit, name, bits, enable, valid_field, enable_duty, valid_duty, reset, working,
         saving_run) in sorted(proposals, reverse=True):
        used = valid_duty if valid_duty is not None else enable_duty
        source = enable if valid_duty is None else (f"valid load ({valid_field})" if enable == "none"
                                                   else f"{enable} & valid ({valid_field})")
        proposal_rows.append([unit, name, bits, source, working, percent(used[working]), percent(used["stream"]),
                              percent(used["run"]), reset, f"{saving:.0f}", f"{saving_run:.0f}"])
    lines += table(["unit", "group", "bits", "gate enable", "working", "duty working", "duty stream",
                    "duty run", "reset", "saving", "saving run"], proposal_rows)
    if mismatches:
        lines += ["", "Bit counts that differ from the netlist:"] + [f"  {item}" for item in mismatches]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"enable_duty: wrote {arguments.output}, {len(group_rows)} groups, {len(proposals)} proposed gates")
    if mismatches:
        for item in mismatches:
            print(f"enable_duty: bits differ, {item}")
        fail(f"{len(mismatches)} groups differ from the netlist")


if __name__ == "__main__":
    main()
