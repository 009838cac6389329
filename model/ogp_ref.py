#!/usr/bin/env python3
"""Alpamayo-OGP reference model"""

import argparse
import sys

MASK17 = (1 << 17) - 1
MASK32 = (1 << 32) - 1
WORDS_PER_BANK = 256
BANKS = 8
SLOTS = 8
CHILDREN = 8

# Set state codes
CLEARING, EMPTY, BUILDING, BUILT, ACTIVE, DIRTY = range(6)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit(value, index):
    return (value >> index) & 1


def popcount(value):
    return bin(value).count("1")


# Hash

def rotl17(value, amount):
    return ((value << amount) | (value >> (17 - amount))) & MASK17


def round_function(value, round_key):
    return rotl17(((value ^ round_key) + rotl17(value, 6)) & MASK17, 3)


def round_keys(seed):
    k0 = seed & MASK17
    k1 = (seed >> 15) & MASK17
    return (k0, k1, k0 ^ 0x0B5A3, k1 ^ 0x1C6E5)


def node_hash(key, seed):
    left = (key >> 17) & MASK17
    right = key & MASK17
    for round_key in round_keys(seed):
        left, right = right, left ^ round_function(right, round_key)
    return (left << 17) | right


def node_unhash(value, seed):
    left = (value >> 17) & MASK17
    right = value & MASK17
    for round_key in reversed(round_keys(seed)):
        left, right = right ^ round_function(left, round_key), left
    return (left << 17) | right


def hash_fields(key, seed):
    value = node_hash(key, seed)
    return value & 7, (value >> 3) & 0xFF, value >> 11


def node_key(level, morton):
    return ((level & 0xF) << 30) | (morton & ((1 << 30) - 1))


# Configuration

REGISTER_NAMES = (
    ["ROT%d" % index for index in range(9)]
    + ["TX", "TY", "TZ", "ORIGIN_X", "ORIGIN_Y", "ORIGIN_Z", "QUANT", "SEED"]
)


class Config:
    """One pushed configuration, held as the register values written"""

    def __init__(self, rot=None, trans=(0, 0, 0), origin=(0, 0, 0),
                 shift=0, levels=10, seed=0):
        if rot is None:
            rot = [0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000]
        self.rot = [value & 0x3FFFF for value in rot]
        self.trans = [value & 0xFFFFFF for value in trans]
        self.origin = [value & 0xFFFFF for value in origin]
        self.shift = shift & 0x1F
        self.levels_raw = levels & 0xF
        self.seed = seed & MASK32

    @property
    def levels(self):
        return effective_levels(self.levels_raw)

    def register_values(self):
        """ROT0 to SEED in address order, as software writes them"""
        quant = self.shift | (self.levels_raw << 8)
        return self.rot + self.trans + self.origin + [quant, self.seed]

    def cfg_data(self):
        """The 335-bit configuration entry"""
        fields = [(value, 18) for value in self.rot]
        fields += [(value, 24) for value in self.trans]
        fields += [(value, 20) for value in self.origin]
        fields += [(self.shift, 5), (self.levels_raw, 4), (self.seed, 32)]
        word = 0
        position = 0
        for value, width in fields:
            word |= (value & ((1 << width) - 1)) << position
            position += width
        assert position == 335
        return word


def effective_levels(raw):
    raw &= 0xF
    if raw == 0:
        return 1
    return min(raw, 10)


# Motion compensation

def saturate20(value):
    low = -(1 << 19)
    high = (1 << 19) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def transform(config, point):
    rot = [to_signed(value, 18) for value in config.rot]
    trans = [to_signed(value, 24) for value in config.trans]
    coords = []
    saturated = False
    for axis in range(3):
        acc = sum(rot[3 * axis + j] * point[j] for j in range(3)) + (trans[axis] << 12)
        value = (acc + (1 << 15)) >> 16
        value, flag = saturate20(value)
        coords.append(value)
        saturated = saturated or flag
    return coords, saturated


def stage_word(coords, saturated, valid, last, first):
    word = 0
    for axis in range(3):
        word |= (coords[axis] & 0xFFFFF) << (20 * axis)
    word |= int(saturated) << 60
    word |= int(valid) << 61
    word |= int(last) << 62
    word |= int(first) << 63
    return word


