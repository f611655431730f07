#!/usr/bin/env python3
"""Spare-cell island check"""

import argparse
import collections
import csv
import re
import sys
import time
import traceback

KINDS = {"g": "grid", "n": "north", "c": "channel"}
TIES = {"low": "tie_low", "high": "tie_high"}
FLOP_ROLE = "flop"
UNIT_GATE = ".u_unit_gate.u_icg"
SCAN_ENABLE = "scan_en"
BUFFERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
NOT_LOGIC = {"SPACER", "WELLTAP", "ANTENNACELL", "FEEDTHRU", "ENDCAP"}
REACH = 30.0
DEPTH = 64


class InputError(Exception):
    pass


def log(message):
    print(f"check_spares: {message}", flush=True)


def unescape(name):
    return sys.intern(name.replace("\\", "") if "\\" in name else name)


def read_table(path):
    roles = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["role", "master", "count", "inputs"]:
            raise InputError(f"{path} has columns {reader.fieldnames}, not role, master, count, inputs")
        for row in reader:
            role, master, inputs = row["role"].strip(), row["master"].strip(), (row["inputs"] or "").strip()
            if not re.fullmatch(r"[a-z][a-z0-9_]*", role) or role in roles:
                raise InputError(f"{path}: bad or repeated role '{role}'")
            if not row["count"] or not row["count"].strip().isdigit() or int(row["count"]) < 1:
                raise InputError(f"{path}: role {role} has count '{row['count']}'")
            if inputs not in ("low", "high") and (inputs or role not in TIES.values()):
                raise InputError(f"{path}: role {role} has inputs '{inputs}'")
            roles[role] = {"master": master, "count": int(row["count"]), "inputs": inputs}
    for role in list(TIES.values()) + [FLOP_ROLE]:
        if role not in roles:
            raise InputError(f"{path} has no {role} role")
    if roles[FLOP_ROLE]["inputs"] != "low":
        raise InputError(f"{path}: flops must have their D tied low")
    return roles


def read_lef(paths):
    macros = {}
    for path in paths:
        name = macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    macro = macros[name] = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif key == "CLASS" and not macro["class"] and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif key == "DIRECTION" and pin:
                    direction = words[1]
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            macro["inputs"].add(pin)
                        elif direction == "OUTPUT":
                            macro["outputs"].add(pin)
                    pin = None
    return macros


# Yield the words of each statement of a DEF section. In NETS only the
# connections are kept, and the rest of a net from its first "+" on is skipped
# a line at a time, because the wiring makes up most of a routed DEF.
def statements(handle, section, connections_only=False):
    words, depth, skipping = [], 0, False
    for line in handle:
        if skipping:
            if ";" not in line:
                continue
            line = line[line.index(";") + 1:]
            skipping = False
        tokens = line.split()
        if tokens and tokens[0] == "END" and not words:
            if tokens[1:] != [section]:
                raise InputError(f"{section} ends on '{line.strip()}'")
            return
        for token in tokens:
            if skipping:
                skipping = token != ";"
            elif token == ";":
                yield words
                words, depth = [], 0
            elif connections_only and token == "+" and depth == 0:
                yield words
                words, skipping = [], True
            else:
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                words.append(token)
    raise InputError(f"{section} has no END")


def read_components(handle, design):
    components = design["components"]
    for words in statements(handle, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"component '{' '.join(words[:6])}' not understood")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    raise InputError(f"component {words[1]} has a bad location")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        components[unescape(words[1])] = (words[2],) + (place or (None, None, None))
    return len(components)


def read_pins(handle, design):
    ports = design["ports"]
    for words in statements(handle, "PINS"):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"pin '{' '.join(words[:6])}' not understood")
        fields = {}
        for index in range(2, len(words) - 1):
            if words[index - 1] == "+" and words[index] in ("NET", "DIRECTION") and words[index] not in fields:
                fields[words[index]] = words[index + 1]
        if "NET" not in fields:
            raise InputError(f"pin {words[1]} has no net")
        ports[unescape(words[1])] = (unescape(fields["NET"]), fields.get("DIRECTION", ""))
    return len(ports)


