#!/usr/bin/env python3
"""Spare module spread of a routed level"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_lef_sizes  # noqa: E402
from level_checks import Check, CheckError, PHYSICAL, PLATFORM_LEFS, need_file  # noqa: E402

STANDARD_CELL_LEF = re.compile(r"asap7sc7p5t_")
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_(slice|top)_([A-Za-z0-9]+)_([a-z]+\d*)$")
STATION_REGION = re.compile(r"^station_(\d)_(first|second)(?:_(\d+))?$")
LOGIC_REGION = "top_logic"
SLICE_COUNT = 8
SHOWN_MISSES = 10
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS")

# Cells of one module, by kind: master and count
# The two tie cells are single and their names carry no index.
MODULE_MIX = [
    ("flop", "SDFHx1", 4),
    ("nand", "NAND2x1", 4),
    ("nor", "NOR2x1", 4),
    ("inv", "INVx1", 4),
    ("aoi", "AOI22x1", 2),
    ("oai", "OAI22x1", 2),
    ("xor", "XOR2x1", 1),
    ("xnor", "XNOR2x1", 1),
    ("buf", "BUFx2", 2),
    ("tielo", "TIELOx1", None),
    ("tiehi", "TIEHIx1", None),
]
FLAVOUR = "_ASAP7_75t_R"

# Input pins of each kind and the tie cell that holds them
# The flops' clock pins are tied low too, so that no spare flop joins the
# clock tree before a fix takes it.
KIND_INPUTS = {
    "flop": (("CLK", "D", "SE", "SI"), "lo"),
    "nand": (("A", "B"), "lo"),
    "inv": (("A",), "lo"),
    "aoi": (("A1", "A2", "B1", "B2"), "lo"),
    "xor": (("A", "B"), "lo"),
    "xnor": (("A", "B"), "lo"),
    "buf": (("A",), "lo"),
    "nor": (("A", "B"), "hi"),
    "oai": (("A1", "A2", "B1", "B2"), "hi"),
}
TIE_OUTPUTS = {"tielo": ("L", "lo"), "tiehi": ("H", "hi")}
TIE_NET = re.compile(r"^spare_(slice|top)_([A-Za-z0-9]+)_tie(lo|hi)_net$")
MODULE_CELLS = {}
for kind, master, count in MODULE_MIX:
    for index in range(count) if count else [None]:
        MODULE_CELLS[kind if index is None else "%s%d" % (kind, index)] = master + FLAVOUR


def def_entries(handle, path, counter):
    """Give each entry of the open section up to its END line, with the line it ends on."""
    entry = ""
    for line in handle:
        counter[0] += 1
        stripped = line.strip()
        if not entry and stripped.startswith("END "):
            return
        entry = (entry + " " + stripped).strip()
        if entry.endswith(";"):
            yield entry, counter[0]
            entry = ""
    raise CheckError("%s: a section has no END line" % path)


def read_boxes(words, path, number):
    """Read the rectangles ( x0 y0 ) ( x1 y1 ) that follow a name, as integers."""
    boxes = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 7 >= len(words) or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
            raise CheckError("%s line %d: unread rectangle" % (path, number))
        x0, y0, x1, y1 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index += 8
    return boxes, index


def read_def(path):
    """Read units, regions, components and groups of a DEF, and skip the rest."""
    design = {"dbu": None, "regions": {}, "components": {}, "groups": {}, "pins": {}}
    counter = [0]
    sections = set()
    with open(need_file(path)) as handle:
        for line in handle:
            counter[0] += 1
            words = line.split()
            if not words:
                continue

            # Read the units
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])

            # Read each region's rectangles
            elif words[0] == "REGIONS":
                sections.add("REGIONS")
                for entry, number in def_entries(handle, path, counter):
                    parts = entry.split()
                    if parts[0] != "-":
                        raise CheckError("%s line %d: unread region: %s" % (path, number, entry[:120]))
                    boxes, used = read_boxes(parts[2:], path, number)
                    if not boxes or parts[2 + used:] not in (["+", "TYPE", "FENCE", ";"], ["+", "TYPE", "GUIDE", ";"], [";"]):
                        raise CheckError("%s line %d: unread region: %s" % (path, number, entry[:120]))
                    design["regions"][parts[1]] = boxes

            # Read each component's master, status and place
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                expected = int(words[1])
                for entry, number in def_entries(handle, path, counter):
                    parts = entry.split()
                    status = next((index for index, word in enumerate(parts)
                                   if word in ("PLACED", "FIXED", "COVER", "FIRM") and parts[index - 1] == "+"), None)
                    if parts[0] != "-" or status is None or parts[status + 1] != "(" or parts[status + 4] != ")":
                        raise CheckError("%s line %d: unread or unplaced component: %s" % (path, number, entry[:120]))
                    try:
                        x, y = int(parts[status + 2]), int(parts[status + 3])
                    except ValueError:
                        raise CheckError("%s line %d: unread place: %s" % (path, number, entry[:120]))
                    design["components"][parts[1]] = (parts[2], parts[status], x, y, parts[status + 5])
                if len(design["components"]) != expected:
                    raise CheckError("%s: %d components read of %d stated" % (path, len(design["components"]), expected))

            # Read each group's members and region
            elif words[0] == "GROUPS":
                sections.add("GROUPS")
                for entry, number in def_entries(handle, path, counter):
                    parts = entry.split()
                    if parts[0] != "-" or len(parts) < 3:
                        raise CheckError("%s line %d: unread group: %s" % (path, number, entry[:120]))
                    members = []
                    region = None
                    index = 2
                    while parts[index] != ";":
                        if parts[index] == "+" and parts[index + 1] == "REGION":
                            region = parts[index + 2]
                            index += 3
                        elif parts[index] == "+":
                            raise CheckError("%s line %d: unread group field %s" % (path, number, parts[index + 1]))
                        else:
                            members.append(parts[index])
                            index += 1
                    design["groups"][parts[1]] = (members, region)

            # Read which net each spare cell's pins are on
            elif words[0] == "NETS":
                sections.add("NETS")
                for entry, number in def_entries(handle, path, counter):
                    if "spare_" not in entry:
                        continue
                    parts = entry.split()
                    if parts[0] != "-":
                        raise CheckError("%s line %d: unread net: %s" % (path, number, entry[:120]))
                    index = 2
                    while index + 3 < len(parts) and parts[index] == "(" and parts[index + 3] == ")":
                        if SPARE.match(parts[index + 1]):
                            design["pins"][(parts[index + 1], parts[index + 2])] = parts[1]
                        index += 4

            # Skip every other section to its end
            elif words[0] in SKIPPED_SECTIONS:
                end = "END " + words[0]
                for line in handle:
                    counter[0] += 1
                    if line.strip() == end:
                        break
                else:
                    raise CheckError("%s: %s has no END line" % (path, words[0]))
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                sections.add("END DESIGN")
    if design["dbu"] is None or "COMPONENTS" not in sections or "NETS" not in sections or "END DESIGN" not in sections:
        raise CheckError("%s: no units, no COMPONENTS or NETS section or no END DESIGN" % path)
    return design


def untied_pins(pins, level, module, cells):
    """List a module's input and tie pins that are not on its own tie net of the right polarity."""
    untied = []
    for kind in cells:
        base = kind.rstrip("0123456789")
        if base in KIND_INPUTS:
            names, tie = KIND_INPUTS[base]
        elif base in TIE_OUTPUTS:
            names, tie = (TIE_OUTPUTS[base][0],), TIE_OUTPUTS[base][1]
        else:
            continue
        cell = "spare_%s_%s_%s" % (level, module, kind)
        for pin in names:
            if pins.get((cell, pin)) != "spare_%s_%s_tie%s_net" % (level, module, tie):
                untied.append("%s/%s" % (kind, pin))
    return untied