# Quantization and Morton code

def quantize(config, coords):
    origin = [to_signed(value, 20) for value in config.origin]
    levels = config.levels
    cells = []
    inside = True
    for axis in range(3):
        value = (coords[axis] - origin[axis]) >> config.shift
        cells.append(value)
        if value < 0 or value >= (1 << levels):
            inside = False
    return cells, inside


def interleave(cells, levels):
    code = 0
    for index in range(levels):
        for axis in range(3):
            code |= bit(cells[axis], index) << (3 * index + axis)
    return code


def deinterleave(code, levels):
    cells = [0, 0, 0]
    for index in range(levels):
        for axis in range(3):
            cells[axis] |= bit(code, 3 * index + axis) << index
    return cells


# Point beats

def point_beat(x, y, z, valid=True, last=False):
    word = (x & 0x3FFFF) | ((y & 0x3FFFF) << 18) | ((z & 0x3FFFF) << 36)
    return word | (int(valid) << 54) | (int(last) << 55)


def split_point_beat(word):
    point = [to_signed(word >> (18 * axis), 18) for axis in range(3)]
    return point, bool(bit(word, 54)), bool(bit(word, 55))


# Store

class Store:
    """One set: eight banks of 256 two-way buckets"""

    def __init__(self):
        self.words = {}

    def read(self, bank, word):
        return self.words.get((bank, word), 0)

    def write(self, bank, word, value):
        self.words[(bank, word)] = value & ((1 << 64) - 1)

    @staticmethod
    def way(value, index):
        half = (value >> (32 * index)) & MASK32
        return bit(half, 31), (half >> 8) & 0x7FFFFF, half & 0xFF

    @staticmethod
    def pack_way(tag, occupancy):
        return (1 << 31) | ((tag & 0x7FFFFF) << 8) | (occupancy & 0xFF)

    def read_modify_write(self, key, child, seed):
        """Return True when the bucket is full without a match"""
        bank, word, tag = hash_fields(key, seed)
        value = self.read(bank, word)
        ways = [self.way(value, index) for index in range(2)]
        for index in range(2):
            valid, way_tag, occupancy = ways[index]
            if valid and way_tag == tag:
                half = self.pack_way(tag, occupancy | (1 << child))
                self.write(bank, word, self.replace_way(value, index, half))
                return False
        for index in range(2):
            if not ways[index][0]:
                half = self.pack_way(tag, 1 << child)
                self.write(bank, word, self.replace_way(value, index, half))
                return False
        return True

    @staticmethod
    def replace_way(value, index, half):
        shift = 32 * index
        return (value & ~(MASK32 << shift)) | (half << shift)

    def lookup(self, key, seed, levels):
        """Return (hit, occupancy) with the forced miss at level >= levels"""
        if (key >> 30) >= levels:
            return 0, 0
        bank, word, tag = hash_fields(key, seed)
        value = self.read(bank, word)
        for index in range(2):
            valid, way_tag, occupancy = self.way(value, index)
            if valid and way_tag == tag:
                return 1, occupancy
        return 0, 0

    def nodes(self, seed):
        """Return {key: occupancy} of every valid way"""
        found = {}
        for (bank, word), value in self.words.items():
            for index in range(2):
                valid, tag, occupancy = self.way(value, index)
                if valid:
                    hashed = (tag << 11) | (word << 3) | bank
                    found[node_unhash(hashed, seed)] = occupancy
        return found


# Builder

