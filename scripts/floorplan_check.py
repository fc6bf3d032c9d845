#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_32x46.lef",
]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BANK_MASTER = "fakeram_256x128"
BITMAP_MASTER = "fakeram_32x46"
SLICE_MASTER = "omu_slice"
TCL_SHELL = "tclsh"
PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
# Farthest a second link station flop may stand from its slice pin, in um (about 20 in the bus plan)
SECOND_STATION_REACH = 25.0


def read_settings(path):
    """Give every scalar a settings file sets, as Tcl evaluates it, so that derived values read as the flow uses them."""
    script = "\n".join([
        "if {[catch {source $env(SETTINGS_FILE)} message]} {",
        "  puts stderr $message",
        "  exit 1",
        "}",
        "foreach name [lsort [info globals]] {",
        "  if {![array exists ::$name]} {",
        "    puts \"$name\\t[string map {\\n { }} [set ::$name]]\"",
        "  }",
        "}",
    ])
    try:
        result = subprocess.run([TCL_SHELL], input=script, capture_output=True, text=True,
                                env=dict(os.environ, SETTINGS_FILE=os.path.abspath(path)))
    except OSError as error:
        raise ValueError("cannot run %s to read %s (%s)" % (TCL_SHELL, path, error.strerror))
    if result.returncode != 0:
        raise ValueError("%s does not evaluate: %s" % (path, result.stderr.strip() or result.stdout.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def read_lef_sizes(paths):
    """Give each macro's width and height in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Read die, rows, components, pins and nets of a placed DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "supply_pins": {}, "nets": {}, "routed_layers": set()}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = row.groups()
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        design["rows"].append((x0, y0, x0 + int(count_x) * int(step_x) / dbu, y0 + ROW_HEIGHT))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        elif re.search(r"-\s+\S+\s+\S+", item):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", item).groups()
            design["components"][name] = (master, "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET", item)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if re.search(r"\+ USE (POWER|GROUND)", item):
            design["supply_pins"][name] = layer.group(1) if layer else None
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        box = None
        if place and shape:
            box = pin_box([int(value) for value in shape.groups()], int(place.group(1)), int(place.group(2)),
                          place.group(3), dbu)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / dbu if place else None,
            int(place.group(2)) / dbu if place else None,
            box,
        )

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", item)
        if not match:
            continue
        terms = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", item.split("+")[0])
        design["nets"][match.group(1)] = [(inst, pin) for inst, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["routed_layers"].add(layer)
    return design


def pin_box(shape, x, y, orient, dbu):
    """Give a pin shape's box on the die, turned as placed."""
    x0, y0, x1, y1 = shape
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u),
    }
    corners = [turns[orient](u, v) for u, v in ((x0, y0), (x1, y1))]
    xs = sorted(x + u for u, _ in corners)
    ys = sorted(y + v for _, v in corners)
    return (xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu)


def box_of(component, sizes):
    """Give a placed component's box, turned as placed."""
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, text):
        print(("  ok    " if condition else "  MISS  ") + text)
        if not condition:
            self.misses += 1


def net_map(design):
    """Give each instance's pins with their nets."""
    terms_of = defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            terms_of[inst][pin] = net
    return terms_of


def reached(design, terms_of, net):
    """Give the pins that a net reaches through buffers and inverters."""
    components = design["components"]
    frontier = [net]
    visited = set()
    ends = []
    while frontier:
        current = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst in components and PASS_CELLS.match(components[inst][0]):
                if pin == "A" and terms_of[inst].get("Y"):
                    frontier.append(terms_of[inst]["Y"])
            else:
                ends.append((inst, pin))
    return ends


def trace_chains(design, terms_of, chains, level):
    """Follow each chain through scan flops, buffers and inverters to scan_out[i].

    A slice's chain starts at its scan_in[i] port, the top's own segment at
    the scan_out[i] pin of the last slice.
    """
    components = design["components"]
    lengths = []
    for chain in range(chains):
        tail = ("PIN", "scan_out[%d]" % chain)
        if level == "slice":
            head = ("PIN", "scan_in[%d]" % chain)
        else:
            head = ("u_slice_7", "scan_out[%d]" % chain)
        net = next((n for n, t in design["nets"].items() if head in t), None)
        length = 0
        seen = set()
        while net is not None:
            ends = reached(design, terms_of, net)
            flops = [inst for inst, pin in ends
                     if pin == "SI" and inst in components and components[inst][0].startswith("SDFH")]
            if tail in ends and not flops:
                break
            if len(flops) != 1 or flops[0] in seen:
                net = None
                break
            seen.add(flops[0])
            length += 1
            net = terms_of[flops[0]].get("QN")
        lengths.append(length if net is not None else None)
    return lengths


