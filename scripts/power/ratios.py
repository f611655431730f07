#!/usr/bin/env python3
"""Idle and partial-load power against full load"""

import argparse
import json
import re
import sys

LIMITS = {"idle": 15.0, "partial": 25.0}
BLOCK_LIMITS = {"idle": 15.0, "partial": None}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MACRO_GROUP = "Macro"
MAX_UNANNOTATED_PCT = 0.5


def read_run(prefix):
    """Standard-cell and SRAM power in mW, and the share of pins without activity"""
    with open(prefix + ".json") as handle:
        groups = json.load(handle)
    with open(prefix + ".annotation") as handle:
        counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", handle.read(), re.M)}
    if not counts:
        raise ValueError("no annotation counts")
    unannotated = 100.0 * counts.get("unannotated", 0) / sum(counts.values())

    # A group left out of the report fails rather than counting as zero.
    power = {}
    for group in CELL_GROUPS + (MACRO_GROUP,):
        if not isinstance(groups.get(group), dict) or "total" not in groups[group]:
            raise ValueError(f"no total of the {group} group in {prefix}.json")
        power[group] = 1e3 * float(groups[group]["total"])
    cells = {group: power[group] for group in CELL_GROUPS}
    cells["total"] = sum(cells.values())
    cells["macros"] = power[MACRO_GROUP]
    cells["block"] = cells["total"] + cells["macros"]
    cells["unannotated"] = unannotated
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report prefix of the full-load run")
    parser.add_argument("--partial", required=True, help="report prefix of the partial-load run")
    parser.add_argument("--idle", required=True, help="report prefix of the idle run")
    parser.add_argument("--summary", help="file for the table")
    parser.add_argument("--label", default="", help="first line of the table, naming the inputs")
    args = parser.parse_args()

    runs = {}
    failures = []
    for name, prefix in (("full", args.full), ("partial", args.partial), ("idle", args.idle)):
        try:
            runs[name] = read_run(prefix)
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"ratios: FAIL, no usable report for {name} at {prefix}: {error}")
        if runs[name]["unannotated"] > MAX_UNANNOTATED_PCT:
            failures.append(f"{name} has {runs[name]['unannotated']:.2f}% of its pins without activity")

    # SRAM leakage alone is above zero, so no SRAM power means the views were not read.
    for name, cells in runs.items():
        if cells["macros"] <= 0:
            sys.exit(f"ratios: FAIL, the {name} run shows no SRAM power")

    # table of the three runs in mW, standard cells, SRAMs and the block
    lines = [args.label] if args.label else []
    lines.append("power in mW at the typical corner, standard cells by group, the SRAMs, and the block with both")
    lines += [f"{'run':8} {'sequential':>11} {'combinational':>14} {'clock':>8} {'cells':>8} {'share':>7} "
              f"{'SRAMs':>8} {'block':>8} {'share':>7}"]
    full = runs["full"]["total"]
    if full <= 0:
        sys.exit("ratios: FAIL, the full-load run shows no standard-cell power")
    full_block = runs["full"]["block"]
    for name, cells in runs.items():
        share = 100.0 * cells["total"] / full
        block_share = 100.0 * cells["block"] / full_block
        lines.append(f"{name:8} {cells['Sequential']:11.3f} {cells['Combinational']:14.3f} {cells['Clock']:8.3f} "
                     f"{cells['total']:8.3f} {share:6.1f}% {cells['macros']:8.3f} {cells['block']:8.3f} "
                     f"{block_share:6.1f}%")
    for line in lines:
        print(f"ratios: {line}")

    # standard cells alone
    for name, limit in LIMITS.items():
        share = 100.0 * runs[name]["total"] / full
        verdict = "ok" if share <= limit else "FAIL"
        print(f"ratios: {verdict:4} {name} is {share:.1f}% of full load, allowed {limit:g}%")
        lines.append(f"{name} over full: {share:.1f}%, allowed {limit:g}%")
        if share > limit:
            failures.append(f"{name} is {share:.1f}% of full load")

    # standard cells and SRAMs together
    for name, limit in BLOCK_LIMITS.items():
        share = 100.0 * runs[name]["block"] / full_block
        if limit is None:
            print(f"ratios: info {name} with SRAMs is {share:.1f}% of full load with SRAMs, no limit")
            lines.append(f"{name} with SRAMs over full with SRAMs: {share:.1f}%, no limit")
            continue
        verdict = "ok" if share <= limit else "FAIL"
        print(f"ratios: {verdict:4} {name} with SRAMs is {share:.1f}% of full load with SRAMs, allowed {limit:g}%")
        lines.append(f"{name} with SRAMs over full with SRAMs: {share:.1f}%, allowed {limit:g}%")
        if share > limit:
            failures.append(f"{name} with SRAMs is {share:.1f}% of full load with SRAMs")

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        print("ratios: FAIL, " + "; ".join(failures))
        sys.exit(1)
    print("ratios: PASS")


if __name__ == "__main__":
    main()
