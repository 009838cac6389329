#!/usr/bin/env python3
"""Alpamayo-OGP testbench cases"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ogp_ref as ref  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# Layout shared with the testbench. meta.hex holds the segment count and the
# file lengths in words 0 to 6, then from word 8 one group of 16 words per
# segment (first node beat, node beats, first context beat, context beats,
# first point beat, point beats, first configuration, configurations, node
# tiles, point tiles), and the run's own parameters from word 128.
NODE_WIDTH = 344
CONTEXT_WIDTH = 464
META_WORDS = 256
SEGMENT_BASE = 8
SEGMENT_STRIDE = 16
PARAM_BASE = 128
FLAG_FIRST = 1
FLAG_MEASURED = 2
# A beat with FLAG_COUNTED carries its number of lookups in flag bits 4 to 7
FLAG_COUNTED = 4
LOOKUP_SHIFT = 4
PIPE_FULL_WORDS = 240
PIPE_FILL_CYCLES = 3.0
PIPE_BURSTS = 140
PIPE_SEED = 0x91E0
ONE_BANK_POINTS = 256
RATE_TILES = 10
RATE_TILE_BEATS = 64


class Random:
    """splitmix64, so that the cases never depend on the Python version"""

    def __init__(self, seed):
        self.state = seed & ((1 << 64) - 1)

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & ((1 << 64) - 1)
        return value ^ (value >> 31)

    def bits(self, count):
        return self.next64() >> (64 - count) if count else 0

    def below(self, limit):
        if limit <= 1:
            return 0
        width = (limit - 1).bit_length()
        while True:
            value = self.bits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]


# Point tiles

def fits18(value):
    return -(1 << 17) <= value < (1 << 17)


def surface_cells(rng, levels, count, spacing, span=None):
    """Cells of a gently sloped height field, as a lidar return from the ground"""
    size = 1 << levels
    if span is None:
        span = size
    side = 1
    while side * side < count:
        side += 1
    width = min(span, size)
    x0 = rng.below(max(1, size - min(width, side * spacing)))
    y0 = rng.below(max(1, size - min(width, side * spacing)))
    centre_x = x0 + side * spacing // 2
    centre_y = y0 + side * spacing // 2
    z0 = size // 4 + rng.below(max(1, size // 2))
    slope_x = rng.between(-4, 4)
    slope_y = rng.between(-4, 4)
    cells = []
    seen = set()
    for row in range(side):
        for column in range(side):
            x = x0 + column * spacing
            y = y0 + row * spacing
            bump = (((x * 7919) ^ (y * 104729)) >> 3) % 3
            z = z0 + (slope_x * (x - centre_x) + slope_y * (y - centre_y)) // 16 + bump
            cell = (x, y, z)
            if all(0 <= value < size for value in cell) and cell not in seen:
                seen.add(cell)
                cells.append(cell)
    rng.shuffle(cells)
    return cells[:count]


def identity_points(rng, config, cells, translation):
    """Input points that land in the given cells under an identity rotation"""
    origin = [ref.to_signed(value, 20) for value in config.origin]
    points = []
    for cell in cells:
        point = []
        for axis in range(3):
            jitter = rng.below(1 << config.shift)
            point.append(origin[axis] + (cell[axis] << config.shift) + jitter - translation[axis])
        if all(fits18(value) for value in point):
            points.append(tuple(point))
    return points


def builder_order(config, points):
    """Sort points in the Morton order that the builder sees"""
    def code(point):
        coords, saturated = ref.transform(config, point)
        cells, inside = ref.quantize(config, coords)
        if saturated or not inside:
            return -1
        return ref.interleave(cells, config.levels)
    return sorted(points, key=code)


def point_tile(points, invalid=None):
    """Point beats of one tile; invalid lists positions of beats with no point"""
    beats = []
    invalid = set(invalid or [])
    total = len(points) + len(invalid)
    source = iter(points)
    for index in range(total):
        last = index == total - 1
        if index in invalid:
            beats.append(ref.point_beat(0, 0, 0, valid=False, last=last))
        else:
            beats.append(ref.point_beat(*next(source), last=last))
    if not beats:
        beats.append(ref.point_beat(0, 0, 0, valid=False, last=True))
    return beats


def identity_config(rng, levels, shift=0, translation=(0, 0, 0), origin=None):
    if origin is None:
        origin = [rng.between(-60000, 60000) for _axis in range(3)]
    trans = [value << 4 for value in translation]
    return ref.Config(trans=trans, origin=origin, shift=shift, levels=levels,
                      seed=rng.bits(32))


def surface_tile(rng, levels, count, spacing, shift=0):
    translation = [rng.between(-3000, 3000) for _axis in range(3)]
    config = identity_config(rng, levels, shift, translation)
    cells = surface_cells(rng, levels, count, spacing)
    points = identity_points(rng, config, cells, translation)
    return config, point_tile(builder_order(config, points))


def crowded_tile(rng, bank, count):
    """Points whose two deepest nodes are dropped in full buckets of one bank, so that its
    pipe reads that bank about twice a point and has almost nothing to write back"""
    levels = 10
    config = identity_config(rng, levels)
    tile = ref.BuiltTile(config)
    bottom = levels - 1

    # Fill every bucket of the bank from the first octant
    full_words = set()
    node = 0
    while len(full_words) < ref.WORDS_PER_BANK:
        if tile.bucket_full(ref.node_key(bottom, node)) == (bank, False):
            start = len(tile.updates)
            tile.insert((node << 3) | rng.below(8))
            for key, _child, _full in tile.updates[start:]:
                if tile.bucket_full(key) == (bank, True):
                    full_words.add(ref.hash_fields(key, config.seed)[1])
        node += 1

    # Pick from the second octant the parents and children that both land in full buckets
    parent = 1 << (3 * (bottom - 2))
    added = 0
    while added < count:
        if tile.bucket_full(ref.node_key(bottom - 1, parent)) == (bank, True):
            for child in range(8):
                node = (parent << 3) | child
                if added < count and tile.bucket_full(ref.node_key(bottom, node)) == (bank, True):
                    tile.insert((node << 3) | rng.below(8))
                    added += 1
        parent += 1

    cells = [ref.deinterleave(code, levels) for code in tile.inserted]
    points = identity_points(rng, config, cells, (0, 0, 0))
    if len(points) != len(cells):
        raise RuntimeError("crowded tile lost points outside the input range")
    return config, point_tile(points)


class TrialStore(ref.Store):
    """A store whose writes stay apart from the one it reads through"""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def read(self, bank, word):
        return self.words.get((bank, word), self.base.read(bank, word))


def issued_banks(tile, code):
    """Bank of each read-modify-write that inserting code would issue, with whether it
    changes its word, in issue order"""
    levels = tile.levels
    previous = tile.inserted[-1] if tile.inserted else None
    first = 1
    if previous is not None:
        first = next((level for level in range(1, levels + 1)
                      if code >> (3 * (levels - level)) != previous >> (3 * (levels - level))), None)
        if first is None:
            return []
    store = TrialStore(tile.store)
    issued = []
    for level in range(first - 1, levels):
        key = ref.node_key(level, code >> (3 * (levels - level)))
        child = (code >> (3 * (levels - 1 - level))) & 7
        bank, word, _tag = ref.hash_fields(key, tile.seed)
        before = store.read(bank, word)
        store.read_modify_write(key, child, tile.seed)
        issued.append((bank, store.read(bank, word) != before))
    return issued


def node_bank(seed, level, morton):
    return ref.hash_fields(ref.node_key(level, morton), seed)[0]


def next_code(tile, counts, accept, limit, most, together=None):
    """The smallest code after the last inserted one, below limit, whose read-modify-writes
    number at most most and fall on each bank of counts exactly that often. With together,
    the pipe's read-modify-writes must also enter its queues in one group of four."""
    levels = tile.levels
    previous = tile.inserted[-1]
    for first in range(levels, levels - most, -1):
        shift = 3 * (levels - first + 1)
        start = ((previous >> (3 * (levels - first))) & 7) + 1
        if start > 7:
            continue
        ancestor = node_bank(tile.seed, first - 1, previous >> shift)
        taken = dict.fromkeys(counts, 0)
        if ancestor in taken:
            taken[ancestor] += 1
            if taken[ancestor] > counts[ancestor]:
                continue
        home = 0 if together is not None and ancestor >> 1 == together else None

        # Walk the new nodes from coarse to fine, pruning a bank that is over its count
        stack = [(first, previous >> shift, taken, home)]
        while stack:
            level, prefix, taken, home = stack.pop()
            if level == levels:
                code = (prefix << 3) | (start if first == levels else 0)
                if code < limit and taken == counts and accept(code):
                    return code
                continue
            low = start if level == first else 0
            group_of_level = (level - first + 1) // 4
            for group in range(7, low - 1, -1):
                node = (prefix << 3) | group
                bank = node_bank(tile.seed, level, node)
                node_home = home
                if together is not None and bank >> 1 == together:
                    if home is not None and home != group_of_level:
                        continue
                    node_home = group_of_level
                if bank in taken:
                    if taken[bank] == counts[bank]:
                        continue
                    stack.append((level + 1, node, {**taken, bank: taken[bank] + 1}, node_home))
                else:
                    stack.append((level + 1, node, taken, node_home))
    return None


