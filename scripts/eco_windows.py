#!/usr/bin/env python3
"""10 um windows that hold an ECO's cells or wires, and those that DRC drew"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

WINDOW = 10.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Return the scale, the cells (name: (master, x, y)) and each net's routing text."""
    cells = {}
    nets = {}
    scale = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                tokens = text.split()
                if "PLACED" in tokens or "FIXED" in tokens:
                    at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                    cells[tokens[1]] = (tokens[2], float(tokens[at + 2]), float(tokens[at + 3]))
            else:
                tokens = text.split(None, 2)
                routed = text.find("+ ROUTED")
                nets[tokens[1]] = text[routed:] if routed >= 0 else ""
    if scale is None:
        sys.exit(f"eco_windows: {path} gives no UNITS")
    return scale, cells, nets


def route_points(text):
    points = []
    last = None
    for x, y in POINT.findall(text):
        if last is None and (x == "*" or y == "*"):
            continue
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return points


def window(x, y):
    return (int(x // WINDOW), int(y // WINDOW))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the ECO's start")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("runs", nargs="*", help="sign-off output folders of DRC runs")
    arguments = parser.parse_args()

    scale, start_cells, start_nets = read_def(arguments.start)
    _, final_cells, final_nets = read_def(arguments.final)
    print(f"eco_windows: {len(start_cells)} cells in {arguments.start}, {len(final_cells)} in {arguments.final}")

    # cells that are new or have another master, by their origin
    cell_windows = set()
    patch_windows = set()
    changed_cells = 0
    patch_cells = 0
    for name, (master, x, y) in final_cells.items():
        if re.match(r"(FILLER|DECAP)", master):
            continue
        if name not in start_cells or start_cells[name][0] != master:
            changed_cells += 1
            cell_windows.add(window(x / scale, y / scale))
            # the patch's own cells: its logic, its inverters and its flops
            if name.startswith("eco_") or (name not in start_cells and master.startswith("SDFH")):
                patch_cells += 1
                patch_windows.add(window(x / scale, y / scale))

    # nets whose wiring differs, by every point of their new wiring
    wire_windows = set()
    changed_nets = 0
    for name, text in final_nets.items():
        if start_nets.get(name) == text:
            continue
        changed_nets += 1
        for x, y in route_points(text):
            wire_windows.add(window(x / scale, y / scale))
    eco = cell_windows | wire_windows
    print(f"eco_windows: {changed_cells} new or changed cells in {len(cell_windows)} windows, "
          f"{changed_nets} new or rerouted nets in {len(wire_windows)} windows, {len(eco)} windows in all")
    print(f"eco_windows: the patch's own {patch_cells} cells lie in {len(patch_windows)} windows")

    # windows that each DRC run drew, by the centre of its window GDS
    if arguments.runs:
        import drc_windows
        union = set()
        for folder in arguments.runs:
            drawn = {window(2 * x, 2 * y) for x, y in drc_windows.window_boxes(folder)}
            union |= drawn
            print(f"eco_windows: {folder}: {len(drawn)} windows drawn, {len(drawn & eco)} of them hold the ECO, "
                  f"{len(drawn & patch_windows)} the patch's own cells")
        print(f"eco_windows: all runs: {len(union)} windows drawn, {len(union & eco)} of the ECO's {len(eco)}, "
              f"{len(union & patch_windows)} of the {len(patch_windows)} with the patch's own cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
