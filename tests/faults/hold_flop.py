#!/usr/bin/env python3
"""Output flop that never leaves its start state"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)")
PASS_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"^S?DFF?H\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist, rewritten in place")
    parser.add_argument("port", help="output port whose flop is held")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # driver of every net
    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                drivers[net.strip()] = name

    # walk back from the port through buffers and inverters
    net = args.port
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            sys.exit(f"hold_flop: nothing drives {net}")
        master, pins, start, end = cells[name]
        if FLOP_CELL.match(master):
            break
        if not PASS_CELL.match(master):
            sys.exit(f"hold_flop: {net} comes from {name} ({master}), not from a flop")
        net = pins["A"].strip()
    else:
        sys.exit(f"hold_flop: no flop found behind {args.port}")

    # Feed the flop's own QN back to its D, so that an unknown start stays unknown.
    output = pins["QN"]
    body = re.sub(r"\.D\(\s*(\\\S+ |[^()\s]*)\s*\)", lambda _: f".D({output})", text[start:end], count=1)
    if body == text[start:end]:
        sys.exit(f"hold_flop: {name} has no D pin")
    flop = name.strip().lstrip("\\")
    print(f"hold_flop: {args.port} comes from {flop} ({master}), whose D now takes its own QN {output.strip()}")
    with open(args.netlist, "w") as handle:
        handle.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