def full_words(tile, bank):
    return sum(1 for word in range(ref.WORDS_PER_BANK)
               if all(ref.Store.way(tile.store.read(bank, word), index)[0] for index in range(2)))


def pipe_tile(rng, pipe, bursts):
    """Points that keep one builder pipe busy with written words on its odd bank and dropped
    ones on its even bank, after filling every bucket of the even bank"""
    levels = 10
    config = identity_config(rng, levels)
    tile = ref.BuiltTile(config)
    full_bank = 2 * pipe
    written_bank = 2 * pipe + 1
    half = 1 << (3 * levels - 1)
    tile.insert(0)

    # Fill the even bank from the first half of the tile at about one point per three
    # cycles, so that the builder reaches the second half only a little ahead of the point
    # port. A written word holds its bank for two cycles and a dropped one for one.
    def fills(code):
        return any(changed for bank, changed in issued_banks(tile, code) if bank == full_bank)

    cost = 0
    while full_words(tile, full_bank) < PIPE_FULL_WORDS:
        budget = PIPE_FILL_CYCLES * len(tile.inserted) - cost
        code = None
        for count in range(3 if budget > 2.5 else 2 if budget > 1.5 else 1, 0, -1):
            code = next_code(tile, {full_bank: count, written_bank: 0}, fills, half, 6)
            if code is not None:
                break
        if code is None:
            code = next_code(tile, {full_bank: 1, written_bank: 0}, fills, half, 9)
        cost += sum(2 if changed else 1 for bank, changed in issued_banks(tile, code) if bank == full_bank)
        tile.insert(code)

    # Follow each point with three new nodes on the odd bank, in one group of four, by two
    # points with three and two nodes in the full even bank. A pipe that alternates its
    # banks stays ahead of the point port. One that keeps to the even bank lets the odd
    # bank's queue fill and holds the hashers.
    def writes(code):
        return all(changed for bank, changed in issued_banks(tile, code) if bank == written_bank)

    tile.insert(half)
    pattern = [{written_bank: 3, full_bank: 0}, {full_bank: 3, written_bank: 0}, {full_bank: 2, written_bank: 0}]
    for index in range(3 * bursts):
        counts = pattern[index % 3]
        code = next_code(tile, counts, writes, 1 << (3 * levels), 9, pipe)
        if code is None and index % 3 == 0:
            # Leave the pipe's banks to get clear of an ancestor in the even bank
            bridge = next_code(tile, {full_bank: 0, written_bank: 0}, writes, 1 << (3 * levels), 10)
            tile.insert(bridge if bridge is not None else next_code(tile, {}, writes, 1 << (3 * levels), 10))
            code = next_code(tile, counts, writes, 1 << (3 * levels), 9, pipe)
        if code is not None:
            tile.insert(code)

    cells = [ref.deinterleave(code, levels) for code in tile.inserted]
    points = identity_points(rng, config, cells, (0, 0, 0))
    if len(points) != len(cells):
        raise RuntimeError("pipe tile lost points outside the input range")
    return config, point_tile(points)


