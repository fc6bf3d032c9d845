#!/usr/bin/env python3
"""Slice netlist whose SRAMs are empty modules that drive their outputs low"""

import argparse
import re
import sys


def liberty_ports(path, cell):
    """Give (name, direction, width) of each pin and bus of a Liberty cell."""
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r"type\s*\((\w+)\)\s*\{([^}]*)\}", text):
        match = re.search(r"bit_width\s*:\s*(\d+)", body)
        if match:
            widths[name] = int(match.group(1))
    ports = []
    for match in re.finditer(r"\b(pin|bus)\s*\((\w+)\)\s*\{", text):
        kind, name = match.group(1), match.group(2)
        rest = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", rest).group(1)
        width = 1
        if kind == "bus":
            width = widths[re.search(r"bus_type\s*:\s*(\w+)", rest).group(1)]
        ports.append((name, direction, width))
    if not ports:
        raise ValueError("%s: no pins of %s" % (path, cell))
    return ports


def stub_module(cell, ports):
    lines = ["module %s (%s);" % (cell, ", ".join(name for name, _, _ in ports))]
    for name, direction, width in ports:
        bits = "" if width == 1 else " [%d:0]" % (width - 1)
        lines.append("  %s%s %s;" % (direction, bits, name))
    for name, direction, width in ports:
        if direction == "output":
            lines.append("  assign %s = %d'b0;" % (name, width))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAMs' Liberty files")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Rename each SRAM cell in the netlist and define the renamed cell as an empty module
    stubs = []
    for path in args.liberty:
        cell = re.search(r"\bcell\s*\((\w+)\)", open(path).read()).group(1)
        text, count = re.subn(r"^(\s*)%s(\s)" % cell, r"\1empty_%s\2" % cell, text, flags=re.MULTILINE)
        print("drop_srams: %d instances of %s made empty" % (count, cell))
        if count == 0:
            print("drop_srams: no instance of %s in %s" % (cell, args.source))
            return 1
        stubs.append(stub_module("empty_" + cell, liberty_ports(path, cell)))

    with open(args.copy, "w") as handle:
        handle.write(text)
        handle.write("\n" + "\n".join(stubs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
