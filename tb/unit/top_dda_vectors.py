#!/usr/bin/env python3
"""Ray vectors for the traverser bench, with the reference model's updates

Writes NAME.rays.hex (one ray a line: map origin, max range, world origin and
end) and NAME.updates.hex (for each ray a count word, then one word per update:
bit 21 hit, bits 20:0 the map cell {z, y, x}).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import omu_model  # noqa: E402

WORLD_LIMIT = 1 << 19


def pick_ray(generator, number):
    """Map start and end positions in one of several shapes"""
    style = generator.randrange(4)
    start = []
    for _ in range(3):
        if style == 0:
            start.append(generator.randrange(0, 32768))
        elif style == 1:
            start.append(generator.randrange(0, 128) * 256)
        elif style == 2:
            start.append(generator.randrange(-16384, 16384))
        else:
            start.append(generator.randrange(-16384, 49152))
    shape = generator.randrange(8)
    end = []
    for axis in range(3):
        if shape == 0:
            end.append(start[axis])
        elif shape == 1:
            end.append(start[axis] + (generator.randrange(-8000, 8000) if axis == number % 3 else 0))
        elif shape == 2:
            end.append(start[axis] + (0 if axis == number % 3 else generator.randrange(-8000, 8000)))
        elif shape == 3:
            end.append((start[axis] & ~255) + generator.randrange(-20, 21) * 256)
        elif shape == 4:
            end.append(start[axis] + generator.randrange(-65535, 65536))
        elif shape == 5:
            end.append(start[axis] + generator.randrange(-300, 300))
        else:
            end.append(start[axis] + generator.randrange(-15000, 15000))
    return start, end, generator.randrange(4) == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rays", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="output path without suffix")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    ray_lines = []
    update_lines = []
    origin = (0, 0, 0)
    updates_total = 0
    for number in range(arguments.rays):
        if number % 500 == 0 and number > 0:
            origin = tuple(generator.randrange(-128, 128) for _ in range(3))
        while True:
            start, end, max_range = pick_ray(generator, number)
            world_start = [start[axis] + 256 * origin[axis] for axis in range(3)]
            world_end = [end[axis] + 256 * origin[axis] for axis in range(3)]
            if all(-WORLD_LIMIT <= value < WORLD_LIMIT for value in world_start + world_end):
                break
        packet = omu_model.encode_ray(world_start, world_end, max_range)
        origin_bits = 0
        for axis in range(3):
            origin_bits |= omu_model.to_unsigned(origin[axis], 12) << (24 - 12 * axis)
        ray_lines.append(f"{(origin_bits << 126) | (packet & ((1 << 126) - 1)):041x}")
        map_start = omu_model.map_position(world_start, origin)
        map_end = omu_model.map_position(world_end, origin)
        updates = omu_model.ray_updates(map_start, map_end, max_range)
        update_lines.append(f"{len(updates):08x}")
        for cell, is_hit in updates:
            x, y, z = cell
            update_lines.append(f"{(int(is_hit) << 21) | (z << 14) | (y << 7) | x:08x}")
        updates_total += len(updates)

    with open(arguments.out + ".rays.hex", "w") as handle:
        handle.write("\n".join(ray_lines) + "\n")
    with open(arguments.out + ".updates.hex", "w") as handle:
        handle.write("\n".join(update_lines) + "\n")
    print(f"top_dda_vectors: {arguments.rays} rays, {updates_total} updates from the reference model")


if __name__ == "__main__":
    main()