def one_bank_tile(rng, count):
    """Morton-ordered points that each put exactly two read-modify-writes into the bank of
    the tile's root and none into the other bank of its pipe, every one of which writes
    its word"""
    levels = 10
    config = identity_config(rng, levels)
    tile = ref.BuiltTile(config)
    bank = node_bank(config.seed, 0, 0)
    partner = bank ^ 1

    # Start on the smallest path with one more node in the root's bank
    def path_banks(code):
        return [node_bank(config.seed, level, code >> (3 * (levels - level))) for level in range(levels)]

    code = 0
    while path_banks(code).count(bank) != 2 or partner in path_banks(code):
        code += 1
    tile.insert(code)

    # Take the next point with the fewest read-modify-writes, the others going to other pipes
    def writes(code):
        return all(changed for _bank, changed in issued_banks(tile, code))

    while len(tile.inserted) < count:
        code = None
        for most in range(2, levels + 1):
            code = next_code(tile, {bank: 2, partner: 0}, writes, 1 << (3 * levels), most)
            if code is not None:
                break
        if code is None:
            raise RuntimeError("one-bank tile found no point after %d" % len(tile.inserted))
        tile.insert(code)

    cells = [ref.deinterleave(code, levels) for code in tile.inserted]
    points = identity_points(rng, config, cells, (0, 0, 0))
    if len(points) != len(cells):
        raise RuntimeError("one-bank tile lost points outside the input range")
    return config, point_tile(points), bank


# Node tiles

def random_key(rng, levels=10):
    level = rng.below(levels)
    return level, rng.bits(3 * level)


def tree_keys(tile):
    return sorted(tile.store.nodes(tile.seed))


def mixed_slot(rng, keys, hit_percent=50, levels=10):
    if keys and rng.chance(hit_percent):
        key = rng.choice(keys)
        level, morton = key >> 30, key & ((1 << 30) - 1)
    else:
        level, morton = random_key(rng, levels)
    return ref.descriptor(level, morton, rng.bits(6))


def node_tile(rng, tile, beats, masks=None, hit_percent=50):
    keys = tree_keys(tile)
    result = []
    for index in range(beats):
        mask = 0xFF if masks is None else masks(index)
        slots = [mixed_slot(rng, keys, hit_percent) for _slot in range(8)]
        result.append(ref.NodeBeat(slots, mask, index == beats - 1))
    return result


def conflict_free_beat(rng, tile, keys, mask, last):
    """A beat whose valid slots all fall on different banks"""
    slots = [0] * 8
    used = set()
    for slot in range(8):
        while True:
            value = mixed_slot(rng, keys)
            bank = ref.hash_fields(value & ((1 << 34) - 1), tile.seed)[0]
            if not (mask >> slot) & 1 or bank not in used:
                break
        if (mask >> slot) & 1:
            used.add(bank)
        slots[slot] = value
    return ref.NodeBeat(slots, mask, last)


def covering_keys(keys, seed):
    """Keys whose tags together hold a 0 and a 1 in every bit, found greedily"""
    wanted = {(bit, value) for bit in range(23) for value in (0, 1)}
    chosen = []
    while wanted:
        def gain(key):
            tag = ref.hash_fields(key, seed)[2]
            return len({(bit, (tag >> bit) & 1) for bit in range(23)} & wanted)
        best = max(keys, key=gain)
        if gain(best) == 0:
            break
        tag = ref.hash_fields(best, seed)[2]
        wanted -= {(bit, (tag >> bit) & 1) for bit in range(23)}
        chosen.append(best)
    return chosen


def tagged_key(rng, bank, tag, tile):
    """A node key that hashes to the bank and tag and is below the tile's level count"""
    word = rng.below(ref.WORDS_PER_BANK)
    while True:
        key = ref.node_unhash((tag << 11) | (word << 3) | bank, tile.seed)
        if (key >> 30) < tile.levels:
            return key
        word = (word + 1) % ref.WORDS_PER_BANK


def lookup_slot(rng, tile, keys, hit_percent=50):
    """A descriptor below the tile's level count, so that it is looked up"""
    return mixed_slot(rng, keys, hit_percent, tile.levels)


def banked_beat(rng, tile, mask, last):
    """A beat whose valid slots are all looked up, each on a bank of its own"""
    keys = tree_keys(tile)
    slots = [0] * 8
    used = set()
    for slot in range(8):
        while True:
            value = lookup_slot(rng, tile, keys)
            bank = ref.hash_fields(value & ((1 << 34) - 1), tile.seed)[0]
            if not (mask >> slot) & 1 or bank not in used:
                break
        if (mask >> slot) & 1:
            used.add(bank)
        slots[slot] = value
    return ref.NodeBeat(slots, mask, last)


def edge_beat(rng, tile, mask, looked, levels=None, last=False):
    """A beat whose valid slots in looked are looked up, each on a bank of its own, and whose
    other valid slots lie at levels from the level count up, so that they have no lookup.
    levels gives the looked-up slots' levels by slot, where a slot is named."""
    keys = tree_keys(tile)
    slots = [0] * 8
    used = set()
    for slot in range(8):
        valid = (mask >> slot) & 1
        if valid and (looked >> slot) & 1:
            while True:
                if levels and slot in levels:
                    value = ref.descriptor(levels[slot], rng.bits(3 * levels[slot]), rng.bits(6))
                else:
                    value = lookup_slot(rng, tile, keys)
                bank = ref.hash_fields(value & ((1 << 34) - 1), tile.seed)[0]
                if bank not in used:
                    break
            used.add(bank)
        elif valid:
            value = ref.descriptor(rng.between(tile.levels, 15), rng.bits(30), rng.bits(6))
        else:
            value = mixed_slot(rng, keys)
        slots[slot] = value
    return ref.NodeBeat(slots, mask, last)


