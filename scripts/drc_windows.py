#!/usr/bin/env python3
"""Windows that sign-off's DRC runs covered"""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def window_boxes(folder):
    """Return the centre of every window GDS of one sign-off output, in
    steps of 2 um, which tells apart windows 10 um apart. A window holds the die's shapes clipped to the window
    and its margin, but for layers that span the die, so the centre is the
    median centre of the layers whose shapes fit in 20 um."""
    boxes = set()
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        centres = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty() or box.width() > 20 or box.height() > 20:
                continue
            centres.append((box.center().x, box.center().y))
        if not centres:
            print(f"drc_windows: no layer of {path} lies inside a window", file=sys.stderr)
            sys.exit(1)
        xs = sorted(x for x, _ in centres)
        ys = sorted(y for _, y in centres)
        boxes.add((round(xs[len(xs) // 2] / 2.0, 0), round(ys[len(ys) // 2] / 2.0, 0)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    args = parser.parse_args()

    union = set()
    for folder in args.runs:
        boxes = window_boxes(folder)
        if not boxes:
            print(f"drc_windows: no window GDS in {folder}", file=sys.stderr)
            sys.exit(1)
        new = boxes - union
        union |= boxes
        print(f"drc_windows: {folder}: {len(boxes)} windows, {len(new)} not in the runs before, {len(union)} in all")
    print(f"drc_windows: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
