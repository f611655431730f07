#!/usr/bin/env python3
# Outline and pins of two abstract LEFs

import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "END":
                in_port = False
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                numbers = re.findall(r"-?[0-9.]+", line)
                pins[pin]["shapes"].append((layer, tuple(float(number) for number in numbers[:4])))
    if size is None:
        raise SystemExit(f"lef_compare: {path} has no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two abstract LEFs")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    old_size, old_pins = read_abstract(args.old)
    new_size, new_pins = read_abstract(args.new)
    print(f"lef_compare: {args.old} has {len(old_pins)} pins, {args.new} has {len(new_pins)}")
    problems = []
    if old_size != new_size:
        problems.append(f"outline {old_size[0]} x {old_size[1]} um is now {new_size[0]} x {new_size[1]} um")

    # compare every pin by name, direction, use and shapes
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append(f"pin {name} is gone")
            continue
        if name not in old_pins:
            problems.append(f"pin {name} is new")
            continue
        old, new = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                problems.append(f"pin {name} {field} {old[field]} is now {new[field]}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            problems.append(f"pin {name} shapes {sorted(old['shapes'])} are now {sorted(new['shapes'])}")

    for problem in problems:
        print(f"lef_compare: {problem}")
    if problems:
        print(f"lef_compare: FAIL, {len(problems)} differences")
        return 1
    print(f"lef_compare: PASS, outline {new_size[0]} x {new_size[1]} um and {len(new_pins)} pins equal "
          "in name, direction, use, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