def random_cell_tile(rng, levels, count):
    """Points in distinct random cells of a tile at the origin, in Morton order"""
    config = ref.Config(levels=levels, seed=rng.bits(32))
    cells = set()
    while len(cells) < count:
        cells.add(tuple(rng.below(1 << levels) for _axis in range(3)))
    points = [tuple(value << config.shift for value in cell) for cell in sorted(cells)]
    return config, point_tile(builder_order(config, points))


def single_point_tile(rng):
    """One point at level count 10 with a seed of its own"""
    config = identity_config(rng, 10)
    cell = tuple(rng.below(1 << 10) for _axis in range(3))
    return config, point_tile(identity_points(rng, config, [cell], (0, 0, 0)))


def distinct_key_tile(rng, tile, beats):
    """Full beats of distinct keys, the tile's own nodes among random keys at levels 0 to 9"""
    keys = tree_keys(tile)
    chosen = set(keys)
    while len(chosen) < 8 * beats:
        level, morton = random_key(rng)
        chosen.add(ref.node_key(level, morton))
    order = sorted(chosen)
    rng.shuffle(order)
    result = []
    for index in range(beats):
        slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6))
                 for key in order[8 * index:8 * index + 8]]
        result.append(ref.NodeBeat(slots, 0xFF, index == beats - 1))
    return result


# Files

def header(comment_name, lines):
    text = "// %s, generated by tests/gen_cases.py: do not edit by hand\n" % comment_name
    return text + "".join(line + "\n" for line in lines)


class CaseWriter:
    def __init__(self, name):
        self.name = name
        self.nodes = []
        self.contexts = []
        self.points = []
        self.configs = []
        self.snapshots = []
        self.registers = []
        self.segments = []
        self.params = {}

    def add_segment(self, segment, node_tiles=None, point_tiles=None, configs=None, first_tile=0):
        """Add the segment's tiles from first_tile on, whose traffic follows the earlier
        tiles without a core reset"""
        contexts, _counters = segment.expected(node_tiles, point_tiles)
        contexts = contexts[sum(len(tile) for tile in segment.node_tiles[:first_tile]):]
        entry = [len(self.nodes), 0, len(self.contexts), len(contexts),
                 len(self.points), 0, len(self.configs), 0,
                 len(segment.node_tiles) - first_tile, len(segment.point_tiles) - first_tile]
        for tile in segment.node_tiles[first_tile:]:
            for index, beat in enumerate(tile):
                flags = FLAG_FIRST if index == 0 else 0
                self.nodes.append((flags, beat))
        for tile in segment.point_tiles[first_tile:]:
            for index, word in enumerate(tile):
                self.points.append(((FLAG_FIRST if index == 0 else 0), word))
        for config in configs if configs is not None else segment.configs[first_tile:]:
            self.configs.append(config)
        self.contexts.extend(contexts)
        entry[1] = len(self.nodes) - entry[0]
        entry[5] = len(self.points) - entry[4]
        entry[7] = len(self.configs) - entry[6]
        self.segments.append(entry)
        return entry

    def mark_measured(self, first, count):
        for index in range(first, first + count):
            flags, beat = self.nodes[index]
            self.nodes[index] = (flags | FLAG_MEASURED, beat)

    def mark_lookups(self, first, count, levels):
        """Record each beat's lookups: its valid slots whose level is below the level count"""
        for index in range(first, first + count):
            flags, beat = self.nodes[index]
            lookups = sum(1 for slot in range(8)
                          if (beat.mask >> slot) & 1 and ((beat.slots[slot] >> 30) & 0xF) < levels)
            self.nodes[index] = (flags | FLAG_COUNTED | (lookups << LOOKUP_SHIFT), beat)

    def add_snapshot(self, segment, node_tiles, point_tiles):
        _contexts, counters = segment.expected(node_tiles, point_tiles)
        self.snapshots.append([counters[name] for name in ref.COUNTER_NAMES])
        return len(self.snapshots) - 1

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        meta = [0] * META_WORDS
        meta[0] = len(self.segments)
        meta[1] = len(self.nodes)
        meta[2] = len(self.contexts)
        meta[3] = len(self.points)
        meta[4] = len(self.configs)
        meta[5] = len(self.snapshots)
        meta[6] = len(self.registers)
        for index, entry in enumerate(self.segments):
            base = SEGMENT_BASE + SEGMENT_STRIDE * index
            meta[base:base + len(entry)] = entry
        for index, value in self.params.items():
            meta[PARAM_BASE + index] = value & ref.MASK32
        files = {
            "meta.hex": ["%08x" % value for value in meta],
            "nodes.hex": ["%0*x" % (NODE_WIDTH // 4,
                                    (flags << 336) | (int(beat.last) << 328)
                                    | (beat.mask << 320) | beat.data())
                          for flags, beat in self.nodes],
            "ctx.hex": ["%0*x" % (CONTEXT_WIDTH // 4,
                                  (int(beat.last) << 456) | (beat.mask << 448) | beat.data)
                        for beat in self.contexts],
            "points.hex": ["%016x" % ((flags << 56) | word) for flags, word in self.points],
            "config.hex": ["%08x" % value for config in self.configs
                           for value in config.register_values()],
            "snap.hex": ["%08x" % value for snapshot in self.snapshots for value in snapshot],
            "regs.hex": ["%08x" % value for entry in self.registers for value in entry],
        }
        total = 0
        for file_name, lines in files.items():
            path = os.path.join(folder, file_name)
            with open(path, "w") as handle:
                handle.write(header("%s/%s" % (self.name, file_name), lines))
            total += os.path.getsize(path)
        print("  %-12s %4d node beats %4d context beats %5d point beats %3d configs"
              " %2d snapshots, %7d bytes"
              % (self.name, len(self.nodes), len(self.contexts), len(self.points),
                 len(self.configs), len(self.snapshots), total))
        return total


# Runs

def case_workload():
    rng = Random(0x0F1)
    case = CaseWriter("workload")
    segment = ref.Segment()
    config, beats = surface_tile(rng, levels=10, count=800, spacing=2)
    tile = segment.add_point_tile(config, beats)
    built = case.add_snapshot(segment, 0, 1)
    segment.add_node_tile(node_tile(rng, tile, 384))
    case.add_segment(segment)
    case.add_snapshot(segment, 1, 1)
    case.params[0] = built
    return case