class BuiltTile:
    """Result of building one point tile into a cleared set"""

    def __init__(self, config):
        self.config = config
        self.seed = config.seed
        self.levels = config.levels
        self.store = Store()
        self.points = 0
        self.dropped = 0
        self.overflows = 0
        self.updates = []
        self.inserted = []

    def insert(self, code):
        """Issue the read-modify-writes of one inserted point's Morton code"""
        levels = self.levels
        previous = self.inserted[-1] if self.inserted else None
        self.inserted.append(code)
        if previous is None:
            first_level = 1
        else:
            first_level = None
            for level in range(1, levels + 1):
                shift = 3 * (levels - level)
                if (code >> shift) != (previous >> shift):
                    first_level = level
                    break
        if first_level is None:
            return
        for level in range(first_level - 1, levels):
            key = node_key(level, code >> (3 * (levels - level)))
            child = (code >> (3 * (levels - 1 - level))) & 7
            full = self.store.read_modify_write(key, child, self.seed)
            self.updates.append((key, child, full))
            if full:
                self.overflows += 1

    def bucket_full(self, key):
        """Return the key's bank and whether its bucket has both ways valid"""
        bank, word, _tag = hash_fields(key, self.seed)
        value = self.store.read(bank, word)
        return bank, all(Store.way(value, index)[0] for index in range(2))


def build_tile(config, beats, trace=False):
    """Build a tile from its point beats (56-bit words) into a cleared set"""
    tile = BuiltTile(config)
    for word in beats:
        point, valid, _last = split_point_beat(word)
        if not valid:
            continue
        tile.points += 1
        coords, saturated = transform(config, point)
        if saturated:
            tile.dropped += 1
            continue
        cells, inside = quantize(config, coords)
        if not inside:
            tile.dropped += 1
            continue
        tile.insert(interleave(cells, tile.levels))
    if trace:
        for key, child, full in tile.updates:
            print("  rmw level %d morton %#x child %d%s"
                  % (key >> 30, key & ((1 << 30) - 1), child, " full" if full else ""))
    return tile


# Node descriptors and the context former

def descriptor(level, morton, neighbors):
    return (morton & ((1 << 30) - 1)) | ((level & 0xF) << 30) | ((neighbors & 0x3F) << 34)


def context_child(hit, occupancy, neighbors, child):
    reference = bit(occupancy, child)
    siblings = bit(occupancy, child ^ 1) + bit(occupancy, child ^ 2) + bit(occupancy, child ^ 4)
    adjacent = (bit(neighbors, 1) if child & 1 else bit(neighbors, 0)) \
        + (bit(neighbors, 3) if child & 2 else bit(neighbors, 2)) \
        + (bit(neighbors, 5) if child & 4 else bit(neighbors, 4))
    context = (hit << 5) | (reference << 4) | ((siblings & 3) << 2) | (adjacent & 3)
    predicted = reference if hit else int(adjacent >= 2)
    return (predicted << 6) | context


def context_slot(hit, occupancy, neighbors):
    word = 0
    for child in range(CHILDREN):
        word |= context_child(hit, occupancy, neighbors, child) << (7 * child)
    return word


class NodeBeat:
    def __init__(self, slots, mask, last):
        self.slots = list(slots) + [0] * (SLOTS - len(slots))
        self.mask = mask & 0xFF
        self.last = bool(last)

    def data(self):
        word = 0
        for index, value in enumerate(self.slots):
            word |= (value & ((1 << 40) - 1)) << (40 * index)
        return word


class ContextBeat:
    def __init__(self, data, mask, last):
        self.data = data
        self.mask = mask
        self.last = last


def lookup_beat(tile, beat, counters):
    data = 0
    for index in range(SLOTS):
        if not bit(beat.mask, index):
            continue
        value = beat.slots[index]
        key = value & ((1 << 34) - 1)
        neighbors = (value >> 34) & 0x3F
        hit, occupancy = tile.store.lookup(key, tile.seed, tile.levels)
        counters["nodes"] += 1
        if not hit:
            counters["misses"] += 1
        data |= context_slot(hit, occupancy, neighbors) << (56 * index)
    return ContextBeat(data, beat.mask, beat.last)


# Whole block, between two core resets

COUNTER_NAMES = ("misses", "overflows", "dropped", "nodes", "points", "tiles")