def cell_box(component, sizes, dbu):
    """Give a placed component's box in database units, turned as placed."""
    master, _, x, y, orient = component
    width, height = (int(round(value * dbu)) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def point_inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def box_inside(inner, boxes):
    """Tell whether the union of the boxes covers a box, cutting it at every box edge that crosses it."""
    xs = sorted({inner[0], inner[2]} | {value for box in boxes for value in (box[0], box[2]) if inner[0] < value < inner[2]})
    ys = sorted({inner[1], inner[3]} | {value for box in boxes for value in (box[1], box[3]) if inner[1] < value < inner[3]})
    return all(point_inside(((x0 + x1) / 2.0, (y0 + y1) / 2.0), boxes)
               for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:]))


def nearest(point, modules):
    """Give the nearest module centre to a point, as (distance, module)."""
    return min((math.hypot(point[0] - centre[0], point[1] - centre[1]), name) for name, centre in modules.items())


def measure(check, label, cells, modules, reach, dbu, held):
    """Measure each cell to its nearest module and give the worst; cells beyond reach are misses when held."""
    worst = (None, None, None)
    beyond = []
    for name, point in cells:
        if not modules:
            break
        distance, module = nearest(point, modules)
        distance /= dbu
        if worst[0] is None or distance > worst[0]:
            worst = (distance, name, module)
        if distance > reach:
            beyond.append((distance, name, module))
    beyond.sort(reverse=True)
    if worst[0] is None:
        print("%s: %s, %d cells, no module to measure them to" % (check.name, label, len(cells)))
    else:
        print("%s: %s, %d cells, worst %.2f um (%s to module %s), %d beyond %.1f um" % (
            check.name, label, len(cells), worst[0], worst[1], worst[2], len(beyond), reach))
    if held:
        for distance, name, module in beyond[:SHOWN_MISSES]:
            print("%s: beyond  %s at %.2f um from module %s" % (check.name, name, distance, module))
        if len(beyond) > SHOWN_MISSES:
            print("%s: beyond  %d more cells" % (check.name, len(beyond) - SHOWN_MISSES))
        check.expect(bool(cells), "%s holds standard cells" % label)
        check.expect(bool(modules) and not beyond, "%s: %d of %d cells beyond %.1f um of a module centre%s" % (
            label, len(beyond) if modules else len(cells), len(cells), reach,
            ", worst %.2f um" % worst[0] if worst[0] is not None else ""))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, which holds lef/")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as the slice's abstract")
    parser.add_argument("--reach", type=float, required=True, help="farthest cell from a module centre, um")
    args = parser.parse_args()
    name = "spares_" + args.level
    check = Check(name)
    try:
        return run(args, check, name)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("%s: FAIL, %s" % (name, error))
        return 2