def case_latency():
    rng = Random(0x1A7)
    case = CaseWriter("latency")
    segment = ref.Segment()
    config, beats = surface_tile(rng, levels=9, count=300, spacing=2)
    tile = segment.add_point_tile(config, beats)
    keys = tree_keys(tile)
    masks = [0xFF] * 24 + [0x0F, 0xF0, 0x81, 0x3C, 0x01, 0x7E]
    node_beats = [conflict_free_beat(rng, tile, keys, 0xFF, False)]
    for index, mask in enumerate(masks):
        node_beats.append(conflict_free_beat(rng, tile, keys, mask, index == len(masks) - 1))
    segment.add_node_tile(node_beats)
    entry = case.add_segment(segment)
    case.mark_measured(1, len(masks))
    case.mark_lookups(entry[0], entry[1], tile.levels)
    case.add_snapshot(segment, 1, 1)

    # First beats of tiles built long before, one to seven lookups on distinct banks, then
    # pairs of one-beat tiles offered back to back
    single_masks = [0x10, 0x81, 0x2A, 0xF0, 0x1F, 0x7E, 0xFE]
    paired_masks = [(0x07, 0xE0), (0x7F, 0xFE)]
    for mask in single_masks + [mask for pair in paired_masks for mask in pair]:
        config, beats = surface_tile(rng, levels=9, count=60, spacing=2)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile([banked_beat(rng, tile, mask, True)])
    entry = case.add_segment(segment, first_tile=1)
    for index, tile in enumerate(segment.built[1:]):
        case.mark_lookups(entry[0] + index, 1, tile.levels)
    case.add_snapshot(segment, len(segment.node_tiles), len(segment.point_tiles))
    case.params[0] = len(single_masks)
    case.params[1] = len(paired_masks)

    # One node tile at level count 10 whose beats, offered one at a time, have slots outside
    # the mask, slots at levels from the level count up, or no lookup at all: the beat of
    # slots 4 and 7 at levels 3 and 2 on two banks, a beat with no valid slot, one whose
    # eight valid slots all lie at levels from 10 up, seven lookups and a slot at a level
    # from 10 up, three lookups with two such slots and three outside the mask, and eight
    # lookups, which need two grant cycles
    first_tile = len(segment.node_tiles)
    config, beats = surface_tile(rng, levels=10, count=60, spacing=2)
    tile = segment.add_point_tile(config, beats)
    plan = [(0xFF, 0xFF, None), (0x90, 0x90, {4: 3, 7: 2}), (0x00, 0x00, None), (0xFF, 0x00, None),
            (0xFF, 0x7F, None), (0x5B, 0x49, None), (0xFF, 0xFF, None)]
    segment.add_node_tile([edge_beat(rng, tile, mask, looked, levels, index == len(plan) - 1)
                           for index, (mask, looked, levels) in enumerate(plan)])
    entry = case.add_segment(segment, first_tile=first_tile)
    case.mark_lookups(entry[0], entry[1], tile.levels)
    case.add_snapshot(segment, len(segment.node_tiles), len(segment.point_tiles))
    return case


def case_points():
    rng = Random(0x907)
    case = CaseWriter("points")
    segment = ref.Segment()
    config, beats = surface_tile(rng, levels=10, count=1500, spacing=1)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 32, hit_percent=80))
    case.params[0] = len(beats)

    # Crowd each bank in turn
    case.params[1] = len(segment.point_tiles)
    for bank in range(ref.BANKS):
        config, beats = crowded_tile(rng, bank, 1200)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, 4, hit_percent=80))

    # Two short tiles fill both sets, so that each pipe tile starts from a full staging FIFO
    case.params[2] = len(segment.point_tiles)
    for _index in range(2):
        config, beats = surface_tile(rng, levels=8, count=8, spacing=3)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, 1, hit_percent=80))
    case.params[3] = len(segment.point_tiles)
    for pipe in range(4):
        config, beats = pipe_tile(Random(PIPE_SEED + pipe), pipe, PIPE_BURSTS)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, 4, hit_percent=80))
    case.add_segment(segment)
    case.add_snapshot(segment, len(segment.node_tiles), len(segment.point_tiles))
    return case


def case_tiles():
    rng = Random(0x7E5)
    case = CaseWriter("tiles")
    segment = ref.Segment()
    short_points = 0
    for _index in range(24):
        config, beats = surface_tile(rng, levels=8, count=70, spacing=3)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, 2, hit_percent=80))
        short_points += len(beats)
    case.params[0] = short_points

    # Add the one-bank tile and a longer tile after it. The testbench holds back the node
    # tiles of the one-bank tile's two predecessors, so that it starts from a full staging
    # FIFO, and the tile after it keeps the FIFO full while it is built.
    case.params[4] = len(segment.point_tiles)
    config, beats, bank = one_bank_tile(rng, ONE_BANK_POINTS)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 2, hit_percent=80))
    case.params[5] = bank
    config, beats = surface_tile(rng, levels=9, count=320, spacing=2)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 2, hit_percent=80))
    case.add_segment(segment)
    case.add_snapshot(segment, len(segment.node_tiles), len(segment.point_tiles))

    # Ten node tiles of 512 nodes behind point tiles of one point
    first = len(segment.node_tiles)
    for _index in range(RATE_TILES):
        config, beats = single_point_tile(rng)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(distinct_key_tile(rng, tile, RATE_TILE_BEATS))
    case.add_segment(segment, first_tile=first)
    case.add_snapshot(segment, len(segment.node_tiles), len(segment.point_tiles))
    return case


def random_masks(rng):
    def mask(_index):
        roll = rng.below(10)
        if roll == 0:
            return 0
        if roll < 6:
            return 0xFF
        return rng.bits(8)
    return mask