def read_nets(handle, design):
    nets, pins = design["nets"], design["pins"]
    for words in statements(handle, "NETS", connections_only=True):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"net '{' '.join(words[:6])}' not understood")
        name = unescape(words[1])
        if name in nets:
            raise InputError(f"net {name} is listed twice")
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words):
                raise InputError(f"net {name}: '{' '.join(words[index:index + 4])}' not understood")
            inst, pin = unescape(words[index + 1]), unescape(words[index + 2])
            index += 3
            while index < len(words) and words[index] != ")":
                index += 1
            if index == len(words):
                raise InputError(f"net {name} has an unclosed connection")
            index += 1
            if inst == "*":
                continue
            if inst == "PIN":
                connections.append(("PIN", pin))
                continue
            connections.append((inst, pin))
            pins.setdefault(inst, {})[pin] = name
        nets[name] = connections
    return len(nets)


SECTIONS = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}


def read_def(path):
    design = {"units": None, "components": {}, "ports": {}, "nets": {}, "pins": {}}
    found, ended = set(), False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                count = SECTIONS[words[0]](handle, design)
                if count != int(words[1]):
                    raise InputError(f"{words[0]} announces {words[1]} entries, {count} were read")
                found.add(words[0])
                log(f"{count} {words[0].lower()} read")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    missing = [name for name in SECTIONS if name not in found]
    if not design["units"]:
        missing.append("UNITS")
    if not ended:
        missing.append("END DESIGN")
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    for inst in design["pins"]:
        if inst not in design["components"]:
            raise InputError(f"the nets connect {inst}, which is not a component")
    return design


class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.pins = design["pins"]
        self.macros = macros

    def master(self, inst):
        return self.components[inst][0]

    def pin_net(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)

    def drivers(self, net):
        found = []
        for inst, pin in self.nets.get(net, ()):
            if inst == "PIN":
                if self.ports.get(pin, ("", ""))[1] == "INPUT":
                    found.append(("PIN", pin))
            elif pin in self.macros[self.master(inst)]["outputs"]:
                found.append((inst, pin))
        return found

    def driver(self, net):
        found = self.drivers(net)
        return found[0] if len(found) == 1 else None

    # follow a clock pin back to its port, listing the clock gates passed
    def trace_clock(self, inst):
        net, gates = self.pin_net(inst, "CLK"), []
        for _ in range(DEPTH):
            if net is None:
                return None, gates, "an open clock pin"
            source = self.driver(net)
            if source is None:
                return None, gates, f"{len(self.drivers(net))} drivers on clock net {net}"
            cell, pin = source
            if cell == "PIN":
                return pin, gates, None
            master = self.master(cell)
            inputs, outputs = self.macros[master]["inputs"], self.macros[master]["outputs"]
            if master.startswith("ICG"):
                gates.append(cell)
                net = self.pin_net(cell, "CLK")
            elif len(inputs) == 1 and len(outputs) == 1:
                net = self.pin_net(cell, next(iter(inputs)))
            else:
                return None, gates, f"{cell} ({master}) in the clock path"
        return None, gates, f"a clock path deeper than {DEPTH} cells"

    # follow a scan enable pin back through buffers, counting inversions
    def enabled(self, inst):
        net, inverted = self.pin_net(inst, "SE"), 0
        for _ in range(DEPTH):
            if net is None:
                return False
            source = self.driver(net)
            if source is None:
                return False
            cell, pin = source
            if cell == "PIN":
                return pin == SCAN_ENABLE and inverted % 2 == 0
            master = self.master(cell)
            if not master.startswith(BUFFERS):
                return False
            inverted += master.startswith(INVERTERS)
            net = self.pin_net(cell, "A")
        return False

    # List the scan inputs and scan outputs that a net reaches through
    # buffers. Inverters are followed too, because timing repair puts
    # inverter pairs into the chains.
    def scan_hops(self, net):
        hops, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, ()):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        hops.append(("PIN", pin))
                elif pin == "SI":
                    hops.append((inst, pin))
                elif pin == "A" and self.master(inst).startswith(BUFFERS):
                    queue.append(self.pin_net(inst, "Y"))
        return hops


