#!/usr/bin/env python3
"""Mask digests of a layout"""

import argparse
import hashlib
import re
import sys

import klayout.db as kdb

METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", text):
        names[(int(number), int(datatype))] = " ".join(name.split())
    return names


def is_metal(name):
    return bool(METAL.match(name.split()[0]))


def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    return "other " + str(shape)


def add(total, text):
    return (total + int.from_bytes(hashlib.sha256(text.encode()).digest(), "big")) % (1 << 256)


def layer_digests(gds):
    """Digest of every layer of the top cell, independent of the file's time stamp and shape order

    A cell's digest on a layer sums the hashes of its own shapes and of each
    placement of a child cell with that child's digest, so a moved, swapped
    or changed cell changes every layer that the cell draws on.
    """
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask digest: FAIL, {gds} has {len(tops)} top cells")
    top = tops[0]
    cache = {}

    def digest(cell_index, layer_index):
        key = (cell_index, layer_index)
        if key in cache:
            return cache[key]
        cell = layout.cell(cell_index)
        total = 0
        for shape in cell.shapes(layer_index).each():
            total = add(total, shape_text(shape))
        for instance in cell.each_inst():
            child = digest(instance.cell_index, layer_index)
            if child == 0:
                continue
            array = instance.cell_inst
            placement = f"{layout.cell(instance.cell_index).name} {array.trans} {array.na} {array.nb} {array.a} {array.b} {child:064x}"
            total = add(total, placement)
        cache[key] = total
        return total

    result = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        value = digest(top.cell_index(), layer_index)
        if value:
            result[(info.layer, info.datatype)] = f"{value:064x}"
    return top.name, result


def component_digest(def_file):
    """Digest of the COMPONENTS section of a DEF, one normalised line per cell"""
    lines = []
    inside = False
    statement = ""
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                lines.append(" ".join(statement.split()))
                statement = ""
    if not inside or not lines:
        sys.exit(f"mask digest: FAIL, no COMPONENTS section in {def_file}")
    lines.sort()
    return len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_digests(path):
    layers = {}
    components = None
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "layer":
            number, datatype = fields[1].split("/")
            layers[(int(number), int(datatype))] = (fields[2], " ".join(fields[3:]))
        elif fields[0] == "components":
            components = (int(fields[1]), fields[2])
        elif fields[0] in ("def_sha256", "top"):
            continue
        else:
            sys.exit(f"mask digest: FAIL, unread line in {path}: {line.strip()}")
    if not layers or components is None:
        sys.exit(f"mask digest: FAIL, {path} holds no layers or no components")
    return layers, components


def write(args):
    if args.expect_def_sha256:
        actual = file_sha256(args.def_file)
        if actual != args.expect_def_sha256:
            sys.exit(f"mask digest: FAIL, {args.def_file} has SHA-256 {actual}, not {args.expect_def_sha256}")
        print(f"mask digest: {args.def_file} has the expected SHA-256")
    names = layer_names(args.lyp)
    print(f"mask digest: reading {args.gds}")
    top, layers = layer_digests(args.gds)
    count, components = component_digest(args.def_file)
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/mask_digest.py write from {args.gds} and {args.def_file}; do not edit.\n")
        out.write(f"top {top}\n")
        out.write(f"def_sha256 {file_sha256(args.def_file)}\n")
        out.write(f"components {count} {components}\n")
        for key in sorted(layers):
            out.write(f"layer {key[0]}/{key[1]} {layers[key]} {names.get(key, 'unnamed')}\n")
    print(f"mask digest: {len(layers)} layers and {count} components written to {args.out}")


def check(args):
    """The start of an ECO: every layer and every component equal to the digests"""
    expected, (count, components) = read_digests(args.digests)
    print(f"mask digest: reading {args.gds}")
    _, layers = layer_digests(args.gds)
    actual_count, actual_components = component_digest(args.def_file)
    failures = []
    if (actual_count, actual_components) != (count, components):
        failures.append(f"components differ ({actual_count} cells, {count} in the digests)")
    for key in sorted(set(expected) | set(layers)):
        name = expected.get(key, ("", "unnamed"))[1]
        if key not in layers:
            failures.append(f"layer {key[0]}/{key[1]} {name} is missing")
        elif key not in expected:
            failures.append(f"layer {key[0]}/{key[1]} is not in the digests")
        elif layers[key] != expected[key][0]:
            failures.append(f"layer {key[0]}/{key[1]} {name} differs")
    for failure in failures:
        print(f"mask digest: {failure}")
    if failures:
        sys.exit(f"mask digest: FAIL, the start differs from {args.digests} in {len(failures)} items")
    print(f"mask digest: PASS, {len(layers)} layers and {count} components equal to {args.digests}")


def mask_list(args):
    """Layers of an ECO's GDS against the digests: base layers equal, metal layers listed"""
    expected, _ = read_digests(args.digests)
    names = layer_names(args.lyp)
    print(f"mask list: reading {args.gds}")
    _, layers = layer_digests(args.gds)
    rows = []
    base_changed = []
    for key in sorted(set(expected) | set(layers)):
        name = expected[key][1] if key in expected else names.get(key, "unnamed")
        kind = "metal" if is_metal(name) else "base"
        if key not in layers:
            state = "removed"
        elif key not in expected:
            state = "added"
        elif layers[key] != expected[key][0]:
            state = "changed"
        else:
            state = "equal"
        rows.append((f"{key[0]}/{key[1]}", name, kind, state))
        if kind == "base" and state != "equal":
            base_changed.append(name)
    with open(args.report, "w") as out:
        out.write(f"{'layer':8} {'name':24} {'kind':6} state\n")
        for row in rows:
            out.write(f"{row[0]:8} {row[1]:24} {row[2]:6} {row[3]}\n")
    changed = [f"{row[1]} ({row[0]})" for row in rows if row[3] != "equal"]
    print(f"mask list: {len(rows)} layers, {len(changed)} changed: " + (", ".join(changed) or "none"))
    if base_changed:
        sys.exit("mask list: FAIL, layers below M1 changed: " + ", ".join(base_changed))
    print(f"mask list: PASS, every layer below M1 equal to {args.digests}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write_parser = commands.add_parser("write")
    write_parser.add_argument("--gds", required=True)
    write_parser.add_argument("--def", dest="def_file", required=True)
    write_parser.add_argument("--lyp", required=True)
    write_parser.add_argument("--expect-def-sha256")
    write_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--gds", required=True)
    check_parser.add_argument("--def", dest="def_file", required=True)
    check_parser.add_argument("--digests", required=True)
    list_parser = commands.add_parser("list")
    list_parser.add_argument("--gds", required=True)
    list_parser.add_argument("--lyp", required=True)
    list_parser.add_argument("--digests", required=True)
    list_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    {"write": write, "check": check, "list": mask_list}[args.command](args)


if __name__ == "__main__":
    main()