def varied_config(rng, index):
    """Rotations, shifts and level counts that change every tile"""
    rotations = [
        [0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000],
        [0, 0x30000, 0, 0x10000, 0, 0, 0, 0, 0x10000],
        [64540, 0x40000 - 11380, 0, 11380, 64540, 0, 0, 0, 0x10000],
        [0x30000, 0, 0, 0, 0x10000, 0, 0, 0, 0x30000],
        [0x10000, 0, 0, 0, 64540, 0x40000 - 11380, 0, 11380, 64540],
        [0x8000, 0, 0, 0, 0x8000, 0, 0, 0, 0x20000],
    ]
    rot = rotations[index % len(rotations)]
    levels = [8, 6, 10, 7, 9, 5][index % 6]
    shift = [0, 2, 1, 3, 0, 4][index % 6]
    trans = [rng.between(-20000 * 16, 20000 * 16) for _axis in range(3)]
    config = ref.Config(rot=rot, trans=trans, origin=(0, 0, 0), shift=shift, levels=levels,
                        seed=rng.bits(32))
    return config


def scattered_tile(rng, config, count, spread=None):
    """Points around a random centre, placed so that most land inside the tile"""
    if spread is None:
        spread = ((1 << config.levels) << config.shift) // 2
    centre = [rng.between(-60000, 60000) for _axis in range(3)]
    points = []
    for _index in range(count):
        points.append(tuple(centre[axis] + rng.between(0, spread) for axis in range(3)))
    coords = [ref.transform(config, point)[0] for point in points]
    size = (1 << config.levels) << config.shift
    low = [min(coord[axis] for coord in coords) for axis in range(3)]
    config.origin = [(low[axis] - rng.below(max(1, size // 8))) & 0xFFFFF for axis in range(3)]
    return builder_order(config, points)


def case_stalls():
    rng = Random(0x57A)
    case = CaseWriter("stalls")
    segment = ref.Segment()
    for index in range(6):
        if index % 2:
            config = varied_config(rng, index)
            points = scattered_tile(rng, config, 120)
            beats = point_tile(points, invalid=[rng.below(100), rng.below(100) + 20])
        else:
            config, beats = surface_tile(rng, levels=9, count=150, spacing=2)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, rng.between(12, 30), random_masks(rng)))
    case.add_segment(segment)
    case.add_snapshot(segment, 6, 6)
    return case


def case_empty():
    rng = Random(0xE3)
    case = CaseWriter("empty")
    segment = ref.Segment()
    empty = ref.Config(levels=6, seed=rng.bits(32))
    tile = segment.add_point_tile(empty, point_tile([]))
    beats = [conflict_free_beat(rng, tile, [], mask, index == 3)
             for index, mask in enumerate([0x00, 0x01, 0x80, 0xA5])]
    segment.add_node_tile(beats)

    config, _beats = surface_tile(rng, levels=7, count=4, spacing=5)
    points = scattered_tile(rng, config, 3, 60)
    tile = segment.add_point_tile(config, point_tile(points, invalid=[0, 2, 5]))
    segment.add_node_tile([ref.NodeBeat([ref.descriptor(0, 0, 0x3F)] * 8, 0x00, True)])

    tile = segment.add_point_tile(ref.Config(levels=10, seed=rng.bits(32)), point_tile([]))
    segment.add_node_tile(node_tile(rng, tile, 1))

    config, beats = surface_tile(rng, levels=8, count=50, spacing=2)
    tile = segment.add_point_tile(config, beats)
    masks = [0x00, 0x10, 0xFF, 0x00, 0x42, 0x00]
    segment.add_node_tile(node_tile(rng, tile, len(masks), lambda index: masks[index], 80))

    config = ref.Config(levels=4, seed=rng.bits(32))
    tile = segment.add_point_tile(config, point_tile([(5, 6, 7)]))
    segment.add_node_tile(node_tile(rng, tile, 2, hit_percent=100))

    # Add empty tiles, so that more point tiles wait than two built sets and the tile queue hold
    for _index in range(3):
        tile = segment.add_point_tile(ref.Config(levels=rng.between(1, 10), seed=rng.bits(32)),
                                      point_tile([]))
        segment.add_node_tile(node_tile(rng, tile, 1))
    case.add_segment(segment)
    case.add_snapshot(segment, 8, 8)
    case.params[0] = 2 + 4
    return case


def colliding_tile(rng):
    """A tile whose level-9 nodes crowd a few buckets"""
    levels = 10
    config = ref.Config(origin=(1000, -2000, 3000), levels=levels, seed=rng.bits(32))
    base = rng.bits(15)
    groups = {}
    for low in range(1 << 12):
        morton = (base << 15) | (low << 3)
        key = ref.node_key(9, morton >> 3)
        groups.setdefault(ref.hash_fields(key, config.seed)[:2], []).append(morton)
    crowded = sorted(groups.values(), key=len, reverse=True)[:3]
    codes = []
    for group in crowded:
        codes.extend(group[:6])
    cells = [ref.deinterleave(code | rng.bits(3), levels) for code in codes]
    points = identity_points(rng, config, cells, (0, 0, 0))
    extra = surface_cells(rng, levels, 400, 3)
    points += identity_points(rng, config, extra, (0, 0, 0))
    return config, point_tile(builder_order(config, points))


def dropping_tile(rng):
    """Points outside the tile on every side, and saturated ones"""
    config = ref.Config(rot=[0x10000, 0, 0, 0, 0x30000, 0, 0, 0, 0x10000],
                        trans=(400000 << 4, -(400000 << 4), 0), origin=(400000, -400512, -500),
                        shift=3, levels=6, seed=rng.bits(32))
    size = 8 << 6
    points = []
    for _index in range(40):
        points.append((rng.below(size), 1 + rng.below(size), rng.below(size) - 500))
    points += [
        (-1, 10, 0),
        (size, 10, 0),
        (5, 0, 0),
        (5, size + 1, 0),
        (5, 10, -501),
        (5, 10, size - 500),
        (131071, 10, 0),
        (5, 131071, 0),
    ]
    rng.shuffle(points)
    return config, point_tile(points)


def case_overflow():
    rng = Random(0x0FF)
    case = CaseWriter("overflow")
    segment = ref.Segment()
    config, beats = colliding_tile(rng)
    tile = segment.add_point_tile(config, beats)
    keys = tree_keys(tile)
    missing = sorted({key for key, _child, full in tile.updates if full})
    probe = keys + missing
    rng.shuffle(probe)
    node_beats = []
    for start in range(0, len(probe), 8):
        chunk = probe[start:start + 8]
        slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6)) for key in chunk]
        mask = (1 << len(chunk)) - 1
        node_beats.append(ref.NodeBeat(slots, mask, start + 8 >= len(probe)))
    segment.add_node_tile(node_beats)
    config, beats = dropping_tile(rng)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 8, hit_percent=70))
    case.add_segment(segment)
    case.add_snapshot(segment, 2, 2)
    if segment.built[0].overflows < 4 or segment.built[1].dropped < 8:
        raise RuntimeError("overflow case lost its overflows or drops")
    return case


