#!/usr/bin/env python3
# Windows of the spare-cell islands that DRC drew

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

WINDOW = 10.0
COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def window(x, y):
    return (int(x // WINDOW), int(y // WINDOW))


def main():
    parser = argparse.ArgumentParser(description="Count the 10 um windows that hold spare cells, and those that DRC drew")
    parser.add_argument("final", help="final DEF")
    parser.add_argument("runs", nargs="*", help="sign-off output folders of DRC runs")
    arguments = parser.parse_args()

    # find the windows of the spare cells, by their origins
    scale = None
    windows = set()
    cells = 0
    with open(arguments.final) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and scale:
                windows.add(window(int(match.group(3)) / scale, int(match.group(4)) / scale))
                cells += 1
    if not cells:
        sys.exit(f"spare_windows: no spare cell in {arguments.final}")
    print(f"spare_windows: {cells} spare cells in {len(windows)} windows of {WINDOW:.0f} um")

    # windows that each DRC run drew, by the centre of its window GDS
    if arguments.runs:
        import drc_windows
        union = set()
        for folder in arguments.runs:
            drawn = {window(2 * x, 2 * y) for x, y in drc_windows.window_boxes(folder)}
            if not drawn:
                sys.exit(f"spare_windows: no window GDS in {folder}")
            union |= drawn
            print(f"spare_windows: {folder}: {len(drawn)} windows drawn, {len(drawn & windows)} with spare cells")
        print(f"spare_windows: all runs: {len(union)} windows drawn, {len(union & windows)} of the {len(windows)} "
              "with spare cells")


if __name__ == "__main__":
    main()