def trace_chains(netlist, problems):
    starts = sorted(int(match.group(1)) for name in netlist.ports
                    for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    if not starts:
        problems.append("the design has no scan_in ports")
    members = {}
    lengths = []
    for index in starts:
        net, length = netlist.ports[f"scan_in[{index}]"][0], 0
        while True:
            hops = netlist.scan_hops(net)
            if len(hops) != 1:
                problems.append(f"chain {index} {'forks' if hops else 'stops'} after {length} flops at net {net}")
                break
            inst, pin = hops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if inst in members:
                problems.append(f"chain {index} reaches {inst} of chain {members[inst]} again")
                break
            members[inst] = index
            length += 1
            net = netlist.pin_net(inst, "QN")
        lengths.append(length)
    return members, lengths


def parse_spares(components, roles, problems):
    pattern = re.compile(r"spare_([A-Za-z][A-Za-z0-9]*)_(%s)_(\d+)" %
                         "|".join(sorted(map(re.escape, roles), key=len, reverse=True)))
    islands = {}
    for name, (master, x, _, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.fullmatch(name)
        if not match:
            problems.append(f"{name} ({master}) is not named as a spare of the table")
            continue
        island, role, index = match.group(1), match.group(2), int(match.group(3))
        if island[0] not in KINDS:
            problems.append(f"{name} is in island {island}, whose kind '{island[0]}' is unknown")
            continue
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        islands.setdefault(island, {})[(role, index)] = name
    return islands


def centre(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check_island(island, cells, roles, netlist, members, problems, used=frozenset()):
    kind = island[0]
    for role, entry in roles.items():
        for index in range(entry["count"]):
            name = cells.get((role, index))
            if name is None:
                problems.append(f"island {island} lacks {role}_{index}")
            elif netlist.master(name) != entry["master"]:
                problems.append(f"{name} is a {netlist.master(name)}, not a {entry['master']}")
    for (role, index), name in sorted(cells.items()):
        if index >= roles[role]["count"]:
            problems.append(f"{name} is one {role} more than the table's {roles[role]['count']}")

    # find the island's tie nets
    ties = {}
    for level, role in TIES.items():
        name = cells.get((role, 0))
        if name is None:
            continue
        outputs = netlist.macros[netlist.master(name)]["outputs"]
        net = netlist.pin_net(name, next(iter(outputs))) if len(outputs) == 1 else None
        if net is None:
            problems.append(f"{name} drives no net")
            continue
        ties[level] = net
        others = [inst for inst, pin in netlist.nets[net] if inst != name and not inst.startswith(f"spare_{island}_")]
        if others and name not in used:
            problems.append(f"tie-{level} net {net} of island {island} reaches {len(others)} pins outside it, "
                            f"such as {others[0]}")
        if len(netlist.drivers(net)) != 1:
            problems.append(f"tie-{level} net {net} of island {island} has {len(netlist.drivers(net))} drivers")

    # check the gates
    for (role, index), name in sorted(cells.items()):
        if role in TIES.values() or role == FLOP_ROLE or role not in roles:
            continue
        macro = netlist.macros[netlist.master(name)]
        if name in used:
            for pin in sorted(macro["outputs"]):
                net = netlist.pin_net(name, pin)
                if net is None or len(netlist.nets[net]) < 2:
                    problems.append(f"{name} is used by the change, but its {pin} drives nothing")
            for pin in sorted(macro["inputs"]):
                if netlist.pin_net(name, pin) is None:
                    problems.append(f"{name} is used by the change, but its {pin} is open")
            continue
        level = roles[role]["inputs"]
        for pin in sorted(macro["inputs"]):
            net = netlist.pin_net(name, pin)
            if net is None or net != ties.get(level):
                problems.append(f"{name} {pin} is on {net or 'no net'}, not the island's tie-{level} net")
        for pin in sorted(macro["outputs"]):
            net = netlist.pin_net(name, pin)
            if net is not None and netlist.nets[net] != [(name, pin)]:
                problems.append(f"{name} {pin} is not open, net {net} has {len(netlist.nets[net])} pins")

    # check the flops
    clocks = []
    for index in range(roles[FLOP_ROLE]["count"]):
        name = cells.get((FLOP_ROLE, index))
        if name is None:
            clocks.append("missing")
            continue
        net = netlist.pin_net(name, "D")
        if name in used:
            if net is None or net in ties.values():
                problems.append(f"{name} is used by the change, but its D is on {net or 'no net'}")
            output = netlist.pin_net(name, "QN")
            if output is None or len(netlist.nets[output]) < 3:
                problems.append(f"{name} is used by the change, but its QN reaches no logic beside the chain")
        elif net is None or net != ties.get("low"):
            problems.append(f"{name} D is on {net or 'no net'}, not the island's tie-low net")
        if not netlist.enabled(name):
            problems.append(f"{name} SE does not follow {SCAN_ENABLE} through buffers")
        port, gates, fault = netlist.trace_clock(name)
        if fault:
            problems.append(f"{name} CLK meets {fault}")
            clocks.append("unknown")
            continue
        label = port + "".join(f" via {gate.removesuffix('.u_icg')}" for gate in gates)
        clocks.append(label)
        if index == 0:
            wanted = "ungated core_clk"
            good = port == "core_clk" and not gates
        elif index == 1 and kind == "n":
            wanted = "ungated cfg_clk"
            good = port == "cfg_clk" and not gates
        else:
            wanted = "one unit gate"
            good = len(gates) == 1 and gates[0].endswith(UNIT_GATE)
        if not good:
            problems.append(f"{name} is clocked by {label}, not by {wanted}")
        if members is not None and name not in members:
            problems.append(f"{name} is in no scan chain")
    return clocks


# Give for each point the distance to the nearest target and the number of
# targets within reach. The targets are binned by the reach, and rings of bins
# are searched outwards until no nearer target can remain.
def coverage(points, targets):
    bins = {}
    for x, y in targets:
        bins.setdefault((int(x // REACH), int(y // REACH)), []).append((x, y))
    span = max(abs(column) for column, _ in bins) + max(abs(row) for _, row in bins) + 2
    limit = REACH * REACH
    for x, y in points:
        column, row = int(x // REACH), int(y // REACH)
        near = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for tx, ty in bins.get((column + dx, row + dy), ()):
                    near += (tx - x) ** 2 + (ty - y) ** 2 <= limit
        best = None
        for ring in range(span + abs(column) + abs(row) + 1):
            if best is not None and best <= (ring - 1) * REACH:
                break
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for tx, ty in bins.get((column + dx, row + dy), ()):
                        distance = ((tx - x) ** 2 + (ty - y) ** 2) ** 0.5
                        if best is None or distance < best:
                            best = distance
        yield best, near


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a placed DEF")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--table", required=True, help="contents of one island (csv)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--report", help="file for the island report, else standard output")
    parser.add_argument("--no-chains", action="store_true", help="skip the scan chains (before stitching)")
    parser.add_argument("--island-table", help="reStructuredText table of the islands, for the documents")
    parser.add_argument("--used", help="spares that a metal-only change connected, one a line")
    args = parser.parse_args()

    # The LEF list takes every name after --lef, the DEF's included when it comes last.
    if args.def_file is None:
        if len(args.lef) < 2:
            parser.error("no DEF given")
        args.def_file = args.lef.pop()
    started = time.time()

    roles = read_table(args.table)
    log(f"{len(roles)} roles, {sum(entry['count'] for entry in roles.values())} cells an island in {args.table}")
    macros = read_lef(args.lef)
    log(f"{len(macros)} macros in {len(args.lef)} LEF files")
    for role, entry in roles.items():
        if entry["master"] not in macros:
            raise InputError(f"{entry['master']} of role {role} is in no LEF")
    log(f"reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    unknown = {master for master, _, _, _ in components.values()
               if master not in macros or macros[master]["size"] is None}
    if unknown:
        raise InputError(f"{len(unknown)} masters have no LEF size, such as {sorted(unknown)[:3]}")
    log(f"DEF read in {time.time() - started:.1f} s")
    netlist = Netlist(design, macros)
    problems = []

    # read the spares that a change used
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        unknown = sorted(name for name in used if name not in components)
        if unknown:
            problems.append(f"{len(unknown)} used spares are not in the layout, such as {unknown[0]}")
        log(f"{len(used)} spares used by a change in {args.used}")

    # find the islands
    islands = parse_spares(components, roles, problems)
    spare_count = sum(len(cells) for cells in islands.values())
    log(f"{len(islands)} islands, {spare_count} spare cells")
    if not islands:
        problems.append("no spare-cell island in the design")

    # trace the scan chains
    members, lengths = None, []
    if args.no_chains:
        log("scan chains skipped")
    else:
        members, lengths = trace_chains(netlist, problems)
        log(f"{len(lengths)} chains of {lengths} flops")

    # check every island
    rows = []
    for island in sorted(islands):
        cells = islands[island]
        clocks = check_island(island, cells, roles, netlist, members, problems, used)
        points = [centre(components[name], macros) for name in cells.values()]
        x = sum(point[0] for point in points) / len(points) / units
        y = sum(point[1] for point in points) / len(points) / units
        taken = sorted(f"{role}_{index}" for (role, index), name in cells.items() if name in used)
        rows.append((island, KINDS[island[0]], x, y, len(cells), clocks, taken))
    log(f"{len(rows)} islands checked")

    # measure the reach of the islands
    logic, unplaced = [], []
    for name, component in components.items():
        master = component[0]
        kind = macros[master]["class"].split()
        if (name.startswith("spare_") or master.startswith(PHYSICAL) or not kind or kind[0] != "CORE"
                or set(kind[1:]) & NOT_LOGIC):
            continue
        (unplaced if component[1] is None else logic).append(name)
    if unplaced:
        problems.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    farthest = fewest = None
    reach_counts = collections.Counter()
    if rows and logic:
        targets = [(row[2], row[3]) for row in rows]
        points = ((x / units, y / units) for x, y in (centre(components[name], macros) for name in logic))
        for name, (distance, near) in zip(logic, coverage(points, targets)):
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name)
            if fewest is None or near < fewest[0]:
                fewest = (near, name)
            reach_counts[min(near, 4)] += 1
    # Three islands hold the largest metal-only change, so find how far the
    # third nearest lies.
    third = None
    if len(rows) >= 3 and logic:
        targets = [(row[2], row[3]) for row in rows]
        for name in logic:
            x, y = centre(components[name], macros)
            x, y = x / units, y / units
            distance = sorted((tx - x) ** 2 + (ty - y) ** 2 for tx, ty in targets)[2] ** 0.5
            if third is None or distance > third[0]:
                third = (distance, name)
    if not logic:
        problems.append("the design has no placed standard cells")
    log(f"distances from {len(logic)} standard cells")

    # write the report
    masters = collections.Counter(components[name][0] for cells in islands.values() for name in cells.values())
    area = {master: count * macros[master]["size"][0] * macros[master]["size"][1] for master, count in masters.items()}
    lines = [f"Spare-cell islands of {args.def_file}", ""]
    lines.append(f"{'island':<8} {'kind':<8} {'x um':>9} {'y um':>9} {'cells':>6}  flop clocks")
    for island, kind, x, y, count, clocks, taken in rows:
        lines.append(f"{island:<8} {kind:<8} {x:9.2f} {y:9.2f} {count:6d}  {', '.join(clocks)}")
    if used:
        lines += ["", "Spares used by the change, and what their islands have left", ""]
        role_names = list(roles)
        widths = [max(len(role), 3) for role in role_names]
        lines.append(f"{'island':<8} " + " ".join(f"{role:>{width}}" for role, width in zip(role_names, widths))
                     + "  used")
        for island, kind, x, y, count, clocks, taken in rows:
            if not taken:
                continue
            left = collections.Counter(role for (role, index), name in islands[island].items() if name not in used)
            lines.append(f"{island:<8} " + " ".join(f"{left[role]:{width}d}" for role, width in zip(role_names, widths))
                         + "  " + ", ".join(taken))
    lines += ["", f"{'master':<26} {'cells':>7} {'area um2':>10}"]
    for master in sorted(masters):
        lines.append(f"{master:<26} {masters[master]:7d} {area[master]:10.2f}")
    summary = [("islands", len(rows)), ("spare cells", spare_count),
               ("spare cell area", f"{sum(area.values()):.2f} um2"), ("standard cells", len(logic))]
    if farthest:
        summary.append(("largest distance to an island", f"{farthest[0]:.2f} um at {farthest[1]}"))
        summary.append((f"fewest islands within {REACH:.0f} um", f"{fewest[0]} at {fewest[1]}"))
        if third:
            summary.append(("largest distance to a third island", f"{third[0]:.2f} um at {third[1]}"))
        for near in sorted(reach_counts):
            label = f"cells with {near}{' or more' if near == 4 else ''} islands within {REACH:.0f} um"
            summary.append((label, f"{reach_counts[near]} ({100.0 * reach_counts[near] / len(logic):.1f}%)"))
    summary.append(("scan chains", "not checked (--no-chains)" if args.no_chains
                    else f"{len(lengths)} traced, {sum(lengths)} flops"))
    lines.append("")
    lines += [f"{label:<32} {value}" for label, value in summary]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
        log(f"report in {args.report}")
    if args.island_table:
        with open(args.island_table, "w") as handle:
            target = "make metal-eco-spare-table" if used else "make spare-table"
            handle.write(f".. Written by scripts/check_spares.py ({target}) from {args.def_file}; do not edit.\n\n")
            handle.write(".. list-table:: Spare-cell islands of the final layout\n   :header-rows: 1\n"
                         + ("   :widths: 8 8 8 8 44 24\n\n" if used else "   :widths: 10 10 10 10 60\n\n"))
            header = ["Island", "Kind", "x (um)", "y (um)", "Flop clocks"] + (["Used by the change"] if used else [])
            for cells in (header,) + tuple(
                    [island, kind, f"{x:.1f}", f"{y:.1f}", ", ".join(clocks)] + ([", ".join(taken) or "none"] if used else [])
                    for island, kind, x, y, count, clocks, taken in rows):
                handle.write("   * - " + "\n     - ".join(cells) + "\n")
        log(f"island table in {args.island_table}")
    else:
        print(text, end="")

    log(f"done in {time.time() - started:.1f} s")
    for problem in problems:
        print(f"spares: {problem}")
    if problems:
        print(f"spares: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    changed = f", {len(used)} used by a change" if args.used else ""
    print(f"spares: PASS, {len(rows)} islands, {spare_count} cells{changed}, largest distance {farthest[0]:.2f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"spares: {error}")
        print("spares: FAIL, 1 problem")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("spares: FAIL, 1 problem")
        sys.exit(2)
