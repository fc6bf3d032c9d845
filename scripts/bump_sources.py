#!/usr/bin/env python3
"""Bump feed points of the top's supply mesh"""

import argparse
import re
import sys

BEGIN = "# supply feed points, written by scripts/bump_sources.py from the routed top's DEF"
END = "# end of supply feed points"


def read_straps(def_path, layer):
    """Give each supply net's straps on one layer as (x0, y0, x1, y1) in um."""
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer, line)
            if found and net is not None:
                x0, y0 = int(found.group(1)), int(found.group(2))
                x1 = x0 if found.group(3) == "*" else int(found.group(3))
                y1 = y0 if found.group(4) == "*" else int(found.group(4))
                straps.setdefault(net, []).append((x0, y0, x1, y1))
    if units is None:
        raise ValueError("no UNITS line in %s" % def_path)
    return {net: [tuple(value / units for value in strap) for strap in items] for net, items in straps.items()}


def read_bump_rows(settings_path):
    """Give the bump pitch and each rail's first bump row from the top's grid settings."""
    values = {}
    with open(settings_path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(mesh_pitch|bump_row_vdd|bump_row_vss)\s+(-?[0-9.]+)\s*$", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    missing = [name for name in ("mesh_pitch", "bump_row_vdd", "bump_row_vss") if name not in values]
    if missing:
        raise ValueError("%s sets no %s" % (settings_path, ", ".join(missing)))
    return values["mesh_pitch"], [values["bump_row_vdd"], values["bump_row_vss"]]


def feed_points(straps, first, pitch, pad, step):
    """Give feed points under bumps every pitch um along vertical straps."""
    points = []
    for x0, y0, x1, y1 in straps:
        if x0 != x1:
            raise ValueError("strap at %.3f um is not vertical" % x0)
        low, high = min(y0, y1), max(y0, y1)
        centre = first
        while centre <= high:
            if centre >= low:
                offset = -pad / 2
                while offset <= pad / 2 + 1e-9:
                    y = centre + offset
                    if low <= y <= high:
                        points.append((round(x0, 3), round(y, 3)))
                    offset += step
            centre += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("config", help="sign-off configuration whose feed points are rewritten")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--settings", help="grid settings of the top, whose bump pitch and first rows replace --pitch and --first")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of feed points under a pad, um")
    parser.add_argument("--first", nargs=2, type=float, default=[9.0, 34.0], metavar=("VDD", "VSS"),
                        help="centre of each rail's first bump row, um")
    parser.add_argument("--check", action="store_true",
                        help="fail if the configuration's feed points differ from the DEF's, and write nothing")
    args = parser.parse_args()

    # Take the bump rows from the grid settings, which put each rail's M8 straps under them
    if args.settings:
        args.pitch, args.first = read_bump_rows(args.settings)
        print("bump sources: rows from %s, pitch %.1f um, VDD first at %.1f um, VSS at %.1f um"
              % (args.settings, args.pitch, args.first[0], args.first[1]))

    # Read the straps of both rails
    print("bump sources: reading %s" % args.def_file)
    straps = read_straps(args.def_file, args.layer)
    lines = [BEGIN, "[power]"]
    for net, first in zip(("VDD", "VSS"), args.first):
        if not straps.get(net):
            print("bump sources: no %s straps of %s on %s" % (args.layer, net, args.def_file))
            return 1

        # Stagger the rails' bump rows, so that their pads never overlap
        points = feed_points(straps[net], first, args.pitch, args.pad, args.step)
        print("bump sources: %s has %d straps and %d feed points" % (net, len(straps[net]), len(points)))
        text = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (net, text))
    lines.append(END)

    # Replace the block between the markers, or add it at the end
    with open(args.config) as handle:
        config = handle.read()
    block = "\n".join(lines) + "\n"
    if BEGIN in config:
        head, rest = config.split(BEGIN, 1)
        if END not in rest:
            print("bump sources: %s has no end marker" % args.config)
            return 1
        tail = rest.split(END, 1)[1].lstrip("\n")
        config = head + block + ("\n" + tail if tail else "")
    else:
        config = config.rstrip("\n") + "\n\n" + block

    # Compare with the configuration as it stands, or write it
    if args.check:
        with open(args.config) as handle:
            if handle.read() == config:
                print("bump sources: %s has the feed points of %s" % (args.config, args.def_file))
                return 0
        print("bump sources: FAIL, the feed points in %s differ from those of %s" % (args.config, args.def_file))
        return 1
    with open(args.config, "w") as handle:
        handle.write(config)
    print("bump sources: wrote %s" % args.config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
