#!/usr/bin/env python3
"""Power by unit and group, SRAM power, slow-corner leakage and clock gating"""

import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path

from saif_pins import read_netlist

LOADS = ("workload", "partial", "idle")
OPEN_LOADS = ("partial_open", "idle_open")
LOAD_NAMES = {"workload": "full", "partial": "partial", "idle": "idle",
              "partial_open": "partial, gates open", "idle_open": "idle, gates open"}
CLASSES = ("clock", "sequential", "combinational")
REPORT_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
MAX_UNANNOTATED_PCT = 0.5
MAX_SUM_ERROR = 1e-3

# Cells without a unit prefix. Synthesis and the remapping in timing repair
# name their logic by number, so that logic goes to a unit by its fan-out.
UNIT = re.compile(r"^([A-Za-z_]\w*?)(?:\[\d+\])*\.")
OWN_GROUPS = (
    ("clock tree", re.compile(r"^clkbuf_")),
    ("SRAM clock buffers", re.compile(r"^sram_clock_buffer_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair and port buffers", re.compile(r"^(rebuffer\d+|load_slew\d+|split\d+|wire\d+|max_length\d+|input\d+|output\d+)$")),
    ("scan buffers", re.compile(r"^(scan_hop_\d+|scan_enable_buffer)$")),
)
CLOCK_GROUPS = ("clock tree", "SRAM clock buffers")
BUFFER_GROUPS = ("hold buffers", "repair and port buffers", "scan buffers")
LOGIC = re.compile(r"^(_\d+_|remap\d+)$")
TOP = "top level"

# multiplier lanes: operand registers and the product registers behind them
LANES = (
    ("u_mac_array", re.compile(r"^u_mac_array\.g_lane\[\d+\]\.operand_[ab]\["),
     re.compile(r"^u_mac_array\.g_lane\[\d+\]\.partial_(low|high)\[")),
    ("u_chol", re.compile(r"^u_chol\.g_lane\[\d+\]\.op_[ab]\["),
     re.compile(r"^u_chol\.g_lane\[\d+\]\.pp_\w+\[")),
)

SRAM_CLOCKS = ("clk", "rclk", "wclk")
SRAM_ENABLES = ("ce_in", "we_in", "ren_in", "wen_in")
FLOP_OUTPUTS = ("Q", "QN")


def fail(message):
    sys.exit(f"analysis: FAIL, {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_outputs(paths):
    """Output pins of every cell in the Liberty files"""
    outputs = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.lstrip()
                if stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        cell, pin = match.group(1), None
                        outputs.setdefault(cell, set())
                elif stripped.startswith(("pin", "bus")):
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(1)
                elif stripped.startswith("direction") and cell and pin:
                    if re.match(r"direction\s*:\s*\"?output", stripped):
                        outputs[cell].add(pin)
    if not outputs:
        fail(f"no cells in {' '.join(paths)}")
    return outputs


def read_cells(path):
    """Master, class and power in W of every cell in one timer run"""
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path} line {number} is not 'name master class internal switching leakage'")
            name, master, kind = unescape(fields[0]), fields[1], fields[2]
            try:
                power = tuple(float(value) for value in fields[3:])
            except ValueError:
                fail(f"{path} line {number} has no power figures")
            cells[name] = (master, kind, power)
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def read_groups(prefix):
    """Group totals of the timer's own report, in W"""
    with open(prefix + ".json") as handle:
        groups = json.load(handle)
    with open(prefix + ".annotation") as handle:
        counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", handle.read(), re.M)}
    if not counts:
        fail(f"{prefix}.annotation has no counts")
    unannotated = 100.0 * counts.get("unannotated", 0) / sum(counts.values())
    return groups, unannotated


def read_pin_activity(path, scope_depth=2):
    """Toggle count and time at 1 of every port and cell pin, and the window's duration"""
    ports = {}
    pins = collections.defaultdict(dict)
    duration = None
    stack = []
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line in ("(SAIFILE", "(NET", "(PORT"):
                stack.append(None)
            elif line == ")":
                stack.pop()
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            else:
                match = entry.match(line)
                if not match:
                    continue
                levels = [level for level in stack if level]
                name = unescape(match.group(1))
                figures = (int(match.group(5)), int(match.group(3)))
                if len(levels) == scope_depth:
                    ports[name] = figures
                elif len(levels) == scope_depth + 1:
                    pins[levels[-1]][name] = figures
    if not duration or not ports:
        fail(f"{path} has no duration or no port activity")
    return ports, pins, duration


class Design:
    """Units, drivers and loads of the routed netlist"""

    def __init__(self, netlist, outputs):
        ports, instances = read_netlist(netlist)
        self.ports = set(ports)
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, master, pins in instances:
            if master not in outputs:
                continue
            self.master[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        if not self.master:
            fail(f"no cell of {netlist} has a Liberty view")
        self.outputs = outputs
        self.group = {name: self.own_group(name) for name in self.master}
        self.unit = self.attribute()

    @staticmethod
    def own_group(name):
        match = UNIT.match(name)
        if match:
            return match.group(1)
        for group, pattern in OWN_GROUPS:
            if pattern.match(name):
                return group
        if LOGIC.match(name):
            return None
        return TOP

    def output_nets(self, name):
        outputs = self.outputs[self.master[name]]
        return [net for pin, net in self.pins[name].items() if pin.split("[")[0] in outputs]

    def input_nets(self, name):
        outputs = self.outputs[self.master[name]]
        return [net for pin, net in self.pins[name].items() if pin.split("[")[0] not in outputs]

    def fanout(self, name):
        return [load for net in self.output_nets(name) for load in self.loads.get(net, ())]

    def attribute(self):
        """Unit of every cell: its prefix, or the unit that most of its loads belong to"""
        unit = {name: group for name, group in self.group.items() if UNIT.match(name)}
        open_cells = [name for name, group in self.group.items()
                      if not UNIT.match(name) and group not in CLOCK_GROUPS]
        pending = set(open_cells)

        # Visit the loads first, so that a cell votes with the units of the
        # cells it drives. Buffers pass their loads' unit on like logic.
        state = {}
        for start in open_cells:
            if start in state:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                if name not in state:
                    state[name] = "open"
                    stack += [load for load in self.fanout(name) if load in pending and load not in state]
                    continue
                stack.pop()
                if state[name] == "done":
                    continue
                votes = collections.Counter(unit[load] for load in self.fanout(name) if load in unit)
                if votes:
                    unit[name] = min(votes, key=lambda key: (-votes[key], key))
                state[name] = "done"

        # Cells that drive only ports or nothing take the unit of their drivers.
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in unit:
                    continue
                votes = collections.Counter(unit[self.driver[net]] for net in self.input_nets(name)
                                            if net in self.driver and self.driver[net] in unit)
                if votes:
                    unit[name] = min(votes, key=lambda key: (-votes[key], key))
                    changed = True
        for name in open_cells:
            unit.setdefault(name, TOP)
        return unit

    def row(self, name):
        """Row of the unit table: the cell's own group where it has one, else its unit"""
        group = self.group[name]
        return group if group is not None else self.unit[name]

    def clock_root(self, net, cache):
        """Clock port that a clock net comes from, through buffers, inverters and gates"""
        trail = []
        root = None
        while True:
            if net in cache:
                root = cache[net]
                break
            if net in self.ports:
                root = net
                break
            driver = self.driver.get(net)
            if driver is None:
                break
            trail.append(net)
            pins = self.pins[driver]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                break
        for visited in trail:
            cache[visited] = root
        return root


    def gated_nets(self):
        """Every net behind a clock gate, through buffers, inverters and further gates, with its clock port"""
        queue = collections.deque()
        cache = {}
        for name, master in self.master.items():
            if master.startswith("ICG"):
                root = self.clock_root(self.pins[name]["CLK"], cache)
                if root is None:
                    fail(f"no clock port behind the gate {name}")
                queue.append((self.pins[name]["GCLK"], root))
        if not queue:
            fail("the netlist has no clock gate")
        gated = {}
        while queue:
            net, root = queue.popleft()
            if net in gated:
                continue
            gated[net] = root
            for load in self.loads.get(net, ()):
                pins = self.pins[load]
                if self.master[load].startswith("ICG"):
                    queue.append((pins["GCLK"], root))
                elif set(pins) == {"A", "Y"}:
                    queue.append((pins["Y"], root))
        return gated


def table(title, header, rows, widths):
    lines = ["", title, "-" * len(title)]
    lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                           for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    return lines


def mw(value):
    return f"{1e3 * value:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole > 0 else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the timer runs and the pin activity")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells and SRAMs, space separated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default="", help="first line of the report, naming the layout")
    args = parser.parse_args()
    work = Path(args.work)

    print("analysis: reading the cells' output pins")
    outputs = read_outputs(args.libs.split())
    print(f"analysis: reading {args.netlist}")
    design = Design(args.netlist, outputs)
    counts = collections.Counter(design.row(name) for name in design.master
                                 if not design.master[name].startswith("fake"))
    attributed = sum(1 for name in design.master if design.group[name] is None)
    print(f"analysis: {len(design.master)} cells, {attributed} of them placed in a unit by their loads")

    # power of every cell, both corners and every load
    power = {}
    groups = {}
    for corner, loads in (("typical", LOADS + OPEN_LOADS), ("slow", LOADS)):
        for load in loads:
            prefix = str(work / f"{corner}.{load}")
            try:
                power[corner, load] = read_cells(prefix + ".cells")
                groups[corner, load], unannotated = read_groups(prefix)
            except (OSError, ValueError, KeyError) as error:
                fail(f"no usable report for {load} at the {corner} corner: {error}")
            if unannotated > MAX_UNANNOTATED_PCT:
                fail(f"{load} at the {corner} corner has {unannotated:.2f}% of its pins without activity")
            missing = set(design.master) - set(power[corner, load])
            if missing:
                fail(f"{len(missing)} cells have no power at the {corner} corner in {load}, such as {min(missing)}")

            # The cells must add up to the report's own groups.
            for kind, group in REPORT_GROUPS.items():
                total = sum(sum(values) for master, cell_kind, values in power[corner, load].values()
                            if cell_kind == kind)
                expected = groups[corner, load][group]["total"]
                if abs(total - expected) > MAX_SUM_ERROR * max(abs(expected), 1e-6):
                    fail(f"{kind} cells add up to {total:.4e} W against {expected:.4e} W "
                         f"in the report of {load} at the {corner} corner")
    print("analysis: every cell's power adds up to the group totals of its run")

    lines = [args.label] if args.label else []
    lines.append("Power analysis of the routed netlist, standard cells at the typical corner (0.7 V, 25 C)")
    lines.append("unless stated, with each testbench run's activity over its window.")

    # windows
    activity = {}
    for load in LOADS:
        print(f"analysis: reading the pin activity of {load}")
        ports, pins, duration = read_pin_activity(str(work / f"{load}.saif"))
        core = ports.get("core_clk")
        cfg = ports.get("cfg_clk")
        if not core or not cfg or core[0] == 0:
            fail(f"the activity of {load} has no toggles on core_clk or cfg_clk")
        activity[load] = (ports, pins, duration)
    rows = []
    for load in LOADS:
        ports, pins, duration = activity[load]
        rows.append((LOAD_NAMES[load], load, f"{ports['core_clk'][0] // 2:,}", f"{ports['cfg_clk'][0] // 2:,}",
                     f"{duration / 1e3:,.0f}"))
    lines += table("Windows", ("load", "testbench run", "core cycles", "cfg cycles", "ns"), rows, (8, 14, 12, 11, 8))

    # power by group
    rows = []
    for load in LOADS:
        for kind in CLASSES + ("macro",):
            values = groups["typical", load][REPORT_GROUPS[kind]]
            rows.append((LOAD_NAMES[load], "SRAMs" if kind == "macro" else kind, mw(values["internal"]),
                         mw(values["switching"]), mw(values["leakage"]), mw(values["total"])))
        cells = [sum(groups["typical", load][REPORT_GROUPS[kind]][part] for kind in CLASSES)
                 for part in ("internal", "switching", "leakage", "total")]
        rows.append((LOAD_NAMES[load], "standard cells", *(mw(value) for value in cells)))
    lines += table("Power by group (mW)", ("load", "group", "internal", "switching", "leakage", "total"),
                   rows, (8, 15, 9, 9, 9, 9))
    full_cells = sum(groups["typical", "workload"][REPORT_GROUPS[kind]]["total"] for kind in CLASSES)
    for load in ("partial", "idle"):
        cells = sum(groups["typical", load][REPORT_GROUPS[kind]]["total"] for kind in CLASSES)
        lines.append(f"{LOAD_NAMES[load]} over full load, standard cells: {share(cells, full_cells)}")

    # the block with its SRAMs, by view
    views = collections.defaultdict(collections.Counter)
    sram_counts = collections.Counter()
    for load in LOADS:
        for name, (master, kind, values) in power["typical", load].items():
            if kind == "macro":
                views[master][load] += sum(values)
                if load == "workload":
                    sram_counts[master] += 1
    if not views:
        fail("no SRAM power in the cell reports")
    block = {}
    rows = []
    for view in sorted(views):
        rows.append((f"{sram_counts[view]} x {view}", *(mw(views[view][load]) for load in LOADS)))
    for load in LOADS:
        srams = groups["typical", load][REPORT_GROUPS["macro"]]["total"]
        cells = sum(groups["typical", load][REPORT_GROUPS[kind]]["total"] for kind in CLASSES)
        block[load] = (srams, cells, srams + cells)
    rows.append(("SRAMs", *(mw(block[load][0]) for load in LOADS)))
    rows.append(("standard cells", *(mw(block[load][1]) for load in LOADS)))
    rows.append(("block", *(mw(block[load][2]) for load in LOADS)))
    rows.append(("block, share of full", *(share(block[load][2], block["workload"][2]) for load in LOADS)))
    lines += table("Power with the SRAMs counted (mW)", ("group", "full", "partial", "idle"),
                   rows, (26, 8, 8, 8))
    for load in ("partial", "idle"):
        lines.append(f"{LOAD_NAMES[load]} over full load, SRAMs counted: "
                     f"{share(block[load][2], block['workload'][2])}")
    lines.append("The SRAM views are typical only, so the figures with the SRAMs counted are estimates.")

    # power by unit
    by_row = {}
    for load in LOADS:
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for name, (master, kind, values) in power["typical", load].items():
            if kind == "macro":
                continue
            for key in (design.row(name), (design.row(name), kind)):
                for index in range(3):
                    sums[key][index] += values[index]
        by_row[load] = sums
    order = sorted(counts, key=lambda row: -sum(by_row["workload"][row]))
    rows = []
    for row in order:
        totals = [sum(by_row[load][row]) for load in LOADS]
        rows.append((row, f"{counts[row]:,}", *(mw(value) for value in totals),
                     share(totals[2], totals[0]), share(totals[0], full_cells)))
    rows.append(("all", f"{sum(counts.values()):,}",
                 *(mw(sum(sum(by_row[load][row]) for row in order)) for load in LOADS),
                 share(sum(sum(by_row["idle"][row]) for row in order),
                       sum(sum(by_row["workload"][row]) for row in order)), "100.0%"))
    lines += table("Standard-cell power by unit (mW)",
                   ("unit", "cells", "full", "partial", "idle", "idle/full", "of full"),
                   rows, (24, 7, 8, 8, 8, 9, 7))
    lines.append("Logic that synthesis or timing repair named by number is counted in the unit whose")
    lines.append("cells it drives (most loads wins, then the unit of its drivers). Buffers added by")
    lines.append("the clock tree, hold repair, design repair and scan stitching are rows of their own.")

    for load in LOADS:
        rows = []
        for row in order:
            values = by_row[load][row]
            by_kind = [sum(by_row[load][(row, kind)]) for kind in CLASSES]
            rows.append((row, *(mw(value) for value in by_kind), *(mw(value) for value in values),
                         mw(sum(values))))
        lines += table(f"Standard-cell power by unit and group, {LOAD_NAMES[load]} load (mW)",
                       ("unit", "clock", "sequential", "combin.", "internal", "switching", "leakage", "total"),
                       rows, (24, 8, 10, 8, 8, 9, 8, 8))

    # buffers by the unit they serve
    rows = []
    buffer_sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    buffer_counts = collections.Counter()
    for name, group in design.group.items():
        if group in BUFFER_GROUPS:
            key = (group, design.unit[name])
            buffer_counts[key] += 1
            for position, load in enumerate(LOADS):
                buffer_sums[key][position] += sum(power["typical", load][name][2])
    for key in sorted(buffer_sums, key=lambda key: (key[0], -buffer_sums[key][0])):
        rows.append((key[0], key[1], f"{buffer_counts[key]:,}", *(mw(value) for value in buffer_sums[key])))
    lines += table("Hold, repair and scan buffers by the unit they drive (mW)",
                   ("buffers", "unit", "cells", "full", "partial", "idle"), rows, (24, 20, 7, 8, 8, 8))

    # SRAMs
    rows = []
    macros = sorted(name for name, master in design.master.items() if master.startswith("fake"))
    if not macros:
        fail("the netlist has no SRAM")
    for name in macros:
        figures = [power["typical", load][name][2] for load in LOADS]
        rows.append((name, design.master[name], *(f"{1e3 * value[0]:.3f}" for value in figures),
                     f"{1e3 * figures[0][2]:.3f}"))
    lines += table("SRAM power at the typical corner (mW): internal power at each load, then leakage",
                   ("SRAM", "view", "full", "partial", "idle", "leakage"), rows, (46, 19, 7, 7, 7, 7))
    sram_totals = [groups["typical", load]["Macro"]["total"] for load in LOADS]
    lines.append("SRAMs in all: " + ", ".join(f"{LOAD_NAMES[load]} {mw(value)} mW"
                                               for load, value in zip(LOADS, sram_totals)))
    lines.append("The SRAM views are the kit's example memories, typical only and without a state for")
    lines.append("a disabled macro, so every SRAM figure here is an estimate.")

    rows = []
    for name in macros:
        for load in LOADS:
            ports, pins, duration = activity[load]
            cycles = ports["core_clk"][0] / 2
            macro_pins = pins.get(name, {})
            clocks = [pin for pin in SRAM_CLOCKS if pin in macro_pins]
            enables = [pin for pin in SRAM_ENABLES if pin in macro_pins]
            if not clocks or not enables:
                fail(f"the activity of {load} has no clock or enable pin of {name}")
            rows.append((name, LOAD_NAMES[load],
                         " ".join(f"{pin} {macro_pins[pin][0] / cycles:.2f}" for pin in clocks),
                         " ".join(f"{pin} {share(macro_pins[pin][1], duration)}" for pin in enables)))
    lines += table("SRAM clock and enable pins: clock toggles per core cycle, time each enable is high",
                   ("SRAM", "load", "clock toggles/cycle", "enable high"), rows, (46, 7, 22, 30))
    cache = {}
    clock_pins = [(name, pin, design.clock_root(design.pins[name][pin], cache))
                  for name in macros for pin in SRAM_CLOCKS if pin in design.pins[name]]
    ports, pins, duration = activity["idle"]
    every_edge = [(name, pin, root) for name, pin, root in clock_pins
                  if root in ports and pins[name][pin][0] == ports[root][0]]
    enabled = [name for name in macros
               if any(pins[name][pin][1] > 0 for pin in SRAM_ENABLES if pin in pins[name])]
    still = [(name, pin) for name, pin, root in clock_pins if pins[name][pin][0] == 0]
    roots = collections.Counter(f"{pin} on {root}" for name, pin, root in every_edge)
    lines.append(f"At idle {len(every_edge)} of the {len(clock_pins)} SRAM clock pins see every edge of their clock "
                 f"and {len(still)} see none.")
    if roots:
        lines.append("Those that see every edge: "
                     + ", ".join(f"{count} {text}" for text, count in sorted(roots.items())) + ".")
    lines.append(f"{len(enabled)} of the {len(macros)} SRAMs have an enable high at any time. The views charge the "
                 f"same energy on every")
    lines.append(f"clock edge whatever the enables. The SRAMs draw {mw(sram_totals[2])} mW at idle against "
                 f"{mw(sram_totals[0])} mW at full load.")
    by_view = collections.defaultdict(lambda: [0.0] * len(LOADS))
    for name in macros:
        for position, load in enumerate(LOADS):
            by_view[design.master[name]][position] += sum(power["typical", load][name][2])
    for view, values in sorted(by_view.items()):
        count = sum(1 for name in macros if design.master[name] == view)
        lines.append(f"{count} x {view}: " + ", ".join(f"{LOAD_NAMES[load]} {mw(value)} mW"
                                                         for load, value in zip(LOADS, values)))

    # leakage at both corners
    rows = []
    for load in LOADS:
        for kind in CLASSES + ("macro",):
            typical = groups["typical", load][REPORT_GROUPS[kind]]["leakage"]
            slow = groups["slow", load][REPORT_GROUPS[kind]]["leakage"]
            rows.append((LOAD_NAMES[load], "SRAMs" if kind == "macro" else kind, mw(typical), mw(slow),
                         f"{slow / typical:.2f}" if typical > 0 else "-"))
        typical = sum(groups["typical", load][REPORT_GROUPS[kind]]["leakage"] for kind in CLASSES)
        slow = sum(groups["slow", load][REPORT_GROUPS[kind]]["leakage"] for kind in CLASSES)
        rows.append((LOAD_NAMES[load], "standard cells", mw(typical), mw(slow), f"{slow / typical:.2f}"))
    lines += table("Leakage at the typical (0.7 V, 25 C) and slow (0.63 V, 100 C) corners (mW)",
                   ("load", "group", "typical", "slow", "slow/typ"), rows, (8, 15, 8, 8, 8))
    lines.append("The SRAMs have typical views only, so their leakage is the same at both corners.")
    leakage = {corner: collections.Counter() for corner in ("typical", "slow")}
    for corner in leakage:
        for name, (master, kind, values) in power[corner, "idle"].items():
            if kind != "macro":
                leakage[corner][design.row(name)] += values[2]
    rows = [(row, mw(leakage["typical"][row]), mw(leakage["slow"][row])) for row in order]
    lines += table("Standard-cell leakage by unit, idle activity (mW)", ("unit", "typical", "slow"),
                   rows, (24, 8, 8))

    # clock gating: clock edges that reach each unit's registers and gates
    flops = collections.defaultdict(list)
    gates = collections.defaultdict(list)
    for name, master in design.master.items():
        if design.group[name] is None or not UNIT.match(name):
            continue
        if master.startswith("ICG"):
            gates[design.row(name)].append(name)
        elif any(pin in design.pins[name] for pin in FLOP_OUTPUTS) and "CLK" in design.pins[name]:
            flops[design.row(name)].append(name)
    if not flops or not gates:
        fail("no register or clock gate with a unit prefix")
    roots = {}
    cache = {}
    for unit, names in flops.items():
        for name in names:
            roots[name] = design.clock_root(design.pins[name]["CLK"], cache)
    for unit, names in gates.items():
        for name in names:
            roots[name] = design.clock_root(design.pins[name]["CLK"], cache)
    unrooted = [name for name, root in roots.items() if root not in ("core_clk", "cfg_clk")]
    if unrooted:
        fail(f"{len(unrooted)} registers or gates have no clock port behind them, such as {unrooted[0]}")

    def edge_share(load, names, pin):
        ports, pins, duration = activity[load]
        edges = sum(pins.get(name, {}).get(pin, (0, 0))[0] for name in names)
        possible = sum(ports[roots[name]][0] for name in names)
        return edges / possible if possible else 0.0

    gated = design.gated_nets()
    rows = []
    for unit in sorted(flops, key=lambda unit: -len(flops[unit])):
        free = sum(1 for name in flops[unit] if design.pins[name]["CLK"] not in gated)
        rows.append((unit, f"{len(flops[unit]):,}", f"{free:,}", f"{len(gates.get(unit, [])):,}",
                     *(f"{100.0 * edge_share(load, flops[unit], 'CLK'):.2f}%" for load in LOADS),
                     *(f"{100.0 * edge_share(load, gates.get(unit, []), 'GCLK'):.2f}%" if gates.get(unit) else "-"
                       for load in ("workload", "idle"))))
    lines += table("Clock gating: share of the clock's edges that reach the register clock pins and the gate outputs",
                   ("unit", "registers", "ungated", "gates", "full", "partial", "idle", "gates full", "gates idle"),
                   rows, (20, 9, 7, 5, 7, 7, 7, 10, 10))
    lines.append("Each register's or gate's edges are counted against the port clock behind it")
    lines.append("(cfg_clk for the register port, core_clk elsewhere). Ungated registers have no clock")
    lines.append("gate between them and the clock port.")

    # the same runs with every clock gate open
    rows = []
    for load, open_load in zip(("partial", "idle"), OPEN_LOADS):
        for kind in CLASSES:
            built = groups["typical", load][REPORT_GROUPS[kind]]["total"]
            opened = groups["typical", open_load][REPORT_GROUPS[kind]]["total"]
            rows.append((LOAD_NAMES[load], kind, mw(built), mw(opened), mw(opened - built)))
        built = sum(groups["typical", load][REPORT_GROUPS[kind]]["total"] for kind in CLASSES)
        opened = sum(groups["typical", open_load][REPORT_GROUPS[kind]]["total"] for kind in CLASSES)
        rows.append((LOAD_NAMES[load], "standard cells", mw(built), mw(opened), mw(opened - built)))
        rows.append((LOAD_NAMES[load], "share of full", share(built, full_cells), share(opened, full_cells), ""))
    lines += table("Clock gating saving: standard-cell power as built and with every clock gate open (mW)",
                   ("load", "group", "as built", "gates open", "saved"), rows, (8, 15, 9, 10, 8))
    open_rows = {}
    for load in OPEN_LOADS:
        sums = collections.Counter()
        for name, (master, kind, values) in power["typical", load].items():
            if kind != "macro":
                sums[design.row(name)] += sum(values)
        open_rows[load] = sums
    rows = []
    for row in order:
        built = [sum(by_row[load][row]) for load in ("partial", "idle")]
        opened = [open_rows[load][row] for load in OPEN_LOADS]
        rows.append((row, mw(built[0]), mw(opened[0]), mw(built[1]), mw(opened[1])))
    lines += table("Clock gating saving by unit (mW)",
                   ("unit", "partial", "gates open", "idle", "gates open"), rows, (24, 8, 10, 8, 10))
    lines.append("With the gates open every pin behind a gate takes the toggles of its clock port and")
    lines.append("every gate enable is held at 1. The data activity is that of the run, and no")
    lines.append("recirculating multiplexer is added, so the saving is the clock-pin power alone.")

    rows = []
    for unit in sorted(flops, key=lambda unit: -len(flops[unit])):
        values = []
        for load in LOADS:
            ports, pins, duration = activity[load]
            toggles = sum(pins.get(name, {}).get(pin, (0, 0))[0] for name in flops[unit] for pin in FLOP_OUTPUTS)
            values.append(toggles / (ports["core_clk"][0] / 2))
        rows.append((unit, *(f"{value:.2f}" for value in values)))
    lines += table("Register output toggles per core cycle, all registers of the unit",
                   ("unit", "full", "partial", "idle"), rows, (20, 9, 9, 9))

    # operand isolation
    rows = []
    for unit, operands, products in LANES:
        operand_flops = [name for name in flops.get(unit, []) if operands.match(name)]
        product_flops = [name for name in flops.get(unit, []) if products.match(name)]
        if not operand_flops or not product_flops:
            fail(f"no operand or product registers of the multiplier lanes in {unit}")
        for label, names, pin, per in (("operands clocked", operand_flops, ("CLK",), 2),
                                       ("operand outputs", operand_flops, FLOP_OUTPUTS, 1),
                                       ("product inputs", product_flops, ("D",), 1)):
            values = []
            for load in LOADS:
                ports, pins, duration = activity[load]
                toggles = sum(pins.get(name, {}).get(one, (0, 0))[0] for name in names for one in pin)
                values.append(toggles / per / len(names) / (ports["core_clk"][0] / 2))
            rows.append((unit, label, f"{len(names)}", *(f"{value:.4f}" for value in values)))
    lines += table("Multiplier lanes: clock edges and toggles per register and core cycle",
                   ("unit", "pins", "registers", "full", "partial", "idle"), rows, (12, 17, 9, 9, 9, 9))
    lines.append("The operand registers of a lane are clocked only when the lane issues, so the")
    lines.append("multiplier behind them sees no input change in the cycles in which the lane is idle.")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"analysis: report in {args.report}")


if __name__ == "__main__":
    main()
