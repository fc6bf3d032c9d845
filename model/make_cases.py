#!/usr/bin/env python3
"""Aquamarine-OMU bench case generator"""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import omu_model as omu

COMMAND_LINE = "python3 model/make_cases.py --out tests/cases"

# bench command codes
OP_SEND = 0
OP_CHECK = 1
OP_MARK = 2
OP_STATUS = 3
OP_RESET = 4
OP_END = 5
OP_CHECK_NOW = 6
OP_PACE = 7
OP_TIMER_START = 8
OP_TIMER_STOP = 9

GROUP_LIMIT_WORKLOAD = 900
PRUNE_PASSES = 7
BACKLOG_SPLITS = 16
PRUNE_SPACING = 9
PRUNE_MARGIN = 64
ISOLATED_GROUPS = 940
BURST_SENSORS = 6
STREAM_PACES = range(100, 119)
SLICE_FILL_GROUPS = 1023
PATTERN_PACE = 24
FREED_BANKS = (0, 2, 2)
BANKS = 4
FAN_RAYS = 8
MARKER_FLOOD_ROWS = 24
SAME_VOXEL_SPACINGS = range(1, 5)
SAME_VOXEL_DISTANCES = range(1, 4)
GATHER_SPACINGS = range(1, 5)
SPLIT_SPACINGS = (1, 2, 4, 7)
CLAMP_SPACINGS = (1, 2, 3)
RESET_GATHER_DELAYS = range(1, 33)
RESET_GATHER_LENGTHS = (1, 3)
BANK_QUERY_SPACINGS = (7, 8)
BANK_QUERY_OFFSETS = range(1, 18)
BANK_QUERY_SETUP_PACE = 12
BANK_QUERY_GAP = 40
EVERY_SLICE_ROWS = 6
EVERY_SLICE_REPEATS = 6
EVERY_SLICE_PRUNES = ((20, 20, 20), (24, 10, 26), (10, 26, 14), (16, 4, 10))
HOLD_SPLITS = 8
PARTNER_RAYS = (16, 17, 18)
PARTNER_PACE = 3
ORIGIN_STREAM = 16
ORIGIN_POSITIONS = range(3)
ORIGIN_PACE = 2
REUSE_HOLDS = (3, 4, 5)
REUSE_STREAM = 23
REUSE_FLOOD = 20
REUSE_PACE = 2
PAIR_HIGH_SLICE = 1
PAIR_HIGH_HOLDS = 7
PAIR_HIGH_HELD = 18
PAIR_HIGH_LEADERS = (15, 16)
CONVERGE_BURSTS = ((54, 3, (0, 0, 0)), (82, 4, (16, 0, 0)))
CONVERGE_SPAN = 12
ZSTEP_ROUNDS = ((0, True), (1, True), (2, True), (3, True), (3, False))
ZSTEP_CHUNK_CYCLES = 220
ZSTEP_SLOT = 8
ZSTEP_BLOCKERS = (((0, 0, 0), (126, 126, 0)), ((0, 0, 32), (126, 126, 32)), ((126, 0, 16), (0, 126, 16)))
NARROWING_START = (2176, 10368, 12416)
NARROWING_END = (2176, 10368, 12928)
NARROWING_VOXEL = (8, 40, 50)
NARROWING_SIBLING = (8, 40, 51)
NARROWING_UNKNOWN = (12, 20, 6)
NARROWING_HOLDS = 4
INVERTED_VOXELS = ((20, 12, 6), (24, 12, 6), (28, 12, 6))
FOUR_SLICE_FIRST = (2, 3, 4)
FOUR_SLICE_LAST = (12, 6, 6)

# Rays of the endcell part, with the cells that the tie rule gives, worked by hand. The step
# count is 1, on the axis that steps up, so the walk is the start cell and the end point's cell.
ENDCELL_RAYS = (
    ((2860, 2560, 2688), (2816, 2816, 2688), [(11, 10, 10), (11, 11, 10)]),
    ((2860, 3712, 2560), (2816, 3712, 2816), [(11, 14, 10), (11, 14, 11)]),
    ((4736, 2860, 2560), (4736, 2816, 2816), [(18, 11, 10), (18, 11, 11)]),
)


def position(cell):
    """Map position in 1/256 voxel from cell coordinates in voxels"""
    return tuple(int(round(value * omu.CELL_UNITS)) for value in cell)


def centre(cell):
    return tuple(value + 0.5 for value in cell)


def interleave_by_slice(cells):
    """Order cells round robin over the slices, so queries spread over them"""
    queues = [[] for _ in range(omu.SLICES)]
    for cell in cells:
        queues[omu.slice_of(cell)].append(cell)
    ordered = []
    while any(queues):
        for queue in queues:
            if queue:
                ordered.append(queue.pop(0))
    return ordered


def subvolume_cells(offset):
    """One cell in each of the 64 subvolumes, at the same place inside each"""
    return [(32 * sx + offset[0], 32 * sy + offset[1], 32 * sz + offset[2])
            for sz in range(4) for sy in range(4) for sx in range(4)]


def slice_cell(slice_index, bits):
    """Map cell of slice slice_index from per-axis bits {6, 4:0}; bit 5 is the slice's"""
    return tuple((bits[axis] & 0x5F) | (((slice_index >> axis) & 1) << 5) for axis in range(3))


class CaseBuilder:
    """Command and check streams of one case, kept in step with the model"""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = omu.OmuModel(shadow_seed=sum(map(ord, name)))
        self.commands = []
        self.blocks = []
        self.notes = []
        self.mark_index = None
        self.mark_total = 0
        self.packets = 0
        self.rays = 0
        self.guarded = set()
        self.touched = set()
        self.peak_groups = [0] * omu.SLICES
        self.bound_groups = [0] * omu.SLICES

    # ray stream

    def send(self, data):
        self.packets += 1
        self.commands.append((OP_SEND, data))
        updates = self.model.packet(data)
        for cell, _ in updates:
            if cell in self.guarded:
                raise RuntimeError(f"{self.name}: update to {cell} while a query block holds it")
            self.touched.add(cell)
        self._sample_groups()
        return updates

    def _sample_groups(self):
        for slice_index, (_, peak, bound) in enumerate(self.model.group_use()):
            self.peak_groups[slice_index] = max(self.peak_groups[slice_index], peak)
            self.bound_groups[slice_index] = max(self.bound_groups[slice_index], bound)

    def world(self, map_position):
        origin = self.model.config.origin
        return tuple(map_position[axis] + omu.CELL_UNITS * origin[axis] for axis in range(3))

    def ray(self, start, end, max_range=False):
        """Send a ray given in map positions (1/256 voxel)"""
        self.rays += 1
        return self.send(omu.encode_ray(self.world(start), self.world(end), max_range))

    def ray_cells(self, start, end, max_range=False):
        """Send a ray given in cell coordinates (voxels, fractions allowed)"""
        return self.ray(position(start), position(end), max_range)

    def config(self, crossed=False, **fields):
        """Send a configuration; crossed allows a clamp minimum above the clamp maximum"""
        config = self.model.config.copy()
        for key, value in fields.items():
            setattr(config, key, tuple(value) if key == "origin" else value)

        # keep the clamp limits in order unless the case crosses them on purpose
        if config.clamp_min > config.clamp_max and not crossed:
            raise RuntimeError(f"{self.name}: configuration {config} has crossed clamp limits")
        self.send(omu.encode_config(config))

    def frame_end(self):
        self.send(omu.encode_frame_end())

    def pace(self, cycles):
        """Space the following ray packets at least this many cycles apart"""
        self.commands.append((OP_PACE, cycles))

    def timer_start(self):
        """Start a timed burst at the next ray packet, once the unit is idle"""
        self.commands.append((OP_TIMER_START, 0))

    def timer_stop(self, group, burst):
        """End a timed burst at idle; every burst of a group must take the same cycles"""
        self.commands.append((OP_TIMER_STOP, (burst << 8) | group))
        self._synchronize()

    def reserved(self, payload):
        """Send a packet of the reserved kind, which the unit discards"""
        self.send((omu.PACKET_RESERVED << 126) | (payload & ((1 << 126) - 1)))

    # checks and control

    def _block(self, cells, allow_open=False):
        lines = []
        for cell in cells:
            cell = tuple(cell)
            if not self.model.certain(cell):
                raise RuntimeError(f"{self.name}: check of {cell} in a slice that dropped updates")
            if allow_open:
                if cell in self.model.pending:
                    raise RuntimeError(f"{self.name}: query block holds {cell} of the open frame")
                observed, low, high = self.model.bounds.get(cell, (False, 0, 0))
            else:
                observed, low, high = self.model.voxel(cell)
            self._cross_check(cell, observed, low, high)
            lines.append((observed, low, high, cell))
        if not lines:
            raise RuntimeError(f"{self.name}: empty check block")
        self.blocks.append(lines)

    def _cross_check(self, cell, observed, low, high):
        """Hold the canonical octree and a random order inside the bounds"""
        entry = self.model.canonical_entry(cell)
        canonical = omu.leaf_value(entry)
        if bool(entry >> 14) != observed or not low <= canonical <= high:
            raise RuntimeError(f"{self.name}: octree entry {entry:04x} of {cell} outside {low}..{high}")
        shuffled = self.model.shadow.get(cell, 0)
        if not low <= shuffled <= high:
            raise RuntimeError(f"{self.name}: random order gives {shuffled} at {cell}, outside {low}..{high}")

    def check(self, cells):
        self._block(cells)
        self.commands.append((OP_CHECK, 0))
        self._synchronize()

        # the bench waits for every response before it goes on, so no query holds a voxel now
        self.guarded = set()

    def check_now(self, cells):
        cells = [tuple(cell) for cell in cells]
        for cell in cells:
            if cell in self.model.touched_since_sync:
                raise RuntimeError(f"{self.name}: query block holds {cell}, updated since the last idle")
        self._block(cells, allow_open=True)
        self.guarded.update(cells)
        self.commands.append((OP_CHECK_NOW, 0))

    def _synchronize(self):
        self.model.touched_since_sync = set()

    def status(self, note=True, pruned=False, exact=False):
        """Status query whose expectation the model derives

        With pruned set, a slice is expected clear when its peak group count with every prune
        committed stays PRUNE_MARGIN groups below the limit. With exact set, a slice is expected
        clear when its peak group count fits; the case must then commit every prune in the
        model's order and free nothing else, so any order of its other updates holds the same
        groups.
        """
        if self.model.pending:
            raise RuntimeError(f"{self.name}: status with an open frame")
        set_mask = 0
        clear_mask = 0
        for slice_index, tree in enumerate(self.model.trees):
            if tree.drops > 0:
                set_mask |= 1 << slice_index
            elif pruned and tree.peak + PRUNE_MARGIN <= omu.GROUPS_PER_SLICE:
                clear_mask |= 1 << slice_index
            elif exact and tree.peak <= omu.GROUPS_PER_SLICE:
                clear_mask |= 1 << slice_index
            elif len(tree.positions) <= omu.GROUPS_PER_SLICE:
                clear_mask |= 1 << slice_index
            else:
                raise RuntimeError(f"{self.name}: slice {slice_index} may or may not drop")
        full = int(self.model.map_full())
        zero = int(not self.model.map_full())

        # A dropped update leaves at most four of its groups unbuilt, so a full slice has
        # dropped at least a quarter of its excess in any order
        saturated = int(full and all(
            (len(tree.positions) - omu.GROUPS_PER_SLICE) >= 4 * omu.DROP_SATURATION
            for tree in self.model.trees if tree.drops > 0))
        data = set_mask | (clear_mask << 8) | (full << 16) | (zero << 17) | (saturated << 18)
        self.commands.append((OP_STATUS, data))
        if note:
            self.notes.append(f"status: full slices {set_mask:08b}, clear slices {clear_mask:08b}, "
                              f"map full {full}, drops all zero {zero}, full slices saturated {saturated}")
        self._synchronize()
        return set_mask

    def reset(self, cycles):
        self.commands.append((OP_RESET, cycles))
        self.model.reset()
        self.guarded = set()
        self.touched = set()
        self._synchronize()

    def mark(self):
        self.mark_index = len(self.commands)
        self.mark_total = sum(self.model.update_counts)
        self.commands.append((OP_MARK, 0))

    def end(self):
        self.commands.append((OP_END, 0))
        if self.mark_index is not None:
            count = sum(self.model.update_counts) - self.mark_total
            self.commands[self.mark_index] = (OP_MARK, count)

    # output

    def summary(self):
        updates = sum(self.model.update_counts)
        voxels = sum(len(block) for block in self.blocks)
        lines = [
            f"packets {self.packets} (rays {self.rays}), commands {len(self.commands)}, "
            f"check blocks {len(self.blocks)} ({voxels} voxels), updates {updates}",
            "updates per slice " + " ".join(str(count) for count in self.model.update_counts),
            "peak groups per slice over the case " + " ".join(str(count) for count in self.peak_groups),
            "final groups per slice " + " ".join(str(tree.groups) for tree in self.model.trees),
            "group upper bound per slice " + " ".join(str(count) for count in self.bound_groups),
        ]
        if self.mark_index is not None:
            lines.append(f"mark count {self.commands[self.mark_index][1]}")
        lines.append("most voxels of one slice in a check block "
                     + " ".join(str(self._busiest(block)) for block in self.blocks))
        return lines

    @staticmethod
    def _busiest(block):
        counts = [0] * omu.SLICES
        for _, _, _, cell in block:
            counts[omu.slice_of(cell)] += 1
        return max(counts)

    def write(self, directory, command_line=COMMAND_LINE):
        header = [f"// {self.name}: generated by {command_line}, do not edit"]
        header += [f"// {line}" for line in self.description]
        header += [f"// {line}" for line in self.summary()]
        header += [f"// {line}" for line in self.notes]

        command_path = os.path.join(directory, f"{self.name}.cmd.hex")
        with open(command_path, "w") as handle:
            handle.write("\n".join(header) + "\n")
            for op, data in self.commands:
                handle.write(f"{op:01x}{data:032x}\n")

        check_path = os.path.join(directory, f"{self.name}.chk.hex")
        with open(check_path, "w") as handle:
            handle.write("\n".join(header) + "\n")
            for block in self.blocks:
                for position_in_block, (observed, low, high, cell) in enumerate(block):
                    last = position_in_block == len(block) - 1
                    word = int(last) << 63
                    word |= int(observed) << 62
                    word |= omu.to_unsigned(low, 14) << 48
                    word |= omu.to_unsigned(high, 14) << 34
                    word |= omu.cell_word(cell)
                    handle.write(f"{word:016x}\n")