def case_config():
    rng = Random(0xC0F)
    case = CaseWriter("config")
    segment = ref.Segment()
    for index in range(6):
        config = varied_config(rng, index)
        if index == 4:
            config.levels_raw = 12
        if index == 5:
            config.levels_raw = 0
        points = scattered_tile(rng, config, 60)
        tile = segment.add_point_tile(config, point_tile(points))
        beats = 1 if index < 3 else rng.between(4, 8)
        segment.add_node_tile(node_tile(rng, tile, beats, random_masks(rng), 70))
    case.add_segment(segment)
    case.add_snapshot(segment, 6, 6)
    return case


def traffic_segment(rng, tiles, node_beats, points):
    segment = ref.Segment()
    for _index in range(tiles):
        config, beats = surface_tile(rng, levels=rng.between(7, 10), count=points, spacing=2)
        tile = segment.add_point_tile(config, beats)
        segment.add_node_tile(node_tile(rng, tile, node_beats, random_masks(rng)))
    return segment


def case_core_reset():
    rng = Random(0xC4E)
    case = CaseWriter("core_reset")
    first = traffic_segment(rng, 4, 20, 150)
    case.add_segment(first, configs=first.configs[:3])
    second = traffic_segment(rng, 3, 16, 120)
    case.add_segment(second)
    case.add_snapshot(second, 3, 3)
    third = traffic_segment(rng, 2, 10, 80)
    case.add_segment(third)
    case.add_snapshot(third, 2, 2)
    source = first.configs[3]
    stale = ref.Config(rot=source.rot, trans=source.trans,
                       origin=[value + 77 for value in source.origin], shift=source.shift,
                       levels=source.levels_raw, seed=source.seed)
    case.configs.append(stale)
    case.params[0] = len(case.configs) - 1
    case.params[1] = 30

    # Traffic cut by a reset between clk edges, and the traffic after it
    fourth = traffic_segment(rng, 3, 24, 150)
    case.add_segment(fourth)
    fifth = traffic_segment(rng, 3, 16, 120)
    case.add_segment(fifth)
    case.add_snapshot(fifth, 3, 3)
    return case


def case_bus_reset():
    rng = Random(0xB05)
    case = CaseWriter("bus_reset")
    segment = traffic_segment(rng, 5, 14, 100)
    case.add_segment(segment)
    case.add_snapshot(segment, 4, 4)
    settled = case.snapshots[-1]
    case.snapshots.append(list(settled))
    case.snapshots[-1][4] += 1
    case.add_snapshot(segment, 5, 5)
    case.params[0] = 0x5A5AC3C3
    return case


def case_registers():
    case = CaseWriter("registers")
    codes = {"RO": 0, "RW": 1, "WO": 2, "RO/W1C": 3}
    for offset, _name, access, reset, mask in ref.REGISTERS:
        case.registers.append([offset, codes[access], reset if reset is not None else 0, mask])
    for offset in (0x054, 0x058, 0x07C, 0x098, 0x100, 0x7F0, 0xFFC):
        case.registers.append([offset, 4, 0, 0])
    return case