def run(args, check, name):
    # Read the LEF sizes, standard cells apart
    lefs = [need_file(os.path.join(args.platform, path)) for path in PLATFORM_LEFS]
    standard = read_lef_sizes([path for path in lefs if STANDARD_CELL_LEF.search(os.path.basename(path))])
    sizes = dict(read_lef_sizes(lefs), **read_lef_sizes([need_file(path) for path in args.lef]))
    for master in MODULE_CELLS.values():
        if master not in standard:
            raise CheckError("no LEF size of the spare master %s" % master)
    print("%s: %d standard cell and %d other masters from %d LEFs" % (
        name, len(standard), len(sizes) - len(standard), len(lefs) + len(args.lef)))

    print("%s: reading %s" % (name, args.def_file))
    design = read_def(args.def_file)
    dbu = design["dbu"]
    unknown = sorted({component[0] for component in design["components"].values() if component[0] not in sizes})
    if unknown:
        raise CheckError("masters without a LEF size: %s" % unknown[:5])
    print("%s: %d components, %d regions, %d groups" % (
        name, len(design["components"]), len(design["regions"]), len(design["groups"])))

    # Gather the spare cells by module
    modules = {}
    misnamed = []
    foreign = []
    for cell, component in design["components"].items():
        if not SPARE.match(cell):
            continue
        match = SPARE_NAME.match(cell)
        if not match:
            misnamed.append(cell)
        elif match.group(1) != args.level:
            foreign.append(cell)
        else:
            modules.setdefault(match.group(2), {})[match.group(3)] = component
    check.expect(not misnamed, "%d spare cells named otherwise than spare_<level>_<module>_<kind><index>%s" % (
        len(misnamed), listed(misnamed)))
    check.expect(not foreign, "%d spare cells named for another level%s" % (len(foreign), listed(foreign)))

    # Check each module's mix and status, and take its centre
    stations = station_regions(design["regions"]) if args.level == "top" else {}
    areas = dict(design["regions"], **{key: station["boxes"] for key, station in stations.items()})
    centres = {}
    incomplete = []
    spare_cells = 0
    spare_area = 0.0
    print("| module | cells | fixed | centre x (um) | centre y (um) | place | mix |")
    for module in sorted(modules):
        cells = modules[module]
        boxes = [cell_box(component, sizes, dbu) for component in cells.values()]
        bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes))
        centres[module] = centre_of(bound)
        fixed = sum(1 for component in cells.values() if component[1] == "FIXED")
        spare_cells += len(cells)
        spare_area += sum(sizes[component[0]][0] * sizes[component[0]][1] for component in cells.values())
        places = sorted(area for area, area_boxes in areas.items() if all(box_inside(box, area_boxes) for box in boxes))

        # Compare the cells with the module's mix
        problems = []
        missing = sorted(set(MODULE_CELLS) - set(cells))
        extra = sorted(set(cells) - set(MODULE_CELLS))
        wrong = sorted(kind for kind, component in cells.items() if kind in MODULE_CELLS and component[0] != MODULE_CELLS[kind])
        if missing:
            problems.append("lacks " + " ".join(missing))
        if extra:
            problems.append("has unknown " + " ".join(extra))
        if wrong:
            problems.append("wrong master of " + " ".join(wrong))
        if fixed < len(cells):
            problems.append("%d not FIXED" % (len(cells) - fixed))
        untied = untied_pins(design["pins"], args.level, module, cells)
        if untied:
            problems.append("%d pins not on the module's tie nets (%s)" % (len(untied), " ".join(untied[:4])))
        if problems:
            incomplete.append(module)
        modules[module] = boxes
        print("| %s | %d | %d | %.3f | %.3f | %s | %s |" % (
            module, len(cells), fixed, centres[module][0] / dbu, centres[module][1] / dbu,
            " ".join(places) or "core", ", ".join(problems) or "complete"))
    print("FIGURE spare_modules_%s %d" % (args.level, len(modules)))
    print("FIGURE spare_cells_%s %d" % (args.level, spare_cells))
    print("FIGURE spare_area_um2_%s %.3f" % (args.level, spare_area))
    check.expect(bool(modules), "%d spare modules, %d spare cells, %.3f um2" % (len(modules), spare_cells, spare_area))
    check.expect(not incomplete, "%d of %d modules hold their %d cells, each of its kind's master, FIXED and tied%s" % (
        len(modules) - len(incomplete), len(modules), len(MODULE_CELLS), listed(incomplete, "incomplete")))

    # Take each standard cell's centre, physical and spare cells left out
    points = {cell: centre_of(cell_box(component, sizes, dbu)) for cell, component in design["components"].items()
              if component[0] in standard and not PHYSICAL.match(component[0]) and not SPARE.match(cell)}

    if args.level == "slice":
        worst = measure(check, "core", sorted(points.items()), centres, args.reach, dbu, True)
    else:
        worst = check_top(check, design, stations, modules, centres, points, args.reach, dbu)
    if worst[0] is not None:
        print("FIGURE spare_worst_um_%s %.3f" % (args.level, worst[0]))
        print("%s: worst held cell %s, %.2f um from the centre of module %s" % (name, worst[1], worst[0], worst[2]))
    return check.finish()


