#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(lines):
    text = "".join(lines)
    head = text.split(" + ", 1)[0]
    return sorted(PIN.findall(head))


def net_entries(path):
    """Yield (name, lines) for each entry of the NETS section, and (None, line) for every other line"""
    inside = False
    name, lines = None, []
    with open(path) as handle:
        for line in handle:
            if not inside:
                yield None, line
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if lines:
                    sys.exit(f"def splice: FAIL, the last net of {path} has no end")
                inside = False
                yield None, line
                continue
            if name is None:
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"def splice: FAIL, line not understood in NETS of {path}: {line.strip()}")
                name = match.group(1)
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield name, lines
                name, lines = None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    routed = {}
    for name, lines in net_entries(args.routed):
        if name in names:
            routed[name] = lines
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"def splice: FAIL, {len(missing)} nets are not in NETS of {args.routed}, such as {missing[0]}")

    replaced = set()
    with open(args.out, "w") as out:
        for name, lines in net_entries(args.base):
            if name is None:
                out.write(lines)
            elif name in routed:
                if connections(lines) != connections(routed[name]) or not connections(lines):
                    sys.exit(f"def splice: FAIL, net {name} connects other pins in {args.routed}")
                out.writelines(routed[name])
                replaced.add(name)
            else:
                out.writelines(lines)
    unreplaced = sorted(names - replaced)
    if unreplaced:
        sys.exit(f"def splice: FAIL, {len(unreplaced)} nets are not in NETS of {args.base}, such as {unreplaced[0]}")
    print(f"def splice: {len(replaced)} nets of {args.routed} spliced into {args.out}")


if __name__ == "__main__":
    main()
