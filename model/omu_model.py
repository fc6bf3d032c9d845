#!/usr/bin/env python3
"""Aquamarine-OMU reference model"""

import argparse
import random
import sys
from fractions import Fraction

# map geometry
MAP_CELLS = 128
SLICES = 8
SUBTREES = 8
LEVELS = 4
GROUPS_PER_SLICE = 1024
CELL_UNITS = 256
MAX_DELTA = 65536
DROP_SATURATION = 31

# packet kinds
PACKET_RAY = 0
PACKET_CONFIG = 1
PACKET_FRAME_END = 2
PACKET_RESERVED = 3

# query request and response fields
QUERY_STATUS_BIT = 62
QUERY_TAG_SHIFT = 48


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit in {bits} signed bits")
    return value & ((1 << bits) - 1)


class Config:
    """Configuration in force: increments, clamp limits and map origin"""

    def __init__(self, hit=218, miss=-102, clamp_max=896, clamp_min=-512, origin=(0, 0, 0)):
        self.hit = hit
        self.miss = miss
        self.clamp_max = clamp_max
        self.clamp_min = clamp_min
        self.origin = tuple(origin)

    def copy(self):
        return Config(self.hit, self.miss, self.clamp_max, self.clamp_min, self.origin)

    def clamp(self, value):
        return min(max(value, self.clamp_min), self.clamp_max)

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return (f"Config(hit={self.hit}, miss={self.miss}, clamp_max={self.clamp_max}, "
                f"clamp_min={self.clamp_min}, origin={self.origin})")


# packet encode

def encode_ray(origin, end, max_range=False):
    """Ray packet from world positions in 1/256 voxel"""
    data = PACKET_RAY << 126
    data |= int(bool(max_range)) << 125
    fields = list(origin) + list(end)
    for position, value in enumerate(fields):
        data |= to_unsigned(value, 20) << (100 - 20 * position)
    return data


def encode_config(config):
    data = PACKET_CONFIG << 126
    data |= to_unsigned(config.hit, 14) << 112
    data |= to_unsigned(config.miss, 14) << 98
    data |= to_unsigned(config.clamp_max, 14) << 84
    data |= to_unsigned(config.clamp_min, 14) << 70
    for position, value in enumerate(config.origin):
        data |= to_unsigned(value, 12) << (58 - 12 * position)
    return data


def encode_frame_end():
    return PACKET_FRAME_END << 126


# packet decode

def decode_packet(data):
    """Return (kind, fields) of a 128-bit ray stream packet"""
    kind = (data >> 126) & 3
    if kind == PACKET_RAY:
        max_range = bool((data >> 125) & 1)
        values = [to_signed(data >> (100 - 20 * position), 20) for position in range(6)]
        return kind, {"max_range": max_range, "origin": tuple(values[0:3]), "end": tuple(values[3:6])}
    if kind == PACKET_CONFIG:
        config = Config(
            hit=to_signed(data >> 112, 14),
            miss=to_signed(data >> 98, 14),
            clamp_max=to_signed(data >> 84, 14),
            clamp_min=to_signed(data >> 70, 14),
            origin=tuple(to_signed(data >> (58 - 12 * position), 12) for position in range(3)),
        )
        return kind, {"config": config}
    return kind, {}


# voxel traversal

def map_position(world, origin):
    """Map position (1/256 voxel) of a world position"""
    return tuple(world[axis] - CELL_UNITS * origin[axis] for axis in range(3))


