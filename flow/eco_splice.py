"""Splice an ECO's rerouted nets into a DEF, and compare the held nets' wiring with the base."""

import argparse
import re
import sys


def read_sections(path):
    """Give the DEF's lines, and each section's first and last line index."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    start = {}
    for index, line in enumerate(lines):
        found = re.match(r"(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|GROUPS)\s+\d+\s*;", line)
        if found:
            start[found.group(1)] = index
            continue
        found = re.match(r"END\s+(\w+)\s*$", line)
        if found and found.group(1) in start:
            sections[found.group(1)] = (start.pop(found.group(1)), index)
    return lines, sections


def section_entries(lines, sections, name):
    """Give the entries of one section as an ordered dict of name to text."""
    entries = {}
    if name not in sections:
        return entries
    first, last = sections[name]
    current = None
    for line in lines[first + 1:last]:
        found = re.match(r"\s*-\s+(\S+)", line)
        if current is None and found:
            current = found.group(1)
            entries[current] = []
        if current is None:
            if line.strip():
                raise SystemExit(f"eco_splice: line outside an entry of {name}: {line}")
            continue
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"eco_splice: entry {current} of {name} has no end")
    return entries


def read_nets(path):
    """Give the list of touched nets in a file, one a line."""
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def connections(entry):
    """Give the connection part of a net entry, before its first option."""
    text = " ".join(entry)
    return " ".join(text.split("+", 1)[0].split())


def wiring(entry):
    """Give the wiring of a net entry as a set of its shapes, whatever their order."""
    text = " ".join(" ".join(entry).split())
    text = text.rstrip(";").strip()
    parts = text.split(" + ")
    shapes = set()
    options = []
    for part in parts[1:]:
        kind = part.split()[0]
        if kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for shape in re.split(r"\s+NEW\s+", part[len(kind):].strip()):
                shapes.add(f"{kind} {shape.strip()}")
        else:
            options.append(part)
    return shapes, options


def shape_figures(entry):
    """Give a net entry's wire length in um, via count and layers."""
    shapes, _ = wiring(entry)
    length = 0
    vias = 0
    layers = set()
    for shape in shapes:
        words = shape.split()
        layers.add(words[1])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", shape)
        tail = shape.split(")")[-1].split()
        if "RECT" in shape:
            continue
        if tail and tail[0] != ";":
            vias += 1
        x, y = None, None
        for point_x, point_y in points:
            new_x = x if point_x == "*" else int(point_x)
            new_y = y if point_y == "*" else int(point_y)
            if x is not None:
                length += abs(new_x - x) + abs(new_y - y)
            x, y = new_x, new_y
    return length, vias, layers


def splice(args):
    """Put the routed DEF's wiring of each touched net into the patched DEF."""
    patched, patched_sections = read_sections(args.patched)
    routed, routed_sections = read_sections(args.routed)
    touched = read_nets(args.nets)
    patched_nets = section_entries(patched, patched_sections, "NETS")
    routed_nets = section_entries(routed, routed_sections, "NETS")

    # Take each touched net's entry from the routed DEF, with the same pins
    replaced = {}
    for name in touched:
        if name not in patched_nets:
            raise SystemExit(f"eco_splice: touched net {name} is not in {args.patched}")
        if name not in routed_nets:
            raise SystemExit(f"eco_splice: touched net {name} is not routed in {args.routed}")
        if connections(patched_nets[name]) != connections(routed_nets[name]):
            raise SystemExit(f"eco_splice: net {name} has other pins in {args.routed}")
        if not wiring(routed_nets[name])[0]:
            raise SystemExit(f"eco_splice: net {name} has no wiring in {args.routed}")
        replaced[name] = routed_nets[name]
    print(f"eco_splice: {len(replaced)} nets taken from {args.routed}")

    # Add the vias that the router made and the patched DEF lacks
    patched_vias = section_entries(patched, patched_sections, "VIAS")
    routed_vias = section_entries(routed, routed_sections, "VIAS")
    new_vias = {name: entry for name, entry in routed_vias.items() if name not in patched_vias}
    for name, entry in routed_vias.items():
        if name in patched_vias and patched_vias[name] != entry:
            raise SystemExit(f"eco_splice: via {name} differs between the two DEFs")
    if new_vias and "VIAS" not in patched_sections:
        raise SystemExit("eco_splice: the router made vias, and the patched DEF has no VIAS section to take them")

    # Write the patched DEF with the new wiring
    output = []
    first, last = patched_sections["NETS"]
    via_end = patched_sections["VIAS"][1] if "VIAS" in patched_sections else None
    current = None
    for index, line in enumerate(patched):
        if via_end is not None and index == patched_sections["VIAS"][0]:
            line = re.sub(r"\d+", str(len(patched_vias) + len(new_vias)), line, count=1)
        if index == via_end:
            for entry in new_vias.values():
                output.extend(entry)
        if first < index < last:
            found = re.match(r"\s*-\s+(\S+)", line)
            if current is None and found:
                current = found.group(1)
                if current in replaced:
                    output.extend(replaced[current])
            if current not in replaced:
                output.append(line)
            if line.rstrip().endswith(";"):
                current = None
            continue
        output.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: {len(new_vias)} new vias, wrote {args.out}")