def case_directed():
    case = CaseWriter("directed")
    rng = Random(0xD1)
    segment = ref.Segment()

    # Deepest common ancestor, and a first point at the origin
    config = ref.Config(levels=3, seed=0x00C0FFEE)
    segment.add_point_tile(config, point_tile([(0, 0, 0), (4, 0, 0)]))

    # A tile that starts on the previous tile's last path
    config = ref.Config(levels=3, seed=0x13579BDF)
    segment.add_point_tile(config, point_tile([(4, 0, 0), (5, 0, 0)]))

    # A dropped point between two inserted ones
    config = ref.Config(levels=4, seed=0x2468ACE0)
    segment.add_point_tile(config, point_tile([(0, 0, 0), (24, 0, 0), (8, 0, 0)]))

    # Saturation that would wrap into the tile
    config = ref.Config(trans=(400000 << 4, 0, 0), origin=(531071 - (1 << 20) - 10, 0, 0),
                        levels=5, seed=0x0BADCAFE)
    segment.add_point_tile(config, point_tile([(131071, 0, 0), (0, 0, 0)]))

    probes = [
        [(0, 0), (1, 0), (1, 1), (2, 0), (2, 8), (1, 2), (2, 1), (3, 0)],
        [(0, 0), (1, 1), (2, 8), (1, 0), (2, 0), (0, 5), (3, 8), (2, 9)],
        [(0, 0), (1, 0), (1, 1), (2, 0), (2, 8), (3, 0), (3, 64), (1, 3)],
        [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (1, 1), (2, 1), (4, 10)],
    ]
    for index, keys in enumerate(probes):
        slots = [ref.descriptor(level, morton, rng.bits(6)) for level, morton in keys]
        segment.add_node_tile([ref.NodeBeat(slots, 0xFF, True)])

    # A tile whose first read meets the last write of the tile before, in the other set
    config, beats = surface_tile(rng, levels=6, count=300, spacing=1)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 2, hit_percent=80))
    last_key = tile.updates[-1][0]
    bank, word, tag = ref.hash_fields(last_key, tile.seed)
    shadow = None
    while shadow is None:
        seed = rng.bits(32)
        if ref.hash_fields(ref.node_key(0, 0), seed)[:2] != (bank, word):
            continue
        candidate = ref.node_unhash((tag << 11) | (word << 3) | bank, seed)
        if (candidate >> 30) < 6:
            shadow = candidate
    config, beats = surface_tile(rng, levels=6, count=40, spacing=2)
    config.seed = seed
    tile = segment.add_point_tile(config, beats)
    keys = [ref.node_key(0, 0), shadow] + tree_keys(tile)[:6]
    slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6)) for key in keys]
    segment.add_node_tile([ref.NodeBeat(slots, 0xFF, True)])

    # A two-beat tile whose first beat has every node on one bank
    config, beats = surface_tile(rng, levels=8, count=120, spacing=2)
    tile = segment.add_point_tile(config, beats)
    banks = {}
    for key in tree_keys(tile):
        banks.setdefault(ref.hash_fields(key, tile.seed)[0], []).append(key)
    crowded = max(banks.values(), key=len)[:8]
    slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6)) for key in crowded]
    first = ref.NodeBeat(slots, 0xFF, False)
    second = conflict_free_beat(rng, tile, tree_keys(tile), 0xFF, True)
    segment.add_node_tile([first, second])
    config, beats = surface_tile(rng, levels=7, count=30, spacing=2)
    tile = segment.add_point_tile(config, beats)
    segment.add_node_tile(node_tile(rng, tile, 1, hit_percent=80))

    # Sums of products on and next to the rounding point, with odd and even terms
    rows = [0x7FFF, 0x0001, 0x8000]
    rot = rows + [rows[2], rows[0], rows[1]] + [rows[1], rows[2], rows[0]]
    config = ref.Config(rot=rot, origin=(-8, -8, -8), levels=4, seed=rng.bits(32))
    points = [(x, y, z) for x in range(-3, 4) for y in range(-3, 4) for z in range(-3, 4)]
    tile = segment.add_point_tile(config, point_tile(builder_order(config, points)))
    keys = tree_keys(tile)
    beats = []
    for start in range(0, len(keys), 8):
        chunk = keys[start:start + 8]
        slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6)) for key in chunk]
        beats.append(ref.NodeBeat(slots, (1 << len(chunk)) - 1, start + 8 >= len(keys)))
    segment.add_node_tile(beats)

    # Beats on all eight banks whose youngest slot takes each bank in turn, so that the lane
    # limit leaves each bank out. The next bank then moves into the left-out bank's lane. Its
    # nodes are hits whose tags hold both values of every bit, and the left-out node's tag is
    # the complement of the next bank's.
    config, beats = surface_tile(rng, levels=8, count=150, spacing=2)
    tile = segment.add_point_tile(config, beats)
    by_bank = {}
    for key in tree_keys(tile):
        by_bank.setdefault(ref.hash_fields(key, tile.seed)[0], []).append(key)
    beats = []
    for left_out in range(ref.BANKS):
        following = (left_out + 1) % ref.BANKS
        for next_key in covering_keys(by_bank[following], tile.seed):
            keys = [next_key if bank == following else rng.choice(by_bank[bank])
                    for bank in range(ref.BANKS) if bank != left_out]
            tag = ref.hash_fields(next_key, tile.seed)[2] ^ ((1 << 23) - 1)
            keys.append(tagged_key(rng, left_out, tag, tile))
            slots = [ref.descriptor(key >> 30, key & ((1 << 30) - 1), rng.bits(6)) for key in keys]
            beats.append(ref.NodeBeat(slots, 0xFF, False))
    beats[-1].last = True
    segment.add_node_tile(beats)

    case.add_segment(segment)
    case.add_snapshot(segment, 0, 2)
    case.add_snapshot(segment, 10, 10)
    if len(crowded) < 8:
        raise RuntimeError("directed case found no bank with eight nodes")

    # After both resets, node tiles whose head beats need no lookup, each offered while only
    # the first beat of its point tile of 40 points has been sent
    first_tiles = ref.Segment()
    config, beats = random_cell_tile(rng, 3, 40)
    tile = first_tiles.add_point_tile(config, beats)
    keys = tree_keys(tile)
    head = [ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0x00, False)]
    tail = [ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0xFF, index == 1)
            for index in range(2)]
    first_tiles.add_node_tile(head + tail)

    config, beats = random_cell_tile(rng, 4, 40)
    tile = first_tiles.add_point_tile(config, beats)
    keys = tree_keys(tile)
    slots = [lookup_slot(rng, tile, keys) for _slot in range(8)]
    slots[0] = ref.descriptor(6, rng.bits(18), rng.bits(6))
    slots[5] = ref.descriptor(7, rng.bits(21), rng.bits(6))
    head = [ref.NodeBeat(slots, 0x21, False)]
    tail = [ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0xFF, index == 1)
            for index in range(2)]
    first_tiles.add_node_tile(head + tail)

    config, beats = random_cell_tile(rng, 5, 40)
    tile = first_tiles.add_point_tile(config, beats)
    keys = tree_keys(tile)
    slots = [lookup_slot(rng, tile, keys) for _slot in range(8)]
    slots[2] = ref.descriptor(5, rng.bits(15), rng.bits(6))
    slots[7] = ref.descriptor(9, rng.bits(27), rng.bits(6))
    head = [ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0x00, False),
            ref.NodeBeat(slots, 0x84, False),
            ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0x00, False)]
    tail = [ref.NodeBeat([lookup_slot(rng, tile, keys) for _slot in range(8)], 0xFF, index == 1)
            for index in range(2)]
    first_tiles.add_node_tile(head + tail)
    case.add_segment(first_tiles)
    case.add_snapshot(first_tiles, 3, 3)
    return case


RUNS = [case_workload, case_latency, case_points, case_tiles, case_stalls, case_empty, case_overflow,
        case_config, case_core_reset, case_bus_reset, case_registers, case_directed]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=CASES, help="folder of the cases")
    args = parser.parse_args()
    print("writing cases into %s" % args.out)
    total = 0
    for run in RUNS:
        total += run().write(args.out)
    print("total %d bytes" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
