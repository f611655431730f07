#!/usr/bin/env python3
"""Exceptions of the frozen comparison, from the ECO's patch"""

import argparse
import re
import sys


def tcl_list(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
    if not match:
        sys.exit("eco_frozen_except: the patch has no list %s" % name)
    return [re.match(r"\s*\{([^\s{}]+)", line).group(1) for line in match.group(1).splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch.tcl of the functional ECO")
    arguments = parser.parse_args()
    with open(arguments.patch) as handle:
        text = handle.read()
    flops = tcl_list(text, "eco_new_flops")
    removed = tcl_list(text, "eco_removed")
    print("# %d new flops, new sinks of the clock tree, and %d swept cells," % (len(flops), len(removed)))
    print("# written by scripts/eco_frozen_except.py from the ECO's patch")
    # The database may escape a register's brackets, so the new flops go in
    # by their register's name with each index as a wildcard.
    patterns = sorted({re.sub(r"\[\d+\]", "*", name) for name in flops})
    print("except = [")
    for name in patterns:
        print('  "%s",' % name)
    for start in range(0, len(removed), 8):
        print("  " + " ".join('"%s",' % name for name in removed[start:start + 8]))
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
