#!/usr/bin/env python3
"""Static drop of both levels added up, per rail"""

import argparse
import json
import math
import re
import sys

FIGURE = "ir_drop_pct"
RAIL_ITEM = "drop/"
RAIL_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % ")


class CheckError(Exception):
    """A report or figure that cannot be read, which fails the check"""


def number(value, where):
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError("%s is not a number (%r)" % (where, value))
    return float(value)


def read_level(path, level):
    """Give a level's worst drop and, where its report gives them, each rail's drop, in percent."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise CheckError("%s is not JSON (%s)" % (path, error))
    if not isinstance(report, dict):
        raise CheckError("%s holds no report" % path)
    if report.get("name") != level:
        raise CheckError("%s is the report of %r, not of %s" % (path, report.get("name"), level))
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("ir"), dict):
        raise CheckError("%s has no ir check; it was not run (verdict %s)" % (path, report.get("verdict")))
    ir = checks["ir"]
    figures = ir.get("figures") if isinstance(ir.get("figures"), dict) else {}
    if FIGURE in figures:
        worst = number(figures[FIGURE], "%s ir figure %s" % (path, FIGURE))
    elif isinstance(report.get("figures"), dict) and FIGURE in report["figures"]:
        worst = number(report["figures"][FIGURE], "%s figure %s" % (path, FIGURE))
    else:
        raise CheckError("%s gives no %s (ir check status %s)" % (path, FIGURE, ir.get("status")))

    # Take each rail's drop from its item's text, which begins with the percentage
    rails = {}
    items = ir.get("items")
    if not isinstance(items, list):
        raise CheckError("%s: the ir check has no list of items" % path)
    for item in items:
        if not isinstance(item, dict) or not isinstance(item.get("name"), str):
            raise CheckError("%s: unread ir item %r" % (path, item))
        if not item["name"].startswith(RAIL_ITEM):
            continue
        match = RAIL_TEXT.match(item.get("text") or "")
        if not match:
            raise CheckError("%s: unread drop of %s: %r" % (path, item["name"], item.get("text")))
        rails[item["name"][len(RAIL_ITEM):]] = float(match.group(1))
    if rails and abs(max(rails.values()) - worst) > 0.01:
        raise CheckError("%s: the worst rail, %.3f%%, differs from %s %.3f" % (path, max(rails.values()), FIGURE, worst))
    return worst, rails or None, ir.get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", dest="slice_report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", dest="top_report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, required=True, help="the specification's drop per rail, percent")
    args = parser.parse_args()

    try:
        print("ir_split: reading %s and %s" % (args.slice_report, args.top_report))
        slice_worst, slice_rails, slice_status = read_level(args.slice_report, "omu_slice")
        top_worst, top_rails, top_status = read_level(args.top_report, "omu_top")
    except CheckError as error:
        print("ir_split: FAIL, %s" % error)
        return 2

    print("ir_split: omu_slice worst drop %.3f%% (its ir check: %s)" % (slice_worst, slice_status))
    print("ir_split: omu_top worst drop %.3f%% (its ir check: %s)" % (top_worst, top_status))
    misses = []
    print("| rail | omu_top (%) | omu_slice (%) | sum (%) | limit (%) |")

    # Add the rails that both reports name; otherwise bound every rail by the worst drops
    if slice_rails and top_rails and set(slice_rails) == set(top_rails):
        worst_total = 0.0
        for rail in sorted(slice_rails):
            total = top_rails[rail] + slice_rails[rail]
            worst_total = max(worst_total, total)
            print("| %s | %.3f | %.3f | %.3f | %.2f |" % (rail, top_rails[rail], slice_rails[rail], total, args.limit))
            if total > args.limit:
                misses.append("%s drops %.3f%% over both levels, more than %.2f%%" % (rail, total, args.limit))
    else:
        total = top_worst + slice_worst
        worst_total = total
        print("| every rail | %.3f | %.3f | %.3f | %.2f |" % (top_worst, slice_worst, total, args.limit))
        print("ir_split: the reports give no drop for each rail alike, so the worst drops bound every rail")
        if total > args.limit:
            misses.append("the worst drops add to %.3f%%, more than %.2f%%" % (total, args.limit))
    print("FIGURE ir_drop_both_levels_pct %.3f" % worst_total)

    for miss in misses:
        print("ir_split: MISS, %s" % miss)
    if misses:
        print("ir_split: FAIL, %d misses" % len(misses))
        return 1
    print("ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