def listed(names, label=""):
    """Name the first few of a list for a check line."""
    if not names:
        return ""
    more = " and %d more" % (len(names) - SHOWN_MISSES) if len(names) > SHOWN_MISSES else ""
    return " (%s%s%s)" % (label + ": " if label else "", " ".join(sorted(names)[:SHOWN_MISSES]), more)


def station_regions(regions):
    """Join the parts of each station region, and check that every slice has both stations."""
    stations = {}
    for region, boxes in regions.items():
        match = STATION_REGION.match(region)
        if not match:
            continue
        slice_index, station, part = match.groups()
        if (station == "second") != (part is not None):
            raise CheckError("station region %s is neither a first station nor a part of a second" % region)
        key = "station_%s_%s" % (slice_index, station)
        stations.setdefault(key, {"boxes": [], "regions": [], "module": "st%s%s" % (slice_index, station[0])})
        stations[key]["boxes"] += boxes
        stations[key]["regions"].append(region)
    expected = sorted("station_%d_%s" % (index, station) for index in range(SLICE_COUNT) for station in ("first", "second"))
    if sorted(stations) != expected:
        raise CheckError("the DEF's station regions are %s, not the %d expected" % (sorted(stations), len(expected)))
    return stations


def check_top(check, design, stations, modules, centres, points, reach, dbu):
    """Hold the logic column to the reach, give each station region one module, and list the channels."""
    regions = design["regions"]
    if LOGIC_REGION not in regions:
        raise CheckError("the DEF has no region %s" % LOGIC_REGION)

    # Check that each station region holds one module, the one named for it
    print("| station region | parts | module | members | farthest member | distance (um) |")
    station_worst = (None, None, None)
    members_of = {}
    for key in sorted(stations, key=lambda key: (int(key.split("_")[1]), key)):
        station = stations[key]
        inside = sorted(module for module, boxes in modules.items()
                        if all(box_inside(box, station["boxes"]) for box in boxes))
        members = []
        for region in station["regions"]:
            group = design["groups"].get(region)
            if group is None:
                raise CheckError("no group holds region %s" % region)
            if group[1] != region:
                raise CheckError("group %s is held in region %s" % (region, group[1]))
            for member in group[0]:
                if member not in design["components"]:
                    raise CheckError("group %s names %s, which is no component" % (region, member))
                if member in points:
                    members.append(member)
        members_of[key] = set(members)
        farthest = (None, None)
        if len(inside) == 1:
            centre = centres[inside[0]]
            farthest = max(((math.hypot(points[member][0] - centre[0], points[member][1] - centre[1]) / dbu, member)
                            for member in members), default=(None, None))
            if farthest[0] is not None and (station_worst[0] is None or farthest[0] > station_worst[0]):
                station_worst = (farthest[0], farthest[1], inside[0])
        print("| %s | %d | %s | %d | %s | %s |" % (key, len(station["regions"]), " ".join(inside) or "none",
                                                 len(members), farthest[1] or "-",
                                                 "%.2f" % farthest[0] if farthest[0] is not None else "-"))
        check.expect(inside == [station["module"]], "%s holds one module wholly inside it, %s (found %s)" % (
            key, station["module"], " ".join(inside) or "none"))
    if station_worst[0] is not None:
        print("FIGURE spare_station_farthest_um %.3f" % station_worst[0])
        print("%s: farthest station member %s, %.2f um from module %s (reported, not held to %.1f um)" % (
            check.name, station_worst[1], station_worst[0], station_worst[2], reach))

    # Hold the logic column to the reach
    logic = sorted((cell, point) for cell, point in points.items() if point_inside(point, regions[LOGIC_REGION]))
    worst = measure(check, "logic column", logic, centres, reach, dbu, True)

    # List the cells elsewhere, which the rule does not hold
    in_logic = {cell for cell, _ in logic}
    in_station = set().union(*members_of.values())
    station_boxes = [box for station in stations.values() for box in station["boxes"]]
    rest = [(cell, point) for cell, point in sorted(points.items()) if cell not in in_logic and cell not in in_station]
    loose = [(cell, point) for cell, point in rest if point_inside(point, station_boxes)]
    channel = [(cell, point) for cell, point in rest if not point_inside(point, station_boxes)]
    measure(check, "in station boxes but in no station group (not held)", loose, centres, reach, dbu, False)
    channel_worst = measure(check, "outside the logic column and the stations (not held)", channel,
                            centres, reach, dbu, False)
    print("FIGURE spare_channel_cells %d" % len(channel))
    if channel_worst[0] is not None:
        print("FIGURE spare_channel_worst_um %.3f" % channel_worst[0])
    return worst


if __name__ == "__main__":
    sys.exit(main())