def traverse(start, end):
    """Cells visited from map position start to end, or None for a discarded ray"""
    delta = [end[axis] - start[axis] for axis in range(3)]
    if any(abs(value) >= MAX_DELTA for value in delta):
        return None

    # set up each axis
    step = [(value > 0) - (value < 0) for value in delta]
    crossing = [0, 0, 0]
    increment = [0, 0, 0]
    for axis in range(3):
        if step[axis] == 0:
            continue
        fraction = start[axis] % CELL_UNITS
        distance = CELL_UNITS - fraction if step[axis] > 0 else fraction
        product = 1
        for other in range(3):
            if other != axis and delta[other] != 0:
                product *= abs(delta[other])
        crossing[axis] = distance * product
        increment[axis] = CELL_UNITS * product

    # walk, each axis only while it has crossings left
    cell = [start[axis] // CELL_UNITS for axis in range(3)]
    left = [abs(end[axis] // CELL_UNITS - cell[axis]) for axis in range(3)]
    cells = [tuple(cell)]
    for _ in range(sum(left)):
        chosen = None
        for axis in range(3):
            if left[axis] == 0:
                continue
            if chosen is None or crossing[axis] < crossing[chosen]:
                chosen = axis
        cell[chosen] += step[chosen]
        crossing[chosen] += increment[chosen]
        left[chosen] -= 1
        cells.append(tuple(cell))
    return cells


def in_map(cell):
    return all(0 <= value < MAP_CELLS for value in cell)


def ray_updates(start, end, max_range):
    """Voxel updates of one ray as (cell, is_hit), in walk order"""
    cells = traverse(start, end)
    if cells is None:
        return []
    updates = []
    last = len(cells) - 1
    for position, cell in enumerate(cells):
        if not in_map(cell):
            continue
        if position < last:
            updates.append((cell, False))
        elif not max_range:
            updates.append((cell, True))
    return updates


# slice and octree addressing

def slice_of(cell):
    x, y, z = cell
    return (((z >> 5) & 1) << 2) | (((y >> 5) & 1) << 1) | ((x >> 5) & 1)


def subtree_of(cell):
    x, y, z = cell
    return (((z >> 6) & 1) << 2) | (((y >> 6) & 1) << 1) | ((x >> 6) & 1)


def child_index(cell, level):
    shift = LEVELS - level
    x, y, z = cell
    return (((z >> shift) & 1) << 2) | (((y >> shift) & 1) << 1) | ((x >> shift) & 1)


def cell_word(cell):
    x, y, z = cell
    return (z << 14) | (y << 7) | x


def leaf_entry(observed, value):
    return (int(observed) << 14) | (value & 0x3FFF)


def leaf_value(entry):
    return to_signed(entry, 14)


def group_position(cell, level):
    """Position of the level 1 to 4 group that holds the cell's entry"""
    size_shift = 5 - level
    return (level, cell[0] >> size_shift, cell[1] >> size_shift, cell[2] >> size_shift)


class SliceTree:
    """Octree of one slice in the canonical order: roots in flops, levels 1 to 4 in banks"""

    def __init__(self, split_always=True):
        self.split_always = split_always
        self.roots = [[0] * 8 for _ in range(SUBTREES)]
        self.groups = 0
        self.peak = 0
        self.drops = 0
        self.splits = 0
        self.prunes = 0
        self.prunes_by_level = [0] * (LEVELS + 1)
        self.positions = set()

    def free(self):
        return GROUPS_PER_SLICE - self.groups

    def apply(self, cell, increment, config):
        """Apply one update; return False when the slice drops it"""
        for level in range(1, LEVELS + 1):
            self.positions.add(group_position(cell, level))

        # descend to the leaf that covers the voxel
        node = self.roots[subtree_of(cell)]
        path = [node]
        level = 0
        while isinstance(node[child_index(cell, level)], list):
            node = node[child_index(cell, level)]
            path.append(node)
            level += 1
        entry = node[child_index(cell, level)]
        new_entry = leaf_entry(True, config.clamp(leaf_value(entry) + increment))

        # split down to the voxel's own entry, all groups or none
        if level < LEVELS and (self.split_always or new_entry != entry):
            needed = LEVELS - level
            if self.free() < needed:
                self.drops += 1
                return False
            self.groups += needed
            self.peak = max(self.peak, self.groups)
            self.splits += 1
            while level < LEVELS:
                group = [entry] * 8
                node[child_index(cell, level)] = group
                node = group
                path.append(node)
                level += 1

        # write the leaf and examine the group just written
        node[child_index(cell, level)] = new_entry
        if level >= 1:
            self._prune(path, cell, level)
        return True

    def _prune(self, path, cell, level):
        group = path[level]
        first = group[0]
        if isinstance(first, list):
            return
        if any(entry != first for entry in group):
            return
        parent = path[level - 1]
        parent[child_index(cell, level - 1)] = first
        self.groups -= 1
        self.prunes += 1
        self.prunes_by_level[level] += 1

    def entry(self, cell):
        node = self.roots[subtree_of(cell)]
        for level in range(LEVELS + 1):
            entry = node[child_index(cell, level)]
            if not isinstance(entry, list):
                return entry
            node = entry
        raise AssertionError("descent passed the voxel level")


def apply_sequence(value, increments, config):
    for increment in increments:
        value = config.clamp(value + increment)
    return value


def frame_bounds(low, high, hits, misses, config):
    """Bounds after one frame's hits and misses, from the bounds before it"""
    hits_first = [config.hit] * hits + [config.miss] * misses
    misses_first = [config.miss] * misses + [config.hit] * hits
    low_results = [apply_sequence(low, hits_first, config), apply_sequence(low, misses_first, config)]
    high_results = [apply_sequence(high, hits_first, config), apply_sequence(high, misses_first, config)]
    return min(low_results), max(high_results)


class OmuModel:
    """Map state as the ports see it, with per-frame bounds and the slices' group use"""

    def __init__(self, shadow_seed=None, split_always=True):
        self.update_counts = [0] * SLICES
        self.split_always = split_always
        self.shadow_random = random.Random(shadow_seed) if shadow_seed is not None else None
        self.reset()

    def reset(self):
        self.config = Config()
        self.clear()

    def clear(self):
        """Map clear: unknown map, status and group use cleared, configuration kept"""
        self.bounds = {}
        self.pending = {}
        self.shadow = {}
        self.segment = []
        self.trees = [SliceTree(self.split_always) for _ in range(SLICES)]
        self.touched_since_sync = set()

    # ray stream

    def packet(self, data):
        """Apply one accepted ray stream packet; return the updates it emits"""
        kind, fields = decode_packet(data)
        if kind == PACKET_RAY:
            return self._ray(fields)
        if kind == PACKET_CONFIG:
            self._marker()
            config = fields["config"]
            origin_changed = config.origin != self.config.origin
            self.config = config
            if origin_changed:
                self.clear()
            return []
        if kind == PACKET_FRAME_END:
            self._marker()
        return []

    def _ray(self, fields):
        start = map_position(fields["origin"], self.config.origin)
        end = map_position(fields["end"], self.config.origin)
        updates = ray_updates(start, end, fields["max_range"])
        for cell, is_hit in updates:
            slice_index = slice_of(cell)
            self.update_counts[slice_index] += 1
            counts = self.pending.setdefault(cell, [0, 0])
            counts[0 if is_hit else 1] += 1
            increment = self.config.hit if is_hit else self.config.miss
            self.trees[slice_index].apply(cell, increment, self.config)
            self.segment.append((cell, increment))
            self.touched_since_sync.add(cell)
        return updates

    def _marker(self):
        for cell, (hits, misses) in self.pending.items():
            _, low, high = self.bounds.get(cell, (False, 0, 0))
            low, high = frame_bounds(low, high, hits, misses, self.config)
            self.bounds[cell] = (True, low, high)
        self.pending = {}

        # apply the segment in a random order, as a cross-check of the bounds
        if self.shadow_random is not None:
            self.shadow_random.shuffle(self.segment)
            for cell, increment in self.segment:
                self.shadow[cell] = self.config.clamp(self.shadow.get(cell, 0) + increment)
        self.segment = []

    # queries

    def voxel(self, cell):
        """Expected (observed, low, high) of a map cell after every closed frame"""
        if self.pending:
            raise RuntimeError("query of the map with an open frame")
        return self.bounds.get(tuple(cell), (False, 0, 0))

    def certain(self, cell):
        """True when no slice drop can have changed the cell"""
        return self.trees[slice_of(cell)].drops == 0

    def exact_entry(self, cell):
        observed, low, high = self.voxel(cell)
        if low != high:
            return None
        return leaf_entry(observed, low)

    def canonical_entry(self, cell):
        return self.trees[slice_of(cell)].entry(tuple(cell))

    def status(self):
        """Per slice (map-full flag, drop count saturated at 31)"""
        return [(tree.drops > 0, min(tree.drops, DROP_SATURATION)) for tree in self.trees]

    def map_full(self):
        return any(tree.drops > 0 for tree in self.trees)

    def query_response(self, request):
        """Expected 64-bit response, or None when the value is not exact"""
        head = request & (0x3 << QUERY_STATUS_BIT)
        tag = (request >> QUERY_TAG_SHIFT) & 0x3FFF
        response = head | (tag << QUERY_TAG_SHIFT)
        if (request >> QUERY_STATUS_BIT) & 1:
            for slice_index, (flag, drops) in enumerate(self.status()):
                response |= ((int(flag) << 5) | drops) << (6 * slice_index)
            return response
        cell_bits = request & 0x1FFFFF
        cell = (cell_bits & 0x7F, (cell_bits >> 7) & 0x7F, (cell_bits >> 14) & 0x7F)
        entry = self.exact_entry(cell)
        if entry is None or not self.certain(cell):
            return None
        return response | (entry << 32) | cell_bits

    # group use

    def group_use(self):
        """Per slice (current, peak, upper bound) group counts since the last clear"""
        return [(tree.groups, tree.peak, len(tree.positions)) for tree in self.trees]


# self-check

def world_cell_position(cell_x, cell_y, cell_z):
    """Map position from cell coordinates given in voxels"""
    return tuple(int(round(value * CELL_UNITS)) for value in (cell_x, cell_y, cell_z))


SELFTEST_RAYS = [
    (
        "diagonal",
        world_cell_position(0.5, 0.5, 0.5), world_cell_position(3.5, 3.5, 3.5), False,
        [((0, 0, 0), False), ((1, 0, 0), False), ((1, 1, 0), False), ((1, 1, 1), False),
         ((2, 1, 1), False), ((2, 2, 1), False), ((2, 2, 2), False), ((3, 2, 2), False),
         ((3, 3, 2), False), ((3, 3, 3), True)],
    ),
    (
        "diagonal in the xy plane",
        (576, 1408, 1920), (1344, 1792, 1920), False,
        [((2, 5, 7), False), ((3, 5, 7), False), ((3, 6, 7), False), ((4, 6, 7), False),
         ((5, 6, 7), False), ((5, 7, 7), True)],
    ),
    (
        "axis-aligned negative x",
        world_cell_position(10.5, 3.5, 3.5), world_cell_position(6.5, 3.5, 3.5), False,
        [((10, 3, 3), False), ((9, 3, 3), False), ((8, 3, 3), False), ((7, 3, 3), False),
         ((6, 3, 3), True)],
    ),
    (
        "axis-aligned positive z, max range",
        world_cell_position(20.5, 30.5, 125.5), world_cell_position(20.5, 30.5, 130.5), True,
        [((20, 30, 125), False), ((20, 30, 126), False), ((20, 30, 127), False)],
    ),
    (
        "zero length",
        (25700, 300, 32767), (25700, 300, 32767), False,
        [((100, 1, 127), True)],
    ),
    (
        "zero length, max range",
        (25700, 300, 32767), (25700, 300, 32767), True,
        [],
    ),
    (
        "start on a cell boundary, negative x",
        (1024, 1024, 1024), (512, 1024, 1024), False,
        [((4, 4, 4), False), ((3, 4, 4), False), ((2, 4, 4), True)],
    ),
    (
        "cell corners, tie goes to x",
        (1024, 1024, 1152), (1536, 1536, 1152), False,
        [((4, 4, 4), False), ((5, 4, 4), False), ((5, 5, 4), False), ((6, 5, 4), False),
         ((6, 6, 4), True)],
    ),
    (
        "negative axis ending on a boundary, tie at the end point",
        (1472, 1216, 1792), (1024, 1600, 2048), False,
        [((5, 4, 7), False), ((5, 5, 7), False), ((4, 5, 7), False), ((4, 6, 7), False),
         ((4, 6, 8), True)],
    ),
    (
        "start outside the map",
        (-640, 1408, 1408), (640, 1408, 1408), False,
        [((0, 5, 5), False), ((1, 5, 5), False), ((2, 5, 5), True)],
    ),
    (
        "entirely outside the map",
        (-2560, 1408, 1408), (-640, 1408, 1408), False,
        [],
    ),
    (
        "255 voxels along y",
        (1408, -32768, 1408), (1408, 32767, 1408), False,
        [((5, y, 5), False) for y in range(0, 127)] + [((5, 127, 5), True)],
    ),
    (
        "256 voxels along y, discarded",
        (1408, -32768, 1408), (1408, 32768, 1408), False,
        [],
    ),
]


def selftest_traversal(report):
    failures = 0
    for name, start, end, max_range, expected in SELFTEST_RAYS:
        got = ray_updates(start, end, max_range)
        if got != expected:
            failures += 1
            first = next((index for index, pair in enumerate(zip(got, expected)) if pair[0] != pair[1]),
                         min(len(got), len(expected)))
            report(f"FAIL traversal {name}: update {first} is {got[first:first + 1]}, "
                   f"expected {expected[first:first + 1]} ({len(got)} updates, expected {len(expected)})")
        else:
            report(f"ok   traversal {name}: {len(got)} updates")
    return failures


def geometric_cells(start, end):
    """Cells crossed by the segment, from exact crossing times, and whether they are free of ties"""
    events = []
    for axis in range(3):
        delta = end[axis] - start[axis]
        if delta > 0:
            for boundary in range(start[axis] // CELL_UNITS + 1, end[axis] // CELL_UNITS + 1):
                events.append((Fraction(boundary * CELL_UNITS - start[axis], delta), axis, 1))
        elif delta < 0:
            for boundary in range(end[axis] // CELL_UNITS + 1, start[axis] // CELL_UNITS + 1):
                events.append((Fraction(start[axis] - boundary * CELL_UNITS, -delta), axis, -1))
    events.sort()
    cell = [start[axis] // CELL_UNITS for axis in range(3)]
    cells = [tuple(cell)]
    for _, axis, direction in events:
        cell[axis] += direction
        cells.append(tuple(cell))
    return cells, len({time for time, _, _ in events}) == len(events)


def selftest_geometry(report):
    """The integer walk matches exact crossing times on random rays without ties"""
    failures = 0
    compared = 0
    generator = random.Random(3)
    while compared < 2000:
        start = tuple(generator.randint(-2000, 34000) for _ in range(3))
        end = tuple(value + generator.randint(-12000, 12000) for value in start)
        cells, distinct = geometric_cells(start, end)
        if not distinct:
            continue
        compared += 1
        if traverse(start, end) != cells:
            failures += 1
            if failures <= 3:
                report(f"FAIL traversal of {start} to {end} differs from the exact crossings")
    report(f"{'ok  ' if failures == 0 else 'FAIL'} traversal matches exact crossings on {compared} rays")
    return failures


def selftest_packets(report):
    failures = 0
    generator = random.Random(1)
    for _ in range(200):
        origin = tuple(generator.randint(-(1 << 19), (1 << 19) - 1) for _ in range(3))
        end = tuple(generator.randint(-(1 << 19), (1 << 19) - 1) for _ in range(3))
        max_range = generator.random() < 0.5
        kind, fields = decode_packet(encode_ray(origin, end, max_range))
        if (kind, fields["origin"], fields["end"], fields["max_range"]) != (PACKET_RAY, origin, end, max_range):
            failures += 1
        config = Config(*(generator.randint(-8192, 8191) for _ in range(4)),
                        origin=tuple(generator.randint(-2048, 2047) for _ in range(3)))
        kind, fields = decode_packet(encode_config(config))
        if kind != PACKET_CONFIG or fields["config"] != config:
            failures += 1
    report(f"{'ok  ' if failures == 0 else 'FAIL'} packet encode and decode, {failures} mismatches")
    return failures


def selftest_bounds(report):
    """Every order of a frame's updates lies inside the frame bounds"""
    failures = 0
    generator = random.Random(2)
    for _ in range(300):
        config = Config(hit=generator.randint(-400, 400), miss=generator.randint(-400, 400),
                        clamp_max=generator.randint(0, 900), clamp_min=-generator.randint(0, 900))
        start = generator.randint(-1000, 1000)
        hits = generator.randint(0, 4)
        misses = generator.randint(0, 4)
        low, high = frame_bounds(start, start, hits, misses, config)
        sequence = [config.hit] * hits + [config.miss] * misses
        for _ in range(20):
            generator.shuffle(sequence)
            value = apply_sequence(start, sequence, config)
            if not low <= value <= high:
                failures += 1
    report(f"{'ok  ' if failures == 0 else 'FAIL'} frame bounds hold every order, {failures} misses")
    return failures


def selftest_tree(report):
    failures = 0
    config = Config()
    tree = SliceTree()

    # split a fresh voxel to full depth
    tree.apply((1, 1, 1), config.hit, config)
    if tree.groups != 4:
        failures += 1
        report(f"FAIL split of a fresh voxel holds {tree.groups} groups, expected 4")

    # raise a two-voxel cube in five rounds, so it splits and prunes in each
    cube = [(x, y, z) for z in (2, 3) for y in (2, 3) for x in (2, 3)]
    for _ in range(5):
        for cell in cube:
            tree.apply(cell, config.hit, config)
    if tree.groups != 4 or tree.prunes != 5 or tree.splits != 6:
        failures += 1
        report(f"FAIL prune of a saturated cube: {tree.groups} groups, {tree.prunes} prunes")
    if tree.entry((3, 3, 3)) != leaf_entry(True, 896):
        failures += 1
        report("FAIL pruned cube does not read the clamp maximum")

    # a saturated update still splits the pruned cube, which prunes again at once
    tree.apply((2, 3, 2), config.hit, config)
    if tree.groups != 4 or tree.splits != 7 or tree.prunes != 6 or tree.peak != 5:
        failures += 1
        report(f"FAIL saturated update: {tree.groups} groups, {tree.splits} splits, {tree.prunes} prunes")

    # with splits only on a change, saturated updates prune one level per update
    lazy = SliceTree(split_always=False)
    beam = [(x, y, z) for z in range(4) for y in range(4) for x in range(4)]
    for _ in range(7):
        for cell in beam:
            lazy.apply(cell, config.miss, config)
    if lazy.prunes_by_level[3] != 1 or lazy.groups != 2:
        failures += 1
        report(f"FAIL lazy split: prunes by level {lazy.prunes_by_level}, {lazy.groups} groups")

    # fill a slice until it drops
    full = SliceTree()
    cells = [(x * 8, y * 8, z * 8) for z in range(8) for y in range(8) for x in range(8)
             if slice_of((x * 8, y * 8, z * 8)) == 0]
    for cell in cells:
        full.apply(cell, config.hit, config)
    expected = len({group_position(cell, 1) for cell in cells}) + 3 * len(cells)
    if full.groups != min(expected, GROUPS_PER_SLICE) and full.drops == 0:
        failures += 1
        report(f"FAIL slice fill holds {full.groups} groups, expected {expected}")
    report(f"{'ok  ' if failures == 0 else 'FAIL'} octree split, prune and group count")
    return failures


def selftest_map(report):
    failures = 0
    model = OmuModel()
    origin = (100, -50, 7)
    model.packet(encode_config(Config(origin=origin)))
    world = lambda cell: tuple(CELL_UNITS * (cell[axis] + origin[axis]) + 128 for axis in range(3))
    model.packet(encode_ray(world((10, 10, 10)), world((13, 10, 10))))
    model.packet(encode_frame_end())
    expected = {(10, 10, 10): (True, -102, -102), (13, 10, 10): (True, 218, 218), (14, 10, 10): (False, 0, 0)}
    for cell, value in expected.items():
        if model.voxel(cell) != value:
            failures += 1
            report(f"FAIL map cell {cell}: got {model.voxel(cell)}, expected {value}")
    model.packet(encode_config(Config(origin=(0, 0, 0))))
    if model.voxel((13, 10, 10)) != (False, 0, 0):
        failures += 1
        report("FAIL origin change did not clear the map")
    report(f"{'ok  ' if failures == 0 else 'FAIL'} map updates and clear")
    return failures


def selftest():
    failures = 0
    for check in (selftest_traversal, selftest_geometry, selftest_packets, selftest_bounds, selftest_tree, selftest_map):
        failures += check(print)
    print(f"SELFTEST {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Aquamarine-OMU reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model on hand-worked cases")
    parser.add_argument("--ray", nargs=6, type=int, metavar="P",
                        help="print the updates of a ray given as map positions in 1/256 voxel")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 1 if selftest() else 0
    if arguments.ray:
        for cell, is_hit in ray_updates(tuple(arguments.ray[0:3]), tuple(arguments.ray[3:6]), False):
            print(cell, "hit" if is_hit else "miss")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
