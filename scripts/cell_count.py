#!/usr/bin/env python3
"""Cell count of a netlist"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}


def count(path):
    kinds = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                kinds[match.group(1)] += 1
    return kinds


def main():
    kinds = count(sys.argv[1])
    macros = sum(n for cell, n in kinds.items() if cell.startswith("fake"))
    taps = sum(n for cell, n in kinds.items() if cell.startswith("TAPCELL"))
    cells = sum(kinds.values()) - macros - taps
    registers = sum(n for cell, n in kinds.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in kinds.items() if cell.startswith("ICG"))
    slvt = sum(n for cell, n in kinds.items() if cell.endswith("_SL"))
    print(f"cells {cells}")
    print(f"registers {registers}")
    print(f"clock_gates {gates}")
    print(f"macros {macros}")
    print(f"slvt_pct {100.0 * slvt / max(cells, 1):.1f}")


if __name__ == "__main__":
    main()
