#!/usr/bin/env python3
"""SRAM clocks free at idle in a power report"""

import argparse
import json
import sys

# What the ten SRAMs drew at idle in run r12, whose SRAM clock pins saw
# every edge (Power analysis of pucch_det, SRAMs). The full-load SRAM power
# of a gated layout is a poor stand-in, because it is small enough that idle
# could still pass with it.
FREE_CLOCKS_MW = 32.624


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power report in JSON, rewritten in place")
    args = parser.parse_args()

    with open(args.report) as handle:
        groups = json.load(handle)
    macros = groups.get("Macro")
    if not isinstance(macros, dict) or not {"internal", "switching", "leakage", "total"} <= set(macros):
        sys.exit(f"idle_sram_power: no Macro group in {args.report}")

    # Raise the internal power, the part that each clock edge adds, and keep the total in step.
    target = FREE_CLOCKS_MW / 1e3
    added = target - macros["total"]
    print(f"idle_sram_power: SRAMs in {args.report} from {1e3 * macros['total']:.3f} mW to {FREE_CLOCKS_MW:.3f} mW")
    macros["internal"] += added
    macros["total"] = target
    if isinstance(groups.get("Total"), dict):
        groups["Total"]["internal"] += added
        groups["Total"]["total"] += added
    with open(args.report, "w") as handle:
        json.dump(groups, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