class Segment:
    """Traffic between core resets: point tiles, their configurations and node tiles"""

    def __init__(self):
        self.configs = []
        self.point_tiles = []
        self.node_tiles = []
        self.built = []

    def add_point_tile(self, config, beats):
        if not beats or not split_point_beat(beats[-1])[2]:
            raise ValueError("a point tile must end with a last beat")
        for word in beats[:-1]:
            if split_point_beat(word)[2]:
                raise ValueError("last flag inside a point tile")
        self.configs.append(config)
        self.point_tiles.append(list(beats))
        self.built.append(build_tile(config, beats))
        return self.built[-1]

    def add_node_tile(self, beats):
        if not beats or not beats[-1].last:
            raise ValueError("a node tile must end with a last beat")
        if any(beat.last for beat in beats[:-1]):
            raise ValueError("last flag inside a node tile")
        self.node_tiles.append(list(beats))

    def expected(self, node_tiles=None, point_tiles=None):
        """Context beats and counters once the given tiles are done"""
        if node_tiles is None:
            node_tiles = len(self.node_tiles)
        if point_tiles is None:
            point_tiles = len(self.point_tiles)
        if node_tiles > point_tiles:
            raise ValueError("a node tile needs its point tile")
        counters = dict.fromkeys(COUNTER_NAMES, 0)
        contexts = []
        for index in range(node_tiles):
            tile = self.built[index]
            for beat in self.node_tiles[index]:
                contexts.append(lookup_beat(tile, beat, counters))
        built = min(point_tiles, node_tiles + 2)
        for tile in self.built[:built]:
            counters["overflows"] += tile.overflows
            counters["dropped"] += tile.dropped
        for tile in self.built[:point_tiles]:
            counters["points"] += tile.points
        counters["tiles"] = built
        for name in counters:
            counters[name] &= MASK32
        return contexts, counters


# Register map

ID_VALUE = 0x4F475001

REGISTERS = [
    # offset, name, access, reset, writable mask
    (0x000, "ID", "RO", ID_VALUE, 0),
    (0x004, "STATUS", "RO/W1C", None, 0),
    (0x008, "COMMAND", "WO", 0, 0),
    (0x00C, "PARAMS", "RO", None, 0),
] + [
    (0x010 + 4 * index, "ROT%d" % index, "RW",
     0x10000 if index in (0, 4, 8) else 0, 0x3FFFF) for index in range(9)
] + [
    (0x034, "TX", "RW", 0, 0xFFFFFF),
    (0x038, "TY", "RW", 0, 0xFFFFFF),
    (0x03C, "TZ", "RW", 0, 0xFFFFFF),
    (0x040, "ORIGIN_X", "RW", 0, 0xFFFFF),
    (0x044, "ORIGIN_Y", "RW", 0, 0xFFFFF),
    (0x048, "ORIGIN_Z", "RW", 0, 0xFFFFF),
    (0x04C, "QUANT", "RW", 0x00000A00, 0x00000F1F),
    (0x050, "SEED", "RW", 0, MASK32),
] + [
    (0x080 + 4 * index, name.upper(), "RO", 0, 0) for index, name in enumerate(COUNTER_NAMES)
]

STATUS_FREE = 0x3
STATUS_PUSH_BUSY = 1 << 2
STATUS_SNAPSHOT_BUSY = 1 << 3
STATUS_CORE_RESET_SEEN = 1 << 8
STATUS_PUSH_REJECTED = 1 << 9


def register_by_offset(offset):
    for entry in REGISTERS:
        if entry[0] == offset & 0xFFC:
            return entry
    return None


class RegisterFile:
    """Software-visible values of the configuration registers"""

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {}
        for offset, _name, access, reset, _mask in REGISTERS:
            if access == "RW":
                self.values[offset] = reset

    def write(self, address, data):
        entry = register_by_offset(address)
        if entry is None or entry[2] != "RW":
            return
        self.values[entry[0]] = data & entry[4]

    def read(self, address):
        entry = register_by_offset(address)
        if entry is None:
            return 0
        if entry[2] == "RW":
            return self.values[entry[0]]
        if entry[1] == "ID":
            return ID_VALUE
        return None

    def config(self):
        values = [self.values[0x010 + 4 * index] for index in range(17)]
        return Config(rot=values[0:9], trans=values[9:12], origin=values[12:15],
                      shift=values[15] & 0x1F, levels=(values[15] >> 8) & 0xF,
                      seed=values[16])


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, got, expected):
        self.checks += 1
        if got == expected:
            print("  ok   %s" % name)
        else:
            self.failures += 1
            print("  FAIL %s: got %r, expected %r" % (name, got, expected))


