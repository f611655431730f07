#!/usr/bin/env python3
"""Routed DEF to GDS"""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as file:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map. The LEF paths are given
    # in full, because the technology counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"def_to_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: FAIL, {args.def_file} has no cell {args.top}")

    # Empty the cells that the LEF drew, then fill them from the cell layouts.
    masters = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & masters:
        layout.cell(name).clear()
    filled = set()
    for path in args.gds:
        print(f"def_to_gds: merging {path}")
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in filled:
                layout.cell(cell.name).copy_tree(cell)
                filled.add(cell.name)

    # refuse a used cell without layout unless it is allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used & masters - filled
                     if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"def_to_gds: FAIL, no layout for {', '.join(missing)}")
    empty = sorted(used & masters - filled)
    if empty:
        print(f"def_to_gds: left empty: {', '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"def_to_gds: wrote {args.output} with {len(filled)} cell layouts")


if __name__ == "__main__":
    main()
