#!/usr/bin/env python3
"""Placed layout coloured by unit"""

import argparse
import collections
import re
import struct
import sys
import zlib

# Colours of the units, in the order of the data flow
UNIT_COLOURS = {
    "u_smp_port": (230, 25, 75),
    "u_sdft": (245, 130, 48),
    "u_beam_sel": (200, 160, 0),
    "u_grid_wr": (154, 99, 36),
    "u_cs_xform": (60, 180, 75),
    "u_mac_array": (128, 128, 0),
    "u_cov_acc": (67, 99, 216),
    "u_chol": (145, 30, 180),
    "u_whiten": (66, 212, 244),
    "u_glrt": (240, 50, 230),
    "u_res_port": (128, 0, 0),
    "u_grid_buf": (70, 153, 144),
    "u_alloc_tab": (0, 0, 117),
    "u_cfg_regs": (154, 205, 50),
    "u_rb_seq": (255, 140, 140),
}
TOP_LEVEL = "top level"
NO_UNIT = "no unit"
OTHER_COLOURS = {TOP_LEVEL: (80, 80, 80), NO_UNIT: (185, 185, 185)}

# Cells that the flow adds keep the grey of their own group.
FLOW_CELL = re.compile(r"^(clkbuf_|clkload\d|sram_clock_buffer_|hold\d|rebuffer\d|load_slew\d|split\d|wire\d|max_length\d|"
                       r"input\d|output\d|scan_hop_\d|scan_enable_buffer|TAP_|PHY_EDGE_)")

# Filler and decap cells of a routed layout would cover the white between
# the cells, so they are left out.
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SCAN_PINS = {"SI", "SE"}
WHITE = (255, 255, 255)


def fail(message):
    sys.exit(f"unit_image: {message}")


def read_lefs(paths):
    sizes, blocks, outputs = {}, set(), collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and not pin and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks, outputs


def statements(handle, section):
    """Statements of one DEF section, as token lists"""
    inside, tokens = False, []
    for line in handle:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        for token in line.split():
            if token == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(token)
    fail(f"no END {section} in the DEF")


def read_def(path):
    cells, nets, die, scale, fillers = {}, [], None, None, 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            elif words[:1] == ["COMPONENTS"]:
                break
        if scale is None or die is None or len(die) != 4:
            fail(f"{path} gives no UNITS or no rectangular DIEAREA")

        # read the instances and their locations
        handle.seek(0)
        for tokens in statements(handle, "COMPONENTS"):
            name, master = tokens[1].replace("\\", ""), tokens[2]
            if "PLACED" in tokens or "FIXED" in tokens:
                at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                x, y, orient = float(tokens[at + 2]) / scale, float(tokens[at + 3]) / scale, tokens[at + 5]
            else:
                fail(f"instance {name} is not placed")
            if FILL_MASTER.match(master):
                fillers += 1
            else:
                cells[name] = (master, x, y, orient)

        # read the pins of every net
        for tokens in statements(handle, "NETS"):
            pins, index = [], 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index += 4
            nets.append(pins)
    die = [value / scale for value in die]
    return cells, nets, die, fillers


def read_wires(path, names, scale):
    """Centre lines of the routed segments of the given nets, in um"""
    segments = []
    with open(path) as handle:
        for tokens in statements(handle, "NETS"):
            if tokens[1].replace("\\", "") not in names:
                continue
            point = None
            index = tokens.index("ROUTED") if "ROUTED" in tokens else len(tokens)
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    point = None
                    index += 2
                    continue
                if token == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if token == "(":
                    end = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = point[0] if x == "*" else float(x) / scale
                    y = point[1] if y == "*" else float(y) / scale
                    if point is not None:
                        segments.append((point, (x, y)))
                    point = (x, y)
                    index = end + 1
                    continue
                index += 1
    return segments


def unit_by_name(name):
    if FLOW_CELL.match(name):
        return NO_UNIT
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0]
    return prefix if prefix in UNIT_COLOURS else TOP_LEVEL