def identity_config(levels, shift=0, origin=(0, 0, 0), seed=0x1234ABCD, trans=(0, 0, 0)):
    return Config(trans=trans, origin=origin, shift=shift, levels=levels, seed=seed)


def tile_beats(points):
    beats = []
    for index, point in enumerate(points):
        beats.append(point_beat(*point, last=index == len(points) - 1))
    return beats


def self_test():
    test = SelfTest()

    print("hash")
    seed = 0x9E3779B9
    keys = [(index * 0x2545F491) & ((1 << 34) - 1) for index in range(2000)]
    hashed = [node_hash(key, seed) for key in keys]
    test.check("hash is 34 bits", max(hashed) < (1 << 34), True)
    test.check("hash inverts", [node_unhash(value, seed) for value in hashed], keys)
    test.check("hash distinct", len(set(hashed)), len(set(keys)))
    test.check("seed changes hash", node_hash(5, 1) != node_hash(5, 2), True)

    print("motion compensation")
    half = Config(rot=[0x8000, 0, 0, 0, 0x8000, 0, 0, 0, 0x8000])
    test.check("-0.5 rounds up to 0", transform(half, (-1, 0, 0))[0][0], 0)
    test.check("-1.5 rounds up to -1", transform(half, (-3, 0, 0))[0][0], -1)
    test.check("1.5 rounds up to 2", transform(half, (3, 0, 0))[0][0], 2)
    negative = Config(rot=[0x30000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000])
    test.check("coefficient -1 negates", transform(negative, (7, 0, 0))[0][0], -7)
    quarter = Config(trans=(0xFFFFFC, 0x8, 0x0))
    test.check("translation -0.25 and 0.5", transform(quarter, (10, 10, 0))[0][:2], [10, 11])
    swap = Config(rot=[0, 0x10000, 0, 0x10000, 0, 0, 0, 0, 0x10000])
    test.check("ROT1 takes y into x", transform(swap, (3, 5, 9))[0], [5, 3, 9])
    test.check("staging word", stage_word([-1, 2, 3], False, True, True, False),
               (1 << 62) | (1 << 61) | (3 << 40) | (2 << 20) | 0xFFFFF)

    print("DR14 saturation")
    far = Config(trans=(400000 << 4, 0, 0), levels=10)
    coords, saturated = transform(far, (131071, 0, 0))
    test.check("x saturates at 2**19 - 1", coords[0], (1 << 19) - 1)
    test.check("saturation flag", saturated, True)
    tile = build_tile(far, tile_beats([(131071, 0, 0)]))
    test.check("saturated point dropped", (tile.points, tile.dropped, len(tile.updates)), (1, 1, 0))
    low = Config(rot=[0x30000, 0, 0, 0, 0x10000, 0, 0, 0, 0x10000], trans=(0x800000, 0, 0))
    coords, saturated = transform(low, (131071, 0, 0))
    test.check("x saturates at -2**19", (coords[0], saturated), (-(1 << 19), True))

    print("quantization and Morton code")
    config = identity_config(levels=4, shift=2, origin=(-8, 16, 0))
    cells, inside = quantize(config, [-8 + 4 * 3, 16 + 4 * 15 + 3, 0])
    test.check("cells after shift", (cells, inside), ([3, 15, 0], True))
    test.check("below origin is outside", quantize(config, [-9, 16, 0])[1], False)
    test.check("2**N is outside", quantize(config, [-8, 16 + 64, 0])[1], False)
    test.check("interleave", interleave([1, 2, 4], 3), (1 << 0) | (1 << 4) | (1 << 8))
    test.check("deinterleave", deinterleave(interleave([5, 3, 6], 3), 3), [5, 3, 6])
    test.check("level count 0 acts as 1", effective_levels(0), 1)
    test.check("level count 12 acts as 10", effective_levels(12), 10)

    print("DR4 deepest common ancestor")
    config = identity_config(levels=3)
    tile = build_tile(config, tile_beats([(0, 0, 0), (4, 0, 0)]), trace=True)
    second = [(key >> 30, child) for key, child, _full in tile.updates[3:]]
    test.check("second point updates levels 0 to 2", second, [(0, 1), (1, 0), (2, 0)])
    hit, root = tile.store.lookup(node_key(0, 0), config.seed, config.levels)
    test.check("root has children 0 and 1", (hit, root), (1, 0b11))
    test.check("level 1 node 1 exists", tile.store.lookup(node_key(1, 1), config.seed, 3), (1, 1))
    test.check("level 3 is a forced miss", tile.store.lookup(node_key(3, 0), config.seed, 3), (0, 0))

    print("DR5 previous path")
    first = build_tile(config, tile_beats([(0, 0, 0)]))
    test.check("first point after reset at the origin", len(first.updates), 3)
    segment = Segment()
    segment.add_point_tile(config, tile_beats([(1, 1, 1), (4, 0, 0)]))
    next_tile = segment.add_point_tile(config, tile_beats([(4, 0, 0), (5, 0, 0)]))
    test.check("next tile inserts its whole first path", len(next_tile.updates), 4)
    test.check("next tile root", next_tile.store.lookup(node_key(0, 0), config.seed, 3), (1, 0b10))
    config = identity_config(levels=4)
    tile = build_tile(config, tile_beats([(0, 0, 0), (24, 0, 0), (8, 0, 0)]))
    test.check("dropped point counted", tile.dropped, 1)
    test.check("dropped point leaves the path", tile.store.lookup(node_key(0, 0), config.seed, 4),
               (1, 0b11))
    test.check("repeated point issues nothing",
               len(build_tile(config, tile_beats([(3, 3, 3), (3, 3, 3)])).updates), 4)

    print("buckets")
    seed = 0x5EED0001
    groups = {}
    for morton in range(1 << 12):
        key = node_key(9, morton)
        bank, word, _tag = hash_fields(key, seed)
        groups.setdefault((bank, word), []).append(key)
    crowd = max(groups.values(), key=len)[:5]
    store = Store()
    results = [store.read_modify_write(key, 3, seed) for key in crowd]
    test.check("two ways fill, three overflow", results, [False, False, True, True, True])
    bank, word, tag = hash_fields(crowd[0], seed)
    test.check("way 0 filled first", Store.way(store.read(bank, word), 0), (1, tag, 0x08))
    test.check("match sets a bit", store.read_modify_write(crowd[1], 5, seed), False)
    test.check("way 1 keeps both bits", store.lookup(crowd[1], seed, 10), (1, 0x28))
    test.check("overflowed key misses", store.lookup(crowd[2], seed, 10), (0, 0))

    print("context former")
    test.check("miss, two neighbors", context_child(0, 0, 0b000101, 0), (1 << 6) | 2)
    test.check("miss, one neighbor", context_child(0, 0, 0b000001, 0), 1)
    test.check("hit, siblings", context_child(1, 0b00010111, 0, 0), (1 << 6) | (1 << 5) | (1 << 4) | (3 << 2))
    test.check("hit, empty child", context_child(1, 0b00000110, 0b111111, 7), (1 << 5) | 3)
    beat = NodeBeat([descriptor(0, 0, 0)], 0x00, True)
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    result = lookup_beat(tile, beat, counters)
    test.check("empty beat passes through", (result.data, result.mask, result.last, counters["nodes"]),
               (0, 0, True, 0))

    print("registers")
    registers = RegisterFile()
    test.check("QUANT reset", registers.read(0x04C), 0xA00)
    registers.write(0x04C, MASK32)
    test.check("QUANT keeps its fields", registers.read(0x04C), 0xF1F)
    registers.write(0x000, 0)
    test.check("ID is read-only", registers.read(0x000), ID_VALUE)
    test.check("unlisted address reads 0", registers.read(0x07C), 0)
    test.check("configuration entry is 335 bits", registers.config().cfg_data() < (1 << 335), True)

    print("%d checks, %d failed" % (test.checks, test.failures))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Alpamayo-OGP reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand cases")
    args = parser.parse_args()
    if args.self_test:
        if not self_test():
            print("SELF-TEST FAILED")
            return 1
        print("SELF-TEST PASSED")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