# synthetic room

class Room:
    """Room interior with solid boxes, in cell coordinates"""

    def __init__(self, low, high, boxes):
        self.low = low
        self.high = high
        self.boxes = boxes

    def distance(self, origin, direction):
        """Distance along a unit direction to the first surface"""
        best = math.inf
        for axis in range(3):
            if direction[axis] > 0:
                best = min(best, (self.high[axis] - origin[axis]) / direction[axis])
            elif direction[axis] < 0:
                best = min(best, (self.low[axis] - origin[axis]) / direction[axis])
        for low, high in self.boxes:
            entry = 0.0
            leave = math.inf
            for axis in range(3):
                if direction[axis] == 0:
                    if not low[axis] <= origin[axis] <= high[axis]:
                        entry = math.inf
                    continue
                first = (low[axis] - origin[axis]) / direction[axis]
                second = (high[axis] - origin[axis]) / direction[axis]
                entry = max(entry, min(first, second))
                leave = min(leave, max(first, second))
            if entry <= leave and entry > 0:
                best = min(best, entry)
        return best


def workload_room():
    boxes = [
        ((84.0, 70.0, 4.0), (92.0, 78.0, 20.0)),
        ((96.0, 44.0, 4.0), (102.0, 54.0, 30.0)),
        ((78.0, 40.0, 4.0), (83.0, 46.0, 16.0)),
        ((98.0, 76.0, 40.0), (104.0, 86.0, 52.0)),
        ((76.0, 66.0, 4.0), (79.0, 70.0, 36.0)),
        ((72.0, 52.0, 4.0), (77.0, 58.0, 22.0)),
    ]
    return Room((4.0, 16.0, 4.0), (108.0, 112.0, 60.0), boxes)


def depth_frame(room, sensor, yaw, pitch, columns, rows, field_x, field_y, max_length, generator):
    """Rays of one depth frame as (start, end, max_range) in cells"""
    rays = []
    for row in range(rows):
        for column in range(columns):
            azimuth = yaw + field_x * ((column + 0.5) / columns - 0.5) + generator.uniform(-0.004, 0.004)
            elevation = pitch + field_y * ((row + 0.5) / rows - 0.5) + generator.uniform(-0.004, 0.004)
            direction = (math.cos(elevation) * math.cos(azimuth),
                         math.cos(elevation) * math.sin(azimuth),
                         math.sin(elevation))
            distance = room.distance(sensor, direction)
            max_range = distance > max_length
            length = max_length if max_range else distance + 0.3
            end = tuple(sensor[axis] + direction[axis] * length for axis in range(3))
            rays.append((sensor, end, max_range))
    return rays


# cases

def case_workload(name="workload", clamp_max=None, preface=()):
    """The workload's frames, behind one configuration with this clamp maximum when it is given"""
    case = CaseBuilder(name, list(preface) + [
        "Sustained depth frames of a moving sensor in a synthetic room (walls, floor, six boxes),",
        "rays of 12 to 52 cells, the longest with the max range bit.",
        "Eight frames of 12 x 10 rays from a sensor near map cell (64, 64, 32), where all eight",
        "slices meet, looking along +x; MARK before the first ray of the second frame.",
        "The final check block holds a sample of the touched voxels and some untouched ones.",
    ])

    # set the clamp maximum, keeping the origin, the increments and the clamp minimum
    if clamp_max is not None:
        case.config(clamp_max=clamp_max)
    generator = random.Random(11)
    room = workload_room()
    frames = 8
    for frame in range(frames):
        sensor = (63.3 + 0.2 * frame, 63.6 + 0.12 * frame, 31.6 + 0.08 * frame)
        yaw = math.radians(-2.0 + 0.5 * frame)
        rays = depth_frame(room, sensor, yaw, 0.0, 12, 10, math.radians(60), math.radians(45), 52.0, generator)
        if frame == 1:
            case.mark()
        for start, end, max_range in rays:
            case.ray_cells(start, end, max_range)
        case.frame_end()

    # sample the same number of voxels in every slice, so the queries spread evenly
    chosen = []
    for slice_index in range(omu.SLICES):
        touched = sorted(cell for cell in case.touched if omu.slice_of(cell) == slice_index)
        chosen.extend(generator.sample(touched, min(len(touched), 375)))
        untouched = set()
        while len(untouched) < 35:
            cell = tuple(generator.randrange(omu.MAP_CELLS) for _ in range(3))
            if omu.slice_of(cell) == slice_index and cell not in case.touched:
                untouched.add(cell)
        chosen.extend(sorted(untouched))
    case.check(interleave_by_slice(chosen))
    case.status()
    case.end()

    # hold every slice below the workload's group limit, in any order
    if max(case.peak_groups) >= GROUP_LIMIT_WORKLOAD or max(case.bound_groups) > omu.GROUPS_PER_SLICE:
        raise RuntimeError(f"{name}: groups per slice {case.peak_groups}, bound {case.bound_groups}")
    return case


# The workload behind one configuration, for the rate of the one-at-a-time hand-over (chapter
# Interface, section Updates inside a slice). These cases are written only when --only names
# them, and their rate is printed, not held to a floor.

def case_handoverrate():
    return case_workload("handoverrate", 700, [
        "The workload behind a configuration with the origin in force, the default increments, clamp",
        "maximum +700 and clamp minimum -512. These limits leave out +701 to +896 of the default",
        "limits, so every slice hands its updates to the descent one at a time.",
    ])


def case_defaultrate():
    return case_workload("defaultrate", 896, [
        "The workload behind a configuration with the origin in force and the default increments and",
        "clamp limits (+896, -512), so every slice keeps its updates merged.",
    ])


def case_widerate():
    return case_workload("widerate", 1000, [
        "The workload behind a configuration with the origin in force, the default increments, clamp",
        "maximum +1000 and clamp minimum -512. These limits hold the default limits, so every slice",
        "keeps its updates merged.",
    ])


def row_cells(y, z, first, last):
    return [(x, y, z) for x in range(first, last + 1)]


def case_config():
    case = CaseBuilder("config", [
        "Configuration changes between rays of one frame (increments, clamp limits, same origin),",
        "frames back to back, a clamp limit reached across two frames, mixed hits and misses",
        "with both limits reached inside one frame (with reserved packets between the rays),",
        "stored values left above a lowered limit, and a negative hit with a positive miss",
        "increment. Each check follows a frame end. Then, for one slice at a time and twice over,",
        "a backlog of splits with a configuration and three frame ends behind it and hits after",
        "them, and bursts of rays from a few sensor cells into one slice at a time.",
    ])
    z = 10

    def forward(y, count=1):
        for _ in range(count):
            case.ray_cells((20.5, y + 0.5, z + 0.5), (26.5, y + 0.5, z + 0.5))

    def backward(y, count=1):
        for _ in range(count):
            case.ray_cells((26.5, y + 0.5, z + 0.5), (22.5, y + 0.5, z + 0.5))

    # frame 1 with two configuration changes inside
    for y in range(40, 44):
        forward(y)
    case.config(hit=300, miss=-50)
    forward(40)
    forward(41)
    case.config(clamp_max=400, clamp_min=-128)
    forward(40)
    forward(42)
    case.frame_end()

    # frame 2 back to back, default configuration restored inside
    forward(43, 2)
    case.config(hit=218, miss=-102, clamp_max=896, clamp_min=-512)
    forward(41)
    case.frame_end()
    region = [cell for y in range(40, 45) for cell in row_cells(y, z, 19, 27)]
    case.check(region)

    # frame 3 drives a row to the lower limit, frame 4 follows back to back with hits
    forward(44, 6)
    case.frame_end()
    case.ray_cells((26.5, 44.5, z + 0.5), (25.5, 44.5, z + 0.5))
    case.ray_cells((25.5, 44.5, z + 0.5), (24.5, 44.5, z + 0.5))
    case.frame_end()
    case.check(row_cells(44, z, 19, 27))

    # frame 5 mixes hits and misses under tight limits
    case.config(hit=400, miss=-300, clamp_max=500, clamp_min=-500)
    for _ in range(2):
        forward(45)
        case.reserved(0x2A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A)
        backward(45)
    case.config(hit=100, miss=-20)
    forward(46, 3)
    backward(46)
    case.frame_end()
    case.check([cell for y in range(44, 47) for cell in row_cells(y, z, 19, 27)])

    # frame 6 lowers the upper limit below stored values, updating only some of them
    case.config(hit=218, miss=-102, clamp_max=200, clamp_min=-600)
    case.ray_cells((20.5, 40.5, z + 0.5), (23.5, 40.5, z + 0.5))
    case.ray_cells((24.5, 41.5, z + 0.5), (26.5, 41.5, z + 0.5))
    forward(47, 7)
    case.frame_end()
    case.check([cell for y in range(40, 48) for cell in row_cells(y, z, 19, 27)])

    # frame 7 uses a negative hit increment and a positive miss increment
    case.config(hit=-60, miss=40, clamp_max=896, clamp_min=-512)
    forward(48, 3)
    backward(48)
    forward(40)
    case.frame_end()
    case.check([cell for y in (40, 48) for cell in row_cells(y, z, 19, 27)])

    # Build a backlog of splits in one slice at a time, then send a configuration and three
    # frame ends while it drains, and hits after them that must use the new hit increment. The
    # second pass runs four markers later, so each slice meets the markers at other counts.
    generator = random.Random(47)
    unused = [[(x, y, z) for z in range(8) for y in range(8) for x in range(8)
               if omu.slice_of((x * 16, y * 16, z * 16)) == slice_index] for slice_index in range(omu.SLICES)]
    for cubes in unused:
        generator.shuffle(cubes)
    backlog = []
    for marker_pass in range(2):
        if marker_pass:
            for _ in range(4):
                case.frame_end()
        for slice_index in range(omu.SLICES):
            case.config(hit=218)
            cells = []
            for _ in range(BACKLOG_SPLITS + 4):
                cube = unused[slice_index].pop()
                cells.append(tuple(16 * cube[axis] + 4 + generator.randrange(8) for axis in range(3)))
            for cell in cells[:BACKLOG_SPLITS]:
                case.ray_cells(centre(cell), centre(cell))
            case.config(hit=120)
            for _ in range(3):
                case.frame_end()
            for cell in cells[BACKLOG_SPLITS:]:
                case.ray_cells(centre(cell), centre(cell))
            case.frame_end()
            backlog.extend(cells)
    case.check(interleave_by_slice(backlog))

    # Load one slice at a time with rays from a few sensor cells, so updates to one voxel
    # meet in the crossbar and in a full window, while queries of its backlog voxels take
    # bank slots
    case.config(hit=218, miss=-102)
    burst = []
    for slice_index in range(omu.SLICES):
        before = set(case.touched)
        case.check_now([cell for cell in backlog if omu.slice_of(cell) == slice_index])
        for _ in range(BURST_SENSORS):
            cube = unused[slice_index].pop()
            sensor = tuple(16 * cube[axis] + 8.5 for axis in range(3))
            for _ in range(5):
                end = tuple(sensor[axis] + generator.uniform(-6.5, 6.5) for axis in range(3))
                case.ray_cells(sensor, end)
        case.frame_end()
        burst.extend(sorted(case.touched - before))
    case.check(interleave_by_slice(burst))
    case.end()
    return case


def case_origin():
    case = CaseBuilder("origin", [
        "A wall stored at map x = 100, then a configuration with a new origin (x moved by 32 voxels)",
        "and new increments in the middle of a frame. Old voxels must read unknown and the same",
        "world rays must land 32 cells lower in x, with the new increments. One voxel in each",
        "subvolume must read unknown after the change. Then rounds of aliased pairs in slice 0,",
        "each under a fresh origin: a voxel in every 4-cube of a 16-cube is hit in two frames,",
        "then a partner that differs in one address bit (bit 3 or 4 of an axis or a subtree",
        "bit, each way) is hit once, and the partners must read one hit.",
    ])
    wall = []
    free = []

    def world_rays():
        # send the same world rays whatever origin is in force
        for y in range(60, 66):
            for z in range(30, 33):
                case.rays += 1
                case.send(omu.encode_ray(position((80.5, y + 0.5, z + 0.5)), position((100.5, y + 0.5, z + 0.5))))

    for y in range(60, 66):
        for z in range(30, 33):
            wall.append((100, y, z))
            free.extend((x, y, z) for x in range(80, 100))

    # frames 1 and 2 store the wall with the default origin, and one voxel in every subvolume
    world_rays()
    case.frame_end()
    world_rays()
    corners = subvolume_cells((3, 5, 7))
    for cell in corners:
        case.ray_cells(centre(cell), centre(cell))
    case.frame_end()
    case.check(interleave_by_slice(wall + free[::3] + [(101, 60, 30), (79, 60, 30)] + corners))

    # frame 3 changes the origin in the middle
    world_rays()
    case.config(hit=150, miss=-60, origin=(32, 0, 0))
    world_rays()
    case.frame_end()
    moved_wall = [(x - 32, y, z) for x, y, z in wall]
    moved_free = [(x - 32, y, z) for x, y, z in free]
    case.check(interleave_by_slice(wall + free[::4] + moved_wall + moved_free[::2] + corners))
    case.status()

    # frame 4 uses a negative origin
    case.config(origin=(-20, 10, -5))
    world_rays()
    case.frame_end()
    shifted_wall = [(x + 20, y - 10, z + 5) for x, y, z in wall]
    shifted_free = [(x + 20, y - 10, z + 5) for x, y, z in free]
    case.check(interleave_by_slice(shifted_wall + shifted_free[::3] + moved_wall + wall))

    # Aliased pairs in slice 0, each round under a fresh origin. A table that keeps
    # groups by part of the voxel address and mistook the partner for the first
    # voxel would land the partner's hit on the first voxel.
    generator = random.Random(53)
    rounds = 0
    for axis, bit in ALIAS_BITS:
        for direction in (0, 1):
            rounds += 1
            case.config(origin=(rounds, 0, 0))
            first, partner = alias_pairs(generator, axis, bit, direction)
            for cell in first:
                case.ray_cells(centre(cell), centre(cell))
            case.frame_end()
            for cell in first:
                case.ray_cells(centre(cell), centre(cell))
            case.frame_end()
            case.status(note=False)
            for cell in partner:
                case.ray_cells(centre(cell), centre(cell))
            case.frame_end()
            case.check(partner + first[::8])
    case.notes.append(f"{rounds} rounds of aliased pairs in slice 0")
    case.end()
    return case