def attribute(cells, nets, outputs):
    """Unit of every cell: its name, or the unit that most of its loads belong to"""
    fanout, fanin = collections.defaultdict(list), collections.defaultdict(list)
    for pins in nets:
        drivers = [cell for cell, pin in pins if cell in cells and pin in outputs[cells[cell][0]]]
        loads = [cell for cell, pin in pins if cell in cells and pin not in outputs[cells[cell][0]] and pin not in SCAN_PINS]
        for driver in drivers:
            fanout[driver].extend(loads)
            for load in loads:
                fanin[load].append(driver)

    # take the unit from the name where it has one
    named = {name: unit_by_name(name) for name in cells}
    unit = {name: value for name, value in named.items() if value is not None and value != NO_UNIT}

    # let numbered logic and flow buffers vote with their loads, visiting the loads first
    pending = [name for name in cells if name not in unit and fanout[name]]
    state = {}
    for start in pending:
        if start in state:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name not in state:
                state[name] = "open"
                stack += [load for load in fanout[name] if load not in unit and load not in state and fanout[load]]
                continue
            stack.pop()
            if state[name] == "done":
                continue
            state[name] = "done"
            votes = collections.Counter(unit[load] for load in fanout[name] if load in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]

    # give cells without a voting load the unit of their drivers
    for name in cells:
        if name not in unit and named[name] is None:
            votes = collections.Counter(unit[driver] for driver in fanin[name] if driver in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]

    # draw flow cells in their own grey, whatever unit they serve
    drawn = {}
    for name in cells:
        drawn[name] = NO_UNIT if named[name] == NO_UNIT else unit.get(name, NO_UNIT)
    numbered = [name for name in cells if named[name] is None]
    by_load = sum(1 for name in numbered if drawn[name] != NO_UNIT)
    return drawn, by_load, len(numbered) - by_load


