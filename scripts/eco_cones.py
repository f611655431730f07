#!/usr/bin/env python3
"""Cone sizes of the functional ECO's patch, by register"""

import argparse
import re
import sys
from collections import defaultdict


def tcl_items(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
    if not match:
        sys.exit("eco_cones: the patch has no list %s" % name)
    items = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if line:
            items.append(re.findall(r"\{([^{}]*)\}|(\S+)", line[1:-1]))
    return [[a or b for a, b in item] for item in items]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch.tcl of the functional ECO")
    arguments = parser.parse_args()
    with open(arguments.patch) as handle:
        text = handle.read()

    # the driver of every new net, and the nets that each new cell reads
    drives = {}
    reads = defaultdict(list)
    outputs = {"Y", "QN", "CON", "SN", "H", "L"}
    for name, pin, net in tcl_items(text, "eco_connections"):
        if pin in outputs:
            drives[net] = name
        else:
            reads[name].append(net)
    for net, source in tcl_items(text, "eco_inverters"):
        drives[net] = net + "_inverter"

    def cone(net):
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            cell = drives.get(current)
            if cell is None or cell in seen:
                continue
            seen.add(cell)
            if cell.endswith("_DFFE_PP_") or cell.endswith("_DFF_P_"):
                continue
            work += reads.get(cell, [])
        return seen

    groups = defaultdict(lambda: [0, set()])
    for name, pin, net in tcl_items(text, "eco_endpoints"):
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[group][0] += 1
        groups[group][1] |= cone(net)
    for name, source in tcl_items(text, "eco_new_flops"):
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[group][0] += 1
        groups[group][1] |= cone(next(net for cell, pin, net in tcl_items(text, "eco_connections")
                                      if cell == name and pin == "D"))
    print("%-58s %9s %11s" % ("registers", "count", "cone cells"))
    for group, (count, cells) in sorted(groups.items()):
        print("%-58s %9d %11d" % (group, count, len(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
