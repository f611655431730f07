#!/usr/bin/env python3
"""Pin activity of a run with every clock gate held open"""

import argparse
import re
import sys

from analysis import Design, read_outputs, unescape

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libs", help="Liberty files of the cells and SRAMs, space separated")
    parser.add_argument("activity", help="pin activity of the run")
    parser.add_argument("output", help="pin activity with the gates open")
    parser.add_argument("--scope-depth", type=int, default=2)
    args = parser.parse_args()

    design = Design(args.netlist, read_outputs(args.libs.split()))
    gated = design.gated_nets()
    clock_pins = {(name, pin) for name, pins in design.pins.items() for pin, net in pins.items() if net in gated}
    enables = {(name, "ENA") for name, master in design.master.items() if master.startswith("ICG")}
    print(f"open_gates: {len(gated)} nets and {len(clock_pins)} pins behind {len(enables)} clock gates")

    # Pins on a gated net take the figures of their clock port, and the
    # gates' enables are held at 1.
    stack = []
    ports = {}
    duration = None
    changed = {"clock pins": set(), "gate enables": set()}
    with open(args.activity) as source, open(args.output, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text in ("(SAIFILE", "(NET", "(PORT"):
                stack.append(None)
            elif text == ")":
                stack.pop()
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            else:
                match = ENTRY.match(text)
                levels = [level for level in stack if level]
                if match and len(levels) == args.scope_depth:
                    ports[unescape(match.group(1))] = match.group(2, 3, 4, 5)
                elif match and len(levels) == args.scope_depth + 1:
                    instance, pin = levels[-1], unescape(match.group(1))
                    net = design.pins.get(instance, {}).get(pin)
                    if net in gated:
                        if gated[net] not in ports:
                            sys.exit(f"open_gates: FAIL, no activity of the clock port {gated[net]}")
                        t0, t1, tx, tc = ports[gated[net]]
                        line = f"({match.group(1)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n"
                        changed["clock pins"].add((instance, pin))
                    elif pin == "ENA" and design.master.get(instance, "").startswith("ICG"):
                        line = f"({match.group(1)} (T0 0) (T1 {duration}) (TX 0) (TC 0))\n"
                        changed["gate enables"].add((instance, pin))
            target.write(line)
    for kind, expected in (("clock pins", clock_pins), ("gate enables", enables)):
        if changed[kind] != expected:
            sys.exit(f"open_gates: FAIL, {len(changed[kind] & expected)} of the {len(expected)} {kind} "
                     f"behind the gates have activity in {args.activity}")
    print(f"open_gates: {len(clock_pins)} clock pins and {len(enables)} gate enables changed, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