def scale_of(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    fail(f"{path} gives no UNITS")


def footprint(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Canvas:
    # Every pixel takes the colour of the unit that covers most of it, in
    # four strengths by how much of it the cells cover, which keeps the
    # picture to one small palette.
    LEVELS = 4

    def __init__(self, die, pitch):
        self.left, self.bottom, self.pitch = die[0], die[1], pitch
        self.width = int(round((die[2] - die[0]) / pitch))
        self.height = int(round((die[3] - die[1]) / pitch))
        self.paint = [None] * (self.width * self.height)
        self.solid = {}

    def columns(self, low, high):
        return (low - self.left) / self.pitch, (high - self.left) / self.pitch

    def rows(self, low, high):
        top = self.bottom + self.height * self.pitch
        return (top - high) / self.pitch, (top - low) / self.pitch

    def cover(self, box, colour):
        x0, x1 = self.columns(box[0], box[2])
        y0, y1 = self.rows(box[1], box[3])
        for row in range(max(0, int(y0)), min(self.height, int(y1) + 1)):
            tall = min(y1, row + 1) - max(y0, row)
            if tall <= 0:
                continue
            for column in range(max(0, int(x0)), min(self.width, int(x1) + 1)):
                share = tall * (min(x1, column + 1) - max(x0, column))
                if share > 0:
                    index = row * self.width + column
                    if self.paint[index] is None:
                        self.paint[index] = collections.Counter()
                    self.paint[index][colour] += share

    def fill(self, box, colour, border):
        x0, x1 = (int(round(value)) for value in self.columns(box[0], box[2]))
        y0, y1 = (int(round(value)) for value in self.rows(box[1], box[3]))
        x0, y0, x1, y1 = max(0, x0), max(0, y0), min(self.width, x1), min(self.height, y1)
        for row in range(y0, y1):
            for column in range(x0, x1):
                edge = row in (y0, y1 - 1) or column in (x0, x1 - 1)
                self.solid[row * self.width + column] = border if edge else colour

    def outline(self, colour):
        for column in range(self.width):
            self.solid[column] = self.solid[(self.height - 1) * self.width + column] = colour
        for row in range(self.height):
            self.solid[row * self.width] = self.solid[row * self.width + self.width - 1] = colour

    def pixel(self, index):
        if index in self.solid:
            return self.solid[index]
        shares = self.paint[index]
        level = min(self.LEVELS, round(sum(shares.values()) * self.LEVELS)) if shares else 0
        if level == 0:
            return WHITE
        colour = shares.most_common(1)[0][0]
        return tuple(255 - (255 - value) * level // self.LEVELS for value in colour)

    def indexed_rows(self):
        """Palette and rows of palette indices"""
        palette, rows = {}, []
        for row in range(self.height):
            line = bytearray()
            for column in range(self.width):
                colour = self.pixel(row * self.width + column)
                line.append(palette.setdefault(colour, len(palette)))
            rows.append(bytes(line))
        if len(palette) > 256:
            fail(f"{len(palette)} colours do not fit a palette of 256")
        return list(palette), rows


def write_png(path, canvas):
    palette, rows = canvas.indexed_rows()
    raw = b"".join(b"\x00" + line for line in rows)
    chunk = lambda kind, body: struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", canvas.width, canvas.height, 8, 3, 0, 0, 0)
    colours = bytes(value for colour in palette for value in colour)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with every unit in its own colour")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--pitch", type=float, default=0.5, help="microns per pixel")
    parser.add_argument("--mark-new", metavar="START_DEF",
                        help="draw every cell in grey, and those that START_DEF lacks or holds with another master in colour")
    parser.add_argument("--mark-spares", action="store_true",
                        help="draw every cell in grey, and a red box around each spare-cell island")
    parser.add_argument("--mark-used", metavar="LIST",
                        help="draw every cell in grey, and the cells of LIST (first word of a line) in red")
    parser.add_argument("--mark-nets", metavar="LIST", help="draw the wires of the nets of LIST in blue")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    options = parser.parse_args()

    # read the views and the layout
    try:
        sizes, blocks, outputs = read_lefs(options.lef_files)
        print(f"unit_image: {len(sizes)} masters in {len(options.lef_files)} LEF files")
        cells, nets, die, fillers = read_def(options.def_file)
    except OSError as error:
        fail(str(error))
    print(f"unit_image: {len(cells)} instances and {len(nets)} nets in {options.def_file}, {fillers} filler and decap cells left out")
    unknown = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
    if unknown:
        fail(f"no LEF gives the size of {', '.join(unknown[:5])}")

    # find the unit of every cell
    drawn, by_load, stray = attribute(cells, nets, outputs)
    named = sum(1 for name in cells if unit_by_name(name) not in (None, NO_UNIT))
    print(f"unit_image: {named} cells in a unit by name, {by_load} by their loads or drivers, "
          f"{stray} logic cells with neither")
    outside = sorted({name.split(".", 1)[0] for name in cells if unit_by_name(name) == TOP_LEVEL})
    print(f"unit_image: {TOP_LEVEL} holds {', '.join(outside) or 'no cells'}")
    missing = [unit for unit in UNIT_COLOURS if unit not in drawn.values()]
    if missing:
        fail(f"no cell of {', '.join(missing)} in the layout")
    colours = dict(UNIT_COLOURS, **OTHER_COLOURS)

    # Against a start, new cells take red and cells of another master blue,
    # drawn over the grey of the rest so that none hides under another.
    marks = {}
    if options.mark_new:
        start, _, _, _ = read_def(options.mark_new)
        for name, (master, _, _, _) in cells.items():
            if name not in start:
                marks[name] = (220, 0, 0)
            elif start[name][0] != master:
                marks[name] = (0, 70, 230)
        counts = collections.Counter(marks.values())
        print(f"unit_image: against {options.mark_new}, {counts[(220, 0, 0)]} new cells in red and "
              f"{counts[(0, 70, 230)]} cells of another master in blue")

    # cells that a metal-only change used
    if options.mark_used:
        with open(options.mark_used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        missing = sorted(used - set(cells))
        if missing:
            fail(f"{len(missing)} cells of {options.mark_used} are not in the layout, such as {missing[0]}")
        for name in used:
            marks[name] = (220, 0, 0)
        print(f"unit_image: {len(used)} cells of {options.mark_used} in red")

    # Spare islands are a few um across, so each gets a solid box 2 um
    # wider on every side than its cells.
    islands = {}
    if options.mark_spares:
        for name, (master, x, y, orient) in cells.items():
            if name.startswith("spare_"):
                box = footprint(master, x, y, orient, sizes)
                island = islands.setdefault(name.split("_")[1], list(box))
                island[:] = [min(island[0], box[0]), min(island[1], box[1]), max(island[2], box[2]), max(island[3], box[3])]
        print(f"unit_image: {len(islands)} spare-cell islands in red")
    grey = options.mark_new or options.mark_spares or options.mark_used

    # draw the cells, then the macros over them
    if options.window:
        die = options.window
    canvas = Canvas(die, options.pitch)
    macros = []
    for name, (master, x, y, orient) in cells.items():
        box = footprint(master, x, y, orient, sizes)
        if master in blocks:
            macros.append((box, drawn[name]))
        elif grey:
            if name not in marks:
                canvas.cover(box, (200, 200, 200))
        else:
            canvas.cover(box, colours[drawn[name]])
    for name, colour in marks.items():
        master, x, y, orient = cells[name]
        box = footprint(master, x, y, orient, sizes)
        canvas.cover(tuple(box), colour)
    for box, unit in macros:
        colour = colours[unit]
        canvas.fill(box, tuple((value + 255) // 2 for value in colour), tuple(value // 2 for value in colour))
    for box in islands.values():
        canvas.fill((box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2), (220, 0, 0), (120, 0, 0))

    # wires of the marked nets, a pixel wide over everything else
    if options.mark_nets:
        with open(options.mark_nets) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        segments = read_wires(options.def_file, names, scale_of(options.def_file))
        if not segments:
            fail(f"no wires of the nets of {options.mark_nets} in {options.def_file}")
        half = options.pitch / 2
        for (x0, y0), (x1, y1) in segments:
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            canvas.fill(box, (0, 70, 230), (0, 70, 230))
        print(f"unit_image: {len(segments)} wire segments of {len(names)} nets in blue")
    canvas.outline((0, 0, 0))

    write_png(options.png_file, canvas)
    counts = collections.Counter(drawn.values())
    for unit in list(UNIT_COLOURS) + list(OTHER_COLOURS):
        print(f"unit_image:   {unit:12} {counts[unit]:7} cells")
    print(f"unit_image: {canvas.width} x {canvas.height} pixels, {len(macros)} macros, in {options.png_file}")


if __name__ == "__main__":
    main()