def read_link_pins(paths, macro):
    """Give the centre of each of a macro's link pins (req_, rsp_ and rst_n) from its LEF, in its own frame."""
    pins = {}
    inside = False
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif inside and pin and words and words[0] == "RECT" and re.match(r"^(req_|rsp_|rst_n$)", pin):
                    pins[pin] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
                    pin = None
    return pins


def served_pin(design, terms_of, components, flop, slice_name):
    """Give the slice pin that a station flop drives or samples, through buffers and inverters."""
    # Follow the output forward
    net = terms_of[flop].get("QN")
    if net is not None:
        for inst, pin in reached(design, terms_of, net):
            if inst == slice_name:
                return pin
    # Follow the data input back through drivers that are buffers or inverters
    net = terms_of[flop].get("D")
    for _ in range(8):
        if net is None:
            break
        driver = None
        for inst, pin in design["nets"].get(net, []):
            if inst == slice_name:
                return pin
            if inst != flop and inst in components and PASS_CELLS.match(components[inst][0]) and pin == "Y":
                driver = inst
        net = terms_of[driver].get("A") if driver else None
    return None


def check_top_channels(check, settings, boxes, slices):
    """Check the channels between the top logic and the slices."""
    print("channels")
    logic = [float(v) for v in settings["top_logic_box"].split()]
    south = sorted((boxes[n] for n in slices if abs(boxes[n][1] - min(b[1] for b in boxes.values())) < 0.25))
    north = sorted((boxes[n] for n in slices if boxes[n] not in south))
    gaps = [("top logic to the first column", south[0][0] - logic[2])]
    for row, name in ((south, "south"), (north, "north")):
        for left, right in zip(row, row[1:]):
            gaps.append(("%s row at x %.1f" % (name, left[2]), right[0] - left[2]))
    gaps.append(("central channel", min(b[1] for b in north) - max(b[3] for b in south)))
    for name, width in gaps:
        check.expect(0 < width <= 12.0 + 1e-3, "%s %.3f um wide, at most 12" % (name, width))


