#!/usr/bin/env python3
"""A shape added on a base layer of a GDS"""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS, rewritten in place")
    parser.add_argument("--layer", default="2/0", help="layer/datatype, fin by default")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.layer(number, datatype)
    top.shapes(index).insert(kdb.Box(0, 0, 100, 100))
    layout.write(args.gds)
    print(f"add_base_shape: a 100 x 100 box on {args.layer} of {top.name} in {args.gds}")


if __name__ == "__main__":
    main()
