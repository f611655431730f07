#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z_][A-Za-z0-9_]*)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def setting(name):
    """A flow setting from the environment, else from flow/config.mk"""
    if os.environ.get(name):
        return os.environ[name]
    root = Path(__file__).resolve().parent.parent
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(root), "-f", "flow/config.mk",
                             f"--eval=show: ; @echo $({name})", "show"], capture_output=True, text=True)
    return result.stdout.strip()


def masters(path):
    """Master of every instance in a Verilog netlist or a DEF"""
    found = collections.Counter()
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        found[match.group(1)] += 1
        else:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    found[match.group(1)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=None,
                        help="largest SLVT share allowed, SLVT_MAX_PCT of the flow by default")
    args = parser.parse_args()
    limit = args.max_pct
    if limit is None:
        if not setting("SLVT_MAX_PCT"):
            sys.exit("vt_share: FAIL, no limit given and SLVT_MAX_PCT is not set")
        limit = float(setting("SLVT_MAX_PCT"))

    if not os.path.isfile(args.netlist):
        sys.exit(f"vt_share: FAIL, {args.netlist} does not exist")
    print(f"vt_share: reading {args.netlist}")
    found = masters(args.netlist)

    # sort standard cells by flavour, leaving out macros and physical cells
    counts = collections.Counter()
    others = collections.Counter()
    for master, number in found.items():
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL):
            counts[FLAVOURS[match.group(1)]] += number
        elif not match:
            others[master] += number
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: FAIL, no standard cells found")

    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavour]:
            print(f"vt_share: {flavour:5} {counts[flavour]:8d} cells  {100.0 * counts[flavour] / total:5.1f}%")
    if others:
        listed = ", ".join(f"{name} x{number}" for name, number in sorted(others.items()))
        print(f"vt_share: not counted: {listed}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT is {share:.1f}% of {total} standard cells, allowed {limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