def compare(args):
    """Show that every held net's wiring is the base's, and list the rerouted nets."""
    base, base_sections = read_sections(args.base)
    result, result_sections = read_sections(args.result)
    touched = set(read_nets(args.nets))
    removed = set(read_nets(args.removed)) if args.removed else set()
    faults = []

    # Cells, pins, regions and supply wiring stay exactly as in the base
    # A group's members may come in another order after the DEF is read again.
    for name in ("NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "GROUPS"):
        base_entries = section_entries(base, base_sections, name)
        result_entries = section_entries(result, result_sections, name)
        if (name in base_sections) != (name in result_sections):
            faults.append(f"section {name} is in only one of the two DEFs")

        def words(entries, key):
            text = " ".join(entries.get(key, [])).split()
            return sorted(text) if name == "GROUPS" else text

        changed = [key for key in base_entries.keys() | result_entries.keys()
                   if words(base_entries, key) != words(result_entries, key)]
        for key in sorted(changed)[:10]:
            faults.append(f"{name} entry {key} differs from the base")
        if len(changed) > 10:
            faults.append(f"and {len(changed) - 10} more entries of {name}")
        print(f"eco_compare: {name}, {len(base_entries)} entries, {len(changed)} changed")

    # Held nets keep their pins and every shape of their wiring
    base_nets = section_entries(base, base_sections, "NETS")
    result_nets = section_entries(result, result_sections, "NETS")
    held = 0
    changed = 0
    for name, entry in base_nets.items():
        if name in touched:
            continue
        if name in removed:
            if name in result_nets:
                faults.append(f"net {name} was to be removed and is still in the result")
            continue
        held += 1
        if name not in result_nets:
            faults.append(f"held net {name} is missing from the result")
        elif connections(entry) != connections(result_nets[name]):
            faults.append(f"held net {name} has other pins")
        elif wiring(entry) != wiring(result_nets[name]):
            faults.append(f"held net {name} has other wiring")
        else:
            continue
        changed += 1
    for name in result_nets:
        if name not in base_nets and name not in touched:
            faults.append(f"net {name} is new and not among the rerouted nets")

    # List the rerouted nets with their wiring
    lines = ["Rerouted nets", "", "| net | pins | wire (um) | vias | layers | base wire (um) |", "| --- | --- | --- | --- | --- | --- |"]
    for name in sorted(touched):
        if name not in result_nets:
            faults.append(f"rerouted net {name} is missing from the result")
            continue
        length, vias, layers = shape_figures(result_nets[name])
        pins = connections(result_nets[name]).count("(")
        before = "new"
        if name in base_nets:
            before = f"{shape_figures(base_nets[name])[0] / 1000:.2f}"
        lines.append(f"| {name} | {pins} | {length / 1000:.2f} | {vias} | {' '.join(sorted(layers))} | {before} |")
    lines.append("")
    lines.append(f"held nets: {held}, wiring unchanged: {held - changed}")
    lines.append(f"rerouted nets: {len(touched)}")
    lines.append(f"removed nets, left without pins: {' '.join(sorted(removed)) or 'none'}")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if faults:
        print(f"eco_compare: FAIL, {len(faults)} faults against {args.base}")
        sys.exit(1)
    print(f"eco_compare: PASS, {held} held nets as in the base, {len(touched)} rerouted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the rerouted nets' wiring into the patched DEF")
    command.add_argument("--patched", required=True, help="DEF of the patched database")
    command.add_argument("--routed", required=True, help="DEF of the scratch session's routing")
    command.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    command.add_argument("--out", required=True, help="spliced DEF to write")
    command.set_defaults(run=splice)
    command = commands.add_parser("compare", help="compare the held nets' wiring of the base and result DEFs")
    command.add_argument("--base", required=True, help="DEF of the base database")
    command.add_argument("--result", required=True, help="DEF of the ECO's result")
    command.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
    command.add_argument("--removed", help="file of the nets that the patch left without pins, one a line")
    command.add_argument("--report", required=True, help="report to write")
    command.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
