#!/usr/bin/env python3
"""SRAM clock pins that toggle in a window"""

import argparse
import re
import sys

SRAM_CLOCKS = {"fakeram_256x128": ("clk",), "fakeregfile_128x64": ("wclk", "rclk")}
CLOCK_PORTS = ("core_clk", "cfg_clk")
MACRO = re.compile(r"^\s*(fake\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
ENTRY = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_macros(path):
    """Instance and view of every SRAM in the netlist"""
    with open(path) as handle:
        text = handle.read()
    return [(unescape(name), master) for master, name in MACRO.findall(text)]


def read_toggles(path, scope, instances):
    """Toggle counts of the scope's ports and of the given instances' pins"""
    ports = {}
    pins = {name: {} for name in instances}
    stack = []
    duration = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line in ("(SAIFILE", "(NET", "(PORT"):
                stack.append(None)
            elif line == ")":
                stack.pop()
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            else:
                match = ENTRY.match(line)
                if not match:
                    continue
                levels = [level for level in stack if level]
                if levels[:len(scope)] != scope:
                    continue
                name, toggles = unescape(match.group(1)), int(match.group(2))
                if len(levels) == len(scope):
                    ports[name] = toggles
                elif len(levels) == len(scope) + 1 and levels[-1] in pins:
                    pins[levels[-1]][name] = toggles
    return duration, ports, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("activity", help="pin activity of the window, as saif_pins.py writes it")
    parser.add_argument("--scope", default="pucch_det_tb/dut")
    args = parser.parse_args()

    # SRAMs by their views
    print(f"sram_clocks: reading {args.netlist}")
    macros = read_macros(args.netlist)
    unknown = sorted({master for _, master in macros if master not in SRAM_CLOCKS})
    if unknown:
        sys.exit(f"sram_clocks: FAIL, no clock pins known for the view {', '.join(unknown)}")
    absent = [master for master in SRAM_CLOCKS if all(view != master for _, view in macros)]
    if absent:
        sys.exit(f"sram_clocks: FAIL, the netlist has no {', '.join(absent)}")
    clocks = [(name, pin) for name, master in macros for pin in SRAM_CLOCKS[master]]
    print(f"sram_clocks: {len(macros)} SRAMs with {len(clocks)} clock pins")

    # the window's toggles
    print(f"sram_clocks: reading {args.activity}")
    duration, ports, pins = read_toggles(args.activity, args.scope.split("/"), {name for name, _ in macros})
    if not duration:
        sys.exit(f"sram_clocks: FAIL, {args.activity} has no duration")
    for port in CLOCK_PORTS:
        if not ports.get(port):
            sys.exit(f"sram_clocks: FAIL, {port} does not toggle in {args.activity}")
    print("sram_clocks: " + ", ".join(f"{port} {ports[port]} toggles" for port in CLOCK_PORTS)
          + f" in {duration / 1e3:,.0f} ns")

    # Every SRAM clock pin must be listed and still.
    failures = 0
    for name, pin in clocks:
        toggles = pins[name].get(pin)
        if toggles is None:
            print(f"sram_clocks: FAIL {name}/{pin} is not in the activity")
            failures += 1
        elif toggles:
            print(f"sram_clocks: FAIL {name}/{pin} toggles {toggles} times")
            failures += 1
        else:
            print(f"sram_clocks: ok   {name}/{pin} does not toggle")
    if failures:
        sys.exit(f"sram_clocks: FAIL, {failures} of the {len(clocks)} SRAM clock pins toggle or have no activity")
    print(f"sram_clocks: PASS, none of the {len(clocks)} SRAM clock pins toggles")


if __name__ == "__main__":
    main()
