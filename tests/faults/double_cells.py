#!/usr/bin/env python3
"""Every standard cell of a DEF listed twice"""

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF, rewritten in place")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"double_cells: no COMPONENTS in {args.def_file}")
    _, section = text[start + 1:end].split(";", 1)

    # add a twin of each logic cell at the same place
    entries = section.split(";")[:-1]
    twins = []
    for entry in entries:
        match = re.match(r"(\s*-\s+)(\S+)\s+(\S+)", entry)
        if match and "_ASAP7_75t_" in match.group(3) and not match.group(3).startswith(PHYSICAL):
            twins.append(entry[:match.end(1)] + match.group(2) + "_twin" + entry[match.end(2):])
    if not twins:
        sys.exit(f"double_cells: no standard cells in {args.def_file}")
    count = len(entries) + len(twins)
    print(f"double_cells: {len(twins)} standard cells added to the {len(entries)} components of {args.def_file}")
    section = "".join(entry + ";" for entry in entries + twins)
    with open(args.def_file, "w") as handle:
        handle.write(text[:start + 1] + f"COMPONENTS {count} ;" + section + text[end:])


if __name__ == "__main__":
    main()
