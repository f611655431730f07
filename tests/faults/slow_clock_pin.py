#!/usr/bin/env python3
"""Slow wire to one clock pin in a SPEF"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="SPEF file, rewritten in place")
    parser.add_argument("instance", help="instance name, without escapes")
    parser.add_argument("pin", help="clock pin of the instance")
    parser.add_argument("--ohms", type=float, default=10000.0, help="resistance of the last segment into the pin")
    args = parser.parse_args()

    # find the instance's index in the name map
    index = None
    with open(args.spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit() and fields[1].replace("\\", "") == args.instance:
                index = fields[0]
                break
    node = f"{index or args.instance}:{args.pin}"
    print(f"slow_clock_pin: {args.instance}/{args.pin} is {node} in {args.spef}")

    # Raise every resistor that ends on the pin in the net that reaches it.
    changed = 0
    in_net = False
    in_res = False
    temporary = args.spef + ".planting"
    with open(args.spef) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                in_net = False
                in_res = False
            elif line.startswith("*I ") and line.split()[1] == node:
                in_net = True
            elif line.startswith("*RES"):
                in_res = in_net
            elif line.startswith("*END"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4 and node in fields[1:3]:
                    print(f"slow_clock_pin: {fields[1]} to {fields[2]}, {fields[3]} ohm raised to {args.ohms:g} ohm")
                    line = f"{fields[0]} {fields[1]} {fields[2]} {args.ohms:g}\n"
                    changed += 1
            target.write(line)
    if not changed:
        os.remove(temporary)
        sys.exit(f"slow_clock_pin: no resistor ends on {node}")
    os.replace(temporary, args.spef)


if __name__ == "__main__":
    main()
