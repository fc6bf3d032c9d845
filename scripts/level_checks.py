#!/usr/bin/env python3
"""Utilization, channel and threshold voltage checks of the routed levels"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_lef_sizes, read_settings  # noqa: E402

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_32x46.lef",
]
ROW_HEIGHT = 0.27
SLICE_MASTER = "omu_slice"
SLICE_COUNT = 8
FILLER = re.compile(r"^FILLER")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram_")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CheckError(Exception):
    """An input that cannot be read, which fails the check"""


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = 0

    def expect(self, condition, text):
        print("%s: %s %s" % (self.name, "ok   " if condition else "MISS ", text))
        if not condition:
            self.misses += 1

    def finish(self):
        if self.misses:
            print("%s: FAIL, %d misses" % (self.name, self.misses))
            return 1
        print("%s: PASS" % self.name)
        return 0


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("cannot read %s" % path)
    return path


def read_def_placement(path):
    """Read the die, the rows and every component of a DEF, up to the end of its components."""
    design = {"rows": [], "components": []}
    dbu = None
    die = None
    in_components = False
    entry = ""
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not in_components:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", stripped)
                    if len(values) != 4:
                        raise CheckError("%s line %d: die area is not a rectangle" % (path, number))
                    die = [int(value) for value in values]
                elif stripped.startswith("ROW "):
                    match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", stripped)
                    if not match:
                        raise CheckError("%s line %d: unread row: %s" % (path, number, stripped))
                    design["rows"].append([int(value) for value in match.groups()])
                elif re.match(r"^COMPONENTS \d+ ;$", stripped):
                    in_components = True
                    expected = int(stripped.split()[1])
                continue
            if stripped == "END COMPONENTS":
                break
            entry = (entry + " " + stripped).strip()
            if not entry.endswith(";"):
                continue
            match = re.match(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
                             r"(?: \+ [A-Z]+ [^;]*)? ;$", entry)
            if not match:
                raise CheckError("%s line %d: unread or unplaced component: %s" % (path, number, entry[:120]))
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, int(x), int(y), orient))
            entry = ""
        else:
            raise CheckError("%s: no complete COMPONENTS section" % path)
    if dbu is None or die is None or not design["rows"]:
        raise CheckError("%s: no units, die area or rows" % path)
    if len(design["components"]) != expected:
        raise CheckError("%s: %d components read of %d stated" % (path, len(design["components"]), expected))
    design["die"] = [value / dbu for value in die]
    design["dbu"] = dbu
    return design


def platform_lefs(platform):
    return [need_file(os.path.join(platform, path)) for path in PLATFORM_LEFS]


def utilization(args):
    """Standard cells, taps and macros of the routed slice over its core"""
    check = Check("utilization")
    settings = read_settings(need_file(args.settings))
    for key in ("target_utilization", "utilization_tolerance"):
        if key not in settings:
            raise CheckError("%s gives no %s" % (args.settings, key))
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    sizes = read_lef_sizes(platform_lefs(args.platform))
    print("utilization: reading %s" % args.def_file)
    design = read_def_placement(args.def_file)
    dbu = design["dbu"]

    # Take the core as the rows' bounding box
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + ROW_HEIGHT
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Sum the areas by kind, fillers left out
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fillers": 0.0}
    counts = dict.fromkeys(areas, 0)
    unknown = set()
    for _, master, _, _, _ in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        kind = "fillers" if FILLER.match(master) else "taps" if master.startswith("TAPCELL") else \
            "macros" if MACRO.match(master) else "cells"
        areas[kind] += width * height
        counts[kind] += 1
    if unknown:
        raise CheckError("masters without a LEF size: %s" % sorted(unknown)[:5])
    used = areas["cells"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / core_area

    print("| kind | instances | area (um2) |")
    for kind in ("cells", "taps", "macros", "fillers"):
        print("| %s | %d | %.1f |" % (kind, counts[kind], areas[kind]))
    print("| core | | %.1f |" % core_area)
    print("FIGURE slice_utilization_pct %.2f" % percent)
    check.expect(abs(target - args.target) < 1e-6,
                 "the settings' target of %.1f%% is the specification's %.1f%%" % (target, args.target))
    check.expect(abs(percent - args.target) <= tolerance,
                 "utilization %.2f%% of a %.1f um2 core, target %.1f%% +- %.1f" % (percent, core_area, args.target, tolerance))
    check.expect(counts["macros"] == args.macros, "%d macros, %d expected" % (counts["macros"], args.macros))
    return check.finish()


def placed_box(component, sizes, dbu):
    """Give a placed component's box in microns, turned as placed."""
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def channels(args):
    """Plain channels between the top logic and the slices, and between slices"""
    check = Check("channels")
    settings = read_settings(need_file(args.settings))
    if "top_logic_box" not in settings:
        raise CheckError("%s gives no top_logic_box" % args.settings)
    logic = tuple(float(value) for value in settings["top_logic_box"].split())
    if len(logic) != 4:
        raise CheckError("top_logic_box is not four numbers: %s" % settings["top_logic_box"])
    sizes = read_lef_sizes([need_file(args.slice_lef)])
    if SLICE_MASTER not in sizes:
        raise CheckError("%s has no macro %s" % (args.slice_lef, SLICE_MASTER))
    print("channels: slice %.3f x %.3f um from %s" % (sizes[SLICE_MASTER] + (args.slice_lef,)))
    print("channels: reading %s" % args.def_file)
    design = read_def_placement(args.def_file)
    slices = sorted((c for c in design["components"] if c[1] == SLICE_MASTER), key=lambda c: c[0])
    check.expect(len(slices) == SLICE_COUNT, "%d slices placed, %d expected" % (len(slices), SLICE_COUNT))
    regions = [("top logic", logic)] + [(c[0], placed_box(c, sizes, design["dbu"])) for c in slices]
    for name, box in regions:
        print("channels: %s at (%.3f, %.3f) to (%.3f, %.3f)" % ((name,) + tuple(box)))

    # Measure each gap between two facing regions with nothing between them
    found = []
    for first_name, first in regions:
        for second_name, second in regions:
            if first_name == second_name:
                continue
            for axis in (0, 1):
                other = 1 - axis
                side_overlap = min(first[other + 2], second[other + 2]) - max(first[other], second[other])
                if side_overlap <= 0 or second[axis] < first[axis]:
                    continue
                gap = second[axis] - first[axis + 2]
                band = [0, 0, 0, 0]
                band[axis], band[axis + 2] = first[axis + 2], second[axis]
                band[other], band[other + 2] = max(first[other], second[other]), min(first[other + 2], second[other + 2])
                between = [name for name, box in regions if name not in (first_name, second_name) and
                           box[axis] < band[axis + 2] and box[axis + 2] > band[axis] and
                           box[other] < band[other + 2] and box[other + 2] > band[other]]
                if not between:
                    found.append(("east" if axis == 0 else "north", first_name, second_name, gap))
    check.expect(len(found) > 0, "channels found between the regions")
    for direction, first_name, second_name, gap in found:
        check.expect(0.0 <= gap <= args.limit + 1e-6,
                     "%s to %s of it: %s, %.3f um wide, at most %.1f" % (first_name, direction, second_name, gap, args.limit))
    widest = max((gap for *_, gap in found), default=0.0)
    print("FIGURE widest_channel_um %.3f" % widest)
    return check.finish()


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(\"[^\"]*\")|([()\[\]{}:;,.=#+\-])", re.S)