# address bits (axis, bit) flipped between aliased voxels; bit 6 is the subtree's
ALIAS_BITS = [(axis, bit) for bit in (3, 4, 6) for axis in range(3)]


def alias_pairs(generator, axis, bit, direction):
    """Voxels of slice 0 in every 4-cube of a 16-cube, bit of axis at direction, and partners"""
    free = [(free_axis, free_bit) for free_bit in (2, 3) for free_axis in range(3)
            if (free_axis, free_bit) != (axis, bit)]
    base = [generator.randrange(128) for _ in range(3)]
    first = []
    partner = []
    for combination in range(1 << len(free)):
        bits = list(base)
        for position, (free_axis, free_bit) in enumerate(free):
            value = (combination >> position) & 1
            bits[free_axis] = (bits[free_axis] & ~(1 << free_bit)) | (value << free_bit)
        for low_axis in range(3):
            bits[low_axis] = (bits[low_axis] & ~3) | generator.randrange(4)
        bits[axis] = (bits[axis] & ~(1 << bit)) | (direction << bit)
        first.append(slice_cell(0, bits))
        flipped = list(bits)
        flipped[axis] ^= 1 << bit
        partner.append(slice_cell(0, flipped))
    return first, partner


def case_mapfull():
    case = CaseBuilder("mapfull", [
        "Single-voxel hits in scattered 8-cubes of slice 0 need more than 1,024 groups, so the",
        "slice drops updates. A map clear (origin change) clears the map, every map-full flag,",
        "stat_map_full and every drop count, as a reset does. Then every slice overflows at once,",
        "with 400 scattered hits each, and a second clear that must leave all clear. Last, every",
        "2-cube of a 16-cube of slice 0 is split and pruned, with the ray packets spaced so each",
        "prune can commit, and isolated voxels fill the slice to 940 groups, which fit only if the",
        "pruned groups came back; the slice must not drop.",
    ])
    generator = random.Random(23)
    case.status()

    # one hit in each of 420 of the slice's 512 8-cubes
    cubes = [(x, y, z) for z in range(16) for y in range(16) for x in range(16)
             if omu.slice_of((x * 8, y * 8, z * 8)) == 0]
    generator.shuffle(cubes)
    neighbours = []
    for cube in cubes[:420]:
        cell = tuple(8 * cube[axis] + generator.randrange(8) for axis in range(3))
        if generator.random() < 0.15:
            # a short ray ending in the chosen cell
            start = (cell[0] - 0.5 if cell[0] % 8 else cell[0] + 1.5, cell[1] + 0.5, cell[2] + 0.5)
            case.ray_cells(start, centre(cell))
        else:
            case.ray_cells(centre(cell), centre(cell))

    # a few hits in slice 1, which keeps room
    for index in range(12):
        cell = (40 + index, 5 + index, 70)
        case.ray_cells(centre(cell), centre(cell))
        neighbours.append(cell)
    case.frame_end()
    case.check(neighbours + [(40, 6, 70)])
    full = case.status()
    if full != 1:
        raise RuntimeError(f"mapfull: expected slice 0 alone to drop, model gives {full:08b}")
    tree = case.model.trees[0]
    case.notes.append(f"slice 0 drops {tree.drops} updates in the model's order, holding {tree.groups} groups")

    # clear by an origin change, then a small frame
    case.config(origin=(1, 0, 0))
    small = []
    for index in range(10):
        cell = (8 * index + 3, 2 * index + 1, 3 * index + 2)
        case.ray_cells(centre(cell), (cell[0] + 4.5, cell[1] + 0.5, cell[2] + 0.5))
        small.extend((x, cell[1], cell[2]) for x in range(cell[0], cell[0] + 5))
    case.frame_end()
    case.check(interleave_by_slice(small + [(1, 1, 1), (64, 64, 64)]))
    case.status()

    # overflow every slice at once, then clear again
    case.config(origin=(0, 0, 0))
    streams = []
    for slice_index in range(omu.SLICES):
        cubes = [(x, y, z) for z in range(16) for y in range(16) for x in range(16)
                 if omu.slice_of((x * 8, y * 8, z * 8)) == slice_index]
        generator.shuffle(cubes)
        streams.append([tuple(8 * cube[axis] + generator.randrange(8) for axis in range(3)) for cube in cubes[:400]])
    for cells in zip(*streams):
        for cell in cells:
            case.ray_cells(centre(cell), centre(cell))
    case.frame_end()
    full = case.status()
    if full != (1 << omu.SLICES) - 1:
        raise RuntimeError(f"mapfull: expected every slice to drop, model gives {full:08b}")
    case.notes.append("drops per slice in the model's order "
                      + " ".join(str(tree.drops) for tree in case.model.trees))
    case.config(origin=(1, 0, 0))
    case.frame_end()
    case.status()

    # Split and prune every 2-cube of a 16-cube of slice 0 once. The four rays of a 2-cube
    # are spaced so that each prune finds the prune engine free, and the 2-cubes of one
    # 4-cube lie far apart in the stream, so no prune meets another update of its parent.
    case.config(origin=(2, 0, 0))
    pairs = [(x, y, z) for z in range(0, 16, 2) for y in range(0, 16, 2) for x in range(0, 16, 2)]
    pairs.sort(key=lambda cell: ((cell[0] >> 1) & 1, (cell[1] >> 1) & 1, (cell[2] >> 1) & 1,
                                 cell[0] >> 2, cell[1] >> 2, cell[2] >> 2))
    case.pace(PRUNE_SPACING)
    for x, y, z in pairs:
        for dz in (0, 1):
            for dy in (0, 1):
                case.ray_cells((x + 0.5, y + dy + 0.5, z + dz + 0.5), (x + 2.5, y + dy + 0.5, z + dz + 0.5),
                               max_range=True)
    case.pace(0)
    case.frame_end()
    pruned_groups = case.model.trees[0].groups

    # fill slice 0 with isolated voxels, which fit only if the pruned groups came back
    isolated = []
    cubes = [(x, y, z) for z in range(8) for y in range(8) for x in range(8)
             if omu.slice_of((x * 16, y * 16, z * 16)) == 0 and (x, y, z) != (0, 0, 0)]
    generator.shuffle(cubes)
    while case.model.trees[0].groups < ISOLATED_GROUPS:
        cube = cubes[len(isolated) % len(cubes)]
        corner = len(isolated) // len(cubes)
        cell = (16 * cube[0] + 8 * (corner & 1) + generator.randrange(4),
                16 * cube[1] + 4 * ((corner >> 1) & 1) + generator.randrange(4),
                16 * cube[2] + 4 * ((corner >> 2) & 1) + generator.randrange(4))
        case.ray_cells(centre(cell), centre(cell))
        isolated.append(cell)
    case.frame_end()
    case.status(pruned=True)
    case.check(interleave_by_slice(isolated[::3] + pairs[::16]))
    case.notes.append(f"the pruned 16-cube keeps {pruned_groups} groups in slice 0, and {len(isolated)} isolated "
                      f"voxels bring it to {case.model.trees[0].groups}")
    case.end()
    return case


def case_queries():
    case = CaseBuilder("queries", [
        "Updates stream into slice 3 while CHECK_NOW blocks query, back to back, voxels of slice 3",
        "written in the first frame and untouched afterwards. Right after each block starts, rays",
        "update the queried voxels' siblings in the same 2-cubes (odd z). First, one voxel of",
        "every 16-cube of the empty map is queried, so every root entry of every slice reads",
        "unknown.",
    ])

    # query every root entry of the empty map
    generator = random.Random(37)
    cubes = [(16 * x + generator.randrange(16), 16 * y + generator.randrange(16), 16 * z + generator.randrange(16))
             for z in range(8) for y in range(8) for x in range(8)]
    case.check(interleave_by_slice(cubes))

    # frame 1 writes rows of slice 3
    written = []
    for y in range(40, 48):
        for z in range(10, 14):
            case.ray_cells((34.5, y + 0.5, z + 0.5), (44.5, y + 0.5, z + 0.5))
            written.extend((x, y, z) for x in range(34, 45))
    case.frame_end()
    case.check(written[::8])

    # frame 2 streams into slice 3 around query blocks of even-z voxels
    generator = random.Random(31)
    steady = [cell for cell in written if cell[2] % 2 == 0]
    blocks = [steady[start::7][:24] for start in range(4)]
    for block_index, block in enumerate(blocks):
        for y in range(50 + 2 * block_index, 52 + 2 * block_index):
            for z in range(18, 30):
                case.ray_cells((33.5, y + 0.5, z + 0.5), (33.5 + generator.randint(12, 29), y + 0.5, z + 0.5))
        case.check_now(block)

        # update odd-z siblings in the same 2-cubes while the block is read
        for y in range(40 + 2 * block_index, 42 + 2 * block_index):
            for z in (11, 13):
                case.ray_cells((34.5, y + 0.5, z + 0.5), (44.5, y + 0.5, z + 0.5))
    case.frame_end()
    fresh = sorted(case.touched - set(written))
    case.check(written[1::9] + fresh[::25])
    case.end()
    return case


