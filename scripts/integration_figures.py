#!/usr/bin/env python3
"""Measured figures of the integration notes"""

import argparse
import json
import os
import re
import sys

SLICES = ["u_slice_%d" % index for index in range(8)]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
ORIENTATION_ROWS = {"N": "south", "FS": "north"}
NUMBER = r"(-?\d+(?:\.\d+)?)"


class FigureError(Exception):
    """An input that is missing or cannot be read, which stops the generator"""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FigureError("cannot read %s (%s)" % (path, error.strerror))


def table_rows(text, first_column, path):
    """Give the rows of a markdown-style table whose first header cell is first_column."""
    rows = {}
    inside = False
    for line in text.splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if line.startswith("| %s |" % first_column):
            inside = True
            continue
        if inside and line.startswith("|"):
            if set(cells[0]) <= {"-"}:
                continue
            rows[cells[0]] = cells[1:]
        elif inside:
            break
    if not rows:
        raise FigureError("%s has no table headed %r" % (path, first_column))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError("%s is not a number (%r)" % (where, text))


def read_flat_timing(folder):
    """Give the worst slack of the paths ending in each part and crossing each slice, by mode and corner."""
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "flat_timing_%s_%s.rpt" % (mode, corner))
            text = read_text(path)
            parts = table_rows(text, "part", path)
            crossings = table_rows(text, "slice", path)
            for part in ["ports", "top", "all"] + SLICES:
                if part not in parts or len(parts[part]) < 6:
                    raise FigureError("%s has no row for %s" % (path, part))
                row = parts[part]
                entry = {"setup": number(row[0], "%s %s setup" % (path, part)),
                         "hold": number(row[3], "%s %s hold" % (path, part))}
                if part in SLICES:
                    if part not in crossings or len(crossings[part]) != 4:
                        raise FigureError("%s has no crossing row for %s" % (path, part))
                    values = [number(value, "%s %s crossing" % (path, part)) for value in crossings[part]]
                    entry["crossing_setup"] = min(values[0], values[2])
                    entry["crossing_hold"] = min(values[1], values[3])
                figures[(mode, corner, part)] = entry
            if mode == "shift":
                scan = table_rows(text, "signal", path)
                if "scan_en" not in scan or len(scan["scan_en"]) != 4:
                    raise FigureError("%s has no scan_en row" % path)
                values = [number(value, "%s scan_en" % path) for value in scan["scan_en"]]
                figures[(mode, corner, "scan_en")] = dict(zip(["setup", "longest", "hold", "shortest"], values))
    return figures


def read_flat_clock(folder):
    path = os.path.join(folder, "flat_clock.rpt")
    text = read_text(path)
    rows = table_rows(text, "part", path)
    clock = {"parts": {}}
    for part in ["top"] + SLICES:
        if part not in rows:
            raise FigureError("%s has no row for %s" % (path, part))
        row = rows[part]
        entry = {"sinks": int(number(row[0], path)), "earliest": number(row[2], path), "latest": number(row[3], path)}
        if part in SLICES:
            entry["entry"] = number(row[4], path)
            entry["inside"] = number(row[5], path)
        clock["parts"][part] = entry
    for name, pattern in (("insertion", r"^insertion delay %s ps" % NUMBER), ("earliest", r"^earliest %s ps" % NUMBER),
                          ("skew", r"^skew %s ps" % NUMBER)):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise FigureError("%s gives no %s line" % (path, name))
        clock[name] = float(match.group(1))
    return clock


def read_link_latency(folder):
    path = os.path.join(folder, "link_latency.log")
    text = read_text(path)
    if not re.search(r"^link_latency: PASS", text, re.MULTILINE):
        raise FigureError("%s holds no passing run of the link bench" % path)
    rows = table_rows(text, "slice", path)
    latency = {}
    for index, slice_name in enumerate(SLICES):
        row = rows.get(str(index))
        if not row or len(row) < 4:
            raise FigureError("%s has no row for slice %d" % (path, index))
        latency[slice_name] = [int(number(value, path)) for value in row[:4]]
    return latency


