#!/usr/bin/env python3
"""Routed DEF with one spare module taken out"""

import argparse
import re
import sys

EDITED_SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS", "GROUPS")


def section_entries(source, path):
    """Give the text of each entry of the open section, then None with its END line."""
    lines = []
    for line in source:
        if not lines and line.strip().startswith("END "):
            yield None, line
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines), None
            lines = []
    raise ValueError("%s: a section has no END line" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--module", required=True, help="the module's name prefix, such as spare_top_st3s")
    args = parser.parse_args()
    prefix = re.escape(args.module + "_")
    connection = re.compile(r"\( %s\S+ \S+ \) ?" % prefix)
    member = re.compile(r"(?<=\s)%s\S+ ?" % prefix)
    print("cut_spare_module: taking the cells %s_* out of %s" % (args.module, args.source))
    taken = 0
    dropped = 0

    # Copy the DEF, leaving the module's cells out of components, groups and net connections
    try:
        with open(args.source) as source, open(args.copy, "w") as copy:
            for line in source:
                words = line.split()
                if not words or words[0] not in EDITED_SECTIONS:
                    copy.write(line)
                    continue
                kept = []
                for text, end in section_entries(source, args.source):
                    if end is not None:
                        break
                    if words[0] == "COMPONENTS" and re.match(r"\s*- %s" % prefix, text):
                        taken += 1
                        continue
                    if words[0] == "GROUPS":
                        text = member.sub("", text)
                    elif words[0] in ("NETS", "SPECIALNETS"):
                        cut = connection.sub("", text)

                        # Drop a net whose only connections were the module's
                        if cut != text and "(" not in re.split(r"\s\+\s|;", cut, 1)[0]:
                            dropped += 1
                            continue
                        text = cut
                    kept.append(text)
                copy.write("%s %d ;\n" % (words[0], len(kept)))
                copy.writelines(kept)
                copy.write(end)
    except (OSError, ValueError) as error:
        print("cut_spare_module: FAIL, %s" % error)
        return 1
    if taken == 0:
        print("cut_spare_module: FAIL, %s has no cell named %s_*" % (args.source, args.module))
        return 1
    print("cut_spare_module: wrote %s without the %d cells of %s, %d nets dropped with them" % (
        args.copy, taken, args.module, dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