def case_splitprune():
    case = CaseBuilder("splitprune", [
        "Misses in one fresh 16-cube back to back (sensor at 48,48,48, rays ending near 50,49,48),",
        "two sibling 2-cubes driven to the upper limit so they prune under one parent, and a prune",
        "followed at once by another update to the same group, and a free 8 x 4 x 4 block driven to",
        "the lower limit, where every further update splits a pruned 2-cube and prunes it again.",
        "Each frame ends with a check.",
    ])

    # frame 1: rays from one sensor cell into a fresh 16-cube
    sensor = (48.5, 48.5, 48.5)
    ends = [(50, 49, 48), (49, 50, 48), (50, 48, 49), (48, 50, 49), (50, 50, 48), (49, 49, 50),
            (51, 49, 48), (50, 49, 49)]
    for end in ends:
        case.ray_cells(sensor, centre(end))
    case.frame_end()
    case.check([(x, y, z) for z in range(47, 51) for y in range(47, 52) for x in range(47, 52)])

    # frame 2: four hits on each voxel of two sibling 2-cubes, five on seven voxels of a third
    first = [(56 + dx, 56 + dy, 40 + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    second = [(58 + dx, 56 + dy, 40 + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    third = [(60 + dx, 60 + dy, 40 + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    for _ in range(4):
        for cell in first + second + third:
            case.ray_cells(centre(cell), centre(cell))
    for cell in third[:7]:
        case.ray_cells(centre(cell), centre(cell))
    case.frame_end()
    parent = [(x, y, z) for z in range(40, 44) for y in range(56, 60) for x in range(56, 60)]
    around = [(x, y, z) for z in range(40, 42) for y in range(60, 62) for x in range(59, 63)]
    case.check(parent + around)

    # frame 3: fifth hits interleaved so both siblings prune back to back
    for cell_first, cell_second in zip(first, second):
        case.ray_cells(centre(cell_first), centre(cell_first))
        case.ray_cells(centre(cell_second), centre(cell_second))

    # prune the third group, then update one of its voxels at once
    case.ray_cells(centre(third[7]), centre(third[7]))
    case.ray_cells(centre(third[3]), (63.5, 61.5, 40.5), max_range=True)
    case.ray_cells(centre(third[5]), centre(third[4]))
    case.frame_end()
    case.check(parent + around)

    # frame 4: saturate a free 8 x 4 x 4 block, so updates at the limit split and prune again
    for _ in range(PRUNE_PASSES):
        for y in range(32, 36):
            for z in range(32, 36):
                case.ray_cells((32.5, y + 0.5, z + 0.5), (40.5, y + 0.5, z + 0.5), max_range=True)
    case.frame_end()
    block = [(x, y, z) for z in range(31, 37) for y in range(31, 37) for x in range(31, 42)]
    case.check(block[::3])
    tree = case.model.trees[7]
    levels = ", ".join(f"level {level} {count}" for level, count in enumerate(tree.prunes_by_level) if level)
    case.notes.append(f"slice 7 in the model's order: {tree.splits} splits, prunes {levels}")
    case.end()
    return case


def case_edges():
    case = CaseBuilder("edges", [
        "Rays clipped at each map face, starting outside, entirely outside, zero length,",
        "axis-aligned on each axis, on cell boundaries (including a tie at the end point),",
        "max range, 255 voxels long and discarded at 256 voxels, and reserved packets, under the",
        "origin (-4, 3, 2).",
    ])
    case.config(origin=(-4, 3, 2))
    last = omu.MAP_CELLS - 1

    # clipped at each face
    case.ray_cells((5.5, 60.5, 60.5), (-7.2, 60.5, 60.5))
    case.ray_cells((120.5, 61.5, 60.5), (133.7, 61.5, 60.5))
    case.ray_cells((60.5, 4.5, 61.5), (61.3, -9.1, 61.5))
    case.ray_cells((60.5, 122.5, 62.5), (59.1, 140.2, 62.5))
    case.ray_cells((70.5, 70.5, 3.5), (72.2, 69.1, -12.6))
    case.ray_cells((71.5, 70.5, 124.5), (68.4, 73.9, 139.3))
    case.ray_cells((123.2, 123.7, 122.9), (131.3, 130.6, 133.2))

    # starting outside, ending inside
    case.ray_cells((-20.3, 30.5, 30.5), (6.5, 30.5, 30.5))
    case.ray_cells((100.5, 150.2, 20.5), (95.5, 120.5, 22.5))
    case.ray_cells((-3.3, -2.1, -4.7), (3.5, 2.5, 1.5))
    case.ray_cells((140.0, 64.5, 64.5), (last + 0.5, 64.5, 64.5))

    # entirely outside: box misses the map, and box overlaps but the line does not
    case.ray_cells((-30.5, 10.5, 10.5), (-1.5, 50.5, 20.5))
    case.ray_cells((10.5, 10.5, 130.5), (60.5, 60.5, 200.5))
    case.ray_cells((-10.5, 120.5, 64.5), (10.5, 141.5, 64.5))
    case.ray(position((-1, 5, 5)), position((-1, 90, 5)))

    # zero length
    case.ray_cells((17.3, 18.6, 19.9), (17.3, 18.6, 19.9))
    case.ray_cells((last + 0.99, last + 0.99, last + 0.99), (last + 0.99, last + 0.99, last + 0.99))
    case.ray_cells((0.0, 0.0, 0.0), (0.0, 0.0, 0.0))
    case.ray_cells((40.5, 41.5, 42.5), (40.5, 41.5, 42.5), max_range=True)
    case.ray_cells((-0.01, 50.5, 50.5), (-0.01, 50.5, 50.5))

    # axis-aligned on each axis, both ways
    case.ray_cells((30.5, 90.5, 90.5), (45.5, 90.5, 90.5))
    case.ray_cells((45.5, 91.5, 90.5), (30.5, 91.5, 90.5))
    case.ray_cells((90.5, 30.5, 90.5), (90.5, 45.5, 90.5))
    case.ray_cells((91.5, 45.5, 90.5), (91.5, 30.5, 90.5))
    case.ray_cells((90.5, 90.5, 30.5), (90.5, 90.5, 45.5))
    case.ray_cells((91.5, 90.5, 45.5), (91.5, 90.5, 30.5))

    # on cell boundaries
    case.ray(position((20, 20, 20)), position((26, 20, 20)))
    case.ray(position((26, 21, 20)), position((20, 21, 20)))
    case.ray(position((20, 22, 20)), position((26, 28, 20)))
    case.ray(position((26, 22, 21)), position((20, 28, 21)))
    case.ray(position((20, 30, 20)), position((24, 34, 24)))
    case.ray(position((28, 34, 24)), position((24, 30, 20)))
    case.ray((1472 + 2560, 1216 + 2560, 1792 + 2560), (1024 + 2560, 1600 + 2560, 2048 + 2560))
    case.ray(position((0, 10, 10)), position((0, 10, 10)))
    case.ray(position((128, 10, 12)), position((120, 10, 12)))

    # reserved packets between rays
    case.reserved(0)
    case.reserved((1 << 126) - 1)

    # max range
    case.ray_cells((50.5, 50.5, 100.5), (50.5, 70.5, 100.5), max_range=True)
    case.ray_cells((52.5, 50.5, 100.5), (60.3, 62.9, 104.1), max_range=True)
    case.ray_cells((126.5, 100.5, 100.5), (130.5, 100.5, 100.5), max_range=True)

    # 255 voxels long and discarded at 256
    case.ray((-100 * 256, 10 * 256 + 128, 100 * 256 + 128), (-100 * 256 + 65535, 10 * 256 + 128, 100 * 256 + 128))
    case.ray((-64 * 256, -64 * 256, -64 * 256), (-64 * 256 + 65535, -64 * 256 + 65535, -64 * 256 + 65535))
    case.ray((110 * 256, 150 * 256, 5 * 256 + 100), (110 * 256, 150 * 256 - 65535, 5 * 256 + 100))
    case.ray((-100 * 256, 12 * 256 + 128, 100 * 256 + 128), (-100 * 256 + 65536, 12 * 256 + 128, 100 * 256 + 128))
    case.ray((10 * 256, 10 * 256, 200 * 256), (10 * 256 + 300, 10 * 256, 200 * 256 - 65536))
    case.ray((80 * 256, 200 * 256, 80 * 256), (80 * 256 + 1000, 200 * 256 - 65536, 80 * 256 - 500))
    case.frame_end()

    # check every touched voxel and the face cells next to them
    cells = set(case.touched)
    for cell in list(case.touched):
        for axis in range(3):
            for offset in (-1, 1):
                neighbour = list(cell)
                neighbour[axis] += offset
                if omu.in_map(neighbour):
                    cells.add(tuple(neighbour))
    chosen = sorted(case.touched) + sorted(cells - case.touched)[::10]
    chosen += [(0, 0, 0), (last, last, last), (0, last, 0), (12, 10, 100), (80, 127, 80)]
    case.check(interleave_by_slice(chosen))
    case.end()
    return case


def case_backpressure():
    case = CaseBuilder("backpressure", [
        "A medium mix of room rays, a configuration change and frame ends; the bench adds its own",
        "random stalls on every port.",
    ])
    generator = random.Random(41)
    room = workload_room()
    for frame in range(3):
        sensor = (40.2 + 2.0 * frame, 70.6 - 1.5 * frame, 25.3)
        rays = depth_frame(room, sensor, math.radians(10.0 * frame - 20.0), math.radians(-5.0),
                           6, 5, math.radians(60), math.radians(40), 40.0, generator)
        for index, (start, end, max_range) in enumerate(rays):
            if frame == 1 and index == 15:
                case.config(hit=180, miss=-90)
            case.ray_cells(start, end, max_range)
        case.frame_end()
        if frame == 1:
            case.check(interleave_by_slice(generator.sample(sorted(case.touched), 150)))
    case.check(interleave_by_slice(generator.sample(sorted(case.touched), 600) + [(1, 2, 3), (100, 100, 100)]))
    case.end()
    return case


def case_reset():
    case = CaseBuilder("reset", [
        "Traffic under a changed configuration, a reset in the middle of a frame, new traffic",
        "under the default configuration and a check, then a one-cycle reset and a second round.",
        "Before each reset one voxel in every subvolume is hit, and reads unknown after it.",
        "Last, a reset lands while queries stream into every slice, one cycle later in each of",
        "19 rounds.",
    ])

    # traffic before the reset, with a changed configuration
    case.config(hit=300, miss=-40)
    before = []
    for y in range(10, 20):
        case.ray_cells((70.5, y + 0.5, 12.5), (90.5, y + 0.5, 12.5))
        before.extend((x, y, 12) for x in range(70, 91))
    corners = subvolume_cells((3, 5, 7))
    for cell in corners:
        case.ray_cells(centre(cell), centre(cell))
    case.frame_end()
    for y in range(20, 30):
        case.ray_cells((70.5, y + 0.5, 12.5), (90.5, y + 0.5, 12.5))
    case.reset(6)

    # new traffic overlapping part of the old
    after = []
    for y in range(15, 25):
        case.ray_cells((80.5, y + 0.5, 12.5), (95.5, y + 0.5, 12.5))
        after.extend((x, y, 12) for x in range(80, 96))
    case.frame_end()
    case.check(interleave_by_slice(after[::2] + before[::4] + corners))
    case.status()

    # second round after a one-cycle reset
    for y in range(30, 34):
        case.ray_cells((10.5, y + 0.5, 100.5), (30.5, y + 0.5, 100.5))
    corners = subvolume_cells((9, 11, 13))
    for cell in corners:
        case.ray_cells(centre(cell), centre(cell))
    case.reset(1)
    for y in range(31, 33):
        case.ray_cells((12.5, y + 0.5, 100.5), (20.5, y + 0.5, 100.5))
    case.frame_end()
    case.check([(x, y, 100) for y in range(30, 34) for x in range(10, 31)] + after[::5] + corners)

    # Reset while queries stream into every slice, one cycle later in each round. A slice takes
    # two queries in about 18 cycles, so only a sweep of the reset over that period finds a
    # query in every stage of every slice's query pipeline at some reset.
    stream = interleave_by_slice([slice_cell(slice_index, (x, 8, 20))
                                  for slice_index in range(omu.SLICES) for x in range(16)])
    for pace in STREAM_PACES:
        case.pace(0)
        case.reserved(0)
        case.check_now(stream)
        case.pace(pace)
        case.reserved(0)
        case.reset(4)
    case.pace(0)
    case.frame_end()
    case.check(subvolume_cells((9, 11, 13)))
    case.end()
    return case


def slice_offset(slice_index):
    """Shift in cells that moves a cell of slice 0 to the same place in slice slice_index"""
    return tuple(32 * ((slice_index >> axis) & 1) for axis in range(3))


def moved(point, slice_index):
    return tuple(point[axis] + slice_offset(slice_index)[axis] for axis in range(3))


def split_cost(tree, cell):
    """Groups that a split down to the cell's own entry takes from the slice"""
    node = tree.roots[omu.subtree_of(cell)]
    level = 0
    while isinstance(node[omu.child_index(cell, level)], list):
        node = node[omu.child_index(cell, level)]
        level += 1
    return omu.LEVELS - level


def case_slices():
    case = CaseBuilder("slices", [
        "The same traffic goes into each slice in turn, moved by whole subvolumes, and the bench",
        "times each burst from its first ray packet to stat_idle, starting every burst on the same",
        "phase after reset. Every slice must take the same cycles for the same burst. The bursts",
        "are fans of rays that build two subtrees, the same fans again over the built groups,",
        "isolated hits that fill every slice to 1,023 of its 1,024 groups, and a second hit on each",
        "isolated voxel. Before the fill, three pruned 2-cubes leave bank 1 to run out first and",
        "bank 2 last. Every voxel touched is then read, and no slice may drop an update.",
    ])
    generator = random.Random(43)

    # fans of rays in two subtrees of slice 0, inside subvolumes the slice owns
    fans = []
    for sensor in ((5.3, 6.6, 7.2), (70.4, 20.1, 12.3)):
        base = tuple(64 * int(value >= 64) for value in sensor)
        for _ in range(FAN_RAYS):
            end = tuple(base[axis] + generator.uniform(0.2, 31.8) for axis in range(3))
            fans.append((sensor, end))

    # build, then update the built groups, one slice at a time
    for group in (0, 1):
        for slice_index in range(omu.SLICES):
            case.timer_start()
            for start, end in fans:
                case.ray_cells(moved(start, slice_index), moved(end, slice_index))
            case.frame_end()
            case.timer_stop(group, slice_index)
    case.check(interleave_by_slice(sorted(case.touched)))

    # The allocator hands out groups from the four banks in turn, so the group a slice takes
    # n-th since the clear lies in bank n mod 4. Prune three 2-cubes whose level-4 groups lie in
    # banks 0, 2 and 2, so bank 1 runs out first and bank 2 last when the slice is full; a hit
    # in a spare 8-cube shifts the count between them. Paced hits keep the model's order.
    used = {tuple(value // 8 for value in cell) for cell in case.touched if omu.slice_of(cell) == 0}
    cubes = [(x, y, z) for z in range(16) for y in range(16) for x in range(16)
             if omu.slice_of((x * 8, y * 8, z * 8)) == 0 and (x, y, z) not in used]
    generator.shuffle(cubes)
    tree = case.model.trees[0]
    if tree.prunes:
        raise RuntimeError("slices: the fans prune, so the bank of each group is not known")
    pattern = []
    case.pace(PATTERN_PACE)
    for bank in FREED_BANKS:
        while True:
            cube = cubes.pop()
            corner = tuple(8 * cube[axis] + 2 * generator.randrange(4) for axis in range(3))
            cost = split_cost(tree, corner)
            if (tree.groups + tree.prunes + cost - 1) % BANKS != bank:
                pattern.append(corner)
                case.ray_cells(centre(corner), centre(corner))
                continue
            prunes = tree.prunes
            for offset in [(dx, dy, dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]:
                cell = tuple(corner[axis] + offset[axis] for axis in range(3))
                pattern.append(cell)
                case.ray_cells(centre(cell), centre(cell))
            if tree.prunes != prunes + 1:
                raise RuntimeError("slices: a pruning 2-cube did not prune in the model")
            break
    for slice_index in range(1, omu.SLICES):
        for cell in pattern:
            case.ray_cells(centre(moved(cell, slice_index)), centre(moved(cell, slice_index)))
    case.pace(0)
    case.frame_end()

    # Isolated voxels in untouched 8-cubes fill each slice to one group short of full: each
    # takes three groups, or four where its 16-cube holds no group yet
    built = {tuple(value // 16 for value in cell) for cell in case.touched if omu.slice_of(cell) == 0}
    isolated = []
    groups = tree.groups
    for cube in cubes:
        cost = 3 if tuple(value // 2 for value in cube) in built else 4
        left = SLICE_FILL_GROUPS - groups - cost
        if left < 0 or left in (1, 2, 5):
            continue
        groups += cost
        built.add(tuple(value // 2 for value in cube))
        isolated.append(tuple(8 * cube[axis] + generator.randrange(8) for axis in range(3)))
        if left == 0:
            break

    # fill each slice, then hit every isolated voxel again
    for group in (2, 3):
        for slice_index in range(omu.SLICES):
            case.timer_start()
            for cell in isolated:
                case.ray_cells(centre(moved(cell, slice_index)), centre(moved(cell, slice_index)))
            case.frame_end()
            case.timer_stop(group, slice_index)
        if group == 2:
            case.notes.append(f"{len(isolated)} isolated voxels a slice bring every slice to "
                              f"{case.model.trees[0].groups} groups")
    case.status(exact=True)
    case.check(interleave_by_slice([moved(cell, slice_index) for cell in isolated for slice_index in range(omu.SLICES)]))
    case.end()
    if any(tree.drops or tree.groups != SLICE_FILL_GROUPS or tree.prunes != len(FREED_BANKS) for tree in case.model.trees):
        raise RuntimeError("slices: every slice must hold the fill level after its three prunes, with no drop")
    return case


def read_hex(path, digits):
    """Data lines of a case file, skipping comments"""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits or any(character not in "0123456789abcdefABCDEF" for character in line):
                raise RuntimeError(f"{path} line {number}: malformed line {line!r}")
            values.append(int(line, 16))
    return values


def replay(directory, name):
    """Replay a case's files through a fresh model; return a list of mismatches"""
    commands = read_hex(os.path.join(directory, f"{name}.cmd.hex"), 33)
    lines = read_hex(os.path.join(directory, f"{name}.chk.hex"), 16)
    model = omu.OmuModel()
    errors = []
    line_index = 0
    mark_total = None
    mark_count = None
    ended = False
    for command_number, command in enumerate(commands, 1):
        op = command >> 128
        data = command & ((1 << 128) - 1)
        if op == OP_SEND:
            model.packet(data)
        elif op in (OP_CHECK, OP_CHECK_NOW):
            while True:
                if line_index >= len(lines):
                    errors.append(f"command {command_number}: check file ends inside a block")
                    break
                word = lines[line_index]
                line_index += 1
                cell = (word & 0x7F, (word >> 7) & 0x7F, (word >> 14) & 0x7F)
                got = (bool((word >> 62) & 1), omu.to_signed(word >> 48, 14), omu.to_signed(word >> 34, 14))
                if op == OP_CHECK:
                    expected = model.voxel(cell)
                else:
                    expected = model.bounds.get(cell, (False, 0, 0))
                if (word >> 21) & 0x1FFF or got != expected:
                    errors.append(f"check line {line_index}: {cell} holds {got}, model gives {expected}")
                if word >> 63:
                    break
        elif op == OP_MARK:
            mark_total = sum(model.update_counts)
            mark_count = data & 0xFFFFFFFF
        elif op == OP_STATUS:
            status = model.status()
            for slice_index, (flag, _) in enumerate(status):
                if (data >> slice_index) & 1 and not flag:
                    errors.append(f"command {command_number}: slice {slice_index} expected full, model has no drop")
                if (data >> (8 + slice_index)) & 1 and flag:
                    errors.append(f"command {command_number}: slice {slice_index} expected clear, model drops")
            if (data >> 16) & 1 != int(model.map_full()):
                errors.append(f"command {command_number}: stat_map_full expectation differs from the model")
            if (data >> 17) & 1 and model.map_full():
                errors.append(f"command {command_number}: drop counts expected zero, model drops")
        elif op == OP_RESET:
            model.reset()
        elif op in (OP_PACE, OP_TIMER_START, OP_TIMER_STOP):
            pass
        elif op == OP_END:
            ended = True
            break
        else:
            errors.append(f"command {command_number}: unknown op {op}")
    if not ended:
        errors.append("no END command")
    if line_index != len(lines):
        errors.append(f"{len(lines) - line_index} check lines follow the last block")
    if mark_count is not None and sum(model.update_counts) - mark_total != mark_count:
        errors.append(f"MARK says {mark_count} updates, model counts {sum(model.update_counts) - mark_total}")
    return errors


def case_prunerace():
    case = CaseBuilder("prunerace", [
        "A prune of a 2-cube in slice 7 followed by a miss into the same 2-cube 0 to 16 cycles",
        "later, so that the miss's descent reads the parent word while the prune holds it. One to",
        "four groups are taken first, which moves the parent's group across the banks. Each try",
        "starts from a reset and ends with a check.",
    ])

    # shift the allocation, then drive a 2-cube to one hit short of its prune
    cube = [(44 + dx, 40 + dy, 40 + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    first_groups = [(40, 40, 40), (42, 40, 40), (40, 42, 40), (42, 42, 40)]
    for taken in range(1, len(first_groups) + 1):
        for spacing in range(17):
            case.reset(PRUNE_MARGIN)
            case.pace(PATTERN_PACE)
            for cell in first_groups[:taken]:
                case.ray_cells(centre(cell), centre(cell))
            for _ in range(4):
                for cell in cube:
                    case.ray_cells(centre(cell), centre(cell))
            for cell in cube[:7]:
                case.ray_cells(centre(cell), centre(cell))
            case.frame_end()
            case.check(cube)

            # prune with the last hit, then miss the first voxel after the spacing
            case.frame_end()
            case.pace(spacing)
            case.ray_cells(centre(cube[7]), centre(cube[7]))
            miss = cube[0]
            case.ray_cells(centre(miss), (miss[0] + 1.5, miss[1] + 0.5, miss[2] + 0.5), max_range=True)
            case.pace(PATTERN_PACE)
            case.frame_end()
            case.check(cube)
    tree = case.model.trees[7]
    case.notes.append(f"slice 7 in the model's order: {tree.splits} splits, {tree.prunes} prunes")
    case.end()
    return case


# helpers of the gather cases

def hit(case, cell):
    """One hit on a cell, from a ray of zero length"""
    case.ray_cells(centre(cell), centre(cell))


def miss(case, cell):
    """One miss on a cell, from a max-range ray to the next cell in x"""
    case.ray_cells(centre(cell), (cell[0] + 1.5, cell[1] + 0.5, cell[2] + 0.5), max_range=True)


def line(case, first, last):
    """A ray from the centre of one cell to another: misses up to the last cell, a hit there"""
    case.ray_cells(centre(first), centre(last))


def children(corner):
    """The eight voxels of the 2-cube at an even corner, in child order"""
    return [(corner[0] + dx, corner[1] + dy, corner[2] + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]


def slice_zero_corners(count, subtree=0):
    """Corners of 2-cubes of slice 0, each in a 4-cube of its own"""
    base = tuple(64 * ((subtree >> axis) & 1) for axis in range(3))
    return [tuple(base[axis] + 4 * ((index >> (3 * axis)) & 7) for axis in range(3)) for index in range(count)]


def check_exact(case, cells):
    """Check a block whose every value is exact, so a lost or doubled update shows"""
    for cell in cells:
        _, low, high = case.model.voxel(cell)
        if low != high:
            raise RuntimeError(f"{case.name}: {cell} has bounds {low}..{high}, the case needs exact values")
    case.check(cells)


def sixteen_cube(subtree, index):
    """Low corner of 16-cube index of subtree subtree of slice 0"""
    return tuple(64 * ((subtree >> axis) & 1) + 16 * ((index >> axis) & 1) for axis in range(3))


def slice_two_rows(count, z):
    """Rows along x of 32 cells inside one subvolume of slice 2, as (y, z)"""
    return [(32 + row, z) for row in range(count)]


def case_markerqueue(case=None):
    own = case is None
    if own:
        case = CaseBuilder("markerqueue", [
            "Bursts of rays whose cells all lie in slice 2, so that its updates back up in the top, each",
            "followed at once by a marker: a frame end, a configuration with new increments and clamp",
            "limits, and a configuration with a new origin. Rays after each marker update the same",
            "voxels. Increments are small, so values stay away from the limits and a lost, doubled or",
            "wrongly scaled update shows. Two sentinel voxels of slice 2 sit next to the limits; a hit",
            "and a miss on either side of a marker give them a value that only the marker's order",
            "gives. Each check waits for stat_idle, which must not rise while updates wait.",
        ])
    else:
        case.reset(4)
    rows = slice_two_rows(MARKER_FLOOD_ROWS, 2)
    upper = (5, 62, 20)
    lower = (9, 62, 20)
    sentinels = [upper, lower]

    def flood(chosen, repeats):
        for _ in range(repeats):
            for y, z in chosen:
                case.ray_cells((0.5, y + 0.5, z + 0.5), (31.5, y + 0.5, z + 0.5))

    def row_block(chosen, step, phase=0):
        return [(x, y, z) for y, z in chosen for x in range(phase, 32, step)]

    # place the sentinels five inside the limits
    case.config(hit=995, miss=-995, clamp_max=1000, clamp_min=-1000)
    hit(case, upper)
    miss(case, lower)
    case.frame_end()
    case.config(hit=11, miss=-7)
    check_exact(case, sentinels)

    # end a frame behind a flood
    # Each sentinel reaches its limit in the frame and steps back after the marker.
    flood(rows, 2)
    hit(case, upper)
    miss(case, lower)
    case.frame_end()
    miss(case, upper)
    hit(case, lower)
    flood(rows[:8], 1)
    case.frame_end()
    check_exact(case, sentinels + row_block(rows[::2], 4))

    # check at once after a flood
    flood(rows, 2)
    case.frame_end()
    check_exact(case, row_block(rows[1::2], 4, 1))

    # change the increments and limits behind a flood
    flood(rows, 2)
    hit(case, upper)
    miss(case, lower)
    case.config(hit=5, miss=-3, clamp_max=990, clamp_min=-990)
    miss(case, upper)
    hit(case, lower)
    flood(rows[::3], 1)
    case.frame_end()
    check_exact(case, sentinels + row_block(rows[::3], 3, 2) + row_block(rows[1::3], 5))

    # move the origin behind a flood
    old_rows = slice_two_rows(MARKER_FLOOD_ROWS, 6)
    flood(old_rows, 2)
    case.config(origin=(64, 0, 0))
    new_rows = old_rows[:MARKER_FLOOD_ROWS // 2]
    flood(new_rows, 1)
    case.frame_end()
    cleared = row_block(old_rows[MARKER_FLOOD_ROWS // 2::2], 6) + row_block(rows[::4], 8) + sentinels
    check_exact(case, row_block(new_rows[::2], 4, 3) + cleared)
    case.status()

    # move it back behind a flood
    flood(new_rows, 2)
    case.config(origin=(0, 0, 0))
    hit(case, (3, 40, 2))
    case.frame_end()
    check_exact(case, row_block(new_rows[1::2], 8) + [(3, 40, 2)] + sentinels)
    case.status()
    case.notes.append(f"updates into slice 2: {case.model.update_counts[2]} of {sum(case.model.update_counts)}")
    if own:
        case.end()
    return case


def case_samevoxel(case=None):
    own = case is None
    if own:
        case = CaseBuilder("samevoxel", [
            "Two updates of one voxel on consecutive cycles beside updates of its siblings in the same",
            "2-cube of slice 0: two misses of the voxel from rays that each end with a hit in a sibling,",
            "rays from outside the 2-cube through the voxel, two hits of the voxel between a sibling's",
            "hit and miss, and the voxel's misses on both sides of a configuration with new increments,",
            "the ray packets 1 to 4 cycles apart. Then a long ray that reaches the voxel after 1 to 3",
            "steps and a short one that starts there a cycle later, so that two misses of the voxel meet,",
            "with siblings' updates from the short ray and from a third ray 1 to 4 cycles later. Each",
            "pattern runs on fresh 2-cubes, then again on the groups it built. Increments are small, so",
            "a lost or doubled update shows.",
        ])
    else:
        case.reset(4)
    case.config(hit=37, miss=-23, clamp_max=4000, clamp_min=-4000)
    corners = slice_zero_corners(4 * len(SAME_VOXEL_SPACINGS))

    # keep the long rays' first cells out of other tries' 4-cubes
    timed_corners = [corner for corner in slice_zero_corners(128, subtree=1) if corner[1] % 8 == 0]

    def pattern(corner, kind, spacing, distance=0):
        cells = children(corner)
        voxel = cells[0]
        if kind == 0:
            # miss the voxel twice
            line(case, voxel, cells[1])
            line(case, voxel, cells[2])
            line(case, voxel, cells[4])
        elif kind == 1:
            # cross the voxel from outside
            outside = (corner[0] + 2, corner[1], corner[2])
            line(case, outside, voxel)
            line(case, (corner[0] + 3, corner[1], corner[2]), voxel)
            line(case, voxel, cells[2])
            hit(case, cells[7])
        elif kind == 2:
            # hit the voxel twice
            hit(case, cells[3])
            hit(case, voxel)
            hit(case, voxel)
            line(case, cells[5], cells[4])
        elif kind == 3:
            # miss it across a configuration
            line(case, voxel, cells[1])
            line(case, voxel, cells[2])
            case.config(hit=29, miss=-17)
            line(case, voxel, cells[4])
            hit(case, cells[6])
            case.config(hit=37, miss=-23)
        else:
            # time two misses to meet
            # A long ray reaches the voxel after some steps and a short ray starts there a cycle
            # later, so for some distance the two misses arrive a cycle apart.
            start = (voxel[0], voxel[1] + distance, voxel[2])
            case.pace(1)
            case.ray_cells(centre(start), (voxel[0] + 0.5, voxel[1] - 0.5, voxel[2] + 0.5), max_range=True)
            line(case, voxel, cells[1])
            case.pace(spacing)
            line(case, cells[7], cells[6])

    def close(corner, others):
        case.pace(0)
        case.frame_end()
        check_exact(case, children(corner) + others)

    for _ in range(2):
        for kind in range(4):
            for position, spacing in enumerate(SAME_VOXEL_SPACINGS):
                corner = corners[kind * len(SAME_VOXEL_SPACINGS) + position]
                case.pace(spacing)
                pattern(corner, kind, spacing)
                close(corner, [(corner[0] + 2, corner[1], corner[2]), (corner[0] + 3, corner[1], corner[2])])
        for position, spacing in enumerate(SAME_VOXEL_SPACINGS):
            for distance in SAME_VOXEL_DISTANCES:
                corner = timed_corners[position * len(SAME_VOXEL_DISTANCES) + distance - 1]
                pattern(corner, 4, spacing, distance)
                close(corner, [(corner[0], corner[1] + distance, corner[2])])
    if own:
        case.end()
    return case


def case_gatherprune(case=None):
    own = case is None
    if own:
        case = CaseBuilder("gatherprune", [
            "2-cubes of slice 0 with seven voxels at one value and a voxel A one step away from it, then",
            "a miss of A and an update of a sibling B, 1 to 4 cycles apart in either order or from one",
            "ray. In the first form B's hit leaves the group uneven, so a prune decided on A's new value",
            "alone would lose it. In the second B also starts one step away, and the two updates make",
            "all eight equal, so the group prunes to their common value; a hit on a third voxel then",
            "splits it again. Each form runs at a value away from the clamp limits (100) and at the",
            "lower limit (-300). Increments are +50 and -50.",
        ])
    else:
        case.reset(4)
    pair_forms = [(spacing, first) for spacing in GATHER_SPACINGS for first in ("A", "B")] + [(None, "A")]
    corners = slice_zero_corners(2 * 2 * len(pair_forms) * 2)[::2]
    index = 0
    for level in ("middle", "lower"):
        for equal in (False, True):
            for spacing, first in pair_forms:
                corner = corners[index]
                cells = children(corner)
                index += 1

                # pick A and B beside each other in x
                slot = (2 * index) % 8
                a = cells[slot]
                b = cells[slot + 1]

                # set all eight to the value
                if level == "middle":
                    case.config(hit=100, miss=-50, clamp_max=1000, clamp_min=-300)
                    for cell in cells:
                        hit(case, cell)
                else:
                    case.config(hit=50, miss=-400, clamp_max=1000, clamp_min=-300)
                    for cell in cells:
                        miss(case, cell)
                case.frame_end()

                # step A up, and B away from the value
                case.config(hit=50, miss=-50)
                hit(case, a)
                b_update_is_hit = True
                if equal and level == "middle":
                    miss(case, b)
                elif equal:
                    hit(case, b)
                    b_update_is_hit = False
                case.frame_end()
                check_exact(case, cells)

                # send the pair
                if spacing is None:
                    if b_update_is_hit:
                        line(case, a, b)
                    else:
                        line(case, a, (b[0] + 1, b[1], b[2]))
                else:
                    pair = [(miss, a), (hit if b_update_is_hit else miss, b)]
                    if first == "B":
                        pair.reverse()
                    case.pace(spacing)
                    for update, cell in pair:
                        update(case, cell)
                    case.pace(0)
                case.frame_end()
                values = {case.model.voxel(cell) for cell in cells}
                if equal != (len(values) == 1):
                    raise RuntimeError(f"gatherprune: {corner} ends with {len(values)} values, equal is {equal}")
                check_exact(case, cells + [(b[0] + 1, b[1], b[2])])

                # split the pruned group
                if equal:
                    hit(case, cells[(slot + 3) % 8])
                    case.frame_end()
                    check_exact(case, cells)
    case.notes.append(f"{index} tries; slice 0 in the model's order: {case.model.trees[0].prunes} prunes")
    if own:
        case.end()
    return case


def case_gathersplit(case=None):
    own = case is None
    if own:
        case = CaseBuilder("gathersplit", [
            "Two to four updates of voxels of one 2-cube of slice 0, 1 to 7 cycles apart, that arrive",
            "while the leaf that covers the 2-cube is split: a fresh subtree, a fresh 8-cube, 4-cube or",
            "2-cube beside built groups, a pruned 2-cube and a pruned 4-cube holding an observed value.",
            "In half the tries an update of another 2-cube under the same leaf starts the split first.",
            "Each try checks the 2-cube and cells that must keep the coarse leaf's value.",
        ])
    else:
        case.reset(4)
    case.config(hit=60, miss=-35, clamp_max=3000, clamp_min=-3000)
    regions = ["subtree", "8-cube", "4-cube", "2-cube", "pruned 2-cube", "pruned 4-cube"]
    tries = 0
    for region_index, region in enumerate(regions):
        for try_index, spacing in enumerate(SPLIT_SPACINGS):
            lead = try_index % 2 == 1

            # take a fresh subtree or 16-cube
            if region == "subtree":
                base = sixteen_cube(4 + try_index, 0)
            else:
                number = (region_index - 1) * len(SPLIT_SPACINGS) + try_index
                base = sixteen_cube(number // 8, number % 8)
            corner = (base[0] + 8 + 4 + 2, base[1] + 8 + 4, base[2] + 8 + 4 + 2)
            cells = children(corner)
            keep = []

            # build the region
            if region == "subtree":
                keep = [(base[0] + 1, base[1] + 1, base[2] + 1)]
            elif region == "8-cube":
                hit(case, (base[0] + 1, base[1] + 2, base[2] + 3))
                keep = [(base[0] + 9, base[1] + 9, base[2] + 9)]
            elif region == "4-cube":
                hit(case, (base[0] + 9, base[1] + 10, base[2] + 9))
                keep = [(base[0] + 12, base[1] + 15, base[2] + 12)]
            elif region == "2-cube":
                hit(case, (base[0] + 13, base[1] + 13, base[2] + 13))
                keep = [(base[0] + 12, base[1] + 12, base[2] + 14)]
            elif region == "pruned 2-cube":
                case.config(hit=200)
                for cell in cells:
                    hit(case, cell)
                case.config(hit=60)
                keep = cells
            elif region == "pruned 4-cube":
                case.config(miss=-150)
                four = (corner[0] - 2, corner[1], corner[2] - 2)
                for dy in range(4):
                    for dz in range(4):
                        case.ray_cells((four[0] + 0.5, four[1] + dy + 0.5, four[2] + dz + 0.5),
                                       (four[0] + 4.5, four[1] + dy + 0.5, four[2] + dz + 0.5), max_range=True)
                case.config(miss=-35)
                keep = [(four[0], four[1] + 3, four[2]), (four[0] + 3, four[1] + 1, four[2] + 1)]
            if region != "subtree":
                case.frame_end()
                case.check(cells + keep)

            # send the updates
            case.pace(spacing)
            if lead:
                hit(case, (corner[0] - 2, corner[1], corner[2]))
                keep.append((corner[0] - 2, corner[1], corner[2]))
            count = 2 + try_index % 3
            updates = [lambda: hit(case, cells[0]), lambda: line(case, cells[3], cells[2]),
                       lambda: miss(case, cells[5]), lambda: hit(case, cells[6])]
            for update in updates[:count]:
                update()
            case.pace(0)
            case.frame_end()
            check_exact(case, cells + keep)
            tries += 1
    case.notes.append(f"{tries} tries; slice 0 in the model's order: {case.model.trees[0].splits} splits, "
                      f"{case.model.trees[0].prunes} prunes")
    if own:
        case.end()
    return case


def case_resetgather(case=None):
    own = case is None
    if own:
        case = CaseBuilder("resetgather", [
            "A burst of rays into one 2-cube of slice 0, a discarded packet 1 to 32 cycles after its last",
            "ray, and right behind it a reset one or three cycles long. The bench offers a hit of a voxel",
            "of the same 2-cube and a status query in the first cycle after reset, then queries the",
            "other seven voxels, which must read unknown. A check after the frame closes each try.",
        ])
    else:
        case.reset(4)
    corner = (20, 12, 6)
    cells = children(corner)
    for length in RESET_GATHER_LENGTHS:
        for delay in RESET_GATHER_DELAYS:
            case.pace(0)
            line(case, cells[0], cells[1])
            line(case, cells[2], cells[3])
            line(case, cells[0], cells[4])
            hit(case, cells[5])
            line(case, cells[6], cells[7])
            hit(case, cells[5])
            line(case, cells[3], cells[1])
            hit(case, cells[6])
            case.pace(delay)
            case.reserved(0)
            case.pace(0)
            case.reset(length)
            hit(case, cells[(delay + length) % 8])
            case.check_now([cell for cell in cells if cell != cells[(delay + length) % 8]])
            case.frame_end()
            check_exact(case, cells)
    if own:
        case.end()
    return case


def case_clampboth(case=None):
    own = case is None
    if own:
        case = CaseBuilder("clampboth", [
            "2-cubes of slice 0 with four voxels near the upper clamp limit and four near the lower one,",
            "then one frame of hits and misses to all eight, their ray packets 1 to 3 cycles apart. Two",
            "hits clamp at the upper limit and two misses at the lower one, while other updates stay",
            "short of a limit, alone or mixed. The next frame steps every voxel back from its limit.",
            "Every check is exact, so a lost update or one clamped at the wrong limit shows.",
        ])
    else:
        case.reset(4)
    generator = random.Random(59)
    corners = slice_zero_corners(24)[::2]
    tries = 0

    # give each voxel its hits and misses
    # Each role's result is the same in any order, so every check is exact.
    upper_roles = [(2, 0), (0, 1), (1, 1), (1, 0)]
    lower_roles = [(0, 2), (1, 0), (1, 1), (0, 1)]
    for spacing in CLAMP_SPACINGS:
        for _ in range(4):
            corner = corners[tries]
            tries += 1
            cells = children(corner)
            generator.shuffle(cells)
            upper = cells[:4]
            lower = cells[4:]

            # set the start values
            case.config(hit=350, miss=-220, clamp_max=500, clamp_min=-300)
            for cell in upper:
                hit(case, cell)
            for cell in lower:
                miss(case, cell)
            case.frame_end()
            case.config(hit=100, miss=-60)
            check_exact(case, children(corner))

            # mix the updates
            updates = []
            for cell, (hits, misses) in zip(upper + lower, upper_roles + lower_roles):
                updates += [(hit, cell)] * hits + [(miss, cell)] * misses
            generator.shuffle(updates)
            case.pace(spacing)
            for update, cell in updates:
                update(case, cell)
            case.pace(0)
            case.frame_end()
            at_limit = [cell for cell in children(corner) if case.model.voxel(cell)[1] in (500, -300)]
            if len(at_limit) < 2:
                raise RuntimeError(f"clampboth: only {len(at_limit)} voxels of {corner} reach a limit")
            check_exact(case, children(corner))

            # step back from the limits
            for cell in upper:
                miss(case, cell)
            for cell in lower:
                hit(case, cell)
            case.frame_end()
            check_exact(case, children(corner))
    if own:
        case.end()
    return case


def case_bankquery(case=None):
    own = case is None
    if own:
        case = CaseBuilder("bankquery", [
            "Leaf writes of two voxels of one 2-cube of slice 0, from one ray, beside a split whose",
            "parent read falls in the same bank, and a query of that bank released 1 to 17 cycles after",
            "the leaf's ray, so that in some try it reads the bank one cycle after a leaf write. A first",
            "hit builds a 4-cube's groups and zero to three hits take groups to move the banks. The",
            "allocator takes groups from the banks in turn, and the leaf's 2-cube is built four groups",
            "after the split's parent, so both lie in bank 0, 1, 2 or 3. The split's ray goes 7 or 8",
            "cycles ahead of the leaf's. Each try starts from a reset and ends with a check.",
        ])
    else:
        case.reset(4)
    first = (1, 1, 1)
    shifts = [(3, 1, 3), (1, 2, 2), (2, 3, 3)]
    parent = (5, 1, 1)
    fills = [(2, 1, 0), (1, 3, 1)]
    leaf = (3, 2, 1)
    sibling = (2, 2, 1)
    split = (5, 0, 2)
    quiet = (4, 0, 0)
    for shift in range(len(shifts) + 1):
        for spacing in BANK_QUERY_SPACINGS:
            for offset in BANK_QUERY_OFFSETS:
                case.reset(4)

                # build the groups one at a time
                case.pace(BANK_QUERY_SETUP_PACE)
                for cell in [first] + shifts[:shift] + [parent] + fills + [leaf]:
                    hit(case, cell)

                # split, write the leaf, then query
                case.pace(BANK_QUERY_GAP)
                hit(case, split)
                case.pace(spacing)
                line(case, sibling, leaf)
                case.pace(offset)
                case.reserved(0)
                case.pace(0)
                for _ in range(4):
                    case.reserved(0)
                case.check_now([quiet])
                case.frame_end()
                check_exact(case, [leaf, sibling, split, first, parent, quiet, (2, 2, 0), (3, 3, 1), (4, 0, 2)])
    if own:
        case.end()
    return case


def case_everyslice(case=None):
    own = case is None
    if own:
        case = CaseBuilder("everyslice", [
            "The same flood goes into each slice in turn, so that every slice's window fills and",
            "merges arrivals into every entry: rows of 30 voxels, each row sent as several rays in a",
            "row, with small increments so that every value stays exact. Each flood is timed to",
            "stat_idle and must take the same cycles in every slice. Then 2-cubes of each slice take",
            "one hit on every voxel and prune, the last hit behind zero to three hits elsewhere, so",
            "that the prune falls to different contexts, and every voxel touched is read.",
        ])
    else:
        case.reset(4)
    case.config(hit=40, miss=-6, clamp_max=2000, clamp_min=-2000)
    case.frame_end()

    # flood each slice with repeated rows
    for slice_index in range(omu.SLICES):
        case.timer_start()
        for row in range(EVERY_SLICE_ROWS):
            start = moved((1, 3 + 4 * row, 5 + 3 * row), slice_index)
            end = moved((30, 3 + 4 * row, 5 + 3 * row), slice_index)
            for _ in range(EVERY_SLICE_REPEATS):
                line(case, start, end)
        case.frame_end()
        case.timer_stop(0, slice_index)
    case.check(interleave_by_slice(sorted(case.touched)))

    # Prune 2-cubes in every slice, one hit on each voxel. Zero to three hits elsewhere in the
    # slice go just ahead of a 2-cube's last hit, so that the prune's context is not always the
    # first idle one.
    pruned = []
    for slice_index in range(omu.SLICES):
        for index, corner in enumerate(EVERY_SLICE_PRUNES):
            cells = children(moved(corner, slice_index))
            case.pace(PRUNE_SPACING)
            for cell in cells[:-1]:
                hit(case, cell)
                pruned.append(cell)
            case.pace(0)
            for decoy in range(index):
                cell = moved((2 + 4 * decoy, 28, 4 + 8 * index), slice_index)
                hit(case, cell)
                pruned.append(cell)
            hit(case, cells[-1])
            pruned.append(cells[-1])
            case.pace(PRUNE_SPACING)
    case.pace(0)
    case.frame_end()
    check_exact(case, interleave_by_slice(pruned))
    if own:
        case.end()
    if any(tree.prunes < len(EVERY_SLICE_PRUNES) for tree in case.model.trees):
        raise RuntimeError("everyslice: a 2-cube did not prune in the model")
    return case


def converge_bursts(seed, count):
    """Bursts of hits and short rays that end on two to five voxels of a 12-cube"""
    generator = random.Random(seed)
    bursts = []
    for _ in range(count):
        ends = [tuple(generator.randrange(2, CONVERGE_SPAN - 2) for _ in range(3))
                for _ in range(generator.randrange(2, 6))]
        packets = []
        for _ in range(generator.randrange(12, 40)):
            if generator.random() < 0.5:
                packets.append((generator.choice(ends),))
            else:
                end = generator.choice(ends)
                start = tuple(min(CONVERGE_SPAN - 1, max(0, end[axis] + generator.randrange(-6, 7)))
                              for axis in range(3))
                packets.append((start, end))
        bursts.append(packets)
    return bursts


def case_converge(case=None):
    own = case is None
    if own:
        case = CaseBuilder("converge", [
            "Bursts of hits and short rays that end on two to five voxels of a 12-cube, so that the",
            "window merges arrivals on both lanes and frees entries while the same voxels arrive",
            "again. Each burst goes into every slice in turn, timed to stat_idle, and must take the",
            "same cycles in every slice. Two seeds build two 12-cubes of each slice, every value",
            "stays exact, and every voxel touched is read at the end.",
        ])
    else:
        case.reset(4)
    case.config(hit=5, miss=-3, clamp_max=2000, clamp_min=-2000)
    case.frame_end()

    # Time each burst in every slice. Timer groups count from 1, because the everyslice part's
    # flood holds group 0 in the joined case.
    group = 1
    for seed, count, corner in CONVERGE_BURSTS:
        for packets in converge_bursts(seed, count):
            for slice_index in range(omu.SLICES):
                case.timer_start()
                for packet in packets:
                    cells = [moved(tuple(corner[axis] + cell[axis] for axis in range(3)), slice_index)
                             for cell in packet]
                    if len(cells) == 1:
                        hit(case, cells[0])
                    else:
                        line(case, cells[0], cells[1])
                case.frame_end()
                case.timer_stop(group, slice_index)
            group += 1
    check_exact(case, interleave_by_slice(sorted(case.touched)))
    if own:
        case.end()
    return case


def signed_ray(start, delta, signs):
    """Ray from start (cell coordinates inside a slot) along delta with the given signs"""
    return start, tuple(start[axis] + signs[axis] * delta[axis] for axis in range(3))


def crossing_ties(start, end):
    """Axis pairs whose crossings fall at the same point of a ray, from exact crossing times"""
    times = {}
    for axis in range(3):
        delta = end[axis] - start[axis]
        if delta > 0:
            boundaries = range(start[axis] // omu.CELL_UNITS + 1, end[axis] // omu.CELL_UNITS + 1)
            crossings = [Fraction(boundary * omu.CELL_UNITS - start[axis], delta) for boundary in boundaries]
        elif delta < 0:
            boundaries = range(end[axis] // omu.CELL_UNITS + 1, start[axis] // omu.CELL_UNITS + 1)
            crossings = [Fraction(start[axis] - boundary * omu.CELL_UNITS, -delta) for boundary in boundaries]
        else:
            crossings = []
        for time in crossings:
            times.setdefault(time, []).append("xyz"[axis])
    return {"".join(axes) for axes in times.values() if len(axes) > 1}


def zstep_rays():
    """The directed rays of the zsteps part as (kind, start, end, max_range), in cell coordinates"""
    rays = []
    pairs = [(first, second) for second in (1, -1) for first in (1, -1)]
    signs = [(sx, sy, sz) for sz in (1, -1) for sy in (1, -1) for sx in (1, -1)]

    # z with every sign of x and y, no ties
    odd = (3.609375, 3.390625, 3.546875)
    for sz in (1, -1):
        for sy in (1, 0, -1):
            for sx in (1, 0, -1):
                rays.append(("z step", *signed_ray(odd, (2.25, 1.6875, 2.8125), (sx, sy, sz)), False))

    # ties from voxel centres: z with x, z with y, all three
    middle = (3.5, 3.5, 3.5)
    for first, sz in pairs:
        rays.append(("tie xz", *signed_ray(middle, (2, 0, 2), (first, 0, sz)), False))
        rays.append(("tie yz", *signed_ray(middle, (0, 2, 2), (0, first, sz)), False))
    for sx, sz in pairs[::3]:
        rays.append(("tie xz", *signed_ray(middle, (2, 1.3125, 2), (sx, -sx, sz)), False))
    for sign in signs:
        rays.append(("tie xyz", *signed_ray(middle, (2, 2, 2), sign), False))

    # ties from a voxel corner, where a falling axis crosses at once
    corner = (3.0, 3.0, 3.0)
    for sign in signs:
        rays.append(("corner tie xyz", *signed_ray(corner, (2, 2, 2), sign), False))
    for sx, sz in pairs:
        rays.append(("corner tie xz", *signed_ray(corner, (2, 0, 2), (sx, 0, sz)), False))

    # ties at unequal slopes, z crossing a quarter voxel from the start
    for first, sz in pairs:
        start = (3.5, 3.5, 3.75 if sz > 0 else 3.25)
        rays.append(("slope tie xz", *signed_ray(start, (2, 0, 1), (first, 0, sz)), False))
        rays.append(("slope tie yz", *signed_ray(start, (0, 2, 1), (0, first, sz)), False))
    for first, sz in pairs:
        start = (3.5, 3.5, 3.75 if sz > 0 else 3.25)
        rays.append(("slope tie xyz", *signed_ray(start, (2, 2, 1), (first, -first, sz)), False))

    # x-y plane, on a z boundary, at the centre and just below the next boundary
    for sx, sy in pairs:
        rays.append(("plane", *signed_ray((3.609375, 3.390625, 3.0), (2.25, 1.6875, 0), (sx, sy, 0)), False))
        rays.append(("plane tie", *signed_ray(middle, (2, 2, 0), (sx, sy, 0)), False))
        rays.append(("plane tie", *signed_ray(corner, (2, 2, 0), (sx, sy, 0)), False))
    for sx, sy in pairs[::3]:
        rays.append(("plane", *signed_ray((3.609375, 3.390625, 3.5), (2.25, 1.6875, 0), (sx, sy, 0)), False))
        rays.append(("plane", *signed_ray((3.609375, 3.390625, 3.99609375), (2.25, 1.6875, 0), (sx, sy, 0)), False))

    # along one axis, z also from a boundary
    for axis in range(3):
        for sign in (1, -1):
            along = [0, 0, 0]
            along[axis] = sign
            rays.append(("axis", *signed_ray(middle, (3, 3, 3), along), False))
    rays.append(("axis", (3.5, 3.5, 3.0), (3.5, 3.5, 1.0), False))
    rays.append(("axis", (3.5, 3.5, 3.0), (3.5, 3.5, 5.0), False))

    # one or two voxels, zero length and inside one voxel
    rays.append(("short", middle, middle, False))
    rays.append(("short", (3.25, 3.5, 3.125), (3.75, 3.5, 3.875), False))
    rays.append(("short", (3.75, 3.5, 3.875), (3.25, 3.5, 3.125), False))
    rays.append(("short", (3.5, 3.5, 3.875), (3.5, 3.5, 4.125), False))
    rays.append(("short", (3.5, 3.5, 3.125), (3.5, 3.5, 2.875), False))
    rays.append(("short tie", (3.75, 3.5, 3.75), (4.25, 3.5, 4.25), False))
    rays.append(("short", middle, (3.5, 3.5, 4.5), True))
    rays.append(("short tie", middle, (2.5, 3.5, 2.5), True))
    return rays


def zstep_slot(index):
    """Low corner of slot index, an 8-cube above z = 64, the slots taken from each slice in turn"""
    local = index // omu.SLICES
    return slice_cell(index % omu.SLICES, (ZSTEP_SLOT * (local % 4), ZSTEP_SLOT * (local // 4), 64 + ZSTEP_SLOT))


def z_neighbours(cells):
    """The cells and their neighbours in z, where a wrong z step lands first"""
    around = set(cells)
    for x, y, z in cells:
        around.update((x, y, z + sign) for sign in (1, -1) if omu.in_map((x, y, z + sign)))
    return sorted(around)


def case_zsteps(case=None):
    own = case is None
    if own:
        case = CaseBuilder("zsteps", [
            "Short directed rays that step in z with every sign of x and y, at ties of z with x, with y",
            "and with both (diagonals from voxel centres and corners, and unequal slopes), in the x-y",
            "plane from a z boundary, along each axis, and of one or two voxels or none. The set runs",
            "through each traverser in turn and once more through traverser 3 back to back. Long rays",
            "sent two cycles apart fill the active and pending ray of every lower traverser, so the",
            "short rays go to the one chosen. Every voxel touched and its neighbours in z are read,",
            "and every value is exact.",
        ])
    else:
        case.reset(4)
    case.config(hit=5, miss=-3, clamp_max=2000, clamp_min=-2000)
    case.frame_end()

    # place each ray in a slot of its own and cut the set into chunks
    rays = []
    for index, (kind, start, end, max_range) in enumerate(zstep_rays()):
        slot = zstep_slot(index)
        start = tuple(slot[axis] + start[axis] for axis in range(3))
        end = tuple(slot[axis] + end[axis] for axis in range(3))
        cells = omu.traverse(position(start), position(end))
        ties = crossing_ties(position(start), position(end))
        if ("tie" in kind) != bool(ties):
            raise RuntimeError(f"zsteps: {kind} ray from {start} has ties {ties}")
        if any(cell[axis] // ZSTEP_SLOT != slot[axis] // ZSTEP_SLOT for cell in cells for axis in range(3)):
            raise RuntimeError(f"zsteps: {kind} ray from {start} leaves its slot")
        rays.append((start, end, max_range, len(cells) - 1))
    chunks = [[]]
    for ray in rays:
        if sum(steps + 2 for *_, steps in chunks[-1]) + ray[3] + 2 > ZSTEP_CHUNK_CYCLES:
            chunks.append([])
        chunks[-1].append(ray)

    # Build the long rays' groups first, so that their splits do not hold up the short rays'
    # updates in the rounds and keep them in the traverser past the next one's arrival
    for first, last in ZSTEP_BLOCKERS:
        line(case, first, last)
    case.frame_end()
    check_exact(case, [last for _, last in ZSTEP_BLOCKERS])

    # Send long rays two cycles apart, so that each lower traverser walks one and holds a hit
    # behind it, and the chunk's rays go to the traverser of the round. The long rays of
    # different traversers lie in different slices at any time, so none waits long on another.
    # A spaced round sends each ray after the one before has ended, so it finds the traverser
    # idle. The last round sends them back to back, so each one waits in the pending register.
    for traverser, spaced in ZSTEP_ROUNDS:
        for chunk in chunks:
            case.pace(2)
            for first, last in ZSTEP_BLOCKERS[:traverser]:
                line(case, first, last)
                hit(case, last)
            previous = 0
            for start, end, max_range, steps in chunk:
                case.pace(max(2, previous + 2) if spaced else 0)
                case.ray_cells(start, end, max_range)
                previous = steps
            case.pace(0)
            case.frame_end()
            check_exact(case, [ZSTEP_BLOCKERS[0][1]])

    # read every voxel touched and the voxels a wrong z step would reach
    test_cells = [cell for cell in case.touched if cell[2] >= 64]
    blocker_cells = [cell for cell in case.touched if cell[2] < 64]
    check_exact(case, interleave_by_slice(z_neighbours(test_cells) + sorted(blocker_cells)))
    case.notes.append(f"zsteps: {len(rays)} rays in {len(chunks)} chunks, "
                      f"{sum(steps for *_, steps in rays)} steps each round")
    if own:
        case.end()
    return case


def face_neighbours(cells):
    """The cells and their neighbours across each face, inside the map"""
    around = set(cells)
    for cell in cells:
        for axis in range(3):
            for offset in (-1, 1):
                neighbour = list(cell)
                neighbour[axis] += offset
                if omu.in_map(neighbour):
                    around.add(tuple(neighbour))
    return sorted(around)


def case_narrowing(case=None):
    own = case is None
    if own:
        case = CaseBuilder("narrowing", [
            "Voxels that hold values outside the clamp limits in force, then take several updates of",
            "one kind in one frame. Five frames of hits bring map cell (8, 40, 50) to +896, a",
            "configuration with the same origin narrows the clamp maximum to +500, and one frame of",
            "eight max-range rays along +z misses it eight times: every order gives -214. A second",
            "try holds its z neighbour at +896 as well, so both voxels of one leaf group are missed",
            "together. Last, under a clamp minimum of +100, eight hits of +10 that wait in the window",
            "behind a frame of splits take an unknown voxel of slice 0 to 170. Each try on",
            "(8, 40, 50) starts from a reset, and every value is exact.",
        ])
    for sibling in (False, True):
        if sibling or not own:
            case.reset(4)
        case.pace(0)

        # bring the voxel to the clamp maximum
        for _ in range(5):
            case.ray(NARROWING_START, NARROWING_END)
            if sibling:
                hit(case, NARROWING_SIBLING)
            case.frame_end()
        column = [(NARROWING_VOXEL[0], NARROWING_VOXEL[1], z) for z in range(46, 54)]
        check_exact(case, column)

        # narrow the limits, then miss the voxel from rays that start 0 to 3 cells below it
        case.config(hit=218, miss=-102, clamp_max=500, clamp_min=-512)
        x, y, z = NARROWING_END
        for below in (0, 1, 2, 3, 0, 1, 2, 3):
            case.ray((x, y, z - 256 * below), (x, y, z + 512), max_range=True)
        case.frame_end()
        check_exact(case, column)

    # raise the clamp minimum above 0, then hit an unknown voxel behind a held frame
    case.config(hit=10, miss=-5, clamp_max=8191, clamp_min=100)
    hold_window(case, NARROWING_HOLDS)
    for _ in range(8):
        hit(case, NARROWING_UNKNOWN)
    case.frame_end()
    check_exact(case, face_neighbours([NARROWING_UNKNOWN]))
    case.notes.append("narrowing: (8, 40, 50) reads "
                      f"{case.model.voxel(NARROWING_VOXEL)[1]}, {NARROWING_UNKNOWN} reads "
                      f"{case.model.voxel(NARROWING_UNKNOWN)[1]}")
    if own:
        case.end()
    return case


def case_inverted(case=None):
    own = case is None
    if own:
        case = CaseBuilder("inverted", [
            "A configuration whose clamp minimum (+100) lies above its clamp maximum (-100), with",
            "hit +37 and miss -21, so that every update gives the clamp maximum. One voxel takes a",
            "hit in one frame and a miss in the next, one that three misses took to -306 before the",
            "configuration takes a hit, and one unknown voxel takes a hit and a miss in one frame.",
            "Every value is exact.",
        ])
    else:
        case.reset(4)
    case.pace(0)
    first, low, both = INVERTED_VOXELS
    for _ in range(3):
        miss(case, low)
    case.frame_end()
    case.config(hit=37, miss=-21, clamp_max=-100, clamp_min=100, crossed=True)
    hit(case, first)
    case.frame_end()
    check_exact(case, face_neighbours([first, low]))
    miss(case, first)
    hit(case, low)
    hit(case, both)
    miss(case, both)
    case.frame_end()
    check_exact(case, face_neighbours(INVERTED_VOXELS))
    if own:
        case.end()
    return case


def case_endcell(case=None):
    own = case is None
    if own:
        case = CaseBuilder("endcell", [
            "Rays whose end point lies exactly on a cell boundary of an axis that steps down, where",
            "that axis's crossing at the end point ties with the last crossing of a later axis. The",
            "walk takes only the crossings that the step count holds, so it ends in the end point's",
            "cell: one ray for each pair of axes (x and y, x and z, y and z), the first from map",
            "position (2860, 2560, 2688) to (2816, 2816, 2688). The cells visited and their face",
            "neighbours are read, and every value is exact.",
        ])
    else:
        case.reset(4)
    case.pace(0)
    cells = []
    for start, end, walk in ENDCELL_RAYS:
        if omu.traverse(start, end) != walk:
            raise RuntimeError(f"endcell: the model walks {omu.traverse(start, end)} from {start}, "
                               f"the tie rule gives {walk}")
        case.ray(start, end)
        cells += walk
    case.frame_end()
    check_exact(case, interleave_by_slice(face_neighbours(cells)))
    if own:
        case.end()
    return case


def case_fourslices(case=None):
    own = case is None
    if own:
        case = CaseBuilder("fourslices", [
            "Four traversers walk at once, each in a slice of its own. Each of eight rounds sends one",
            "16-voxel ray into every slice, two cycles apart, so the traversers take two rays each and",
            "walk in four different slices at a time, and the rounds turn the slices over the rays. A",
            "slice that one traverser alone updates gets one update a cycle, and no second update may",
            "enter its queue. An entry of zero names local voxel 0 of subtree 0 with no hit and no",
            "miss, so voxel 0 of every slice, which no ray touches, is read unknown. Every value is",
            "exact.",
        ])
    else:
        case.reset(4)
    corners = [slice_cell(slice_index, (0, 0, 0)) for slice_index in range(omu.SLICES)]
    ends = []
    for round_index in range(omu.SLICES):
        case.pace(2)
        for ray_index in range(omu.SLICES):
            corner = corners[(round_index + ray_index) % omu.SLICES]
            first = tuple(corner[axis] + FOUR_SLICE_FIRST[axis] for axis in range(3))
            last = tuple(corner[axis] + FOUR_SLICE_LAST[axis] for axis in range(3))
            line(case, first, last)
            ends.append(last)
        case.pace(0)
        case.frame_end()
    if any(corner in case.touched for corner in corners):
        raise RuntimeError("fourslices: a ray touches voxel 0 of a slice")
    check_exact(case, corners + sorted(set(ends)))
    if own:
        case.end()
    return case


def case_corners():
    case = CaseBuilder("corners", [
        "The corners of the per-slice queues in the top and of the slice's gather, one part after",
        "another, each from a reset: markers behind a flooded slice (markerqueue), two updates of",
        "one voxel beside a sibling (samevoxel), a gather that meets a prune (gatherprune) or a",
        "split (gathersplit), a reset during a gather (resetgather), one group on both sides of the",
        "clamp limits (clampboth), a query one cycle after a leaf write on its bank (bankquery), the",
        "same flood and prunes in every slice (everyslice), and bursts that converge on a few voxels,",
        "timed in every slice (converge), short rays that step in z at every sign and tie, run",
        "through each traverser in turn (zsteps), updates of voxels that lie outside the clamp limits",
        "(narrowing), a clamp minimum above the clamp maximum (inverted), rays that end on a cell",
        "boundary of an axis that steps down (endcell), four traversers that walk in four slices",
        "at once (fourslices), and the reuse of a window entry high in slice 1's window (pairhigh).",
        "The parts share one run, because the bench takes at most twelve runs.",
    ])
    for part in CORNER_PARTS:
        part(case)
    case.end()
    return case


def hold_window(case, count, slice_index=0):
    """Hits in fresh 16-cubes of a slice, slice 0 unless named, then a frame end

    Each hit splits its subtree down to the voxel, so the slice's contexts stay busy for a while
    and every update of the next frame waits in the window behind the frame end, where updates
    of one voxel merge.
    """
    for index in range(count):
        corner = moved(sixteen_cube(1 + index // 8, index % 8), slice_index)
        hit(case, (corner[0] + 5, corner[1] + 6, corner[2] + 7))
    case.frame_end()


def case_partnercount(case=None):
    own = case is None
    if own:
        case = CaseBuilder("partnercount", [
            "Two voxels of one built 2-cube of slice 0 take 16 to 18 misses each from rays that cross",
            "both, while the frame before holds the slice's contexts with splits, so the misses merge",
            "in the window and the dispatch gathers one voxel as the other's partner. In one try the",
            "partner's entry holds exactly 16 misses, the count whose scaled terms are 0, 0 and 16",
            "times the increment. Increments are small, so every value is exact.",
        ])
    corners = slice_zero_corners(len(PARTNER_RAYS))
    for corner, rays in zip(corners, PARTNER_RAYS):
        case.reset(4)
        case.config(hit=40, miss=-6, clamp_max=2000, clamp_min=-2000)
        cells = children(corner)

        # build the 2-cube's groups
        hit(case, cells[7])
        case.frame_end()
        check_exact(case, cells)

        # miss both voxels behind the held frame
        hold_window(case, HOLD_SPLITS)
        case.pace(PARTNER_PACE)
        for _ in range(rays):
            case.ray_cells(centre(cells[0]), (corner[0] + 2.5, corner[1] + 0.5, corner[2] + 0.5), max_range=True)
        case.pace(0)
        case.frame_end()
        check_exact(case, cells)
    if own:
        case.end()
    return case


def case_pairorigin(case=None):
    own = case is None
    if own:
        case = CaseBuilder("pairorigin", [
            "A stream of hits on voxels of 17 different 2-cubes of slice 0 waits in the window behind a",
            "frame that holds the contexts with splits, so the entries fill from the bottom of the",
            "window. One voxel of the stream, placed first to third, lies in the 2-cube of map cell",
            "(0, 0, 0), whose leaf group an idle request lane (payload zero) names. No two voxels of",
            "the stream share a leaf group, so none may be gathered with another. Every value is",
            "exact.",
        ])
    corners = slice_zero_corners(ORIGIN_STREAM + 1)[1:]
    others = [(corner[0] + 1, corner[1], corner[2]) for corner in corners]
    origin_sibling = (1, 0, 0)
    for position in ORIGIN_POSITIONS:
        case.reset(4)
        case.config(hit=40, miss=-6, clamp_max=2000, clamp_min=-2000)
        hold_window(case, HOLD_SPLITS)
        stream = others[:position] + [origin_sibling] + others[position:]
        case.pace(ORIGIN_PACE)
        for cell in stream:
            hit(case, cell)
        case.pace(0)
        case.frame_end()
        check_exact(case, stream + [cell for cell in children((0, 0, 0)) if cell != origin_sibling])
    if own:
        case.end()
    return case


def case_pairreuse(case=None):
    own = case is None
    if own:
        case = CaseBuilder("pairreuse", [
            "A window entry that the younger lane takes while an older entry still notes the entry's",
            "last voxel as its partner. A frame of 3 to 5 splits holds the contexts, and a stream of",
            "23 hits fills the window from the bottom, with two voxels of one 2-cube (S' and S) as its",
            "13th and 14th. The next frame's first hit, on a third voxel of that 2-cube (Q), enters the",
            "entry that the first dispatch frees (entry 3 to 5) while S still waits in entry 14.",
            "Dispatching S' gathers S and frees two entries at once, so two updates can arrive",
            "together; with 4 splits the younger lane then takes entry 14 while Q sits in entry 4.",
            "Q must not be gathered with that update. Every value is exact.",
        ])
    corners = slice_zero_corners(1 + REUSE_STREAM + REUSE_FLOOD)
    for holds in REUSE_HOLDS:
        case.reset(4)
        case.config(hit=40, miss=-6, clamp_max=2000, clamp_min=-2000)
        hold_window(case, holds)

        # fill the window, S' and S as 13th and 14th
        stream = list(corners[1:1 + REUSE_STREAM])
        held = stream[13]
        stream[12] = (held[0], held[1] + 1, held[2])
        case.pace(REUSE_PACE)
        for cell in stream:
            hit(case, cell)
        case.pace(0)
        case.frame_end()

        # send Q, then updates of other 2-cubes
        newcomer = (held[0] + 1, held[1], held[2])
        flood = [(corner[0], corner[1] + 1, corner[2] + 1) for corner in corners[1 + REUSE_STREAM:]]
        for cell in [newcomer] + flood:
            hit(case, cell)
        case.frame_end()
        quiet = [(held[0] + 1, held[1] + 1, held[2])] + [(cell[0] + 1, cell[1], cell[2]) for cell in flood]
        check_exact(case, stream + [newcomer] + flood + quiet)
    if own:
        case.end()
    return case


def case_pairhigh(case=None):
    own = case is None
    if own:
        case = CaseBuilder("pairhigh", [
            "The window reuse of pairreuse placed high in the window of slice 1. A frame of 7 splits",
            "holds the contexts, and a stream of 23 hits fills the window, with a voxel S in entry 19",
            "and a voxel S' of its 2-cube in entry 16 or 17. The next frame's first hit, on a third",
            "voxel of that 2-cube (Q), takes entry 7, which the first dispatch frees while S waits.",
            "Dispatching S' gathers S and frees two entries at once, the top sends two updates",
            "together, and the younger lane takes entry 19 while Q waits in entry 7. Q must not be",
            "gathered with that update. Every value is exact.",
        ])
    corners = [moved(corner, PAIR_HIGH_SLICE) for corner in slice_zero_corners(1 + REUSE_STREAM + REUSE_FLOOD)]
    for leader in PAIR_HIGH_LEADERS:
        case.reset(4)
        case.config(hit=40, miss=-6, clamp_max=2000, clamp_min=-2000)
        hold_window(case, PAIR_HIGH_HOLDS, PAIR_HIGH_SLICE)

        # fill the window, S' and S at the planned places
        stream = list(corners[1:1 + REUSE_STREAM])
        held = stream[PAIR_HIGH_HELD]
        stream[leader] = (held[0], held[1] + 1, held[2])
        case.pace(REUSE_PACE)
        for cell in stream:
            hit(case, cell)
        case.pace(0)
        case.frame_end()

        # send Q, then updates of other 2-cubes
        newcomer = (held[0] + 1, held[1], held[2])
        flood = [(corner[0], corner[1] + 1, corner[2] + 1) for corner in corners[1 + REUSE_STREAM:]]
        for cell in [newcomer] + flood:
            hit(case, cell)
        case.frame_end()
        quiet = [(held[0] + 1, held[1] + 1, held[2])] + [(cell[0] + 1, cell[1], cell[2]) for cell in flood]
        check_exact(case, stream + [newcomer] + flood + quiet)
    if own:
        case.end()
    return case


def case_partners():
    case = CaseBuilder("partners", [
        "The window's gather partners, one part after another, each try from a reset: a partner",
        "entry with 16 merged misses (partnercount), a stream that fills the window from the bottom",
        "with one voxel beside map cell (0, 0, 0) (pairorigin), and an entry that the younger lane",
        "takes while an older entry still notes its last voxel as a partner (pairreuse).",
        "The parts share one run, because the bench takes at most twelve runs.",
    ])
    for part in PARTNER_PARTS:
        part(case)
    case.end()
    return case


CORNER_PARTS = (case_markerqueue, case_samevoxel, case_gatherprune, case_gathersplit, case_resetgather,
                case_clampboth, case_bankquery, case_everyslice, case_converge, case_zsteps, case_narrowing,
                case_inverted, case_endcell, case_fourslices, case_pairhigh)
PARTNER_PARTS = (case_partnercount, case_pairorigin, case_pairreuse)

CASES = [case_workload, case_config, case_origin, case_mapfull, case_queries, case_splitprune,
         case_edges, case_backpressure, case_reset, case_slices, case_prunerace, case_corners,
         case_partners]

# parts of the joined cases and cases of their own, written only when --only names them
RATE_CASES = (case_handoverrate, case_defaultrate, case_widerate)
PARTS = list(CORNER_PARTS) + list(PARTNER_PARTS) + list(RATE_CASES)


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases from the reference model")
    parser.add_argument("--out", required=True, help="output directory, normally tests/cases")
    parser.add_argument("--only", nargs="*", help="generate only these cases")
    parser.add_argument("--verify", action="store_true",
                        help="replay the files already in the output directory instead of writing them")
    arguments = parser.parse_args()
    builds = CASES + [part for part in PARTS if arguments.only and part.__name__[len("case_"):] in arguments.only]
    names = [build.__name__[len("case_"):] for build in builds]
    names = [name for name in names if not arguments.only or name in arguments.only]

    # replay existing files through a fresh model
    if arguments.verify:
        failures = 0
        for name in names:
            errors = replay(arguments.out, name)
            for error in errors[:10]:
                print(f"case {name}: FAIL {error}", flush=True)
            print(f"case {name}: replay {'FAIL' if errors else 'ok'} ({len(errors)} mismatches)", flush=True)
            failures += len(errors)
        print(f"VERIFY {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    os.makedirs(arguments.out, exist_ok=True)
    for build in builds:
        name = build.__name__[len("case_"):]
        if name not in names:
            continue
        print(f"case {name}: building", flush=True)
        case = build()
        command_line = COMMAND_LINE
        if build in PARTS:
            command_line = f"python3 model/make_cases.py --out {arguments.out} --only {name}"
        case.write(arguments.out, command_line)
        for line in case.summary() + case.notes:
            print(f"case {name}: {line}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
