#!/usr/bin/env python3
"""Free spare cells near a change"""

import argparse
import collections
import sys

from check_spares import InputError, centre, parse_spares, read_def, read_lef, read_table

REACH = 30.0


def near_cells(path):
    names = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words and words[0] == "near":
            names += words[1:]
    if not names:
        raise InputError(f"{path} has no near line")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--table", required=True, help="contents of one island (csv)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--changes", required=True, help="change list, whose near line names the cells")
    parser.add_argument("--used", help="spares that an earlier change took, one a line")
    args = parser.parse_args()

    roles = read_table(args.table)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    problems = []
    islands = parse_spares(components, roles, problems)
    if problems:
        raise InputError("; ".join(problems[:3]))
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}

    # the cells that the change rewires
    points = []
    for name in near_cells(args.changes):
        if name not in components:
            raise InputError(f"{name} of the change list is not in {args.def_file}")
        x, y = centre(components[name], macros)
        points.append((x / units, y / units))
    print(f"spare count: {len(points)} cells of the change, spares within {REACH:.0f} um of any of them")

    # count the free spares of each role by island
    counts = collections.OrderedDict()
    for island in sorted(islands):
        for (role, index), name in sorted(islands[island].items()):
            x, y = centre(components[name], macros)
            x, y = x / units, y / units
            distance = min(((x - px) ** 2 + (y - py) ** 2) ** 0.5 for px, py in points)
            if distance > REACH or name in used:
                continue
            counts.setdefault(island, collections.Counter())[role] += 1
    if not counts:
        print("spare count: FAIL, no free spare within reach")
        return 1
    role_names = list(roles)
    widths = [max(len(role), 3) for role in role_names]
    print(f"{'island':<8} " + " ".join(f"{role:>{width}}" for role, width in zip(role_names, widths)))
    total = collections.Counter()
    for island, count in counts.items():
        print(f"{island:<8} " + " ".join(f"{count[role]:{width}d}" for role, width in zip(role_names, widths)))
        total.update(count)
    print(f"{'total':<8} " + " ".join(f"{total[role]:{width}d}" for role, width in zip(role_names, widths)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"spare count: FAIL, {error}")
        sys.exit(1)