def read_placement(path):
    """Give each slice's origin in um and its orientation from the top's DEF."""
    placement = {}
    dbu = None
    pattern = re.compile(r"^\s*- (u_slice_\d) omu_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    try:
        with open(path) as handle:
            for line in handle:
                if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                match = pattern.match(line)
                if match:
                    placement[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
                if len(placement) == len(SLICES) or line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        raise FigureError("cannot read %s (%s)" % (path, error.strerror))
    if dbu is None or sorted(placement) != SLICES:
        raise FigureError("%s does not place all eight slices" % path)
    return {name: (x / dbu, y / dbu, orient) for name, (x, y, orient) in placement.items()}


def read_chains(path):
    """Give the length of each scan chain or segment from the flow's chain report."""
    lengths = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^chain (\d+) length (\d+) ", line)
        if not match:
            raise FigureError("%s: unread line %r" % (path, line[:60]))
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(16)):
        raise FigureError("%s does not list chains 0 to 15" % path)
    return lengths


def read_signoff(path, level):
    """Give the drop of each rail, in percent and mV, and the power where the report has it."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise FigureError("%s is not JSON (%s)" % (path, error))
    if not isinstance(report, dict) or report.get("name") != level:
        raise FigureError("%s is not a sign-off report of %s" % (path, level))
    # Take only a whole run, because a run of some checks alone leaves the
    # slices' currents out of the top's drop
    if report.get("not_run"):
        raise FigureError("%s is a run of some checks alone (%d not run), whose drop is not comparable"
                          % (path, len(report["not_run"])))
    ir = (report.get("checks") or {}).get("ir")
    if not isinstance(ir, dict):
        raise FigureError("%s has no ir check (verdict %s)" % (path, report.get("verdict")))
    rails = {}
    for item in ir.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^%s %% \(at most %s\), %s mV" % (NUMBER, NUMBER, NUMBER), item.get("text") or "")
        if not match:
            raise FigureError("%s: unread drop of %s: %r" % (path, name, item.get("text")))
        rails[name[len("drop/"):]] = tuple(float(value) for value in match.groups())
    if sorted(rails) != ["VDD", "VSS"]:
        raise FigureError("%s gives drops of %s, not of VDD and VSS" % (path, sorted(rails)))
    power = (report.get("figures") or {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    if not isinstance(power, (int, float)) or "power" not in (report.get("checks") or {}):
        raise FigureError("%s has no power check and figure" % path)
    return {"rails": rails, "power": power, "verdict": report.get("verdict")}


def span(low, high):
    return "%.1f ps" % low if abs(high - low) < 0.05 else "%.1f to %.1f ps" % (low, high)


def signed(value):
    return "%+.1f" % value


def grid_table(header, rows):
    """Write an rst grid-free simple table with the widths that its cells need."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", default="build/checks", help="the folder of the project checks' outputs")
    parser.add_argument("--def", dest="top_def", default="build/omu_top/final.def", help="the top's routed DEF")
    parser.add_argument("--slice-chains", default="build/omu_slice/reports/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/omu_top/reports/scan_chains.txt")
    parser.add_argument("--slice-report", default="build/signoff/omu_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/omu_top/report.json")
    parser.add_argument("--checks-run", required=True, help="the run that the check outputs come from")
    parser.add_argument("--signoff-run", help="the run that the sign-off reports come from")
    parser.add_argument("--no-signoff", action="store_true",
                        help="write the drop include without sign-off figures, where no whole run is at hand")
    parser.add_argument("--out-dir", default="doc/generated", help="the folder of the includes")
    args = parser.parse_args()

    # Read every input first, so that a missing one writes nothing
    print("integration_figures: reading %s, %s and the sign-off reports" % (args.checks, args.top_def))
    timing = read_flat_timing(args.checks)
    clock = read_flat_clock(args.checks)
    latency = read_link_latency(args.checks)
    placement = read_placement(args.top_def)
    slice_chains = read_chains(args.slice_chains)
    top_chains = read_chains(args.top_chains)
    if args.no_signoff:
        levels = None
    elif not args.signoff_run:
        raise FigureError("name the sign-off run with --signoff-run, or give --no-signoff")
    else:
        levels = {"omu_slice": read_signoff(args.slice_report, "omu_slice"),
                  "omu_top": read_signoff(args.top_report, "omu_top")}

    sections = {}

    # Latency and clock of each slice position
    lines = sections.setdefault("slices", [])
    lines += ["Each slice's links and clock, from %s:" % args.checks_run, ""]
    rows = []
    for slice_name in SLICES:
        x, y, orient = placement[slice_name]
        request, response, query, reset = latency[slice_name]
        part = clock["parts"][slice_name]
        rows.append(["``%s``" % slice_name, "%.3f, %.2f (%s)" % (x, y, orient), str(request), str(response),
                     str(query), str(reset), "%.1f" % part["entry"], "%.1f" % part["latest"]])
    lines += grid_table(["Slice", "Origin (um), orientation", "Request (cycles)", "Response (cycles)",
                         "Query in slice (cycles)", "Reset release (cycles)", "Clock at pin (ps)",
                         "Latest sink (ps)"], rows)
    lines.append("")

    # Flat slack of each slice position, by mode
    for mode in MODES:
        lines += ["Worst flat slack in %s mode, in ps, from %s. Each cell gives the paths that end in the slice, "
                  "then the paths through its link pins:" % (mode, args.checks_run), ""]
        rows = []
        for slice_name in SLICES:
            row = ["``%s``" % slice_name]
            for side in ["setup", "hold"]:
                for corner in CORNERS:
                    entry = timing[(mode, corner, slice_name)]
                    row.append("%s / %s" % (signed(entry[side]), signed(entry["crossing_" + side])))
            rows.append(row)
        for part, name in (("top", "top logic"), ("ports", "top ports")):
            row = [name]
            for side in ["setup", "hold"]:
                for corner in CORNERS:
                    row.append(signed(timing[(mode, corner, part)][side]))
            rows.append(row)
        lines += grid_table(["Part", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast"], rows)
        lines.append("")

    # Clock figures over both levels
    lines = sections.setdefault("clock", [])
    top = clock["parts"]["top"]
    entries = [clock["parts"][name]["entry"] for name in SLICES]
    insides = [clock["parts"][name]["inside"] for name in SLICES]
    lines += ["Clock of both levels at the slow corner, from %s:" % args.checks_run, ""]
    lines += grid_table(["Figure", "Measured", "Limit"], [
        ["insertion delay, ``clk`` to the latest sink", "%.1f ps" % clock["insertion"], "600 ps"],
        ["earliest sink", "%.1f ps" % clock["earliest"], ""],
        ["skew over every flop and SRAM clock pin", "%.1f ps" % clock["skew"], "100 ps"],
        ["``clk`` to the slice clock pins", span(min(entries), max(entries)), ""],
        ["inside each slice, to its latest sink", span(min(insides), max(insides)), ""],
        ["the top's own registers", span(top["earliest"], top["latest"]), ""],
    ])
    lines.append("")

    # Scan chains, grouped by the lengths of their segments
    lines = sections.setdefault("scan", [])
    groups = {}
    for chain in range(16):
        groups.setdefault((slice_chains[chain], top_chains[chain]), []).append(chain)
    lines += ["Scan chains of the routed levels, from %s and %s:" % (args.slice_chains, args.top_chains), ""]
    rows = []
    for (slice_length, top_length), chains in sorted(groups.items()):
        total = 8 * slice_length + top_length
        rows.append([", ".join(str(chain) for chain in chains), str(slice_length), str(top_length), str(total),
                     "%.2f us" % (total * 0.01)])
    lines += grid_table(["Chains", "Flops in each slice", "Flops in the top", "Flops in all", "Shift at 100 MHz"],
                        rows)
    lines.append("")
    lines += ["``scan_en`` in shift mode, from its port with the 2.0 ns budget, over both levels, from %s. The "
              "delays run from the port to the scan enables, clock gate test enables and SRAM chip enables:"
              % args.checks_run, ""]
    rows = []
    for corner in CORNERS:
        scan = timing[("shift", corner, "scan_en")]
        rows.append([corner, "%.1f ps" % scan["longest"], signed(scan["setup"]), "%.1f ps" % scan["shortest"],
                     signed(scan["hold"])])
    lines += grid_table(["Corner", "Settle time", "Setup slack (ps)", "Shortest delay", "Hold slack (ps)"], rows)
    lines.append("")

    # Static drop of each level and rail, added
    lines = sections.setdefault("drop", [])
    if levels is None:
        lines += ["No whole sign-off run was read when this include was written, so it gives no drop or power "
                  "figures.", ""]
    else:
        lines += ["Static drop per rail, from %s:" % args.signoff_run, ""]
        rows = []
        for rail in ["VDD", "VSS"]:
            top_pct, top_limit, top_mv = levels["omu_top"]["rails"][rail]
            slice_pct, slice_limit, slice_mv = levels["omu_slice"]["rails"][rail]
            rows.append([rail, "%.2f%% (%.1f mV)" % (top_pct, top_mv), "%.2f%%" % top_limit,
                         "%.2f%% (%.1f mV)" % (slice_pct, slice_mv), "%.2f%%" % slice_limit,
                         "%.2f%%" % (top_pct + slice_pct), "2.50%"])
        lines += grid_table(["Rail", "Top, to the slice pins", "Top's share", "Inside a slice", "Slice's share",
                             "Added", "Limit"], rows)
        lines.append("")
        lines += ["Power of the sustained workload at the typical corner in those runs: %.1f mW for the whole of "
                  "``omu_top`` and %.1f mW for one ``omu_slice``." % (levels["omu_top"]["power"],
                                                                       levels["omu_slice"]["power"]), ""]

    # Write one include a section
    for name, lines in sections.items():
        path = os.path.join(args.out_dir, "integration_%s.inc" % name)
        header = [".. Generated by scripts/integration_figures.py from the project checks' outputs, the flow's",
                  "   reports and the sign-off reports. Rerun it rather than editing this file.", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(header + lines).rstrip() + "\n")
        print("integration_figures: wrote %s" % path)


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        print("integration_figures: FAIL, %s" % error)
        sys.exit(1)
