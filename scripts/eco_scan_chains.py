#!/usr/bin/env python3
"""Scan chain report of the functional ECO's layout"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan_shift"))

import chains as scan  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(
        description="Insert the ECO's new scan flops into release 1.1's chain report where the netlist links them")
    parser.add_argument("netlist", type=Path, help="final netlist of the ECO")
    parser.add_argument("source_report", type=Path, help="chain report of release 1.1")
    parser.add_argument("report", type=Path, help="chain report to write")
    arguments = parser.parse_args()

    netlist = scan.Netlist(arguments.netlist.read_text())
    chains = scan.read_report(arguments.source_report)
    listed = {name for chain in chains for name in chain}
    flops = {name for name, cell in netlist.cells.items() if scan.SCAN_FLOP_CELL.match(cell[0])}
    new = flops - listed
    gone = listed - flops
    if gone:
        sys.exit(f"eco_scan_chains: {len(gone)} flops of the report are not in the netlist, for example {sorted(gone)[:3]}")
    print(f"eco_scan_chains: {len(listed)} flops in {arguments.source_report}, {len(new)} new scan flops in {arguments.netlist}")

    # Walk each chain from its scan output back to its scan input. A link
    # that starts at a new flop puts that flop ahead of the one it feeds.
    placed = 0
    result = []
    for index, chain in enumerate(chains):
        order = []
        for name in reversed(chain + [None]):
            net = netlist.cells[name][2].get("SI", "") if name else f"scan_out[{index}]"
            if name:
                order.append(name)
            kind, source, _ = netlist.source(net)
            while kind == "flop" and source in new:
                order.append(source)
                new.discard(source)
                placed += 1
                kind, source, _ = netlist.source(netlist.cells[source][2].get("SI", ""))
        result.append(list(reversed(order)))
    if new:
        sys.exit(f"eco_scan_chains: {len(new)} new scan flops sit on no chain, for example {sorted(new)[:3]}")
    with open(arguments.report, "w") as handle:
        for index, chain in enumerate(result):
            for name in chain:
                handle.write(f"{index} {escaped(name)}\n")
    print(f"eco_scan_chains: {placed} new flops placed on their chains, {sum(len(c) for c in result)} flops "
          f"in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
