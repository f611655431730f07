#!/usr/bin/env python3
"""Copy of a layout netlist for equivalence in functional mode"""

import re
import sys

SCAN_FLOP = re.compile(r"(\n\s*SDFH\w+\s+(?:\\\S+|\S+)\s+\()([^;]*?)(\);)", re.S)
TIE_CELL = re.compile(r"\n\s*TIE(HI|LO)\w+\s+(?:\\\S+|\S+)\s+\(\s*\.([HL])\s*\(\s*((?:\\\S+\s)|[^\s)]+)\s*\)\s*\);")


def drop_port(text, port):
    name = re.escape(port)
    width = re.search(r"^\s*output\s+(\[[^\]]*\])?\s*" + name + r"\s*;", text, flags=re.M)
    if not width:
        sys.exit(f"functional_netlist: {port} is no output of this netlist")

    # drop it from the port list of the module header
    end = text.index(");")
    header, body = text[:end], text[end:]
    header, found = re.subn(r"\s*\b" + name + r"\b\s*,", "", header, count=1)
    if not found:
        header = re.sub(r",\s*\b" + name + r"\b", "", header, count=1)

    # turn its declaration into a wire of another name
    wire = "wire " + (width.group(1) + " " if width.group(1) else "") + port + "_dropped;"
    body = body.replace(width.group(0).strip(), wire, 1)
    body = re.sub(r"\b" + name + r"\b(?!_dropped)", port + "_dropped", body)
    return header + body


def tie_open_scan_inputs(text):
    # Before stitching the scan inputs are open. With scan_en held at 0 no
    # flop reads them, so the copy ties them low rather than leave them
    # undriven.
    count = 0

    def tie(match):
        nonlocal count
        if re.search(r"\.SI\s*\(\s*\S", match.group(2)):
            return match.group(0)
        count += 1
        pins = re.sub(r"\.SI\s*\(\s*\)\s*,?", "", match.group(2)).rstrip().rstrip(",")
        return match.group(1) + pins + ",\n    .SI(1'b0)" + match.group(3)

    return SCAN_FLOP.sub(tie, text), count


def tie_cells_to_constants(text):
    # The kit's Liberty gives the tie cells' outputs no function, so the
    # equivalence tool would read a tie-high as undriven. The copy drives
    # each tie net from a constant instead.
    count = 0

    def constant(match):
        nonlocal count
        count += 1
        value = "1'b1" if match.group(1) == "HI" else "1'b0"
        return f"\n  assign {match.group(3).strip()} = {value};"

    return TIE_CELL.sub(constant, text), count


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text = drop_port(text, "scan_out")
    text, tied = tie_open_scan_inputs(text)
    text, constants = tie_cells_to_constants(text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"functional_netlist: wrote {target} without scan_out, {tied} open scan inputs tied low, "
          f"{constants} tie cells as constants")


if __name__ == "__main__":
    main()