def check_top_logic(check, settings, design, components, boxes, slices, sizes, link_pins):
    """Check that the top's registers sit in the top logic and the link stations in the central channel."""
    print("top logic and link stations")
    logic = [float(v) for v in settings["top_logic_box"].split()]
    south_row = float(settings["slice_rows"].split()[0])
    channel_low = max(boxes[n][3] for n in slices if abs(boxes[n][1] - south_row) < 0.25)
    channel_high = min(boxes[n][1] for n in slices if abs(boxes[n][1] - south_row) >= 0.25)
    channel_middle = (channel_low + channel_high) / 2
    station = re.compile(r"^g_link\\?\[(\d+)\\?\]\.u_(first|second)\.")
    outside = []
    stations = defaultdict(list)
    for name, component in components.items():
        if not component[0].startswith("SDFH") or name.startswith("spare_"):
            continue
        box = box_of(component, sizes)
        match = station.match(name)
        if match:
            stations[(int(match.group(1)), match.group(2))].append(box)
        elif box[0] < logic[0] - 1e-3 or box[2] > logic[2] + 1e-3 or box[1] < logic[1] - 1e-3 or box[3] > logic[3] + 1e-3:
            outside.append(name)
    check.expect(not outside, "every other register inside the top logic %s (%d outside, e.g. %s)"
                 % (logic, len(outside), outside[:3]))

    # Measure the room left in the top logic, against the placement density
    logic_area = (logic[2] - logic[0]) * (logic[3] - logic[1])
    used = 0.0
    count = 0
    for name, component in components.items():
        if name in slices:
            continue
        box = box_of(component, sizes)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if logic[0] <= middle[0] <= logic[2] and logic[1] <= middle[1] <= logic[3]:
            used += (box[2] - box[0]) * (box[3] - box[1])
            count += 1
    density = 100.0 * float(settings["place_density"])
    print("FIGURE top_logic_utilization_pct %.2f" % (100.0 * used / logic_area))
    check.expect(100.0 * used / logic_area <= density,
                 "top logic holds %d cells of %.0f um2 in %.0f um2: %.1f%%, at most the placement density of %.0f%%"
                 % (count, used, logic_area, 100.0 * used / logic_area, density))
    check.expect(len(stations) == 16, "16 link stations (%d)" % len(stations))
    check.expect(bool(link_pins), "the slice's LEF gives its link pins")
    if not link_pins:
        return
    pin_centre = sum(x for x, _ in link_pins.values()) / len(link_pins)
    slice_height = sizes[SLICE_MASTER][1]
    terms_of = net_map(design)
    far = []
    for name, component in components.items():
        match = station.match(name)
        if not match or match.group(2) != "second" or not component[0].startswith("SDFH"):
            continue
        slice_name = "u_slice_%s" % match.group(1)
        pin = served_pin(design, terms_of, components, name, slice_name)
        if pin is None or pin not in link_pins:
            far.append((None, name))
            continue
        x, y = link_pins[pin]
        slice_box = boxes[slice_name]
        pin_x = slice_box[0] + x
        pin_y = slice_box[1] + (slice_height - y if components[slice_name][4] == "FS" else y)
        box = box_of(component, sizes)
        distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
        if distance > SECOND_STATION_REACH:
            far.append((distance, name))
    check.expect(not far, "every second station flop within %.0f um of the slice pin it serves (%d beyond, e.g. %s)"
                 % (SECOND_STATION_REACH, len(far), far[:2]))
    for (slice_index, kind), flops in sorted(stations.items()):
        slice_box = boxes.get("u_slice_%d" % slice_index)
        if slice_box is None:
            check.expect(False, "u_slice_%d has a box" % slice_index)
            continue
        north = slice_box[1] > channel_middle
        in_channel = all(b[1] >= channel_low - 1e-3 and b[3] <= channel_high + 1e-3 for b in flops)
        own_half = all((b[1] >= channel_middle - 0.3) if north else (b[3] <= channel_middle + 0.3) for b in flops)
        middle_x = sum((b[0] + b[2]) / 2 for b in flops) / len(flops)
        pins_x = slice_box[0] + pin_centre
        if kind == "second":
            target = pins_x
            where = "beside the slice's link pins"
        else:
            target = (logic[2] + pins_x) / 2
            where = "halfway from the crossbar"
        check.expect(in_channel and own_half and abs(middle_x - target) <= 25.0,
                     "u_slice_%d %s station: %d flops in the %s half of the central channel, centre x %.1f, "
                     "%s at %.1f" % (slice_index, kind, len(flops), "north" if north else "south", middle_x, where, target))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice abstract")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
    except ValueError as error:
        print("floorplan check: %s" % error)
        return 2
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    lefs = [os.path.join(platform, path) for path in PLATFORM_LEFS] + args.lef
    if args.level == "top" and not args.lef:
        lefs.append("build/omu_slice/omu_slice.lef")
    for path in [args.def_file, args.settings] + lefs:
        if not os.path.exists(path):
            print("floorplan check: missing %s" % path)
            return 2
    print("floorplan check: reading %s" % args.def_file)
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    check = Check()
    components = design["components"]

    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    check.expect(not unknown, "every master has a LEF size %s" % (unknown[:5] if unknown else ""))
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    check.expect(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))
    if unknown or unplaced:
        print("floorplan check: %d misses" % check.misses)
        return 1

    # Outline
    die = design["die"]
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    print("outline")
    check.expect(abs(die[2] - die[0] - die_width) < 0.01 and abs(die[3] - die[1] - die_height) < 0.01,
                 "die %.3f x %.3f um, settings %.3f x %.3f" % (die[2] - die[0], die[3] - die[1], die_width, die_height))
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros
    print("macros")
    macro_master = BANK_MASTER if args.level == "slice" else SLICE_MASTER
    macros = {name: c for name, c in components.items()
              if c[0] in (BANK_MASTER, BITMAP_MASTER, SLICE_MASTER)}
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    halo = float(settings["macro_halo"])
    for name, box in sorted(boxes.items()):
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 0.06 and box[3] <= core[3] + 0.3
        grid = on_grid(box[0] - core[0], SITE_WIDTH) and on_grid(box[1] - core[1], ROW_HEIGHT)
        check.expect(inside and grid, "%s inside the core and on the placement grid at (%.3f, %.3f)" % (name, box[0], box[1]))
        clashes = [other for other in boxes if other != name and overlap(box, boxes[other])]
        check.expect(not clashes, "%s overlaps no macro" % name)

    # Keep-outs
    print("keep-outs")
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        box = box_of(component, sizes)
        if any(overlap(box, keep_out) for keep_out in halos):
            intruders.append(name)
    check.expect(not intruders, "no cell within %.1f um of a macro (%d inside, e.g. %s)" % (halo, len(intruders), intruders[:3]))

    # Utilization
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in components.items() if n not in macros)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    if args.level == "slice":
        print("utilization")
        utilization = 100.0 * (cell_area + macro_area) / core_area
        target = float(settings["target_utilization"])
        tolerance = float(settings["utilization_tolerance"])
        check.expect(abs(utilization - target) <= tolerance,
                     "cells %.0f um2 and macros %.0f um2 over core %.0f um2: %.1f%%, target %.1f +- %.1f"
                     % (cell_area, macro_area, core_area, utilization, target, tolerance))

    # Bank and slice placement
    if args.level == "slice":
        print("banks")
        banks = sorted((boxes[n][0], n) for n in macros if macros[n][0] == BANK_MASTER)
        check.expect(len(banks) == 4, "four banks (%d)" % len(banks))
        bank_height = sizes[BANK_MASTER][1]
        for _, name in banks:
            box = boxes[name]
            orient = macros[name][4]
            check.expect(abs(box[1] - core[1]) < 1e-3, "%s on the south edge (y %.3f)" % (name, box[1]))
            # R0 has the pins on the west edge, MY on the east edge
            if orient == "N":
                edge, step = box[0], -1
            elif orient == "FN":
                edge, step = box[2], 1
            else:
                check.expect(False, "%s turned %s, pins not on a vertical edge" % (name, orient))
                continue
            probe = (min(edge, edge + 10 * step), box[1] + 1, max(edge, edge + 10 * step), box[3] - 1)
            blocked = probe[0] < core[0] - 1e-6 or probe[2] > core[2] + 1e-6 or \
                any(overlap(probe, boxes[other]) for other in boxes if other != name)
            check.expect(not blocked, "%s (%s) pin edge at x %.2f faces 10 um of logic column" % (name, orient, edge))
        bitmaps = [n for n in macros if macros[n][0] == BITMAP_MASTER]
        check.expect(len(bitmaps) == 1, "one bitmap (%d)" % len(bitmaps))
        for name in bitmaps:
            check.expect(boxes[name][1] >= core[1] + bank_height, "%s in the north band (y %.2f)" % (name, boxes[name][1]))
    else:
        print("slices")
        outline = (float(settings["slice_width"]), float(settings["slice_height"]))
        check.expect(abs(sizes[SLICE_MASTER][0] - outline[0]) < 1e-3 and abs(sizes[SLICE_MASTER][1] - outline[1]) < 1e-3,
                     "slice abstract %.3f x %.3f um, slice settings %.3f x %.3f" % (sizes[SLICE_MASTER] + outline))
        check.expect(float(settings["channel_width"]) <= 12.0 + 1e-6,
                     "settings' channel width %s um, at most 12" % settings["channel_width"])
        columns = [float(v) for v in settings["slice_columns"].split()]
        rows = [float(v) for v in settings["slice_rows"].split()]
        slices = {n: macros[n] for n in macros if macros[n][0] == SLICE_MASTER}
        check.expect(len(slices) == 8, "eight slices (%d)" % len(slices))
        for name, component in sorted(slices.items()):
            box = boxes[name]
            south = abs(box[1] - rows[0]) < 0.25
            north = abs(box[1] - rows[1]) < 0.25
            column = any(abs(box[0] - x) < 0.25 for x in columns)
            expected = "N" if south else "FS"
            check.expect(column and (south or north) and component[4] == expected,
                         "%s at (%.2f, %.2f) %s, %s row wants %s" % (name, box[0], box[1], component[4],
                                                                   "south" if south else "north", expected))
        if len(slices) == 8:
            check_top_channels(check, settings, boxes, slices)
            check_top_logic(check, settings, design, components, boxes, slices, sizes, read_link_pins(lefs, SLICE_MASTER))

    # Pins
    print("pins")
    edge = settings["pin_edge"]
    layer = settings["pin_layer"]
    bad_pins = []
    outside = []
    for name, (pin_layer, x, y, box) in design["pins"].items():
        if box is None or pin_layer != layer:
            bad_pins.append(name)
            continue
        if box[0] < die[0] - 1e-3 or box[1] < die[1] - 1e-3 or box[2] > die[2] + 1e-3 or box[3] > die[3] + 1e-3:
            outside.append(name)
        if edge == "north" and abs(box[3] - die[3]) > 1e-3:
            bad_pins.append(name)
        elif edge == "west" and abs(box[0] - die[0]) > 1e-3:
            bad_pins.append(name)
    check.expect(not bad_pins and design["pins"],
                 "%d pins on the %s edge on %s (%d elsewhere, e.g. %s)" % (len(design["pins"]), edge, layer, len(bad_pins), bad_pins[:3]))
    check.expect(not outside, "every pin shape inside the die (%d outside, e.g. %s)" % (len(outside), outside[:3]))
    supply_layer = settings["supply_pin_layer"]
    check.expect(sorted(design["supply_pins"]) == ["VDD", "VSS"] and
                 all(value == supply_layer for value in design["supply_pins"].values()),
                 "supply pins VDD and VSS on %s (%s)" % (supply_layer, design["supply_pins"]))
    if "clk" in design["pins"] and edge == "north":
        x = design["pins"]["clk"][1]
        check.expect(x is not None and abs(x - (die[0] + die[2]) / 2) <= 1.0, "clk at the edge's centre (x %s)" % x)
    if "clk" in design["pins"] and edge == "west":
        box = design["pins"]["clk"][3]
        y = (box[1] + box[3]) / 2 if box else None
        check.expect(y is not None and abs(y - (die[1] + die[3]) / 2) <= 1.0, "clk at the edge's middle (y %s)" % y)

    # Scan chains
    print("scan chains")
    chains = int(settings["scan_chains"])
    terms_of = net_map(design)
    lengths = trace_chains(design, terms_of, chains, args.level)
    traced = [length for length in lengths if length is not None]
    check.expect(len(traced) == chains, "%d of %d chains traced from scan_in to their end" % (len(traced), chains))
    if traced:
        check.expect(max(traced) - min(traced) <= 1 and min(traced) > 0,
                     "chain lengths %d to %d flops" % (min(traced), max(traced)))
    if args.level == "top":
        broken = []
        for chain in range(chains):
            port = next((n for n, t in design["nets"].items() if ("PIN", "scan_in[%d]" % chain) in t), None)
            if port is None or ("u_slice_0", "scan_in[%d]" % chain) not in reached(design, terms_of, port):
                broken.append("u_slice_0 scan_in[%d]" % chain)
            for index in range(1, 8):
                source = terms_of["u_slice_%d" % (index - 1)].get("scan_out[%d]" % chain)
                target = ("u_slice_%d" % index, "scan_in[%d]" % chain)
                if source is None or target not in reached(design, terms_of, source):
                    broken.append("%s %s" % target)
        check.expect(not broken, "each chain runs from scan_in through u_slice_0 to u_slice_7 %s" % broken[:3])

    # Routing layers
    print("routing layers")
    top_layer = {"slice": "M5", "top": "M7"}[args.level]
    check.expect(settings["max_routing_layer"] == top_layer,
                 "settings route up to %s (%s)" % (top_layer, settings["max_routing_layer"]))
    limit = LAYER_ORDER.index(top_layer)
    high = sorted(layer for layer in design["routed_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    high_pins = [n for n, p in design["pins"].items() if p[0] in LAYER_ORDER and LAYER_ORDER.index(p[0]) > limit]
    check.expect(not high and not high_pins, "no signal wire or pin above %s %s" % (top_layer, high + high_pins[:3]))

    print("floorplan check: %d misses" % check.misses)
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
