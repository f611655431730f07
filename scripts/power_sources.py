#!/usr/bin/env python3
"""Supply feed points of a placed DEF"""

import re
import sys


def supply_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    nets = {}
    for entry in pins.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+SPECIAL", entry)
        if not match:
            continue
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        ox, oy = int(origin.group(1)), int(origin.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = ((ox + int(x0)) / units, (oy + int(y0)) / units, (ox + int(x1)) / units, (oy + int(y1)) / units)
            nets.setdefault(match.group(2), {}).setdefault(layer, []).append(box)
    return nets


def main():
    # Feed each net where its M9 straps cross its M8 straps, as the chip grid
    # above does at the same pitch.
    for net, layers in sorted(supply_pins(sys.argv[1]).items()):
        points = []
        for vertical in sorted(layers.get("M9", [])):
            for horizontal in sorted(layers.get("M8", []), key=lambda box: box[1]):
                x = (vertical[0] + vertical[2]) / 2
                y = (horizontal[1] + horizontal[3]) / 2
                if horizontal[0] <= x <= horizontal[2] and vertical[1] <= y <= vertical[3]:
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