def tokens_of(path):
    """Split a netlist into tokens, failing on any character it cannot place."""
    with open(need_file(path)) as handle:
        text = handle.read()
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s line %d: cannot read %r" % (path, line, text[position:position + 20]))
        position = match.end()
        token = next((group for group in match.groups() if group is not None), None)
        if token is not None:
            tokens.append(token)
    return tokens


def read_netlist(path):
    """Give each module's instances as (master, name) pairs."""
    tokens = tokens_of(path)
    modules = {}
    index = 0

    def skip_statement(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CheckError("%s: statement without end at token %d" % (path, start))
        return end + 1

    while index < len(tokens):
        if tokens[index] != "module":
            raise CheckError("%s: %r outside a module" % (path, tokens[index]))
        name = tokens[index + 1]
        instances = []
        index = skip_statement(index)
        while True:
            if index >= len(tokens):
                raise CheckError("%s: module %s has no endmodule" % (path, name))
            word = tokens[index]
            if word == "endmodule":
                index += 1
                break
            if word in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
                index = skip_statement(index)
                continue
            if index + 2 < len(tokens) and tokens[index + 2] == "(" and re.match(r"^[A-Za-z_\\]", tokens[index + 1]):
                instances.append((word, tokens[index + 1]))
                index = skip_statement(index)
                continue
            raise CheckError("%s: unread statement in module %s at %r" % (path, name, " ".join(tokens[index:index + 4])))
        modules[name] = instances
    return modules


def count_thresholds(path, module):
    """Count a level's own cells by threshold flavour, with its macros and cells without logic apart."""
    modules = read_netlist(path)
    if module not in modules:
        raise CheckError("%s has no module %s (%s)" % (path, module, sorted(modules)))
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "macros": 0, "physical": 0, "slices": 0}
    unknown = set()
    for master, _ in modules[module]:
        flavour = THRESHOLD.search(master)
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif MACRO.match(master):
            counts["macros"] += 1
        elif master == SLICE_MASTER:
            counts["slices"] += 1
        elif flavour:
            counts[THRESHOLD_NAMES[flavour.group(1)]] += 1
        else:
            unknown.add(master)
    if unknown:
        raise CheckError("%s: masters of no known kind: %s" % (path, sorted(unknown)[:5]))
    return counts


