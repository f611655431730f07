#!/usr/bin/env python3
"""One spare cell taken out of a DEF"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF, rewritten in place")
    parser.add_argument("instance", nargs="?", help="spare to remove, else the first buffer_0")
    args = parser.parse_args()

    # Names are compared without their escapes, since DEF escapes brackets.
    wanted = args.instance.replace("\\", "") if args.instance else None
    target = None
    section = None
    removed_pins = 0
    temporary = args.def_file + ".remove_spare"
    with open(args.def_file) as source, open(temporary, "w") as result:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "END"):
                section = words[0] if words[0] != "END" else None
                if words[0] == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - 1} ;\n"

            # drop the component
            elif section == "COMPONENTS" and target is None and words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                if name == wanted or (wanted is None and name.startswith("spare_") and name.endswith("_buffer_0")):
                    target = (name, words[1], words[2])
                    if not line.rstrip().endswith(";"):
                        sys.exit(f"remove_spare: {name} spans lines, which is not handled")
                    continue

            # drop its pins from the nets
            elif section == "NETS" and target and target[1] in line:
                line, count = re.subn(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(target[1]), "", line)
                removed_pins += count
            result.write(line)

    if target is None:
        os.remove(temporary)
        sys.exit(f"remove_spare: no {wanted or 'spare buffer_0'} in {args.def_file}")
    os.replace(temporary, args.def_file)
    print(f"remove_spare: {target[0]} ({target[2]}) removed from {args.def_file} with {removed_pins} net pins")


if __name__ == "__main__":
    main()
