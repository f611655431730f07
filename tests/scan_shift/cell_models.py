#!/usr/bin/env python3
"""Cell models for LVT and SLVT netlists"""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_TAGS = ["L", "SL"]
GATE_MODEL = Path("tb/cells/ICGx2_ASAP7_75t_L.sv")
GATE_NAME = "ICGx2_ASAP7_75t_L"
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_R$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_models: FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"

    # collect primitives once and the RVT cells by base name
    primitives = {}
    cells = {}
    for name in KIT_FILES + ["empty.v"]:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        for match in BLOCK.finditer(path.read_text()):
            kind, block_name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
                continue
            base = CELL_NAME.match(block_name)
            if base:
                cells[base.group(1)] = match.group(0)
    if not GATE_MODEL.is_file():
        sys.exit(f"cell_models: {GATE_MODEL} is missing")
    gate_text = GATE_MODEL.read_text()

    # Rename every RVT cell for each threshold. The kit's clock gates are
    # replaced by the project's own model, so that every size behaves the
    # same as the one that the RTL instantiates.
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    count = 0
    for base, text in sorted(cells.items()):
        for vt in VT_TAGS:
            name = f"{base}_ASAP7_75t_{vt}"
            if base.startswith("ICG"):
                if name == GATE_NAME:
                    continue
                lines.append(gate_text.replace(GATE_NAME, name))
            elif base.startswith(("DFF", "SDF")):
                # Delay flop outputs by 10 ps. With the cells' own timing off,
                # a flop that sits behind more clock buffers than its
                # neighbour would otherwise take the neighbour's new value.
                model = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, ", text)
                lines.append(model.replace(f"{base}_ASAP7_75t_R", name))
            else:
                lines.append(text.replace(f"{base}_ASAP7_75t_R", name))
            count += 1
    Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {count} cells for {' and '.join(VT_TAGS)} in {args.output}")


if __name__ == "__main__":
    main()