def thresholds(args):
    """SLVT share of the cells of each level and of all levels together"""
    check = Check("threshold_mix")
    print("threshold_mix: reading %s and %s" % (args.slice_netlist, args.top_netlist))
    slice_counts = count_thresholds(args.slice_netlist, SLICE_MASTER)
    top_counts = count_thresholds(args.top_netlist, args.top_module)
    check.expect(top_counts["slices"] == SLICE_COUNT, "%d slices in the top, %d expected" % (top_counts["slices"], SLICE_COUNT))
    total = {key: top_counts[key] + top_counts["slices"] * slice_counts[key] for key in slice_counts}
    print("| level | cells | SLVT | LVT | RVT | SLVT share | macros | taps and fill |")
    for level, counts in (("omu_slice", slice_counts), (args.top_module + " own", top_counts), ("all", total)):
        cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
        share = 100.0 * counts["SLVT"] / cells if cells else None
        print("| %s | %d | %d | %d | %d | %s | %d | %d |" % (
            level, cells, counts["SLVT"], counts["LVT"], counts["RVT"],
            "%.2f%%" % share if share is not None else "none", counts["macros"], counts["physical"]))
        check.expect(share is not None and share <= args.limit,
                     "%s SLVT share %s, at most %.1f%%" % (level, "%.2f%%" % share if share is not None else "unknown", args.limit))
        if share is not None:
            print("FIGURE slvt_share_pct_%s %.2f" % (level.split()[0], share))
    return check.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help=utilization.__doc__)
    command.add_argument("def_file")
    command.add_argument("settings")
    command.add_argument("--platform", required=True)
    command.add_argument("--target", type=float, required=True, help="the specification's utilization, percent")
    command.add_argument("--macros", type=int, required=True, help="macros in the slice")
    command.set_defaults(run=utilization)

    command = commands.add_parser("channels", help=channels.__doc__)
    command.add_argument("def_file")
    command.add_argument("settings")
    command.add_argument("--slice-lef", required=True)
    command.add_argument("--limit", type=float, required=True, help="widest plain channel, um")
    command.set_defaults(run=channels)

    command = commands.add_parser("thresholds", help=thresholds.__doc__)
    command.add_argument("slice_netlist")
    command.add_argument("top_netlist")
    command.add_argument("--top-module", default="omu_top")
    command.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    command.set_defaults(run=thresholds)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (CheckError, OSError, ValueError) as error:
        print("%s: FAIL, %s" % (args.command, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
