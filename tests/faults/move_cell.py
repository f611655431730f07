#!/usr/bin/env python3
"""One cell of a DEF moved by a site"""

import argparse
import os
import re
import sys

PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF, rewritten in place")
    parser.add_argument("--step", type=int, default=54, help="move in x, DEF units")
    args = parser.parse_args()

    section = None
    moved = None
    temporary = args.def_file + ".move_cell"
    with open(args.def_file) as source, open(temporary, "w") as result:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None

            # move the first logic cell that is placed on one line
            elif (section == "COMPONENTS" and moved is None and words[:1] == ["-"]
                  and not words[1].startswith(("FILLER", "TAP", "PHY"))
                  and not words[2].startswith(("FILLER", "DECAP", "TAPCELL"))):
                match = PLACED.search(line)
                if match and line.rstrip().endswith(";"):
                    x = int(match.group(2)) + args.step
                    line = line[:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )" + line[match.end():]
                    moved = words[1]
            result.write(line)
    if moved is None:
        os.remove(temporary)
        sys.exit("move_cell: no placed cell found")
    os.replace(temporary, args.def_file)
    print(f"move_cell: {moved} moved by {args.step} units in {args.def_file}")


if __name__ == "__main__":
    main()
