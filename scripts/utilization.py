#!/usr/bin/env python3
"""Utilization of the placed core"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP")


def setting(name):
    """A flow setting from the environment, else from flow/config.mk"""
    if os.environ.get(name):
        return os.environ[name]
    root = Path(__file__).resolve().parent.parent
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(root), "-f", "flow/config.mk",
                             f"--eval=show: ; @echo $({name})", "show"], capture_output=True, text=True)
    return result.stdout.strip()


def read_lef(paths):
    sizes = {}
    site_height = None
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1] if words[0] == "MACRO" else None
                    in_site = words[0] == "SITE"
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and in_site and site_height is None:
                    site_height = float(words[3])
                elif words[0] == "END" and len(words) == 2:
                    macro = None
                    in_site = False
    return sizes, site_height


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + across * step) / units))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    components = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = (int(x) / units, int(y) / units, orient) if status else None
            components.append((name, master, place))
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of a placed stage")
    parser.add_argument("--target", type=float, help="starting utilization in percent, CORE_UTILIZATION by default")
    parser.add_argument("--below", type=float, default=2.0, help="points allowed below the target")
    parser.add_argument("--max", type=float, help="highest utilization in percent, UTILIZATION_MAX by default")
    parser.add_argument("--lef", action="append", help="LEF files, the flow's by default")
    args = parser.parse_args()

    try:
        target = args.target if args.target is not None else float(setting("CORE_UTILIZATION"))
        highest = args.max if args.max is not None else float(setting("UTILIZATION_MAX"))
    except ValueError:
        sys.exit("utilization: FAIL, CORE_UTILIZATION or UTILIZATION_MAX is not set")
    lefs = args.lef or [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"utilization: FAIL, {path} does not exist")

    print(f"utilization: reading {args.def_file}")
    sizes, site_height = read_lef(lefs)
    rows, components = read_def(args.def_file)
    if not rows or not components or site_height is None:
        sys.exit("utilization: FAIL, no rows, components or site in the inputs")

    # add up the cells, taps and macros, each by its LEF size
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    unplaced = 0
    macro_boxes = []
    for name, master, place in components:
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            areas["taps"] += width * height
        elif re.search(r"_ASAP7_75t_", master):
            areas["cells"] += width * height
        else:
            areas["macros"] += width * height
            if place:
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macro_boxes.append((place[0], place[1], place[0] + width, place[1] + height))
        unplaced += place is None
    if unknown:
        sys.exit(f"utilization: FAIL, no LEF size for {', '.join(sorted(unknown))}")

    # The rows stop short of the SRAMs on the north edge, so the macros
    # count into the core's box as well.
    left = min([row[0] for row in rows] + [box[0] for box in macro_boxes])
    bottom = min([row[1] for row in rows] + [box[1] for box in macro_boxes])
    right = max([row[2] for row in rows] + [box[2] for box in macro_boxes])
    top = max([row[1] + site_height for row in rows] + [box[3] for box in macro_boxes])
    core = (right - left) * (top - bottom)
    used = sum(areas.values())
    percent = 100.0 * used / core

    print(f"utilization: core {right - left:.2f} x {top - bottom:.2f} um, {core:.0f} um2")
    print(f"utilization: cells {areas['cells']:.0f} um2, taps {areas['taps']:.0f} um2, macros {areas['macros']:.0f} um2")
    if unplaced:
        print(f"utilization: {unplaced} components are not placed yet and count all the same")
    low = target - args.below
    verdict = "PASS" if low <= percent <= highest else "FAIL"
    print(f"utilization: {verdict}, {percent:.1f}% of the core, plan {target:g}%, allowed {low:g} to {highest:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
